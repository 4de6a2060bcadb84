r28 and r29: a tree of BUFx8 and BUFx12 cells
=============================================

Run r25 found that a clock tree of BUFx8 and BUFx12 cells draws about a third less power than the
flow's BUFx12 tree, but breaks the skew bound on paths from the store to the rotation unit. This run
looked for the cause in the tree stage and mended it. It is a measured trial on the detailed
placement of the 1.1 flow (run r26). Its build r28 and the 1,160 MHz round on it (r29) became
the 1.1 layouts.

The trials ran ``flow/7_tree.tcl``, and some of them ``flow/7_clock_tree.tcl``, on copies of r26's
``6_detail_place.odb`` with four threads. Their figures come from the stage logs and from an ad hoc
probe of each saved tree, not part of the flow, that reads ``report_power`` at the slow corner with
placement wires, the mean arrival of the registers behind each unit gate at both corners, and the
skew that each timed register path sees, grouped by unit, the way the final check reads it. Two
trials were then built with ``make final THREADS=4 ROUTE_THREADS=4`` from the floorplan on, since
the settings changed, and checked with ``make check-final``.

Why the store's registers land late
-----------------------------------

The tree stage clocks the store's and the tracker's unit gates from the clock port, so that their
SRAM branches can arrive early enough, and pads the gates' registers back to the mean of the other
registers. That padding counted the wrong pins twice. It took the registers behind a gate without
passing the unit's own clock gates, so the store's list held 60 pins, 55 of them clock pins of
those gates, which arrive about 30 ps before the registers behind them. It then left the moved
registers among the others, because the layout database escapes the brackets in a name and the
timer does not, so the others' mean held the tracker's own registers and rose while the tracker was
padded. The probe of trial t0's tree shows the first error::

    subset: u_store_gate.u_icg direct list 60 pins (55 gate clock pins, 5 flops), mean 428.9; gate pins 426.3; flops 457.3; all registers through gates 389, mean 458.1

With BUFx12 cells the store's 389 registers ended 11 ps after the register mean at SS (466.7 against
455.3 ps in r26's tree), and r26's worst path for skew against setup already runs from the store to
the rotation unit (32.6 ps after routing). With BUFx8 and BUFx12 cells they ended 28 ps after it
(458.1 against 430.4 ps in t0's tree), 36.5 ps of skew against setup at the tree stage and 55.1 ps
after routing in r25. The coarse pad step was not the cause. The SRAM clusters had a coarse step of
their own. Each was delayed one BUFx4 at a time, 10 to 20 ps, until its latest pin was 45 ps or less
before the mean, so a cluster could stop anywhere from about 25 to 45 ps. Cluster 0 stopped at 30.5
ps in r26's tree, and cluster 1 at 30.0 ps in t0's.

The fix
-------

The flow now counts the registers behind a moved gate through the unit's gates and takes them out
of the others by the timer's names. It adds pads while the registers are short of the others'
mean, takes back a pad that passes the mean by more than they were short, and then sizes the last
pad down through BUFx10 to BUFx3 while they are still short. Each SRAM cluster is delayed while the
middle of its pins arrives earlier than the planned 40 ps lead, a delay buffer that passes the lead
is taken back, and the chain's first buffer is then sized down through the same cells to bring the
middle nearest 40 ps. The tree builder takes BUFx8 and BUFx12 cells, and the pads stay BUFx12. The
settings are in ``flow/config.tcl`` under "Clock tree"::

    set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    set pad_cell $clock_buffer
    set trim_buffers {BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}

In the built tree the store's registers sit 6.5 ps after the others' mean and the tracker's 1.2 ps::

    clock: gate u_store_gate.u_icg, registers at 436.6 ps behind 5 pad buffers, the last a BUFx12_ASAP7_75t_L, the others at 430.1 ps
    clock: gate u_tracker_gate.u_icg, registers at 431.3 ps behind 4 pad buffers, the last a BUFx12_ASAP7_75t_L, the others at 430.1 ps
    clock: SRAM cluster 0 with 2 delay buffers and a BUFx12_ASAP7_75t_L at the chain's start, 6 pins, middle 41.5 ps before the mean
    clock: SRAM cluster 1 with 0 delay buffers and a BUFx4_ASAP7_75t_L at the chain's start, 6 pins, middle 43.1 ps before the mean
    clock: SRAM cluster 2 with 1 delay buffers and a BUFx5_ASAP7_75t_L at the chain's start, 3 pins, middle 42.4 ps before the mean

The other candidates were judged on these figures. Padding to the rotation unit's mean alone is not
needed once the count is right, since the rotation unit's mean (432.4 ps) lies 2.3 ps from the
others' and the store also takes paths from the QR unit and the tracker, which that aim would cost.
The tap of the SRAM feeds stays the clock port for both gates, and the lead is set by the cluster
delays and the trimmed first buffers.

A copy of each gate for its SRAMs, with the registers left on the gate where the tree builder
balanced them, was also built through the routed ECO (trials t1 and t2). It needs no pads, puts
the store's registers at 429.8 ps among the other units' 428.5 to 432.4 ps, and shares the tree
again between the 3,750 moved registers and the rest, so the total hold miss at FF before repair
falls to -12,785 ps against -26,897 ps with pads. Its final layout passes every finding of the final
check and its 1,160 MHz round passes too, but ``make equivalence-rtl`` gives no answer on it::

    equivalence: registers without partner (clock gates): golden u_tracker_gate.u_icg, candidate u_store_gate.u_icg_sram, candidate u_tracker_gate.u_icg, candidate u_tracker_gate.u_icg_sram
    equivalence: FAILED with exit 2 on layout after 184 s, see /var/cache/mdet-power/flow/equivalence/layout.log

The checker can be told to accept copied clock gates, which makes its claim weaker, and that was
not tried. The copies would also change the netlist that the sign-off and the 1,160 MHz frozen
table read, so the flow keeps the pads.

Before and after
----------------

Clock power is the Clock group of ``report_power`` at the slow corner on the tree stage's saved
tree, with placement wires, read by the probe. Run r25 read 34.2 mW for the BUFx12 tree and 21.3 mW
for BUFx8 and BUFx12 its own way. Cell areas leave out the macros, hold buffers are those of the
tree stage's repair, and setup is the flow's own at SS after the routed ECO.

=========================  ========  =======  ==========  ==========  ============  =========  ===========================
Tree                       Clock     Hold     Cells um2,  Cells um2,  Utilization   Setup SS   Final check
                           power,    buffers  global      final                     after ECO
                           tree               route
=========================  ========  =======  ==========  ==========  ============  =========  ===========================
BUFx12, the flow (r26)     33.5 mW   3,319    28,401      28,446      55.7%         +19.1      passes, skew 32.6 ps
                                                                                               against setup at SS,
                                                                                               store to rotation
t0: BUFx8 and BUFx12,      20.7 mW   1,892    27,049      not read    not read      +17.7      fails, skew 55.1 ps
BUFx12 pads as in r25                         (r25)                                 (r25)      against setup at SS,
                                                                                               store to rotation (r25)
t1: gate copies for the    20.6 mW   1,651    not run     not run     not run       not run    not run, setup -27.2 ps
SRAMs                                                                                          after the tree's repair
t2: gate copies, SRAM      20.6 mW   1,599    26,999      27,046      54.0%         +17.4      passes, skew 32.4 ps,
clusters trimmed                                                                               SRAMs 31.8 to 42.8 ps,
                                                                                               no answer from the RTL
                                                                                               proof
r28: pads counted right,   20.7 mW   2,021    27,121      27,167      54.2%         +24.8      passes, skew 32.9 ps,
pads and SRAM clusters                                                                         SRAMs 37.9 to 47.1 ps
trimmed
=========================  ========  =======  ==========  ==========  ============  =========  ===========================

Trial t0 rebuilt r25's second trial to the tree stage and reproduces its hold buffers and its hold
miss before repair (-27,137 ps at FF). Its routed figures are r25's. Trial t1 copied the gates and
kept the old cluster step with the middle pin as its aim. Its tree's setup repair ended at -27.2 ps
on a CORDIC path of the QR unit whose clock paths part only at the last buffer, and t2's ended at
-26.3 ps, which the repair after global routing met (+19.2 ps). Two more trials at the tree stage,
t3 and t4, counted the registers through the gates but still left the moved ones among the others,
and put the store's registers 14 to 16 ps before the mean.

The final layout check on r28's final layout reads::

    check: ok      SLVT 26853 of 165333 cells, 16.24% (cap 32%, plan 20%)
    check: ok      utilization 54.2%: cells 27167 um2, macros 18609 um2, core 84525 um2, fill 36225 um2 aside (target 54%, tolerance 8%)
    check: ok      slow corner, clk skew against setup on 64392 register paths at most 32.9 ps (limit 44.6 ps; u_input.data_y[19]$_DFFE_PP_/CLK to u_rotation.pending_tone[41]$_DFFE_PP_/CLK)
    check: ok      slow corner, clk skew against hold on 64102 register paths at most 26.6 ps (limit 44.6 ps; u_qr.lane[0].cordic.u_stage[9][3]$_DFF_P_/CLK to u_qr.age[0].slot[30].held.value[2]$_DFFE_PP_/CLK)
    check: ok      fast corner, clk skew against setup on 64302 register paths at most 18.1 ps (limit 44.6 ps; u_store.word[23]$_DFFE_PP_/CLK to u_rotation.pending_word[23]$_DFFE_PP_/CLK)
    check: ok      fast corner, clk skew against hold on 64382 register paths at most 20.1 ps (limit 44.6 ps; u_output.decision_data[19]$_DFFE_PP_/CLK to u_tracker.u_queue.record_data[19]$_DFF_P_/CLK)
    check: ok      SRAM clock pins 37.9 to 47.1 ps before the register mean, midway between the corners (plan 30 to 50 ps)
    check: ok      chains on their clocks and connected from scan_in to scan_out (0 faults)
    check: all findings pass

The router left no violation, and the routed ECO ended at +24.8 ps of setup at SS and +11.9 ps of
hold at FF with 710 hold buffers. The register mean at SS after routing is 399.7 ps, against 427.7 ps
in r26. ``make equivalence-rtl`` proves r28's final netlist equal to the RTL (284 s). After the pad
loop's code was tidied the tree stage ran once more and wrote the same tree, so the later stages
stayed as they were and the final netlist is the same file.

=================================  ========================  ========================
Figure                             r26, BUFx12               r28
=================================  ========================  ========================
clk skew on timed paths, SS        32.6 / 30.0 ps            32.9 / 26.6 ps
(setup / hold)
clk skew on timed paths, FF        17.1 / 17.8 ps            18.1 / 20.1 ps
(setup / hold)
clk spread, SS / FF                54.8 / 32.5 ps            49.7 / 30.7 ps
SRAM pins before the mean,         31.6 to 47.5 ps           37.9 to 47.1 ps
midway
SLVT                               16.30%                    16.24%
=================================  ========================  ========================

The 1,160 MHz round
-------------------

``make eco-1160 THREADS=4 ROUTE_THREADS=4`` on r28's final layout started at -6.0 ps of setup at SS,
swapped 972 cells to SLVT in place, added 11 cells and moved none (0.01% of 173,100), and ended at
+9.7 ps of setup and +12.0 ps of hold. It then stopped on its own electrical check::

    flow: 2 pins over their slew or capacitance limit after the round, test pins free
    flow: FAILED 2 pins over their slew or capacitance limit after the round

The two pins are the scan enable inputs of ``u_qr.issue_hit[79]`` and ``u_qr.issue_hit[78]``, at
320.3 and 320.2 ps against the 320 ps limit with the test pins free. On the base layout they are at
319.2 and 319.1 ps, since the base's ECO repairs the test pins' nets to the limit, and the swaps on
the same scan enable net tipped them over once the changes were routed. The old wires that the
round repairs on did not show it. The round now frees the test pins after its hold repair and
repairs their nets with a slew margin of 2%, as the base's ECO does without a margin. Run again
(r29), it added 13 cells, swapped the same 972, moved none (0.01% of 173,100), and ended at +9.7 ps
of setup at SS, +12.0 ps of hold at FF and no pin over its limit::

    flow: 13 cells added or moved, 0.01% of the 173100 cells of the start (limit 3%)
    flow: 0 routing violations after fill, 0 antenna violations
    flow: after the round, slow setup 9.7 ps hold 24.9 ps, fast setup 200.8 ps hold 12.0 ps
    flow: 0 pins over their slew or capacitance limit after the round, test pins free

``make check-final-1160`` passes every finding on r29 (SLVT 16.83%, the skew and SRAM lead figures
of r28 against the 43.1 ps bound), and ``make equivalence-1160`` proves its netlist equal to the
frozen base netlist (14 s). On t2's layout the round added 3,475 cells (2.01%), ended at +9.7 ps and
passed ``make check-final-1160``.

Hold buffers
------------

``flow/report_hold_buffers.tcl`` counts 2,021 hold buffers after the tree stage and 5,976 in the
final layout of r28, against 3,319 and 6,965 in r26. Of the final ones 1,576 drive another hold
buffer, and 1,010 drive scan inputs in the units' rows of 50 or more.

Power
-----

At the slow corner with placement wires the clock network draws 20.7 mW after the tree against
33.5 mW for the BUFx12 tree, 12.8 mW or 38% less. Read the same way with the kit's typical libraries
and the timer's default activity, the Clock group falls from 41.8 to 25.7 mW, also 38%. In r25 the
BUFx12 cells and the clock gates drew 34.3 mW of the sign-off's power check at TT on the workload,
so the saving there should be about 13 mW, which would take the 148.3 mW that r25 read for build b1
to about 135 mW, under the target of 142.1 mW. That is an estimate. The sign-off's power check was
not run on any layout of this run.

What failed or went unchecked
-----------------------------

- The first 1,160 MHz round on r28's layout failed its electrical check on two scan enable pins,
  by 0.3 ps and 0.2 ps of slew. The round's repair of the test pins' nets mended it (r29).
- The copied gates of t2 leave ``make equivalence-rtl`` without an answer (exit 2).
- Nothing of the trials was signed off. r28 and r29 became the 1.1 layouts. Their sign-off and
  hand-offs are recorded below, and the project's checks on them in ``runs/checks.rst``.
- Clock power was read on the saved trees with placement wires only. The saving on the workload at
  TT is scaled from r25, not measured.
- The pad search compares slow-corner arrivals only, as before. The store's registers end 6.5 ps
  after the others' mean, since a pad can only be sized down to add delay.

Sign-off and hand-offs of r28 and r29
-------------------------------------

r28 and r29 were rebuilt at commit f32d2e1 into the main build folder (the stages' stamps matched the
trial build, so no stage ran again), and ``make handoff`` and ``make handoff-1160`` wrote their
hand-offs with ``FLOW_RUN`` r28 and r29. The abstract is byte for byte release 1.0's, the stand-alone
check reads all 12 SDCs without a finding and fails its three broken copies, and the worst output
reads 35.9 ps (r28) and 46.1 ps (r29) below the flow's constraints, inside the reference registers'
spread of 53.5 and 54.9 ps. The clk register mean at SS is 399.7 ps in both, 28.0 ps below r26's.

The whole sign-off of r28, ``signoff run signoff/mdet.toml -j 6 --record`` at commit f32d2e1, ended
``SIGNOFF PASS mdet`` (28 passed, 6 not applicable) after 2 hours 20 minutes and wrote its figures to
``runs/signoff.csv``. It read +29.5, +173.9 and +240.7 ps of setup in the functional mode at SS, TT
and FF, +20.4, +17.1 and +8.1 ps of hold, 134.66 mW at TT on the workload (76.7 mW for the cells and
57.9 mW for the SRAMs' views and estimates), 1.43% of static drop on VDD and 0.94% on VSS, and no DRC
marker beyond a stock block's on the 177 windows that it ran.

The layout tool timed r28 once more with the sign-off's SPEF in place of the hand-off's, as for r26:
+29.4 ps of setup at the slow corner and +8.1 ps of hold at the fast one, against the hand-off's
+24.8 and +10.4 ps and the sign-off's +29.5 and +8.1 ps. The hand-off's extraction reads 239.6 pF of
wire capacitance against the sign-off's 218.3 pF (9.8% more). At the ports the hand-off's fast SPEF
gives at most 5.1 ps more hold (``dec_data[76]``), and the least port hold with the sign-off's wires
is 10.6 ps (``tone_data[89]``).

The whole sign-off of r29 (``signoff run signoff/mdet_1160.toml``) was not run, since one whole run
takes about two hours on this machine and r28's ran first.
