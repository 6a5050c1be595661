Own checks on bad inputs
========================

Each of the flow's own checks was run once on a bad input and failed, on the placed design of place-02. The inputs
are in ``tests/cases/flow``.

The plan check read a DEF that ``break_plan.py`` made from the placed one, with slice 2's set 0 bank turned, one
output pin moved to the north edge and one scan input left open::

    FAIL u_slice2.u_bank0.u_macro is N, set 0 faces its channel as FN
    FAIL pin llr_out_data[5] is on the north side at (100.00, 141.21), out of the plan
    FAIL chain 3 branches or breaks after 342 flops: []
    FAIL core_clk chains are 342 to 792 flops long
    FAIL 449 scan flops are in no chain
    plan check: 5 faults

The placed design check ran with ``SDC_FUNC`` set to ``unmatched.sdc`` (one query that finds nothing) and to
``unconstrained.sdc`` (clocks alone), and with ``CHECK_ODB`` on a database that ``break_layout.tcl`` made with a
bank moved out of the core and one flop's VDD pin disconnected::

    FAIL constraint matches nothing: get_ports llr_in_tags*
    FAIL timing set-up: Warning: There are 12346 unconstrained endpoints.
    FAIL macro u_slice3.u_bank1.u_macro leaves the core
    FAIL supply pin core_rst_q$_DFF_P_/VDD is not on a POWER net

The equivalence check ran as ``make equiv EQUIV_NETLIST=...`` on a copy of the placed netlist in which
``break_netlist.py`` made one AND gate an OR, and ended NOT-EQUIVALENT (exit 1).

The physical grid check (check_power_grid) did not report the disconnected pin, which only the logical check
found.

Own reports on bad inputs
-------------------------

The project's own reports (``make clock-report``, ``slew-report``, ``vt-report``, ``scan-sim`` and ``xreset-sim``,
which ``make reports`` runs together) were each run once on a bad input and failed. The scripts in
``tests/cases/reports`` made the inputs from the flow's first routed layout and netlist (``build/flow/final``), and
each report was pointed at the result with ``LAYOUT=`` or ``NETLIST=`` and a ``REPORTS=`` folder of its own, for
example::

    python3 tests/cases/reports/slow_clock_cells.py build/flow/final/pusch_drm.def build/reports/probe/slow_clock.def
    make clock-report LAYOUT=build/reports/probe/slow_clock.def REPORTS=build/reports/probe/clock_run

The clock and slew reports read a copy in which ``slow_clock_cells.py`` had turned every SLVT cell into its LVT
twin, the clock buffers among them. Insertion delay rose from 318.2 to 370.2 ps and skew from 74.8 to 90.9 ps, and
the slew at the FIFO macros' clock buffers went over the limit at SS::

    FAIL core_clk insertion 370.2 ps at g_stream[6].u_gather.g_slot[0].data[23]$_DFFE_PP_/CLK, over 350 ps
    FAIL core_clk skew 90.9 ps from u_llr_in_fifo.u_ram_high.u_macro/wclk to g_stream[6].u_gather.g_slot[0].data[23]$_DFFE_PP_/CLK, over 80 ps
    FAIL func SS: 2 core_clk tree pins over 50 ps, worst 51.5 ps at u_llr_in_fifo.u_ram_low.u_macro.clock_buffer/Y

The data slew limit failed on a real layout, the clock tree stage before its repair (``4_2_clock_repair``), where
the worst data pin had 81.3 ps at SS.

For the trunk figure, ``lower_clock_wires.py`` moved every routed wire from M6 and M7 down to M4 and M5. The vias
then meet no wire, so no timing session can read that layout, and ``scripts/clock_report.py`` was run on it by hand
with the timing figures of the unbroken layout. The share on M6 and M7 fell from 92.4% (core_clk) and 98.8%
(fab_clk) to nothing::

    FAIL core_clk trunk wire 0.0% on M6/M7, under 90%
    FAIL fab_clk trunk wire 0.0% on M6/M7, under 90%

The threshold report read a copy in which ``break_vt.py`` had made every RVT cell SLVT (6.1% before)::

    FAIL SLVT 92.4% of the cells, over 32%

The scan shift ran on a netlist in which ``break_scan.py`` had tied the scan enable of the 100th flop of chain 3 low.
The trace through SI and QN still finds the chain whole, so only the simulation sees the fault::

    chain clock     stitched traced measured inverts
        3 core_clk       813    813     none     yes
    FAIL chain 3: the pattern does not come out intact (813 flops, inverting)

That probe ran on the placed netlist (``3_5_detail.v``), before the first routed one existed.

The reset simulation ran on a netlist in which ``break_xreset.py`` had left the cell driving ``sts_busy`` without its
input. The RTL run still passed::

    fabric outputs unknown: ahb_hreadyout 1 ahb_hresp 0 sts_irq 0 sts_busy x
    FAIL build/reports/probe/xreset.v: an output is unknown after reset (exit 1)

A report that cannot measure fails as well. On the clock tree stage, which has no routed wires yet, the clock report
ends with ``FAIL core_clk: 206 of 206 trunk nets have no routed wires``, and a layout that the timing session cannot
extract (a resized buffer whose pins its wires no longer meet) stops the report with the extractor's error.

Own faults
----------

The sign-off's faults check plants each ``[[fault]]`` of ``signoff/pusch_drm.toml`` in a copy of the project and
its build, and passes only where a bench run or an own report that passes without the fault fails with it. Nine
entries cover this block's own hazards. Six are RTL patches judged by the bench, and three damage a copy of a built
layout file and run the own script on it directly, so that nothing is built again. The patches and scripts are in
``tests/faults``.

.. list-table::
   :header-rows: 1
   :widths: 18 36 16 30

   * - fault
     - what it changes
     - caught by
     - failing line
   * - ``add_forward_removed``
     - The add stage of ``bank_slice`` always adds to the registered read data, also when the sum of the word read
       two cycles earlier is still on its way to the same address.
     - bench, every run
     - ``BENCH FAIL workload: codeblock 10 word 8 lane 0 (decoder index 128): -127, expected -117 to 70``
   * - ``saturation_to_minus_128``
     - Lane saturation clips only below -128, so a sum of exactly -128 is written.
     - bench, test=workload, repeat, backpressure, idle and resets
     - ``BENCH FAIL workload: codeblock 10 word 14 lane 8 (decoder index 232): -128, expected -127 to 4``
   * - ``drain_before_words_land``
     - ``cb_ctrl`` starts the drain of a finished set once its last beat is taken, without waiting for its words
       in the gather buffers, arbiter, crossbar and slices.
     - bench, every run
     - ``Assertion failed in pusch_drm_tb.dut.u_cb_ctrl.drain_needs_idle_set``
   * - ``ready_in_core_reset``
     - ``llr_in_ready`` is held low by the sweep alone, so it is high in the first cycle of every core reset.
     - bench, every run
     - ``BENCH FAIL workload: llr_in_ready not low in core reset or sweep (core cycle 2, ...)``
   * - ``flushed_fabric_reset``
     - FLUSHED is cleared by the fabric reset like the other event bits.
     - bench, test=fab_reset and test=resets
     - ``BENCH FAIL fab_reset: FLUSHED after a fabric reset that follows a core reset: register 24 reads 00000000,
       expected 00000020``
   * - ``push_floor_off_by_one``
     - The push rule on Ncb - filler_len compares against the floor less one, so Ncb' = 127 is accepted.
     - bench, test=desc_errors
     - ``BENCH FAIL desc_errors: push of tag 1 Qm 2 E 128 k0 5 Ncb 200 filler 10+73 Zc 2 answered OKAY``
   * - ``trunk_low_layers``
     - The router takes the final layout's 308 trunk nets again with the clock layer range set to M2 to M5.
     - ``make clock-report``
     - ``FAIL core_clk trunk wire 0.0% on M6/M7, under 90%``
   * - ``scan_enable_tied``
     - The scan enable of flop 408 of 814 in chain 5 is tied low in the final netlist.
     - ``make scan-sim``
     - ``FAIL chain 5: the pattern does not come out intact (814 flops)``
   * - ``bank_unmirrored``
     - Slice 2's set 0 bank is placed N instead of FN in the floorplan and placed DEFs.
     - plan check of ``make checks``
     - ``FAIL u_slice2.u_bank0.u_macro is N, set 0 faces its channel as FN``

``signoff run signoff/pusch_drm.toml --only faults`` ran on commit e616909, with uncommitted changes to the
testbench, the model, the vectors and the documents besides these entries, and passed with ``5 of 5 items passed,
244 s``. Its clean bench failed test=desc_errors, whose refusal cases already held a push floor that the RTL did not
yet have, so that run judged no fault and each was caught by another one. The layout entries have
``release = true``, and ``--release`` refuses ``--only``, so they were run by the same check on the same tree from a
copy of the configuration without that key: ``3 of 3 items passed, 244 s``. Their clean runs read the final
layout of release-01 (DEF sha256 607ce0b5...) and gave the clock report's 317.3 ps and 92.7%, the plan check's pass
and all 16 chains shifting intact.

The trunk fault also lifts core_clk insertion to 415.1 ps. The router lays the trunk out again, where the earlier
probe above only renamed the wires' layers and no timing session could read the result. The clock report judges the
share of trunk wire, as the requirement does, so one trunk net off M6 and M7 can stay within the limit. Routed again
by hand, the entry buffer's net alone (``core_clk_entry_net``) took the core_clk share to 90.1%, and with
``core_clk_trunk_net`` and ``core_clk_west_net`` beside it to 86.2%. The scan enable fault keeps the chain whole in
its trace through SI and QN, so only the shift simulation sees it.

The release run release-03 (working tree of commit 1d3b20e, layout of route-09) ran all nine entries, the push
floor fault and the three layout faults included, and passed ``9 of 9 items passed, 281 s``, with the failing lines
of the table.

Some variants were run by hand with the bench built in Verilator, on commit e629e72, where all 11 runs pass
without a fault. With the drain fault, runs made with
``+verilator+noassert`` still fail on the scoreboard, for example ``BENCH FAIL small: codeblock 1 word 0 lane 4
(decoder index 4): 0, expected 6``. When only the bank side's count of words in flight is dropped and the gather
buffers are still waited for, the assertion ``drain_needs_idle_set`` alone fails. With that assertion turned off,
every run passes and ``drained_set_quiet`` in ``bank_slice`` never fires, so in these runs no word reached a set
that was being drained. Started from random register values (``+verilator+rand+reset+2``), the core reset fault is
missed at power-up but caught by the mid-traffic resets (core cycle 1641 of test=core_reset, 417 of test=resets).

LEF comparison
--------------

``scripts/lef_compare.py`` compares the outline and every pin of two abstracts. Run on
``tests/cases/lef_pins.lef`` (five pins of release 1.1's abstract) against ``tests/cases/bad/lef_pin_moved.lef``,
where ``llr_in_data[0]`` lies 0.144 um further north, it failed with exit 1::

    FAIL pin llr_in_data[0] lost M4 RECT 0 44.496 0.084 44.52
    FAIL pin llr_in_data[0] gained M4 RECT 0 44.64 0.084 44.664
    lef compare: failed, 2 differences (tests/cases/lef_pins.lef against tests/cases/bad/lef_pin_moved.lef)

The same file against itself passed.

Checks of release 3.0 on bad inputs
===================================

Release 3.0 added checks to the plan check and two comparisons, and each was run once on a bad input and failed.

The region check (``scripts/region_density.py``, part of the plan check) read a copy of fp-01's placed DEF in which
``tests/faults/drain_out_of_region.py`` had moved the drain's 981 registers 150 um west::

    FAIL drain: 1% of its registers in strip_east and channels, the plan has at least 80%

With a budget of 63% instead of 70% on fp-01's final DEF it failed channels 1 and 2 (63.3% and 63.5%), while the four
channels together (60.2%) passed, which is why each channel is judged on its own.

The spare reach by clock failed on fp-01's placed design, whose spare grid had ``fab_clk`` groups only in the
southwest corner::

    FAIL u_desc_queue.entries\[1\]\[49\]$_DFFE_PP_ lies 62.9 um from the nearest fab_clk spare group, the plan has at most 25.0

The die area check read a floorplan DEF whose die was set to the outline that the sizing script gives at 58.5%::

    die 262.44 x 133.38 um, 35004 um2
    FAIL die area 35004 um2, the plan has at most 35000

``scripts/pin_compare.py`` (``make pin-compare``) read a copy of the new abstract in which
``tests/faults/pin_order_swapped.py`` had swapped the shapes of ``ahb_haddr[2]`` and ``ahb_haddr[3]``::

    FAIL pin ahb_haddr[3] out of order on the south side: after ahb_haddr[1] in the candidate

It also failed on copies with a pin missing, an extra pin, a pin on another side or layer, a pin off the edge and a
truncated file. It replaces ``scripts/lef_compare.py``, which held the outline too and no longer applies.

``make fold-equiv FOLD_SOURCES=build/fold/changed`` ran on a copy of the folded sources with
``tests/faults/fold_changed.patch`` (the fourth hold stage dropped from busy's OR) and stopped at the first proof::

    Found difference for PO: sts_busy (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

All 19 faults of both configurations, these three among them, were planted and caught by the faults check of the
release run release-3.0 (``PASS  faults       19 of 19 items passed``).
