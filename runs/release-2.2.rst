release-2.2: ECO 2 on release 2.1 and the release run of all four configurations
================================================================================

Release 2.2 closes P4 in the hardware: ``sts_busy`` and STATUS bit 6 stay high until the events of the finished work
show (specification, section Release 2.2). The change is a metal-only ECO on release 2.1's routed layout. ``make
signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 64be6a1 under /var/cache (8 threads, 110.9 minutes
in all). It rebuilt release 2.1's layout from its unchanged sources to its final DEF (sha256 dd45b34e, which ``make
base-compare`` checked), applied the patch to a copy of the sources and synthesized it, ran the ECO stage on release
2.1's final database, wrote the ECO's views (final DEF sha256 aa408c9f, as on the working build eco2-01), and ran the
whole sign-off of release 2.1's two configurations and the ECO's two under the release bars, the grade's testbench
and its delayed variant on both RTL versions, the project's own reports on both layouts, the LEF comparisons, the
mask comparison and the ECO's own check. Every part passed: SIGNOFF PASS in all four configurations under the release
bars (30 checks in each of release 2.1's, 31 in each of the ECO's, which have the frozen check), with nothing
pending.

.. image:: release-2.2.png

The ECO
-------

The RTL patch (``eco/busy_hold_rtl.patch``) holds busy for four more ``fab_clk`` cycles after its sources fall, with
four flip-flops in alternating polarity and the hold ended by the fabric's view of a core reset. Synthesis of the
patched copy by the frozen script gave 12,141 registers, 4 more than release 2.1's synthesis, and the sign-off's
equiv and rtl checks proved the ECO's netlist against it and the patched RTL. The stage ``flow/eco2.tcl`` made the
netlist change of ``eco/busy_hold_spares.csv`` on release 2.1's final database and routed it incrementally::

    ECO: u_ahb_regs.busy_q$_SDFF_PP0_/D is net _033965_
    ECO: u_event_sync.u_sync_core_reset.q$_DFF_P_/QN is net _011577_
    ECO: dont_touch cleared on 8 cells and on nets spare_g06_low, spare_g07_low
    ECO: scan_chain_14_56961 renamed eco2_hold1_n
    ECO: scan_chain_14_56962 renamed eco2_hold2
    ECO: scan_chain_14_56973 renamed eco2_hold3_n
    ECO: scan_chain_14_56974 renamed eco2_hold4
    ECO: 16 nets to route: _011577_, _033965_, eco2_busy_d, eco2_busy_held_n, eco2_busy_next_n, eco2_hold12,
         eco2_hold1_n, eco2_hold2, eco2_hold2_far, eco2_hold2_n, eco2_hold34, eco2_hold3_n, eco2_hold4, eco2_hold4_n,
         spare_g06_low, spare_g07_low
    ECO: routing took 2.0 s
    ECO: cells 0 added, 0 removed, 0 moved, resized or with another status, of 523555
    ECO: 16 nets rerouted, 16 of them touched by the table
    ECO: 0 other nets rerouted
    ECO: 0 clock nets rerouted
    ECO: layers of the rerouted nets: M1 M2 M3 M4 M5 M6 M7
    ECO: router DRC violations: 0
    antenna violations: 0

The cells used are ``spare_g06_flop0``, ``flop1``, ``buf``, ``inv0``, ``inv1``, ``nand2``, ``oai22`` and ``aoi22``,
and ``spare_g07_flop0``, ``flop1``, ``inv0`` and ``nand2``: 12 of the 552 spares, all in the fabric columns. The
nets are the old D net of ``busy_q`` (now ``busy_next``, which feeds the first stage and an inverter), the core reset
copy's QN net (two more loads), the four spare flops' QN nets (their scan nets, renamed, which keep their scan
loads), eight new nets between the gates, the new D net of ``busy_q``, and the two groups' tie nets, which lost the
used inputs. The sign-off's frozen check counts 20 nets rerouted, the 16 above with the four renamed scan nets
counted under their old names too.

The first connection table paired stages 1 and 3 and stages 2 and 4 in gates of group 7, so two spare flip-flop
outputs of group 6 ran 17.8 um north. The own slew report failed on them at SS (85.2 ps on ``spare_g06_flop1``/QN and
80.3 ps on ``spare_g06_flop0``/QN, against 80 ps), because an SDFHx1's QN drives that wire too slowly, and no reroute
could mend it. Each group now combines its own two stages, a BUFx4 carries stage 2 to group 7, and only the buffer and
a NAND2 output cross between the groups. The worst data transition is then 73.3 ps, as in release 2.1.

``make eco2-check`` found the 31 connections of the table in the ECO's netlist and DEF, and every other spare on
its tie (fabric columns 12 used and 51 left, core region 441 left). ``make mask-compare`` compared the two releases'
GDS layer by layer::

    changed masks: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7; objects only: M1 (PASS)

M1 has vias added and removed inside its existing shapes, so its mask does not change. No front-end layer, no cell
and neither M8, M9, V7 nor V8 differs. The comparison failed on a copy with one spare NAND2 moved one site, which is a
release fault of both ECO configurations, and ``make eco2-check`` failed on a copy with ``spare_g07_flop1``'s D put
back on its tie, another.

Release run
-----------

ECO 2 in the 1.2 GHz grade (``signoff/pusch_drm_eco2_1200mhz.toml``, ``core_clk`` at 0.833 ns), with its three
faults (the two layout faults run only at a release), the frozen check against release 2.1's rebuilt final DEF, its
goals and the record of run eco2-01::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 102 s
    PASS  structure    7 of 7 items passed, 126 s
    PASS  bench        16 of 16 items passed, 141 s
    PASS  design       14 of 14 items passed, 252 s
    PASS  placement    4 of 4 items passed, 272 s
    PASS  coverage     3 of 3 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 341 s
    PASS  parasitics   3 of 3 items passed, 353 s
    PASS  electrical   13 of 13 items passed, 355 s
    PASS  slack        36 of 36 items passed, 375 s
    PASS  corners      11 of 11 items passed, 380 s
    PASS  mutants      2 of 2 items passed, 394 s
    PASS  grid         7 of 7 items passed, 405 s
    PASS  macros       11 of 11 items passed, 434 s
    PASS  crossings    7 of 7 items passed, 442 s
    PASS  frozen       8 of 8 items passed, 445 s
    PASS  rtl          6 of 6 items passed, 463 s
    PASS  lvs          7 of 7 items passed, 599 s
    PASS  gatesim      24 of 24 items passed, 673 s
    PASS  routing      5 of 5 items passed, 869 s
    PASS  power        4 of 4 items passed, 962 s
    PASS  drc          3 of 3 items passed, 974 s
    PASS  exceptions   3 of 3 items passed, 997 s
    PASS  clocks       16 of 16 items passed, 998 s
    PASS  constrained  19 of 19 items passed, 998 s
    PASS  sdc          23 of 23 items passed, 999 s
    PASS  ir           2 of 2 items passed, 1187 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 54 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pusch_drm_eco2_1200mhz: 31 passed; not applicable: antenna, rebuilt, levels

ECO 2 in the 1.1 GHz grade (``signoff/pusch_drm_eco2.toml``, the same layout with the functional constraints at
909 ps and the locked testbench at 0.909 ns), with the checks whose figures depend on the grade and the verdict::

    PASS  bench        16 of 16 items passed, 110 s
    PASS  slack        36 of 36 items passed, 354 s
    PASS  frozen       8 of 8 items passed, 403 s
    PASS  clocks       16 of 16 items passed, 905 s
    PASS  power        4 of 4 items passed, 911 s
    PASS  ir           2 of 2 items passed, 1118 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 48 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pusch_drm_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Release 2.1's layout, rebuilt from its unchanged sources, in its own two configurations, with their 15 faults and the
record of run base-01::

    PASS  bench        16 of 16 items passed, 77 s
    PASS  slack        36 of 36 items passed, 528 s
    PASS  power        4 of 4 items passed, 1169 s
    PASS  ir           2 of 2 items passed, 1378 s
    PASS  faults       15 of 15 items passed, 321 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pusch_drm_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  bench        16 of 16 items passed, 86 s
    PASS  slack        36 of 36 items passed, 457 s
    PASS  power        4 of 4 items passed, 847 s
    PASS  ir           2 of 2 items passed, 1058 s
    PASS  faults       15 of 15 items passed, 323 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pusch_drm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The base's DEF, the grade's testbench on both RTL versions, the own reports of both layouts, the abstracts, the masks
and the ECO's table::

    dd45b34ebec7e9520be91df9f93c5f9dfba08667b9ef33d38c02c9246a0d6bd3  build/flow/final/pusch_drm.def
    grade bench: 28 of 28 runs passed
    grade bench: 4 of 4 runs passed
    grade bench: 40 of 40 runs passed
    grade bench: 14 of 14 runs passed
    reports: all passed
    reports: all passed
    lef compare: passed (build/release11/build/eco1/final/pusch_drm.lef against build/flow/final/pusch_drm.lef)
    lef compare: passed (build/release11/build/eco1/final/pusch_drm.lef against build/eco2/flow/final/pusch_drm.lef)
    lef compare: passed (build/flow/final/pusch_drm.lef against build/eco2/flow/final/pusch_drm.lef)
    changed masks: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7; objects only: M1 (PASS)
    netlist: 31 of 31 connections of the table
    DEF: 31 of 31 connections of the table
    eco check: passed

The ECO's final DEF (aa408c9f), GDS (2a609a2d) and netlist (9e66847a) are the working build's, byte for byte, so the
ECO stage and its views repeat exactly from a clean checkout.

Against release 2.1
-------------------

Release 2.1's figures are its release run (release-2.1) and its own reports on that layout (run base-01); release
2.2's are this run's, with the own reports of the ECO's layout. Port slacks are the worst at each interface from
``make port-offset``'s sessions of the block's constraints at SS with the flow's extraction, run on both layouts.

==========================================  ==================  ==================  ==================  ==================
figure                                      2.1 at 1.2 GHz      2.2 at 1.2 GHz      2.1 at 1.1 GHz      2.2 at 1.1 GHz
==========================================  ==================  ==================  ==================  ==================
setup, SS with aging and OCV (sign-off)     +37.8 ps            +37.8 ps            +113.8 ps           +113.8 ps
hold, FF (sign-off)                         +8.34 ps            +8.39 ps            +8.34 ps            +8.39 ps
LLR input ports, setup and hold at SS       +131.7, +41.4 ps    +131.8, +41.4 ps    +207.7, +41.4 ps    +207.8, +41.4 ps
``llr_in_ready``, setup at SS               +151.1 ps           +151.1 ps           +227.1 ps           +227.1 ps
decoder output ports, setup at SS           +108.1 ps           +108.1 ps           +184.1 ps           +184.1 ps
``llr_out_ready``, setup and hold at SS     +94.7, +49.8 ps     +94.7, +49.8 ps     +170.7, +49.8 ps    +170.7, +49.8 ps
AHB-Lite inputs, setup and hold at SS       +815.8, +21.5 ps    +815.8, +21.5 ps    the same            the same
AHB-Lite and status outputs, setup at SS    +424.9 ps           +424.9 ps           the same            the same
core_clk insertion and skew at SS           313.9, 33.6 ps      313.9, 33.6 ps      the same layout     the same layout
fab_clk insertion and skew at SS            123.8, 3.9 ps       123.9, 3.9 ps       the same layout     the same layout
trunk wire on M6 and M7, core and fabric    94.8%, 98.5%        94.8%, 98.5%        the same layout     the same layout
clock slew, data slew at SS (own report)    45.5, 73.3 ps       45.5, 73.3 ps       the same layout     the same layout
hot tile at the upper FIFO macro, VSS/VDD   9.2, 10.1 mV        9.2, 10.1 mV        8.5, 9.3 mV         8.5, 9.3 mV
static drop, VDD and VSS                    1.45%, 1.51%        1.45%, 1.51%        1.33%, 1.38%        1.33%, 1.38%
workload power at TT                        102.89 mW           102.89 mW           94.47 mW            94.47 mW
placed cells, of which spare cells          84,498, 552         84,498, 552         the same            the same
spare cells left on their ties              552                 540                 the same            the same
scan chains, core_clk and fab_clk flops     799, 523-524        799, 523-524        the same            the same
wire length                                 579,709 um          579,795 um          the same            the same
==========================================  ==================  ==================  ==================  ==================

Setup did not move at either period, and hold at FF gained 0.05 ps on the same path (``ahb_hwdata[12]`` into
``u_ahb_regs.stage_filler_start[12]``), which the ECO did not touch. The ``fab_clk`` insertion read 0.1 ps later in
the own clock report, and the hand-off SDC's ``fab_clk`` reference register moved to
``u_desc_queue.entries[1][46]`` at 99.7 ps early (99.6 ps before), which moves the AHB-Lite and status port delays
of the hand-off SDC by 0.1 ps. Drop, power, the tree and the trunk share are those of release 2.1, because no cell,
clock net or supply changed. On the ECO's own nets the worst setup at SS is +1,763.5 ps and the worst hold at FF
+31.3 ps, in the ECO's final report.

The grade's testbench on the patched copy ran the six busy runs at both periods::

    run            no delay, E - S at 0.833 / 0.909   counts delayed, E - S at 0.833 / 0.909
    busy_done      3 to 4 / 3 to 4                     2 to 3 / 2 to 3
    busy_short     3 to 4 / 3 to 4                     2 to 3 / 2 to 3
    busy_dropped   3 to 4 / 3 to 4                     2 to 3 / 2 to 3
    busy_long      3 to 4 / 3 to 4                     2 to 3 / 2 to 3
    busy_desc      4 to 5 / 4 to 5                     4 to 5 / 4 to 5

E is the first edge that samples ``sts_busy`` low and S the edge at which EVENTS took the last covered event, so E - S
of at least 2 means that busy fell no earlier than ``sts_irq`` rose. Each run placed the cause at all 100 positions of
a ``fab_clk`` period and met both orders of the synchronizers that its set can give. On release 2.1's RTL the five
busy runs fail at both periods (E - S of -1 to 1), and ``long_late`` passes there and here.

Release 2.1's findings traced (Y1, Y2)
--------------------------------------

Both layouts of release 2.0 and 2.1 were timed again in a session of the layout tool with the block's constraints at
833 ps and each layout's slow SPEF, as ``make port-offset`` does, and gave the release records' figures.

*Decoder outputs, -17.4 ps.* The worst path is the same in both releases, from the drain's valid register
``u_drain.out_valid_q`` to ``llr_out_valid``. Synthesis mapped that register to an LVT flip-flop in release 2.1 where
release 2.0 had SLVT, which costs 16.4 ps (swapped back to SLVT in the same session, the slack read +124.5 ps). The
tree change lowered the mean ``core_clk`` arrival at the registers from 284.4 to 276.4 ps, so the output delay's
reference register moved from ``u_slice3.add_set_q`` (259.1 ps early) to ``u_slice2.rdata_q[80]`` (251.2 ps), which
costs every decoder output 7.9 ps. The rest of the path is 6.9 ps faster, because the register sits 34 um closer to
its pin and drives it through four cells instead of six.

===============================  ============  ============  ========================
item (ps)                        2.0           2.1           2.1, valid flop at SLVT
===============================  ============  ============  ========================
launch clock latency (late)      308.3         307.6         307.6
clock to QN                      62.0          72.7          59.6
QN to the pin, cells and wires   135.3         134.8         131.5
reference latency (early)        259.1         251.2         251.2
slack                            +125.5        +108.1        +124.5
===============================  ============  ============  ========================

*AHB-Lite inputs, -50.3 ps.* The worst path ends at ``u_ahb_regs.phase[0]`` in both releases, from ``ahb_hwrite`` in
release 2.0 and ``ahb_haddr[7]`` in release 2.1. The RTL of the register and its address decode did not change, but
synthesis mapped the decode into other gates (INVx1, AND4x1, INVx1, OR4x1, OA332x1, AO21x1 against INVx1, OR5x1, INVx1,
AND3x1, AO331x1, INVx1), 52.0 ps slower (287.8 against 235.8 ps). The ``fab_clk`` tree reaches the reference and
capture registers through one buffer fewer, so both arrive about 12 ps earlier and the two nearly cancel (13.2 ps back
at the reference, 11.7 ps lost at capture), and the setup time is 2.3 ps shorter. Neither path has a spare group on
it, and neither needs a base change.

*Global route overflow.* Global routing was run again on both releases' clock-repaired databases with the flow's
settings, which rebuilt the flow's guides and congestion reports byte for byte, and the layer of each overflowed edge
was read from the router's gcell grid. Each of release 2.1's nine edges is one track over its capacity:

==  ======  ===========  =====  ========  ======  =============  ===========  ===============================
#   x (um)  y (um)       layer  capacity  demand  demand in 2.0  free tracks  what is there
==  ======  ===========  =====  ========  ======  =============  ===========  ===============================
1   170.43  29.07-29.64  M6     5         6       4              6            south strip, M5-M8 stack under
                                                                              the VDD mesh strap, two clock
                                                                              trunk nets
2   171.00  29.07-29.64  M6     5         6       4              6            the same stack
3   165.30  29.64-30.21  M6     1         2       1              7            stack under the same strap
4   197.79  29.64-30.21  M6     1         2       1              7            stack under the same strap
5   165.30  50.16-50.73  M4     8         9       8              0            5 um below slice 1's bank 1,
                                                                              at an M5 strap pair
6   181.26  51.30-51.87  M4     7         8       7              4            4 um below slice 2's bank 0,
                                                                              at an M5 strap pair
7   156.75  55.29-55.86  M2     5         6       5              8            mouth of slice 1's channel at
                                                                              bank 1's pin edge
8   105.45  66.12-66.69  M6     2         3       2              5            over slice 0's bank 1 at its
                                                                              pin edge, VSS stack
9   106.02  66.12-66.69  M6     2         3       2              6            the same
==  ======  ===========  =====  ========  ======  =============  ===========  ===============================

The capacity of every edge is the same in both releases, since all these stacks and straps belong to the core and
bank grids. The demand rose by one track at each edge (two at edges 1 and 2). The one cause tied to particular edges
is the clock tree: tap 3_2 now drives 19 leaf buffers reaching x 172.0 um against 10 reaching x 168.9 um, so its
trunk-rule net crosses the stack at x 170.7 beside the split net. The other seven come from small shifts of placement
and routing. None lies at a stack of the FIFO band's new M8 pairs, and the nearest spare group is 10 to 15 um away.
The free tracks are counted in the routed layout, and release 2.1's record was wrong to say that all had free tracks:
at edge 5 all 12 M4 tracks are taken (10 signal wires and a VDD via pad), and at edge 6 M2 and M6 are full. Detailed
routing was clean at every edge, and ECO 2's groups at x 27 to 47 um are far from all of them.

More draws of the DRC deck (Y3)
-------------------------------

The DRC deck judges 84 of the die's 420 windows of 10 um, drawn at random. Besides the draw of the whole sign-off
(run eco2-01, the default seed), it ran twice more on the ECO's layout with ``signoff run
signoff/pusch_drm_eco2_1200mhz.toml --only drc --seed 2`` and ``--seed 3``::

    draw          result                          markers of rules that stock blocks break (not judged)
    default seed  PASS  drc  3 of 3 items passed  34,811 in 14 rules
    seed 2        PASS  drc  3 of 3 items passed  33,816 in 15 rules
    seed 3        PASS  drc  3 of 3 items passed  33,893 in 14 rules

No draw found a violation. The three draws together judged 172 distinct windows, 41% of the die. Twelve windows cover
the ECO's cells and nets (x 26.5 to 47.5 um, y 6 to 29.5 um), and ten of them were judged, among them every window
that holds a used spare or ``busy_q``. The two left out (x 19 to 31 um, y 2 to 10 um, and x 29 to 40 um, y 9 to 19 um)
hold none of the ECO's cells. The windows were found from the via shapes of each
drawn window's GDS.

Not run or not met
------------------

Nothing is pending in any of the four configurations. The DRC deck ran on its sample of windows (three draws on the
ECO's layout), and the SRAM views are typical only, as in every release. The hold's margin against the crossings'
bound rests on the specification's inequality, which the delayed set of the grade's testbench exercises with one delay
per crossing; no gate-level simulation with the layout's delays was run. The order of busy and the last events does
not hold across the resets (interface description, section Events). The project's own equivalence check proves the
placed netlist only; the sign-off's equiv and rtl checks passed on both routed netlists. The four survivors of the
mutant draw are release 2.1's (runs/mutants.rst). The CI's coverage and mutants now run on the patched copy only,
since release 2.1's sources are frozen and ``make signoff`` runs both on them. ``ci.mk`` and the documents changed
after commit 64be6a1, and nothing that ``make signoff`` builds or judges.
