release-4.0: the wide-bank derivative on layout wide-03
=======================================================

Release 4.0 is release 3.1 with four ``fakeram7_256x256`` banks, two a set with 32-LLR bank words, in place of eight
``fakeram_256x128``, in release 3.1's outline, pins, clocks, modes and FIFO macros (specification, section Release
4.0). The flow took the new RTL from synthesis to the final DEF (sha256 5fefeaea), layout wide-03, the working build.
Its figures come from the record run of ``make signoff SIGNOFF_FLAGS=--record`` on the working build (commit ad57394
holds its rows), from the project's own reports and ``make power-report`` on the final layout written by that run, and
from a count of the routed wire by net group made once for this record. Release 3.1's figures come from its release
run (run release-3.1) and its record, and its final DEF was rebuilt by ``make release31-rebuild`` in the same run
(7162b59a, as released).

The record run gave SIGNOFF PASS in both configurations (29 checks each), and the release run from a clean checkout of
commit ad57394 gave it again under the release bars (30 checks each, section Release run). The standard cells draw 23.50 mW at 1.2 GHz
and 21.64 mW at 1.1 GHz against the goals of 24.5 and 22.5 mW (release 3.1: 22.65 and 20.81 mW), and the whole block
84.38 and 77.49 mW, of which the six macros take 60.88 and 55.85 mW (an estimate). Setup at SS is +35.8 ps at 833 ps
and +111.8 ps at 909 ps, hold +10.37 ps at FF, and every target is met. The throughput goals hold, 16.00 without
repetition and 9.65 under repetition on the locked workload, and the search's slowest accepted codeblock measures 6.29.

.. image:: release-4.0.png

Check lines of the record run
-----------------------------

::

    SIGNOFF PASS pusch_drm_wide_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... power_mw=84.376 period_ns=0.833 setup_slack_ns=0.03582 hold_slack_ns=0.010372 ... cell_power_mw=23.496
    SIGNOFF PASS pusch_drm_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... power_mw=77.488 period_ns=0.909 setup_slack_ns=0.11182 hold_slack_ns=0.010372 ... cell_power_mw=21.639
    PASS  faults       14 of 14 items passed      (each grade; 6 more are planted only at a release)
    PASS  mutants      2 of 2 items passed        (28 of 30 over all modules, 18 of 20 in control logic)
    PASS  drc          3 of 3 items passed        (76 of the die's 378 windows)
    drop/VDD 1.7593 % (at most 3), 12.3 mV at u_llr_in_fifo.u_ram_high.u_macro.clock_buffer_delay_0_64 (21.924, 64.53)
    drop/VSS 1.2519 % (at most 3), 8.76 mV at u_llr_in_fifo.u_ram_low.u_macro.clock_buffer_delay_0_65 (21.789, 98.28)

The six release-only faults were planted by hand on copies of wide-03's files before the release run, and each
failed its check with the configured message.

Against release 3.1
-------------------

Insertion, skew, trunk share, slews and threshold shares come from the own reports on each final layout, the port
slacks from the hand-off sessions of ``make port-offset`` (SS, with each grade's written SDC) and the block session
of ``make view-check`` (FF, inputs only), and global routing from the flow's log.

==========================================  ===================  ===================  ===================  ===================
figure                                      3.1 at 1.2 GHz       4.0 at 1.2 GHz       3.1 at 1.1 GHz       4.0 at 1.1 GHz
==========================================  ===================  ===================  ===================  ===================
bank macros and their area                  8 x 256x128,         4 x 256x256,         the same             the same
                                            11,236 um2           11,172 um2
standard cells (goal 24.5 and 22.5 mW)      22.65 mW             23.50 mW             20.81 mW             21.64 mW
whole power, workload at TT                 96.87 mW             84.38 mW             88.92 mW             77.49 mW
macro part (estimate)                       74.22 mW             60.88 mW             68.11 mW             55.85 mW
clock group                                 10.96 mW             11.95 mW             10.07 mW             11.00 mW
flip-flops (sequential group)               5.34 mW              4.78 mW              4.91 mW              4.41 mW
other logic (combinational group)           6.35 mW              6.76 mW              5.83 mW              6.23 mW
setup, SS with aging and OCV                +37.5 ps             +35.8 ps             +113.5 ps            +111.8 ps
hold, FF                                    +10.46 ps            +10.37 ps            +10.46 ps            +10.37 ps
static drop, VDD and VSS                    1.74%, 1.44%         1.76%, 1.25%         1.60%, 1.32%         1.62%, 1.15%
core_clk insertion and skew at SS           325.7, 28.7 ps       326.7, 32.3 ps       the same layout      the same layout
fab_clk insertion and skew at SS            155.3, 13.8 ps       156.8, 17.2 ps       the same layout      the same layout
trunk wire on M6 and M7, core and fabric    92.0%, 95.1%         94.2%, 95.0%         the same layout      the same layout
clock slew, data slew at SS (own report)    45.3, 78.4 ps        45.3, 69.6 ps        the same layout      the same layout
SLVT share of instances                     9.4%                 9.2%                 the same layout      the same layout
synthesized cells, placed cells             48,668, 81,066       53,558, 88,082       the same             the same
standard-cell area, utilization             11,103 um2, 69.72%   12,166 um2, 72.66%   the same layout      the same layout
registers, of them in the gather buffers    12,243, 4,456        13,213, 5,464        the same             the same
clock gate cells, tree builder's buffers    586, 911             721, 977             the same layout      the same layout
densest region and channel after the flow   strip west 62.3%,    strip east 64.6%,    the same layout      the same layout
                                            channel 1 63.5%      channel 0 62.0%
wire length (sign-off)                      596,715 um           666,081 um           the same layout      the same layout
global route: overflowed edges at the end   0                    5, one track each    the same layout      the same layout
scan chains, core_clk and fab_clk flops     798-799, 529-530     868-869, 530         the same             the same
throughput without repetition               16.00                16.00                16.00                16.00
throughput under repetition, workload       7.75                 9.65                 7.75                 9.65
back-to-back, without and with repetition   14.84, 8.88          14.84, 9.56          the same             the same
slowest of the sweep and of the search      8.59, 8.26           7.13, 6.29           the same RTL         the same RTL
==========================================  ===================  ===================  ===================  ===================

The registers include the spare flip-flops (102 in release 3.1, 98 in release 4.0), and the clock gate cells the
spare gates (26 and 25). Release 3.1's sweep and search figures are those of run sweep-02 on the RTL of commit 34ac759,
which the gates of release 3.1 did not change. Every own report passed on wide-03. The scan shift simulation
measured each of the 16 chains at its stitched length, the four-state reset simulation saw no unknown control output
in 800 samples on the RTL and on the netlist, the view check and the port offsets passed, and the region report kept
every region and channel under 70% with every unit at least 89% in its planned regions.

The worst setup path is now a gather buffer's data read into the crossbar's mouth
(``g_stream[4].u_gather.head[1]`` into ``u_word_xbar.g_bank[1].mouth_data_q[116]``, +35.8 ps at 833 ps): the head
selects one of two 256-bit slots, the crossbar one of eight streams and the lane mask, and the mouth register sits in
channel 1. The slices' add stage, release 3.1's worst path, is no longer among the worst. Hold at FF is a scan path
(``g_stream[3].u_agen.left_two`` into ``u_stream_setup.start_index[78]``'s scan input).

The macro part fell by 13.3 mW at 1.2 GHz because the charge that the typical-only views give at every clock edge is
counted for six macros instead of ten, while the configured figures add up as before (4 x 7.64 against 8 x 3.82 mW).
The standard cells rose by 0.85 mW. The clock group rose by 1.0 mW with 135 more gate cells and 66 more leaf buffers,
and the other logic by 0.4 mW, while the lane-group gates took 0.56 mW off the flip-flops.

Global routing ended with five single-track edges, four at channel 1's west mouth (x 191.5 to 202.4 um, y 45.6 to
54.2 um) and one at x 127.1 um, y 66.1 um beside slice 0's set-1 bank. Detailed routing cleared all five, and the
sign-off's routing check found no violation.

Port slacks
-----------

.. table:: Worst slack at the ports in ``func`` (setup and hold at SS under the hand-off SDC, hold at FF from the
   view check's block session; release 3.1 from its integration notes)

   ===============================  ==========  ==========  ========  ========  ============  ===========
   ports                            setup, SS   setup, SS   hold, SS  hold, FF  3.1 setup,    3.1 hold,
                                    at 833 ps   at 909 ps                       SS at 833 ps  FF
   ===============================  ==========  ==========  ========  ========  ============  ===========
   ``llr_in_*`` inputs              110.2 ps    186.2 ps    45.3 ps   16.1 ps   97.3 ps       14.1 ps
   ``llr_in_ready``                 141.9 ps    217.9 ps    182.3 ps            123.5 ps      82.3 ps
   ``llr_out_*`` outputs            123.2 ps    199.2 ps    70.0 ps             99.1 ps       20.6 ps
   ``llr_out_ready``                80.4 ps     156.4 ps    45.1 ps   24.9 ps   94.8 ps       24.2 ps
   ``ahb_*`` inputs                 753.7 ps    753.7 ps    26.1 ps   11.1 ps   841.8 ps      11.3 ps
   ``ahb_*``, ``sts_*`` outputs     403.7 ps    403.7 ps    169.6 ps            348.5 ps      77.1 ps
   ``core_rst_n``                   91.1 ps     129.1 ps    55.9 ps   30.0 ps   81.4 ps       18.5 ps
   ``fab_rst_n``                    998.8 ps    998.8 ps    43.1 ps   18.6 ps   1020.7 ps     18.8 ps
   ``scan_in``                      106.5 ps    144.5 ps    49.8 ps   15.0 ps   100.3 ps      14.8 ps
   ``scan_out``                     64.7 ps     102.7 ps    124.5 ps            47.8 ps       46.6 ps
   ===============================  ==========  ==========  ========  ========  ============  ===========

The outputs' hold at FF was not read this time. The bus and status outputs gained 55.2 ps of setup with their own
copy of the fabric reset (review H3), ``sts_busy`` and ``sts_irq`` themselves 778.4 and 742.0 ps in the block's own
timing, and ``llr_out_valid``'s register stands 4 um from its pin (review W2). The hand-off SDC is no stricter than the
block's constraints at any LLR, bus or status output and up to 10.8 ps at a scan output (release 3.1: up to 41.0 ps
at the decoder outputs, review H1). The AHB-Lite inputs lost 88.1 ps of setup, to 753.7 ps of the 1.25 ns left for the block, and
``llr_out_ready`` 14.4 ps. We did not trace those two.

Power
-----

The power report (``make power-report``, TT, the locked workload at 833 ps, parasitics extracted in its session)
splits the standard cells by the part of the tree that each clock cell belongs to. It reads 23.70 mW for wide-03
against the sign-off's 23.50 mW, and release 3.1's report read 22.83 mW against 22.65 mW.

.. table:: Standard-cell power by group at 1.2 GHz (``make power-report``)

   ============================  ==============  ==============  ==============  ==============
   group                         3.1 cells       3.1 (mW)        4.0 cells       4.0 (mW)
   ============================  ==============  ==============  ==============  ==============
   clock trunk                   25              0.597           25              0.588
   clock taps                    40              0.889           42              0.980
   clock leaf                    911             6.873           977             7.750
   clock balance and delay       113             0.342           91              0.305
   clock gates                   586             2.022           721             2.199
   macro clock buffers           10              0.283           6               0.181
   flip-flops gated              10,627          3.105           11,719          2.751
   flip-flops ungated            1,616           2.236           1,494           2.032
   other logic                   67,138          6.480           73,007          6.914
   standard cells                81,066          22.827          88,082          23.699
   ============================  ==============  ==============  ==============  ==============

.. table:: Standard-cell power by unit at 1.2 GHz (``make power-report``, a cell without a unit's name counted to
   the one unit that its outputs reach, else to the one that feeds it)

   ========================  ===========  ===========  ===========
   unit                      3.1 (mW)     4.0 (mW)     change
   ========================  ===========  ===========  ===========
   ``u_llr_in_fifo``         1.774        1.778        +0.004
   ``u_desc_queue``          0.056        0.065        +0.009
   ``u_cb_ctrl``             0.159        0.164        +0.005
   ``u_stream_setup``        0.057        0.057        0.000
   ``u_agen`` (8)            0.378        0.350        -0.028
   ``u_gather`` (8)          5.803        6.082        +0.279
   ``u_bank_arbiter``        0.103        0.053        -0.050
   ``u_slice`` (4 and 2)     2.130        2.324        +0.194
   ``u_word_xbar``           1.667        1.299        -0.368
   ``u_row_router``          0.391        0.385        -0.006
   ``u_drain``               0.868        0.902        +0.034
   ``u_event_sync``          0.127        0.131        +0.004
   ``u_ahb_regs``            0.111        0.115        +0.004
   spare cells               0.132        0.126        -0.006
   clock tree (no gates)     8.984        9.804        +0.820
   other                     0.087        0.064        -0.023
   standard cells            22.827       23.699       +0.872
   ========================  ===========  ===========  ===========

The gather buffers hold 1,008 more registers than release 3.1's and drew 0.28 mW more with their lane-group gates,
and the clock tree (its buffers without the gates) 0.82 mW more, most of it in the leaf level. The crossbar drew
0.37 mW less with two multiplexers of 256 bits in place of four of 128. Layout wide-02, whose gate copies drove up to
32 registers, read 22.32 mW in the same report (6.93 mW in 912 leaf buffers, 2.03 mW in 628 gate cells). Limiting a
copy to 24 registers for the clock slew (run clk-05) cost 1.38 mW, which the goal's margin took.

Wire length by net group
------------------------

Each routed net of the final DEF was measured with the project's DEF wire reader and put into one group, by the same
rules as release 3.1's record (clock trunk and leaf, scan, then the data nets of the driver's unit as the power report
attributes it), in a count made once for this record. Release 3.1's column is that record's.

.. table:: Routed wire length by net group (um)

   ===========================================  ==========  ==========  ==========
   group                                        3.1         4.0         4.0 - 3.1
   ===========================================  ==========  ==========  ==========
   clock trunk                                  4,282       4,466       +184
   clock leaf (taps, gates, macro clock pins)   20,469      26,672      +6,203
   scan                                         32,184      37,750      +5,566
   crossbar and slices                          186,810     167,673     -19,137
   macro read data                              77,934      105,232     +27,298
   gather buffers                               120,852     168,181     +47,329
   drain                                        49,179      45,745      -3,434
   address generators                           11,850      12,110      +260
   input FIFO                                   32,179      33,478      +1,299
   row router                                   3,975       4,167       +192
   stream setup                                 8,615       7,802       -813
   codeblock control                            15,934      15,249      -685
   descriptor queue                             10,178      12,679      +2,501
   event synchronizers                          3,620       4,068       +448
   AHB-Lite registers                           6,621       8,014       +1,393
   bank arbiter                                 1,762       569         -1,193
   nets driven by ports                         3,265       3,611       +346
   other (spares, cells of no single unit)      7,005       8,615       +1,610
   all                                          596,715     666,081     +69,366
   ===========================================  ==========  ==========  ==========

The count for release 4.0 was written again for this record by the rules of release 3.1's, and its clock trunk
group read 4,274 um on release 3.1's DEF against the record's 4,282 um, so single groups may differ by that much
between the two columns.

The macro read data grew by a third with the wider banks, whose read pins reach the channel from both sides of a 28 um
row of registers, and the gather buffers' nets by two fifths with their 32-lane slots spread over the strip. The
crossbar and slices lost a tenth with two slices in place of four.

Throughput
----------

The locked workload measures ``llr_rate_norep`` 16.00 and ``llr_rate_rep_worst`` 9.65 (release 3.1: 7.75), with
``llr_rate_norep_stream`` 14.84 and ``llr_rate_rep_stream`` 9.56. Run sweep-03 on the same RTL measured 7,450
codeblocks from the floor (slowest 7.13), the search 35,491 (slowest 6.29, Qm 8, E = 17,696, k0 = 119, Zc = 15,
Ncb = 164, filler 132 + 28), and the search's case gave 6.29 after each of 24 different codeblocks. Without
repetition, 27 limited buffers whose wrap leaves one position in a bank word ran at 15.75 to 16.00 (run norep-01),
against 16.00 on release 3.1, a known shortfall of depth 2 (review N2).

DRC draws
---------

The sign-off's DRC deck runs on 76 of the die's 378 windows. Besides the draw of the record run (the release run draws
the same), two more draws ran on wide-03 with ``signoff run signoff/pusch_drm_wide_1200mhz.toml --only drc --seed 2``
and ``--seed 3``, each with an output folder of its own::

    PASS  drc          3 of 3 items passed, 1924 s      (seed 2)
        note: 34111 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 2200 s      (seed 3)
        note: 36819 markers lie in 14 rules that stock blocks break too, and are not judged

The three draws judged 170 distinct windows, 45% of the die, with no violation. The windows were told apart by the
lower left corner of their V2 to V4 shapes, to 2 um, as in release 3.1's record. Both draws ran beside the record run
or the release run, which made them slower.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit ad57394 (run release-4.0, 69 minutes, beside
the landing checks and a DRC draw). It rebuilt the working build's final DEF (5fefeaea), GDS (5bc6dec1), netlist
(1c942d16) and abstract (552fce1a, release 3.1's file) byte for byte and release 3.1's final DEF (7162b59a), and ended
in SIGNOFF PASS for both configurations under the release bars::

    SIGNOFF PASS pusch_drm_wide_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pusch_drm_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       20 of 20 items passed      (each grade)
    PASS  record       20 of 20 items passed      (each grade)
    grade bench: 40 of 40 runs passed
    grade bench: 14 of 14 runs passed
    reports: all passed
    standard_cell_power_mw 23.699
    transfer compare: 64 of 64 runs equal to release 3.1, 292136 words compared
    pin compare: passed (build/release31/build/flow/final/pusch_drm.lef against build/flow/final/pusch_drm.lef)

The region report passed on the global-route and final DEFs. Nothing is pending.

What failed or went unchecked
-----------------------------

* The first full layout, wide-01, failed the standard-cell goal at 1.2 GHz (25.23 mW), because the clock script gave
  the gather buffers' lane-group gates about five copies each and the leaf level grew by 266 buffers. Its sign-off also
  refused one fault patch whose first line had been lost when it was remade. The clock script now keeps a gate's
  registers in pieces of at most 30 um (runs clk-01 to clk-04), and wide-02 read 22.32 mW in the power report. Its
  worst clock pin came to 49.1 ps of 50, so a gate copy now drives at most 24 registers (clk-05, wide-03: 45.3 ps).
* Without repetition the depth-2 gather buffers lose a cycle or two where a wrap leaves one position in a bank word
  (review N2). It is measured, not fixed.
* The search's slowest case under repetition (6.29) lies outside the locked workload, whose alignment set predates
  release 4.0.
* The whole design is not proven equal to release 3.1, and cannot be. The kept units are proven both ways, and the
  decoder output's transfers are compared in every testbench run. No check compares the output flags while
  ``llr_out_valid`` is low with release 3.1's.
* The outputs' hold at FF, the Liberty views' port arcs against release 3.1's, and the rise of the AHB-Lite inputs'
  setup were not read.
* Wire length was split by net group but not traced net by net.
* The macro power, the whole power and the drop rest on the configured macro figures and the typical-only views, and
  are estimates.
