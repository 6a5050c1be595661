grade-02: the flow at 833 ps on the folded RTL
==============================================

We ran the whole flow at the grade's period on commit b154c3c, the folded RTL of release 1.1 with no RTL change for
the grade (``make final handoff final-report BUILD=build/flow THREADS=8``, about 3 minutes to the final database),
then ``make reports`` and the whole sign-off of the grade's configuration (``signoff run
signoff/pusch_drm_1200mhz.toml -j 8``, 29 minutes). The final DEF has sha256 d99337a0. Timing, repair and the
tree are built against the functional constraints at 833 ps, since they take the core period from
``CORE_PERIOD`` and default to 833.

Unlike release 1.1's layout timed at 833 ps (run record grade-01, -46.7 ps and 181 failing endpoints), a layout
built at 833 ps meets it. Repair before the tree starts from -189.9 ps at 91 endpoints and ends at +40.2 ps by
resizing, buffering and restructuring the failing cones, at 4,744 buffers removed and 4,423 added. The add stage,
the event tag and the filler sums that failed in grade-01 all end above +43 ps. No flow setting was changed, because
no check failed and no margin fell below what release 1.1 had, except hold, which is discussed below.

Sign-off
--------

Every check passed except ``record``, which has no row for the new configuration yet. That row will be written by
a run with ``--record`` once the grade's RTL changes land, since they move the figures::

    PASS  slack        36 of 36 items passed, 626 s
    PASS  ir           2 of 2 items passed, 1166 s
    PASS  clocks       16 of 16 items passed, 1227 s
    PASS  drc          3 of 3 items passed, 1444 s
    PASS  mutants      2 of 2 items passed, 1540 s
    PASS  faults       7 of 7 items passed, 197 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pusch_drm_1200mhz (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The worst paths of the sign-off timing:

.. code-block:: text

   setup/func/SS  +36.6 ps  llr_in_first to u_llr_in_fifo.in_tag[0]$_DFFE_PP_/D
   output_setup   +82.4 ps  u_drain.tag_q[2]$_SDFFE_PP0P_/QN to llr_out_tag[2]
   hold/func/FF    +7.1 ps  ahb_hwdata[9] to u_ahb_regs.stage_filler_start[9]$_SDFFE_PP0P_/D
   drop/VSS        2.29 %   at u_llr_in_fifo.u_ram_low.u_macro (16.4, 87.5)
   drop/VDD        2.02 %   at the same macro

Figures
-------

=================================================  ==================  ==================
figure                                             release 1.1         grade-02 (833 ps)
=================================================  ==================  ==================
setup WNS, SS with aging and OCV (sign-off)        +33.4 ps at 909     +36.6 ps at 833
hold WNS, FF (sign-off)                            +11.2 ps            +7.1 ps
core_clk insertion, SS (own report)                321.4 ps            316.3 ps
core_clk skew, SS (own report)                     32.9 ps             36.5 ps
trunk wire on M6 and M7, core_clk and fab_clk      94.8%, 98.1%        95.4%, 98.2%
worst clock tree pin slew, SS                      45.7 ps             46.3 ps
worst data pin slew, SS                            78.4 ps             74.9 ps
SLVT share                                         6.6%                8.4%
static IR drop, VDD and VSS                        1.86%, 2.10%        2.02%, 2.29%
placed cells                                       85,585              84,284
utilization                                        61.93%              61.58%
router violations                                  0                   0
=================================================  ==================  ==================

The drop rises with the grade's macro power (3.82 and 1.64 mW) and the 9% faster clock, as the plan expected
(about 2.3% on VSS). Its worst point is the lower FIFO macro on the west edge. No change of the grid was tried.

By stage of the flow, on the flow's own estimates (placement and global routes) and extraction (final):

=====================================  =========  =========  ======================================
stage                                  setup, SS  hold       note
=====================================  =========  =========  ======================================
repair before the tree (start)         -189.9 ps             91 endpoints, worst ``u_drain.fill_q``
detailed placement                     +40.2 ps   +9.2 ps    82,119 cells, SLVT 6.6%
repair behind the tree                 +22.5 ps   +10.0 ps   the repair's own figures; 804 hold buffers
global routes                          +2.3 ps    +2.6 ps    hold at FF; overflow 2
final, extracted                       +35.3 ps   +2.5 ps    hold at FF; the ECO stage had nothing to mend
=====================================  =========  =========  ======================================

The stage table of ``scripts/stage_timing.tcl`` on the final database and its slow-corner SPEF
(``STAGE_SLACK_MAX=60``) has no failing endpoint. The closest stages are the LLR inputs (13 endpoints within
50 ps, worst +35.8 ps through the framing logic and three hold buffers into the input register), the add stage
(+43.6 ps, ``u_slice1.sum_q``), a gather buffer's second-word flag from its address generator (+44.7 ps), the
drain's capture of bank read data (+51.7 ps) and the crossings (+52.5 ps). The decoder outputs end at +82.4 ps
and ``llr_out_ready`` at +54.7 ps.

Hold
----

The worst hold is an AHB-Lite input at FF, +7.1 ps in sign-off against +2.5 ps in the flow's own report. The flow
keeps 10 ps in hand when it repairs hold behind the tree, and routing takes some of it. Release 1.1 had +11.2 ps
at the same kind of path. No setting was changed for it, because the check passes and the parent's own input
delay decides this path.

What was not run
----------------

The 1.1 GHz configuration was not run in full on this layout. The equivalence check of the placed netlist passed
(EQUIVALENT, 17 s). The own reports all passed, the reset simulation with the core at 833 ps.
