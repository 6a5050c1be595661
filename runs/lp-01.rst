lp-01: first layout of release 3.1, the low-power derivative
============================================================

The trial ran the flow from synthesis to the final layout on the gated RTL of commit 2cc7899 and the clock script
of commit 3ba7623 (leaf buffers BUFx4, BUFx6f and BUFx8 only), in release 3.0's outline, pins, macro places, grid,
spare table and scan plan (8 threads, about 4 minutes). Its purpose was to see the power on a whole layout before the
specification's section was reviewed, and to find what the sign-off makes of the gates.

Power
-----

The sign-off's power check ran alone on the final layout at both grades (``--only power``), then as part of a whole
run of the 1.2 GHz configuration.

.. table:: Sign-off power of lp-01 against release 3.0 (TT, locked workload)

   ===============================  ===========  ===========  ===========  ===========
   figure                           3.0, 1.2     lp-01, 1.2   3.0, 1.1     lp-01, 1.1
   ===============================  ===========  ===========  ===========  ===========
   clock_power_mw                   12.76        10.95        11.73        10.07
   sequential_power_mw              9.06         5.33         8.34         4.90
   combinational_power_mw           6.39         6.24         5.86         5.72
   standard cells (goal)            28.20        22.52        25.93        20.69
   macro_power_mw                   74.23        74.25        68.12        68.13
   power_mw                         102.43       96.76        94.05        88.82
   ===============================  ===========  ===========  ===========  ===========

Both grades meet the goal (24.5 and 22.5 mW) on this first attempt, with 1.98 and 1.81 mW to spare. By the sign-off's
per-instance file, the trees' buffers fell from 11.03 to 8.92 mW (901 cells to 1,043 smaller ones), the clock gates
rose from 1.72 to 2.04 mW, and the flip-flops fell by 3.73 mW.

Layout
------

.. table:: Flow's final report of lp-01

   ==========================  ==============  ==============
   figure                      release 3.0     lp-01
   ==========================  ==============  ==============
   setup, SS                   +44.6 ps        +32.5 ps
   hold, FF                    +9.96 ps        +6.0 ps
   ``core_clk`` insertion      308.3 ps        311.1 ps
   trunk on M6 and M7          95.1%, 98.4%    93.0%, 95.2%
   cells                       84,763          81,398
   standard-cell area          23,223 um2      23,016 um2
   SLVT                        7.9%            8.8%
   ==========================  ==============  ==============

Release 3.0's setup and hold are the sign-off's, lp-01's the flow's own report.

Sign-off
--------

The whole run of ``signoff/pusch_drm_lowpower_1200mhz.toml`` (without ``--record``) gave SIGNOFF FAIL with 28 checks
passed and two failed::

    ERROR rtl          0 of 1 items passed, 158 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pusch_drm_lowpower_1200mhz: run once with --record, and commit it

The record was expected. The RTL check failed because four arrays are now written on several clocks: the FIFO's
first flags and tags (16 gated clocks), its output queue (3) and the descriptor queue's entries (8). The sign-off's
RTL reader takes each array as a memory with a write port for each clock, and cannot map a memory whose ports have
different clocks to registers. Synthesis had mapped them without a word. Each entry of these groups is now a register
of its own, with the arrays as wires that read them, and the crossing list names the descriptor entries as
``u_desc_queue.g_entry[*].entry``. The RTL check and the crossings check then passed on the new synthesis, the locked
testbench, coverage and the trace comparison passed, and the proof against release 3.0's sources ran again.

Every other check passed, among them goals (the standard-cell power), clocks, slack, electrical, ir, gatesim and
faults (14, with 6 more planted only at a release). The mutant check caught 26 of 30 over all modules and 16 of 20
in control logic. The next layout, lp-02, is the one that the records and the release are built on.

What went unchecked
-------------------

The 1.1 GHz configuration ran only its power check on lp-01. No DRC draw beyond the run's own was made.
