tree-01: the cause of release 2.0's clock skew, and the tree change
===================================================================

Release 2.0's ``core_clk`` skew had risen from 32.9 to 60.3 ps and its insertion delay from 321.4 to 332.6 ps
against release 1.1, with the trunk's share on M6 and M7 down from 94.8 to 92.6% (run grade-04). We read the
propagated clock arrivals of release 2.0's final layout at SS with aging and OCV on its extraction, sink by sink.

The registers alone spanned 27.4 ps (296.4 to 323.8 ps, 22.4 ps in release 1.1). The spread came from two macros:

=========  ================================================  ========  ==============================================
           sink                                              arrival   clocked by
=========  ================================================  ========  ==============================================
latest     ``u_llr_in_fifo.u_ram_low.u_macro/rclk``          332.6 ps  its own BUFx16f, hung on ``core_clk_tap_0_3``
earliest   ``u_slice1.u_bank1.u_macro/clk``                  272.3 ps  its own BUFx16f, hung on ``core_clk_tap_3_6``
=========  ================================================  ========  ==============================================

Each macro's buffer hung on its tap's output, behind the balance buffers that the tap was given and ahead of its leaf
tree. The tree builder made leaf trees of one to four levels (38.5 ps under ``tap_0_3``, 76.8 ps under the deepest),
and the balancing then spread the tap inputs from 209 to 256 ps. ``tap_0_3`` had the shallowest tree and was delayed
most, so its FIFO macro saw the edge 15 ps after the tap's own registers. ``tap_3_6`` had the deepest tree and no
delay, so slice 1's banks saw it 36 ps before theirs. The output registers at the east pins (304.7 to 313.8 ps) and
the crossbar's slice-mouth registers (up to 323.6 ps) were not extremes. The trunk share fell because 60 more short
buffer-to-buffer nets formed inside the leaf trees (728 registers three levels down against 243), three tap nets
took 14 to 20 um of pin access on M4 and M5, and 12 more balance nets lay below M6.

The change in ``flow/clock.tcl``: each macro's clock buffer takes the branch net ahead of its nearest tap, and the
balancing holds it 15 ps ahead of the latest taps, which the macros' 50 ps of hold needs. Every branch feeds the taps
below the bank row through a repeater of its own, as those above, which cut the taps' spread before balancing from 72
to 51 ps. The balancing places a chain of buffers for the whole shortfall, a BUFx2 (about 18 ps) for each whole step
and a BUFx6f (about 11 ps) for a remainder, instead of one buffer a round, so the taps end within 12 ps of each other
and the macros within 11 ps. The clock report now prices unrouted trunks on M6 and M7 as the flow's stages do; the
platform's single value for clock wire read release 2.0's tree after repair at 447.0 ps against 332.6 ps routed.

The change was first judged on release 2.0's design alone, on the propagated report after the tree's repair and then
on the final layout and its sign-off slack:

=============================================  ==================  ==================
figure, SS with aging and OCV                  release 2.0         with the change
=============================================  ==================  ==================
after the tree's repair: insertion, skew       346.9, 63.8 ps      337.2, 29.0 ps
final: insertion, skew                         332.6, 60.3 ps      324.6, 31.0 ps
final: registers only                          296.4 to 323.8 ps   305.4 to 324.6 ps
final: macros                                  272.3 to 332.6 ps   293.7 to 304.1 ps
trunk share on M6 and M7                       92.6%               92.8%
worst clock slew (own report)                  45.9 ps             45.5 ps
sign-off at 833 ps: setup, hold                +37.2, +9.4 ps      +46.3, +11.2 ps
sign-off at 909 ps: setup, hold                +113.2, +9.4 ps     +104.7, +11.2 ps
clock tree cells                               1,315               1,338
=============================================  ==================  ==================

Larger leaf clusters of the tree builder raised the trunk share to 94 to 95% but cost 3 to 6 ps of setup or hold at
sign-off in each version tried, so they were left out. On release 2.1's layout (run base-01), with the spare flops and
the new grid, the same script gives 313.9 ps of insertion, 33.6 ps of skew and 94.8% of the trunk on M6 and M7.
