grade-03: port registers at their pins
======================================

The grade puts every LLR port directly on a flip-flop, and the layout must place the LLR input registers at the west
pins and the decoder output registers at the east pins. Before the port register slices landed, we built the flow
at 833 ps on the RTL of the branch that adds them (commit 460c67e, in a folder of its own under ``build/``) and
measured where the placer puts the port registers. The distance is from each register to the pin of the same bit,
in x plus y.

=================================  ======================  =============================
registers                          distance to pin         x (core from 2.2 to 277.0 um)
=================================  ======================  =============================
input slice, ``slice_data`` (128)  22 to 52 um, median 34  20.1 to 25.2 um
input slice, ``slice_tag`` (8)     38 to 53 um             22.1 to 36.3 um
output, ``out_data_q`` (128)       12 to 28 um, median 19  258.2 to 270.2 um
output, ``tag_q`` (8)              207 to 215 um           68.5 to 73.4 um
=================================  ======================  =============================

The input registers stand right behind the two FIFO macros, which occupy x = 12.2 to 20.5 um and y = 37.3 to
104.5 um in front of the input pins (y = 43.3 to 98.5 um). The macros' pins face east, so this is the nearest
place to both the pins and the macros' write data, and no LLR input path came within 30 ps of failing. We gave
the inputs no guidance.

The decoder's tag register was left at x = 69 um. Its only loads are the pins and its own hold multiplexer, so the
placer sees the same wire length wherever it lies between its source in the drain and the pins, and the 210 um of
wire fell on the port's 455 ps budget. It was the worst LLR port path, +24.5 ps in the flow's final report.

The fix is in the timing-driven placement (``flow/place.tcl``): every register whose output reaches an ``llr_out``
pin through inverters and buffers alone, with no other load than its hold gate and its scan neighbour, is put at
the east edge level with its pin together with those cells, and held there while the rest is placed. The next
detailed placement makes them legal. ``llr_out_valid`` is read inside the drain and keeps its place.

=====================================  ===================  ===================
figure (the port slice RTL)            before               with the guidance
=====================================  ===================  ===================
output registers moved                 none                 137 of 139 outputs
``tag_q`` to its pins                  207 to 215 um        4.4 to 5.2 um
``out_data_q`` to its pins             12 to 28 um          3.9 to 10.3 um
worst decoder output path              +24.5 ps (tag)       none below +60 ps
setup WNS, SS (final report)           +1.8 ps              +29.8 ps
hold WNS, FF (final report)            +4.2 ps              +10.4 ps
core_clk skew (final report)           77.3 ps              80.1 ps
=====================================  ===================  ===================

The setup WNS of both builds lies in the gather buffers and the add stage, away from the ports. It moves by
tens of ps between builds whose RTL or placement differ a little (+35.3 and +12.9 ps on the folded RTL without
and with the guidance), so it is no measure of the guidance. The skew figure of the final report takes early
against late arrivals. The project's clock report, the judge of the 80 ps limit, gave 36.5 ps on the folded RTL.

On the folded RTL the guidance moves 136 output registers, the output data registers from up to 129 um to within
7.6 um of their pins, and the decoder outputs end above +57 ps. The partial sign-off of that layout is below.

======================================  ==================  ==================
figure (folded RTL, sign-off at 833)    grade-02            with the guidance
======================================  ==================  ==================
setup WNS, SS                           +36.6 ps            +23.7 ps
worst setup path                        ``llr_in_first``    ``llr_in_valid``
                                        into the input      into the input
                                        register            register
hold WNS, FF                            +7.1 ps             +10.0 ps
core_clk insertion, SS (own report)     316.3 ps            322.2 ps
core_clk skew, SS (own report)          36.5 ps             49.4 ps
trunk wire on M6 and M7, core_clk       95.4%               95.5%
worst data pin slew, SS                 74.9 ps             71.8 ps
SLVT share                              8.4%                9.1%
placed cells                            84,284              85,590
======================================  ==================  ==================

That layout (final DEF sha256 75bbd3d7) passed the sign-off's placement, electrical and slack checks
(``--only placement,slack,electrical,clocks``) and every own report, and its abstract equals release 1.1's
(``make lef-compare``). Its worst setup path starts at an LLR input that the port slice RTL takes straight into a
register. The worst hold is now a scan path between two neighbouring output registers.

On the landed RTL
-----------------

Once the port slices and the core path changes had landed, the branch took them in (commit f330f64) and the flow
ran again at 833 ps with the guidance (``BUILD=build/flow2``). The guidance moved 137 output registers.

=====================================  ===================================
figure                                 flow at 833 ps, landed RTL
=====================================  ===================================
``slice_data`` to its pins             22 to 49 um, median 34 (x 20.7 to 25.7 um)
``slice_tag`` to its pins              33 to 38 um (x 21.5 to 23.3 um)
``out_data_q`` to its pins             4.2 to 10.3 um
``tag_q`` to its pins                  4.5 to 5.6 um
``out_valid_q``, ``ready_q``           at x = 215.5 and 39.8 um, both read inside the block
setup WNS, SS (final report)           +27.5 ps, the add stage (``u_slice0.rdata_q`` to ``sum_q``)
hold WNS, FF (final report)            +6.1 ps
LLR port paths                         none below +80 ps
core_clk insertion, skew (own report)  332.6 ps, 60.3 ps
trunk wire on M6 and M7                92.6% core_clk, 95.9% fab_clk
SLVT share, placed cells               7.4%, 83,765
=====================================  ===================================

The stage table (``STAGE_SLACK_MAX=80``) has no failing endpoint. Below +50 ps lie the add stage (4 endpoints,
+27.5 ps), the drain's buffer entries from ``set_q`` (20, +33.4 ps) and stream setup (2, +41.2 ps). The clock
figures are nearer their limits than on the folded RTL: the latest tap of core_clk arrives at 328.6 ps before the
balancing rounds (313.0 ps on the folded RTL), and 325 clock nets lie above the leaves (205), of which 7.4% of the
wire is off M6 and M7. We did not look further into either.

That layout passed the sign-off's placement, electrical and slack checks, with setup +37.2 ps (the add stage,
``u_slice0.rdata_q[8]`` to ``sum_q[8]``) and hold +9.4 ps at FF (``ahb_hwdata`` into the AHB-Lite staging
registers), and every own report. The plan check of the landing checks failed on it, and on the landed RTL without
the guidance as well: repair had put a clock inverter (``CKINVDCx20``) on a scan path, which the check's chain
trace did not follow, so six chains broke and 1,999 flops counted as in no chain. The trace now follows clock
inverters like other inverters, and the check passes with 14 chains of 792 to 793 flops and 2 of 516 to 517.

Landing checks
--------------

``.ci/run`` in a clean clone with an empty home folder took 569 s and passed 7 of 7 steps on commit a843c7d
(before the landed RTL). On commit f330f64 it failed at the plan check above (711 s). On commit 04a037f every step
up to the equivalence check passed, and the early sign-off run stopped when the machine's disk filled up (``no space
left on device``). That early run was repeated by hand on the same placed DEF of the landed RTL
(``build/flow2/placed.def``) and passed its 5 checks in 215 s. A clean run of the whole landing checks on 04a037f
has not yet been seen.
