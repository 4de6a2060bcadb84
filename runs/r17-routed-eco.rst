r17: routed ECO of the last misses, and the whole sign-off
==========================================================

This run took the finished layout of r16 (``10_finish.odb``) through the new routed ECO stage,
``flow/11_eco.tcl`` at commit 83f8f66, run in ``build/flow`` with four threads and six for the
router. A first attempt (commit 28506c1) moved each output port to the new net of its buffer;
the DEF then kept the port's name on the old net, and the sign-off's structure check read ten
ports with two drivers and a loop through them. That run was stopped after 4 minutes; the stage
now moves the driver to the new net instead.

The stage
---------

===========================================  ====================
Figure                                       Value
===========================================  ====================
Pins over slew or capacitance, test pins     278 before, 0 after
free of case analysis
Slew repair buffers on the test pins' nets   16
Ports given a buffer                         27
Hold ends under 12 ps at FF (flow's timing)  1,482 before, 3 after
Cells added, resized, removed                1,597, 0, 0
Nets routed again                            3,193
Router violations, after fill                0, 0
Antenna violations                           0
Setup slack at SS (flow)                     +20.3 ps, unchanged
Hold slack at FF (flow)                      +2.7 ps before, +11.9 ps after
SLVT share (the stage's count)               19.3%
Run time                                     87 s
===========================================  ====================

The final views (``mdet_final.def``, ``.v``, ``.gds``) come from the stage's database. The final
netlist is proved equal to the synthesized one, register by register (``make
equivalence-layout``, 16 s), and the scan shift passes through all 16 chains.

Sign-off
--------

One whole run, ``signoff run signoff/mdet.toml -j 5 --record`` with an empty open-items list, was
stopped after two hours so that the results could land; its rtl, mutants, drc (56 of 177
windows), routing and record checks had not ended. A run of the drc check alone
(``--only drc -j 6``) on the same GDS finished in 49 minutes.

=============  =======  =================================================================
Check          Verdict  Figures and notes
=============  =======  =================================================================
lock           PASS
size           PASS     146,485 synthesized cells, buffers and ties aside
design         PASS     twelve bench runs
structure      PASS
placement      PASS
bench          PASS     tone interval 12, latency 76 cycles
grid           PASS
crossings      PASS     reset, synchronizer and qualified schemes; test pins static
coverage       PASS
equiv          PASS     final netlist against the synthesized one, scan_en held at 0
electrical     PASS     slew, capacitance and a buffer at every port
parasitics     PASS
slack          PASS     setup func SS +25.4, TT +172.4, FF +213.3 ps; shift +620, +706,
                        +754 ps; hold +13.5, +9.8, +4.4 ps in both modes
corners        PASS
lvs            PASS     no LVS deck in the kit: metal and vias traced to every pin
macros         PASS
power          PASS     101.6 mW at TT on the workload's activity, summed from the check's
                        instance table (67.2 internal, 31.9 switching, 2.5 leakage)
exceptions     PASS
constrained    PASS     the reset pins are timed by set_max_delay alone
clocks         PASS     built trees, clock slew, port registers near their mean
sdc            PASS
ir             PASS     VDD 1.43%, VSS 1.07%, at 168 and 126 bump feed points
gatesim        FAIL     36 of 96 runs fail, all first at cycle 1 (see below)
drc            PASS     in its own run: 177 of 882 windows, 173,709 markers in 14 rules
                        that stock blocks break too
rtl, mutants,  not      stopped before they ended
routing,       ended
record
antenna        N/A      the kit has no antenna rules
=============  =======  =================================================================

Gate-level simulation
---------------------

The check runs the bench on the synthesized and the final netlist from three random starts and from
all ones. 60 runs pass; the 36 that fail all fail first at cycle 1 with "decision handed over with
no data tone in flight", after which every later decision is compared with the wrong entry. The
reset synchronizers now assert two clock edges after ``rst_n`` falls, so for those two cycles after
power-up the core runs from its random start and can raise ``dec_valid``; the bench, which holds
``dec_ready`` high, takes that as a decision. The RTL bench starts its registers at zero and never
sees it. The fix belongs in the bench: leave the ports alone until the reset has asserted. It was
not made in this run.
