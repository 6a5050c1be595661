release-3.1: the low-power derivative on layout lp-02
=====================================================

Release 3.1 is release 3.0 with 33 clock gates on register groups that the workload seldom loads and with leaf
buffers no larger than BUFx8, in release 3.0's outline, pins, regions, macro places, grid, spare grid and scan plan
(specification, section Release 3.1). Layout lp-02 is the working build, which the flow took from synthesis of the
gated RTL to the final DEF (sha256 7162b59a). Its figures come from the record run of ``make signoff
SIGNOFF_FLAGS=--record`` on the working build, from the project's own reports and ``make power-report`` on the final
layout (run on a copy and again by the record run, with the same figures), and from timing sessions on copies of the
final layouts of releases 2.2, 3.0 and 3.1. Release 3.0's figures come from its release run (run release-3.0) and
from the power report of its final layout.

The record run and the release run from a clean checkout of commit 4a4aac0 (section Release run) gave SIGNOFF PASS
in both configurations, the second under the release bars. The standard cells draw 22.65 mW at 1.2 GHz and 20.81 mW at
1.1 GHz on the locked workload at TT, against the goal of at most 24.5 and 22.5 mW and against release 3.0's 28.20
and 25.93 mW. The 33 gates saved 3.51 mW at 1.2 GHz and the trees' buffers 2.07 mW. Setup at SS lost 7.1 ps, and
every target is met, with the data slew at SS closest to its limit (78.4 ps of 80 in the own report).

.. image:: release-3.1.png

Against release 3.0
-------------------

Release 3.0's sign-off figures are those of its release run and release 3.1's those of the record run. Insertion,
skew, trunk share, slew and threshold shares come from the own reports on each final layout, and global routing from
the flow's log. The split of the clock group into the trees' buffers and the clock gates, and of the flip-flops into
gated and ungated ones, puts the sign-off's per-instance power into the power report's groups.

==========================================  ==================  ==================  ==================  ==================
figure                                      3.0 at 1.2 GHz      3.1 at 1.2 GHz      3.0 at 1.1 GHz      3.1 at 1.1 GHz
==========================================  ==================  ==================  ==================  ==================
standard cells (goal 24.5 and 22.5 mW)      28.20 mW            22.65 mW            25.93 mW            20.81 mW
whole power, workload at TT                 102.43 mW           96.87 mW            94.05 mW            88.92 mW
macro part                                  74.23 mW            74.22 mW            68.12 mW            68.11 mW
clock group                                 12.76 mW            10.96 mW            11.73 mW            10.07 mW
of which the trees' buffers                 11.03 mW            8.97 mW             10.15 mW            8.24 mW
of which the clock gates                    1.72 mW             1.99 mW             1.58 mW             1.83 mW
flip-flops (sequential group)               9.06 mW             5.34 mW             8.34 mW             4.91 mW
of which ungated                            6.10 mW             2.24 mW             5.63 mW             2.06 mW
other logic (combinational group)           6.39 mW             6.35 mW             5.86 mW             5.83 mW
setup, SS with aging and OCV                +44.6 ps            +37.5 ps            +120.6 ps           +113.5 ps
hold, FF                                    +9.96 ps            +10.46 ps           +9.96 ps            +10.46 ps
static drop, VDD and VSS                    1.85%, 1.53%        1.74%, 1.44%        1.70%, 1.40%        1.60%, 1.32%
worst VDD point                             FIFO macro's clock  the same buffer     the same            the same
                                            buffer at (22.25,
                                            64.53) um
core_clk insertion and skew at SS           308.3, 33.0 ps      325.7, 28.7 ps      the same layout     the same layout
fab_clk insertion and skew at SS            145.7, 5.5 ps       155.3, 13.8 ps      the same layout     the same layout
trunk wire on M6 and M7, core and fabric    95.1%, 98.4%        92.0%, 95.1%        the same layout     the same layout
clock slew, data slew at SS (own report)    45.6, 73.1 ps       45.3, 78.4 ps       the same layout     the same layout
SLVT share of instances                     7.9%                9.4%                the same layout     the same layout
synthesized cells, placed cells             51,399, 84,763      48,668, 81,066      the same            the same
standard-cell area, utilization             11,295 um2, 70.30%  11,103 um2, 69.72%  the same layout     the same layout
registers, of them ungated                  12,243, 4,903       12,243, 1,616       the same            the same
clock gate cells, trees' buffers            416, 901            586, 1,099          the same layout     the same layout
densest region and channel after the flow   strip west 63.4%,   strip west 62.3%,   the same layout     the same layout
                                            channel 2 63.9%     channel 1 63.5%
wire length (sign-off)                      596,654 um          596,715 um          the same layout     the same layout
global route: overflow of the first routes  6,957 tracks on     11,748 tracks on    the same layout     the same layout
                                            4,408 edges         5,732 edges
global route: overflowed edges at the end   0 after 20 extra    0 after 18 extra    the same layout     the same layout
                                            iterations          iterations
scan chains, core_clk and fab_clk flops     798-799, 529-530    798-799, 529-530    the same            the same
==========================================  ==================  ==================  ==================  ==================

The registers include the 102 spare flip-flops, which stay ungated, so synthesis' 4,801 and 1,514 flip-flops on a
root clock appear here as 4,903 and 1,616. The clock gate cells include the 26 spare gates. Every own report passed
on lp-02. The scan shift simulation measured each of the 16 chains at its stitched length, the four-state reset
simulation saw no unknown control output in 800 samples on the RTL and on the netlist, the view check and the port
offsets passed, and the region report kept every region and channel under 70% with every unit at least 86% in its
planned regions (codeblock control, 14% of whose registers lie in the channels).

Setup at SS fell 7.1 ps at both periods. The worst path is still the add stage of a slice
(``u_slice0.contrib_q[32]`` into ``u_slice0.sum_q[32]``, +37.5 ps at 833 ps). The ``core_clk`` insertion rose 17.4
ps, which the specification foresaw from the smaller leaf buffers (the taps' latest arrival moved from 314.8 to
326.4 ps in the trial on release 3.0's placed layout). The trunk share fell 3.1 points on ``core_clk`` and 3.3 on
``fab_clk``. The trees have 95 more nets above the leaf nets (333 against 238), and on ``core_clk`` their wire on M2
to M5 grew by 120 um while that on M6 and M7 fell by 161 um. Both shares stay above 90%. The drop fell on both rails
with the standard-cell power. The worst VDD point is the same macro clock buffer, and the worst VSS point moved to
that buffer's balance chain at (21.79, 64.80) um.

The worst data slew at SS rose from 73.1 to 78.4 ps in the own report (``rebuffer31902/A`` and ``_084107_/SN``), 1.6
ps under the limit of 80 ps. The sign-off's electrical check reads the same pin at 74.8 ps on its own extraction.

Global routing needed more work on the first routes (11,748 tracks over against 6,957), and the router cleared every
edge in 18 extra iterations. At the end the tightest area is at 117% of what detailed routing can fill in both
layouts, and 0.8% of the die is above 100% against 2.2%.

Power
-----

The power report (``make power-report``, TT, the locked workload at 833 ps, parasitics extracted in its session)
splits the standard cells by the part of the tree that each clock cell belongs to. Release 3.0's report read 28.41
mW and release 3.1's 22.83 mW, against the sign-off's 28.20 and 22.65 mW.

.. table:: Standard-cell power by group at 1.2 GHz (``make power-report``)

   ============================  ==============  ==============  ==============  ==============
   group                         3.0 cells       3.0 (mW)        3.1 cells       3.1 (mW)
   ============================  ==============  ==============  ==============  ==============
   clock trunk                   25              0.605           25              0.597
   clock taps                    40              1.000           40              0.889
   clock leaf                    759             8.941           911             6.873
   clock balance and delay       67              0.254           113             0.342
   clock gates                   416             1.749           586             2.022
   macro clock buffers           10              0.283           10              0.283
   flip-flops gated              7,340           2.960           10,627          3.105
   flip-flops ungated            4,903           6.097           1,616           2.236
   other logic                   71,203          6.522           67,138          6.480
   standard cells                84,763          28.412          81,066          22.827
   ============================  ==============  ==============  ==============  ==============

Of the 1,616 ungated flip-flops, 1,309 are on ``core_clk`` (2.09 mW) and 307 on ``fab_clk`` (0.15 mW). The 752
descriptor queue entries behind their gates on ``fab_clk`` read below 1 uW together.

.. table:: Standard-cell power by unit at 1.2 GHz (``make power-report``, a cell without a unit's name counted to
   the one unit that its outputs reach, else to the one that feeds it)

   ========================  ===========  ===========  ===========
   unit                      3.0 (mW)     3.1 (mW)     change
   ========================  ===========  ===========  ===========
   ``u_llr_in_fifo``         3.467        1.774        -1.693
   ``u_desc_queue``          0.514        0.056        -0.458
   ``u_cb_ctrl``             0.863        0.159        -0.704
   ``u_stream_setup``        0.517        0.057        -0.460
   ``u_agen`` (8)            0.370        0.378        +0.008
   ``u_gather`` (8)          5.830        5.803        -0.027
   ``u_bank_arbiter``        0.103        0.103        0.000
   ``u_slice`` (4)           2.138        2.130        -0.008
   ``u_word_xbar``           1.666        1.667        +0.001
   ``u_row_router``          0.349        0.391        +0.042
   ``u_drain``               0.853        0.868        +0.015
   ``u_event_sync``          0.333        0.127        -0.206
   ``u_ahb_regs``            0.113        0.111        -0.002
   spare cells               0.131        0.132        +0.001
   clock tree (no gates)     11.084       8.984        -2.100
   other                     0.079        0.087        +0.008
   standard cells            28.412       22.827       -5.585
   ========================  ===========  ===========  ===========

The five units that got gates fell by 3.52 mW together, and the clock tree by 2.10 mW. No other unit moved by more
than 0.05 mW.

The trees' cells by master, with the sign-off's per-instance power at 1.2 GHz:

.. table:: Clock cells by master (sign-off per-instance power at 1.2 GHz)

   =======================  ===============  =========  =========  =========  =========
   part                     master           3.0 cells  3.0 (mW)   3.1 cells  3.1 (mW)
   =======================  ===============  =========  =========  =========  =========
   trunk                    BUFx24           25         0.613      25         0.609
   taps                     BUFx16f          40         1.003      40         0.891
   leaf                     BUFx16f          167        2.653
   leaf                     BUFx12f          244        3.498
   leaf                     BUFx8            101        1.042      260        2.487
   leaf                     BUFx6f           175        1.325      435        3.307
   leaf                     BUFx4            72         0.361      216        1.047
   balance and delay        BUFx6f           27         0.150      26         0.143
   balance and delay        BUFx2            40         0.105      87         0.200
   macro clock buffers      BUFx16f          10         0.283      10         0.282
   clock gates              ICGx8DC          360        1.627      530        1.906
   clock gates              ICGx6p67DC       8          0.030      12         0.032
   clock gates              ICGx5p33DC       22         0.065      18         0.052
   spare clock gates        ICGx1            26         0.000      26         0.000
   =======================  ===============  =========  =========  =========  =========

Every clock cell is SLVT, except the spare gates. Release 3.0's leaf level drew 8.88 mW with 759 buffers, and 411 of
them (6.15 mW) were BUFx12f and BUFx16f. Release 3.1's draws 6.84 mW with 911 smaller ones. The balance chains have
47 more BUFx2 cells.

What each change saved
----------------------

The saving of each gated group is the power of its registers in release 3.0, less their power in release 3.1 and
less the power of the group's gate copies, all from the sign-off's per-instance files at 1.2 GHz. Registers whose
names changed are matched by entry and bit (``g_entry[i].first`` with ``first_mem[i]``, ``g_entry[i].tag[j]`` with
``tag_mem[i][j]``, ``queue_second`` and ``queue_third`` with ``queue_data[1]`` and ``queue_data[2]``, and
``u_desc_queue.g_entry[i].entry`` with ``entries[i]``). The registers behind each gate were found by tracing the
clock from the gate's copies in the final DEF. The specification's estimate took 1.0 uW a flip-flop and 4.5 uW a
copy at one copy for every 32 registers.

.. table:: Savings of the clock gates at 1.2 GHz, measured against the specification's estimate

   ======================================  =====  =========  ========  ======  ======  ============  =======
   registers                               flops  estimate,  estimate  copies  copies  flip-flops,   saved
                                                  gates and  saving            (mW)    3.0 and 3.1
                                                  copies                               (mW)
   ======================================  =====  =========  ========  ======  ======  ============  =======
   FIFO first flags and tags               1,152  16 / 48    0.89 mW   54      0.098   1.572, 0.059  1.42 mW
   FIFO output queue entries 1 and 2       256    2 / 8      0.21 mW   13      0.026   0.356, 0.072  0.26 mW
   descriptor queue entries (``fab_clk``)  752    8 / 24     0.22 mW   36      0.018   0.353, 0.000  0.34 mW
   descriptor queue head copy              94     1 / 3      0.08 mW   4       0.006   0.131, 0.000  0.13 mW
   event tag buffers                       144    2 / 5      0.12 mW   5       0.006   0.212, 0.000  0.21 mW
   stream set-up descriptor copy           87     1 / 3      0.07 mW   5       0.007   0.122, 0.000  0.12 mW
   stream set-up data path                 271    1 / 9      0.22 mW   13      0.022   0.378, 0.010  0.35 mW
   codeblock control bind copies           181    1 / 6      0.15 mW   11      0.014   0.254, 0.000  0.24 mW
   codeblock control run constants         350    1 / 11     0.30 mW   12      0.016   0.487, 0.003  0.47 mW
   all                                     3,287  33 / 117   2.27 mW   153     0.213   3.866, 0.145  3.51 mW
   ======================================  =====  =========  ========  ======  ======  ============  =======

The gates saved 3.51 mW against the 2.27 mW expected. An ungated register of these groups drew 1.18 uW in release
3.0, more than the estimate's 1.0 uW, and a copy drew 1.4 uW instead of 4.5 uW, since its output clock rarely
toggles. The clock script made 153 copies, more than the estimate's 117, as the specification expected from lp-01
(160). The saving leaves out the enable multiplexers that the gates made redundant, which sit in the other logic.

The leaf level was expected to take release 3.0's clock group from 11.0 to 9.75 mW on its placed layout (SS,
estimated wires, no activity). On the final layouts at TT with the workload, the leaf buffers fell from 8.88 to 6.84
mW (-2.04 mW) and the taps from 1.00 to 0.89 mW, while the balance chains rose from 0.26 to 0.34 mW, so the trees'
buffers saved 2.07 mW in all. This includes the effect of the 3,287 registers that now hang on gate copies and no
longer load the leaf buffers, which the two changes share and which cannot be split from these files.

The rest moved little. The clock gates that release 3.0 already had drew 1.78 mW against 1.72 mW (17 more copies),
the flip-flops outside the new groups 5.19 mW in both releases, and the other logic 6.35 against 6.39 mW. In all,
the standard cells fell 5.55 mW at 1.2 GHz, 0.13 mW less than in trial lp-01 (22.52 mW). At 1.1 GHz the same files
give 3.24 mW for the gates and 1.91 mW for the trees' buffers, and the standard cells fell 5.13 mW.

Port slacks (review rows W2 and W4)
-----------------------------------

The three final layouts were timed in sessions of the layout tool on copies, with each layout's slow and fast SPEF
from the flow's extraction. Setup is read at SS under each layout's hand-off SDC for ``func`` at 833 ps, which
resolves every port delay against that layout's tree as ``make port-offset`` does, and hold at FF under the block's
own constraints. Release 2.2's layout is the final DEF of ECO 2 (aa408c9f), extracted again with the flow's rules
for this record, and its setup figures equal those of the release 3.0 record. At 909 ps every ``core_clk`` port
gains exactly 76 ps and the fabric ports do not move. In ``shift`` the ports give the same hold and at least 6.5 ns
of setup.

.. table:: Worst slack at the ports in ``func`` (setup at SS at 833 ps, hold at FF)

   ===============================  ===========  ===========  ===========  ===========  ===========  ===========
   ports                            2.2 setup    3.0 setup    3.1 setup    2.2 hold     3.0 hold     3.1 hold
   ===============================  ===========  ===========  ===========  ===========  ===========  ===========
   ``llr_in_*`` inputs              131.8 ps     111.8 ps     97.3 ps      15.8 ps      17.1 ps      14.1 ps
   ``llr_in_ready``                 135.6 ps     141.3 ps     123.5 ps     85.1 ps      84.3 ps      93.8 ps
   ``llr_out_*`` outputs            87.1 ps      55.7 ps      99.1 ps      32.6 ps      35.0 ps      28.7 ps
   ``llr_out_ready``                94.7 ps      70.2 ps      94.8 ps      22.9 ps      40.2 ps      24.2 ps
   ``ahb_*`` inputs                 815.8 ps     800.5 ps     841.8 ps     8.3 ps       17.0 ps      11.3 ps
   ``ahb_*`` outputs                415.1 ps     359.4 ps     348.5 ps     64.5 ps      96.5 ps      84.4 ps
   ``sts_*`` outputs                862.5 ps     760.0 ps     583.4 ps     84.6 ps      105.5 ps     99.3 ps
   ===============================  ===========  ===========  ===========  ===========  ===========  ===========

The hand-off SDC of release 3.1 is stricter than the block's own constraints by 29.1 to 41.0 ps at the decoder
outputs, against 15.2 to 15.3 ps in release 3.0 (``make port-offset``, which passed). Its ``core_clk`` reference
register is now ``u_drain.skid_q[18]`` (release 3.0: ``u_row_router.beat[102]``), and the drain's output registers
share more of their clock path with it, which is the credit that a number from the clock port cannot carry. A parent
that times the decoder outputs with the views therefore sees up to 41 ps less slack than the block's own timing, and
the table gives that figure. The output holds differ from those in the release 3.0 record and the integration notes,
which resolved the output delays at FF through the view check's port constraints. The block's own constraints read 5
to 12 ps more at the outputs of releases 2.2 and 3.0, and the same at the inputs.

Every port keeps at least 97 ps of setup at SS and 11 ps of hold at FF. We read the worst path of each group in the
three layouts and split it into its parts.

*LLR inputs.* The worst path is the same in all three, from ``llr_in_valid`` through two AND5 gates, an OR4 and an
inverter into the FIFO's ready register ``u_llr_in_fifo.ready_q``, which lies 78, 86 and 77 um from the pin (x plus
y).

==================================================  ==========  ==========  ==========
item (ps)                                           2.2         3.0         3.1
==================================================  ==========  ==========  ==========
input delay from the clock port (365 ps after the   666.6       662.5       678.5
reference register's late clock)
pin to D: the four gates                            144.8       165.4       119.4
pin to D: buffers                                   82.9        73.9        129.5
pin to D: port and wires                            9.6         13.2        7.8
capture clock at ``ready_q``                        251.0       245.0       263.7
setup time                                          21.3        24.2        37.2
slack                                               131.8       111.8       97.3
==================================================  ==========  ==========  ==========

From release 2.2 to 3.0 the path lost 20.0 ps. The second AND5 is RVT where release 2.2 had LVT, which costs 16.9
ps, and the ready register's clock arrives 6.0 ps earlier. The other parts nearly cancel. From release 3.0 to 3.1 it
lost 14.5 ps more. The mean ``core_clk`` arrival moved later with the smaller leaf buffers, which moves the input
delay 16.0 ps later, and the capture clock gives 18.7 ps of that back. The worst edge is now the falling one at the
pin, which reaches the register's D rising, with 13.0 ps more setup time. On the way, a third buffer costs 55.6 ps
and the gates, all LVT now, save 46.0 ps, which with the wires leaves 4.2 ps lost.

*AHB-Lite outputs.* The worst path in all three reads the codeblock count (CB_COUNT), a subtraction of the base from
the event count through a carry chain, into ``ahb_hrdata[14]`` or ``[15]``. Release 2.2 starts at
``u_event_sync.fab_cb_count[0]``, releases 3.0 and 3.1 at ``u_ahb_regs.count_base[0]``.

==================================================  ==========  ==========  ==========
item (ps)                                           2.2         3.0         3.1
==================================================  ==========  ==========  ==========
start register's distance from the pin (x plus y)   57 um       89 um       71 um
launch clock                                        122.1       144.3       145.5
clock to output                                     90.1        82.5        85.8
logic                                               549.4       562.8       611.7
buffers                                             90.5        133.0       94.4
wires                                               7.5         11.5        9.2
output delay from the clock port (1,250 ps less     1,150.3     1,131.6     1,129.9
the reference register's early clock)
slack                                               415.1       359.4       348.5
==================================================  ==========  ==========  ==========

From release 2.2 to 3.0 the path lost 55.7 ps. The count registers moved into the southwest corner with the rest of
the fabric side (specification, section Release 3.0, Floorplan), 32 um farther from the AHB-Lite pins, and the
buffers on the way took 42.5 ps more. The carry chain is 13.4 ps slower in its new mapping and the wires 4.0 ps,
while the register's clock to output is 7.6 ps faster. The later ``fab_clk`` tree costs 22.2 ps at launch and gives
18.7 ps back through the output delay, which counts from a register of the same tree. From release 3.0 to 3.1 the
registers lie 18 um nearer the pins, which saves 38.6 ps of buffers, and the carry chain is 48.9 ps slower in the
new synthesis, for 10.9 ps lost in all.

*Decoder outputs (W2).* The worst path in all three runs from the drain's valid register ``u_drain.out_valid_q`` to
``llr_out_valid``.

==================================================  ==========  ==========  ==========
item (ps)                                           2.2         3.0         3.1
==================================================  ==========  ==========  ==========
register's distance from the pin (x plus y)         65 um       141 um      60 um
register's threshold                                LVT         SLVT        LVT
launch clock                                        307.6       295.6       312.4
clock to output                                     72.7        51.1        64.9
buffers to the pin, with wires                      134.8       196.8       135.3
output delay from the clock port (455 ps less the   203.8       206.7       194.3
reference register's early clock)
slack                                               87.1        55.7        99.1
==================================================  ==========  ==========  ==========

The drain did not change, and the placer put the register back 60 um from its pin, at (239.06, 41.85) um against
(142.88, 26.46) um in release 3.0. That gave 61.5 ps back through fewer buffers. The register is LVT again (13.8 ps
slower to its output) and its clock 16.8 ps later, of which the output delay gives 12.4 ps back. The output gained
43.4 ps against release 3.0 and 12.0 ps against release 2.2. Nothing holds the register there, so a later layout can
move it again.

*The other ports.* ``llr_out_ready`` feeds the enables of the drain's output gate copies. In release 3.0 its worst
path went to the copy 41 um from the pin through eight cells, in release 3.1 to the one 18 um away through four,
which gives back the 24.5 ps that release 3.0 had lost. ``llr_in_ready`` lost 17.8 ps. Its launch clock is 21.9 ps
later, of which the output delay gives 12.4 ps back, and the register and its path to the pin are 8.3 ps slower. The
status outputs lost 176.6 ps. Their worst path runs from the fabric's reset register ``fab_rst_q`` through its
buffer tree (about 90 loads in both releases) into the NOR ahead of ``sts_busy``, and the repair built that tree
seven buffers and inverters deep on the way to the NOR against three. It keeps 583 ps. The holds moved by 3 to 16
ps. The lowest are the AHB-Lite data inputs (11.3 ps, ``ahb_hwdata[23]`` into ``u_ahb_regs.stage_filler_len[7]``)
and the LLR data inputs (14.1 ps).

Wire length by net group (review row W1)
----------------------------------------

Each routed net of the final DEFs of releases 2.2, 3.0 and 3.1 was measured with the project's DEF wire reader (the
one behind the trunk report) and put into one group, by a count made once for this record and not one of the
project's reports. A net of a clock tree is a clock net, on the trunk when all its loads are buffers of the tree. A
net whose loads are all scan inputs (SI), scan or test enables (SE), ``scan_out`` ports or buffers that feed only
such loads is a scan net: the chain links, the ``scan_en`` tree and the scan ports. Every other net is a data net of
its driver's unit, where a driver without a unit's name takes its unit by the power report's rule. The cells' units
agreed with the power report's per-instance file on every one of lp-02's 81,066 cells, and each layout's sum equals
its sign-off wire length. About 10,300 to 10,600 nets in each layout carry a register's output to its logic and to
the next register's scan input, and they count as data nets (54,761 to 56,915 um). The crossbar and the slices are
given together, because a repair buffer between the crossbar's mouth register and a slice counts to the slice, so
where the repair placed buffers moves wire between them.

.. table:: Routed wire length by net group (um)

   ===========================================  ==========  ==========  ==========  ==========  ==========
   group                                        2.2         3.0         3.1         3.0 - 2.2   3.1 - 3.0
   ===========================================  ==========  ==========  ==========  ==========  ==========
   clock trunk                                  4,562       4,410       4,282       -151        -128
   clock leaf (taps, gates, macro clock pins)   18,859      18,641      20,469      -218        +1,828
   scan                                         30,092      30,434      32,184      +342        +1,750
   crossbar and slices                          180,527     187,197     186,810     +6,669      -386
   macro read data                              74,952      77,150      77,934      +2,198      +784
   gather buffers                               120,677     124,314     120,852     +3,637      -3,462
   drain                                        43,357      46,800      49,179      +3,443      +2,380
   address generators                           12,138      11,392      11,850      -746        +458
   input FIFO                                   31,946      32,428      32,179      +482        -249
   row router                                   3,007       2,564       3,975       -443        +1,410
   stream setup                                 8,549       7,451       8,615       -1,098      +1,164
   codeblock control                            15,274      14,546      15,934      -728        +1,388
   descriptor queue                             15,231      16,172      10,178      +941        -5,994
   event synchronizers                          3,540       3,871       3,620       +331        -251
   AHB-Lite registers                           6,353       7,599       6,621       +1,246      -977
   bank arbiter                                 1,336       1,744       1,762       +407        +18
   nets driven by ports                         3,005       3,408       3,265       +403        -143
   other (spares, cells of no single unit)      6,389       6,533       7,005       +144        +472
   all                                          579,795     596,654     596,715     +16,859     +62
   ===========================================  ==========  ==========  ==========  ==========  ==========

Release 3.0's 16,859 um more than release 2.2 lie in the data path from the gather buffers east. The crossbar and
slices (+6,669 um, 3.7%), the gather buffers (+3,637 um), the drain (+3,443 um) and the macros' read data (+2,198
um) make 95% of it. The clock and scan nets did not grow, and the control units in the west region moved both ways
by at most 1,250 um each. The crossbar and slices kept their number of nets (22,820 and 22,829), so their nets
became 3.7% longer on average. The long spans of this path are set by the bank row, whose width the smaller outline
kept, while its cells crowd more into the channels and the strip (specification, section Density budget), so the
same connections spread a little further. The plan had expected the wire to fall with the die, but the outline took
its area from the west region and the south strip and kept the bank row and its channels. We did not trace the data
path net by net.

Release 3.1's total is release 3.0's to within 62 um. The descriptor queue lost 2,190 nets and 5,994 um, because its
gated entries need no hold multiplexers, and the gather buffers 3,462 um. The clock leaf level gained 273 nets and
1,828 um for its smaller buffers and the 153 gate copies, and the scan nets 1,750 um. The rest moved by less than
2,400 um a unit.

Release run
-----------

The release run ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 4a4aac0 (73.7 minutes at 8
threads, with two DRC draws and the landing checks beside it). It rebuilt the working build's final DEF (7162b59a),
GDS (bbd10a57) and netlist (17bd2a1e) byte for byte, and an abstract equal to release 3.0's (552fce1a). It rebuilt
release 3.0 to its released final DEF, signed off both configurations under the release bars, and ran the grade's
testbench and its delayed variant, the own reports, the region report, the power report, the trace comparison and
the pin comparison with release 3.0's abstract::

    dad0e91ccaab67fc17b680b777cf34fbec6fbb6607d8ae2b997b45c8c331798b  build/release30/build/flow/final/pusch_drm.def
    PASS  faults       20 of 20 items passed, 393 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pusch_drm_lowpower_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       20 of 20 items passed, 327 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pusch_drm_lowpower: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    grade bench: 40 of 40 runs passed
    grade bench: 14 of 14 runs passed
    reports: all passed
    region check: passed
    region check: passed
    standard_cell_power_mw 22.827
    power report: passed
    trace compare: 42 of 42 runs equal to release 3.0, 7495716 lines compared
    TRACE COMPARE PASS
    pin compare: passed (build/release30/build/flow/final/pusch_drm.lef against build/flow/final/pusch_drm.lef)

Each configuration planted its 20 faults, the six layout faults among them, and each fault made its check fail with
the expected message. The record check compared every figure with the rows of the record run in
``runs/signoff.csv``. The power report reads 22.83 mW of standard cells against the sign-off's 22.65 mW, the same
offset of the extraction as on release 3.0 (28.41 against 28.20 mW).

A first release run, from a clean clone of commit b9b0289, passed every check of the 1.2 GHz configuration but the
faults, 19 of 20::

    FAIL  faults       19 of 20 items passed, 508 s
            fail drain_out_of_region: the command exited with 2 and did not print 'drain: 1% of its registers in
            strip_east and channels'

That fault moves the drain's registers 150 um west in a copy of the placed DEF and expects the plan check to fail on
the drain's share in its regions. The check did fail, but on release 3.1's layout the moved drain keeps 13% of its
registers there, where release 3.0's kept 1%, and the expected text named the share. Only the release bars plant the
layout faults, so the record run had not met it. The expected text now ends at the rule (``of its registers in
strip_east and channels, the plan has at least 80%``), and the run was stopped and started again from commit 4a4aac0
(run release-3.1-a in ``runs/runs.csv``).

The record run before it (``make signoff SIGNOFF_FLAGS=--record`` on the working build, 95 minutes) had passed in
every part, with the same figures.

DRC draws
---------

The sign-off's DRC deck runs on 76 of the die's 378 windows. Besides the draw of the whole sign-off (the record run;
the release run draws the same), two more draws ran on lp-02 with ``signoff run
signoff/pusch_drm_lowpower_1200mhz.toml --only drc --seed 2`` and ``--seed 3``, each with an output folder of its own::

    PASS  drc          3 of 3 items passed, 1540 s      (seed 2)
        note: 34129 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 1214 s      (seed 3)
        note: 33608 markers lie in 15 rules that stock blocks break too, and are not judged

The three draws judged 164 distinct windows, 43% of the die, with no violation. The windows were told apart by the
lower left corner of their V2 to V4 shapes, to 2 um. Both draws ran beside the release run, which made them slower.

What failed or went unchecked
-----------------------------

* Trial lp-01's sign-off failed in the RTL check on arrays written on several gated clocks, which the sign-off's RTL
  reader cannot map (run record lp-01). lp-02 is built on the fix, and its record run passed that check.
* The first release run failed one release-only fault whose expected message named release 3.0's share (section
  Release run). Nothing in the design changed for the second.
* The DRC deck judged 164 of the die's 378 windows over three draws (section DRC draws). The rest was not checked by
  the deck.
* The SRAMs have typical views only, so timing through them, power and the drop are estimates. The macro part of the
  power did not move (74.22 against 74.23 mW), as intended.
* The savings by group rest on per-instance power. The effect of the gates on the leaf trees and that of the smaller
  leaf buffers cannot be told apart, and the enable logic that the gates made redundant is not counted.
* The data slew at SS reads 78.4 ps in the own report, 1.6 ps under its limit. The trunk share fell to 92.0% and
  95.1%. Both pass, and neither was changed.
* The hand-off SDC now gives up to 41.0 ps at the decoder outputs against the block's own timing (15.3 ps in release
  3.0), because of its new reference register. It is on the safe side, and the parent sees 99.1 ps there.
* The decoder output's gain rests on where the placer put ``u_drain.out_valid_q``. Nothing holds it near its pin
  (review row W2).
* Wire length was split by net group but not traced net by net, and the view that the bank row's spans set the data
  path's length is a reading of the groups.
* The AHB-Lite outputs' and status outputs' losses come from synthesis' mapping and the repair's buffer trees. They
  were located, not changed.
* The power report ran at 833 ps only, so the 1.1 GHz split by group rests on the sign-off's per-instance file
  alone.
