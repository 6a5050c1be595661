wide-06: clock slew at the banks' clock buffers
===============================================

The SDC holds every clock path to 50 ps of transition (``set_max_transition 50 -clock_path``). The sign-off's
electrical check judges the 80 ps limit on all pins and does not report the clock paths' limit, and the project's
own slew report, which does, timed layout wide-05 (final DEF sha256 a4d4ed6f) on the flow's extraction and passed
it at 48.6 ps. On the sign-off's parasitics two ``core_clk`` pins of wide-05 are over the limit at SS in both modes:
``u_slice0.u_bank0.u_macro.clock_buffer_delay_0_64/A`` at 50.65 ps and ``u_slice0.u_bank1.u_macro.clock_buffer_delay_0_66/A``
at 50.64 ps. Layout wide-06 (final DEF sha256 95cc7089) mends the tree, and the slew report now reads the layout as
the sign-off does.

.. image:: wide-06.png

Causes and fixes
----------------

Each bank's clock buffer hangs, through its balance chain, on the branch net that feeds its nearest tap. On the tall
branch columns the part above the bank row's south edge had its repeater at that edge (y 46.7 um), so in slice 0's
channel one net ran about 84 um up the column to the taps at y 57 to 121 um and then 14 um across to both banks'
chains at y 130 um. The first balance buffer of each chain sat at the far end of that net.

The flow's extraction read that net at 14.6 fF and the inputs at 45.4 ps. OpenROAD's extractor with the kit's rules
and the kit's via resistance, which gives the same SPEF as the sign-off's on this layout, reads 16.5 fF and 50.6 ps.
Setting the cut layers' resistance before the flow's extraction changed none of its figures. The clock and slew
reports (``make clock-report``, ``make slew-report``) now extract the DEF with OpenROAD and time it on that SPEF; the
flow's own stages keep their extraction.

Run on wide-05 with that change, the slew report fails as it should::

    func   SS             15633   50.6     2          1315   39.5     0    330436   62.8     0
    FAIL func SS: 2 core_clk tree pins over 50 ps, worst 50.6 ps at u_slice0.u_bank1.u_macro.clock_buffer_delay_0_66/A
    FAIL shift SS: 2 core_clk tree pins over 50 ps, worst 50.6 ps at u_slice0.u_bank1.u_macro.clock_buffer_delay_0_66/A
    slew report: failed

The clock stage now places each tall column's north repeater at the middle of the span of its taps (y about 89 um in
slice 0's channel), so that its net reaches about half as far each way and the banks' chains hang on a short arm of
it. The RTL, the floorplan, the cells and every other setting are those of wide-05.

Figures
-------

.. table:: Layout wide-05 against wide-06 (slew and clock reports on OpenROAD's extraction; flow figures: final report)

   ================================================  ======================  ======================
   figure                                            wide-05 (a4d4ed6f)      wide-06 (95cc7089)
   ================================================  ======================  ======================
   worst ``core_clk`` pin at SS (slew report)        50.6 ps, 2 over 50      46.8 ps, none over
   the banks' chain inputs at SS                     50.6 ps (slice 0)       31.6 ps
   north repeaters' inputs at SS                     (at the south edge)     26.4 to 31.4 ps
   worst ``fab_clk`` pin at SS                       39.5 ps                 38.7 ps
   worst data pin at SS                              62.8 ps                 60.6 ps
   setup at SS, 833 ps (flow)                        +13.9 ps                +11.0 ps
   hold at FF (flow)                                 +1.5 ps                 +9.2 ps
   ``core_clk`` insertion and skew (clock report)    not read                322.7 ps, 31.0 ps
   cells, utilization (flow)                         95,682, 74.56%          96,216, 74.79%
   ================================================  ======================  ======================

The worst ``core_clk`` pin of wide-06 is a register of ``u_word_xbar``'s bank 0 mouth behind a clock gate copy of up
to 40 registers (46.8 ps), 3.2 ps under the limit.

Check lines of the record run
-----------------------------

The record run of ``make signoff SIGNOFF_FLAGS=--record`` on the working build (commit 27ccdb3's flow, final DEF
95cc7089) passed 28 of 29 checks at each grade; the mutant check alone fell short (25 of 30 over all modules, 26
needed; 17 of 20 in control logic, which passed) and stands open on the pending list, as on wide-05. The electrical
check passed at both grades (worst data pin 60.3 ps at SS, ``_095150_/A1``; it does not report the 50 ps limit on clock
paths). Its tail passed: the grade's testbench 42 of 42 and its delayed build 14 of 14, every own report (clock, slew,
threshold, scan shift, reset from X, views, port offsets), the region report (63.4 to 69.5% after the flow, the strip's
east part highest) and the power report, 24.47 mW at 1.2 GHz (wide-05 24.56 mW). The rebuild of release 3.1 from af6e07b, the pin
comparison (402 pins, the same LEF file) and the transfer comparison (66 of 66 runs equal to release 3.1, 295,486
words) passed as well.

::

    OPEN  mutants      1 of 2 items passed      fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: ...]
    figures: ... power_mw=85.267 period_ns=0.833 setup_slack_ns=0.017624 hold_slack_ns=0.009749 ... cell_power_mw=24.234
    SIGNOFF OPEN pusch_drm_wide_1200mhz (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record
    OPEN  mutants      1 of 2 items passed      fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: ...]
    figures: ... power_mw=78.277 period_ns=0.909 setup_slack_ns=0.08003 hold_slack_ns=0.009749 ... cell_power_mw=22.292
    SIGNOFF OPEN pusch_drm_wide (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  faults       14 of 14 items passed      (each grade)
    drop/VDD 1.7743 % (at most 3), 12.4 mV at u_llr_in_fifo.u_ram_high.u_macro.clock_buffer_delay_0_50 (22.14, 64.53)
    drop/VSS 1.3774 % (at most 3), 9.64 mV at u_llr_in_fifo.u_ram_high.u_macro.clock_buffer (22.248, 64.8)
    bench_llr_rate_rep_worst=6.25 (goal at least 6), bench_llr_rate_norep=16
    grade bench: 42 of 42 runs passed; delayed variant 14 of 14
    slew report: passed (core_clk 46.8 ps, fab_clk 38.7 ps, data 60.6 ps at SS); clock report: passed
    region check: passed (63.4 to 69.5% after the flow); pin compare: passed; power report 24.472 mW
    transfer compare: 66 of 66 runs equal to release 3.1, 295486 words compared

.. table:: Sign-off figures, wide-05 against wide-06 (record runs)

   ==========================================  ======================  ======================
   figure                                      wide-05                 wide-06
   ==========================================  ======================  ======================
   setup at SS, 833 ps / 909 ps                +20.9 / +86.1 ps        +17.6 / +80.0 ps
   hold (FF)                                   +4.16 ps                +9.75 ps
   standard cells, 1.2 / 1.1 GHz               24.32 / 22.38 mW        24.23 / 22.29 mW
   whole block, 1.2 / 1.1 GHz                  85.36 / 78.37 mW        85.27 / 78.28 mW
   static drop VDD, VSS at 1.2 GHz             1.74%, 1.39%            1.77%, 1.38%
   workload under repetition                   10.88                   6.25 (the Zc 63 case in the locked set)
   ==========================================  ======================  ======================

What failed or went unchecked
-----------------------------

* The mutant check stays short of its bar (25 of 30 against 26) and on the pending list, so neither grade is signed
  off; the survivors are those of wide-05 (runs/mutants.rst).
* The sign-off's electrical check does not report the SDC's clock-path limit; the project's slew report is the only
  check of it, and the flow's own stages (ECO, final report) still read the clock nets on their own extraction, which
  reads lower, so the flow would not stop a layout whose clock pins only OpenROAD's extraction takes over the limit.
* The worst clock pin, 46.8 ps, is a leaf pin behind a gate copy of 40 registers; the leaf level was not changed.
* The DRC deck ran on its draw of 76 of 378 windows, as before.
