r18: the 1,120 MHz layout from a clean build, and its whole sign-off
====================================================================

This run built the design from an empty build folder on a replaced machine: ``make final handoff
THREADS=4 ROUTE_THREADS=8`` at commit 7aaabdb (the RTL of r17, the bench that leaves the core ports
alone until the first reset, the core period read from ``CORE_PERIOD`` with 892.8 ps as default, and
the routed ECO stage split into shared steps). Every stage gave the figures of r16 and r17 to the
tenth of a picosecond, so the flow repeats at pinned thread counts: 148,460 synthesized cells,
+17.6 ps of setup after the tree, and after the ECO stage +20.3 ps of setup at SS, +11.9 ps of hold at
FF, 1,597 cells added, no router violation. Synthesis took 97 s, the whole flow to the hand-off views
about 12 minutes.

Sign-off
--------

One whole run, ``signoff run signoff/mdet.toml -j 5 --record``, took 2 hours. A first start was
killed after 26 minutes, out of memory, while a run of some checks on the 1,160 MHz revision was going
beside it; the sign-off's own process holds about 18 GB here, so only one runs at a time.

=============  =======  =================================================================
Check          Verdict  Figures and notes
=============  =======  =================================================================
lock, size     PASS     147,465 synthesized cells, buffers and ties aside
design, bench  PASS     twelve runs; tone interval 12, latency 76 cycles
structure,     PASS
placement,
grid, macros
crossings      PASS
coverage       PASS
mutants        PASS     28 of 30 and 15 of 20 caught (``runs/mutants.rst``)
equiv          PASS     final netlist against the synthesized one, scan_en held at 0
gatesim        PASS*    all 96 runs on both netlists, three random starts and all ones
electrical,    PASS
parasitics,
corners
slack          PASS     setup func SS +25.4, TT +172.4, FF +213.3 ps; shift +620, +706,
                        +754 ps; hold +13.5, +9.8, +4.4 ps in both modes
clocks, sdc,   PASS
exceptions,
constrained
lvs            PASS     no LVS deck in the kit: metal and vias traced to every pin
power          PASS     142.1 mW at TT with the SRAMs' estimates (40.5 mW of it)
ir             PASS     VDD 1.43%, VSS 1.07%, at 168 and 126 bump feed points
routing        PASS*    the router's rules; non-default rules held to the LEF's spacing
drc            PASS*    177 of 882 windows, 173,709 markers in 14 rules that stock blocks
                        break too
rtl            FAIL     208 rotator registers "differ", see below
record         PASS*    18 figures written to ``runs/signoff.csv``
antenna        N/A      the kit has no antenna rules
=============  =======  =================================================================

The verdict line read ``SIGNOFF FAIL``: the checks marked * passed every item of their own but
failed on the open-items list, whose rows for gatesim, routing, drc and record had been kept from
r17 and had nothing left to cover ("nothing fails under the pending row ... remove the row"). The
list is read when the run starts, so it could not be mended during the run. Those rows are gone.

The rtl check
-------------

The check compares the final netlist with the RTL register by register. It failed on::

    fail registers: 212 of 33307 registers' next states differ from the RTL:
    u_rotation.rotator.entry_angle[0][1], u_rotation.rotator.entry_angle[0][2], ...

Its list of points has 208 registers that differ, all in the rotator (``entry_angle``,
``first_direction``, ``first_value``), four that stand only in the final netlist
(``entry_angle[0..3][9]``) and four unmatched (``first_direction[0..3][6]``), beside 6,654 undecided
registers that rest on its random runs. ``entry_angle`` is an array of four words with bits [9:1]. The
check reads the RTL through Yosys's memory passes, and a run of the same passes on
``rtl/mdet_rotator.v`` alone shows the array widened into one register ``entry_angle[0]`` of 36 bits,
numbered from 0. The netlist's ``entry_angle[lane][1..9]`` then pair with bits shifted by one,
``first_direction[lane][6]`` (a copy of ``entry_angle[lane][9]``) finds no partner, and what these feed
differs. The other arrays of the rotator, whose bits start at 0, pair and pass. Gate-level
simulation of all twelve bench runs on both netlists passes, with bit-exact decisions.

This stands as a fault of the check in the open-items list (``mdet:rtl``, with a reason starting
"tool:"). The RTL was left as it is.
