wide-05: run-end holds and lone registers
=========================================

Release 4.0 at head 0b72938 (layout wide-04) still lost a cycle without repetition in codeblocks where a stream's
word had to leave in the cycle after the beat that closed it, while its bank had granted another stream's
read-add-write one or three cycles before. Layout wide-05 carries the mended RTL, built by the flow from synthesis to
the final DEF (sha256 a4d4ed6f) and signed off by the record run of ``make signoff SIGNOFF_FLAGS=--record`` on that
working build.

The record run passed 28 of 29 checks at 1.2 GHz, where the mutant check failed (24 of 30 over all modules against
26), and ended SIGNOFF FAIL. Before its 1.1 GHz run two more listed codeblocks and the pending list were added: there
the mutant check caught 25 of 30 and stood open on the pending list, and the run ended SIGNOFF OPEN with 28 of 29 checks
passing. Neither grade is signed off. The standard cells draw 24.32 mW at 1.2 GHz and 22.38 mW at 1.1 GHz against
the goals of 24.5 and 22.5 mW (wide-04: 23.92 and 22.01 mW), and the whole block 85.36 and 78.37 mW, of which the six
macros take 61.04 and 55.99 mW (an estimate). Setup at SS is +20.9 ps at 833 ps and +86.1 ps at 909 ps, hold
+4.16 ps at FF. Without repetition the three reported cases (E 4,600, 11,424 and 6,696), the nine of ``make norep-random`` and every random codeblock of
seeds 1 to 16 run at 16.00; ten listed misses of targeted searches still do not.

.. image:: wide-05.png

Causes and fixes
----------------

A word that a waiting beat needs is offered in the cycle after the beat that closes it, and that cycle is the only
one in which its grant saves the beat. The arbiters ordered urgent, soon and other streams among the words offered in
the current cycle only. A read-add-write granted to a stream that could wait then blocked the bank's read-add-write in
the next cycle and took its write slot three cycles on, and in the first reported case (E 4,600, k0 4,439, Ncb 5,033, Zc 156) both happened to the same word
(read-add-writes of streams 3 and 4 in cycles 6 and 8 against stream 1's word in cycle 9).

Such cycles come near run ends, where a stream closes several words within a beat or two, and they depend only on the
lanes of the run's last position and of the next run's start and on the stream's beat phase. A script walks one stream
past a run end with every other word granted at the earliest and writes the beats whose word must leave in its first
cycle to a table for both depths. ``cb_ctrl`` turns it into maps for each run end in the load cycles, each address
generator registers the bank to hold with its next state, and a held bank grants a read-add-write only to an urgent
stream. A first version computed the same from the gather buffers' state and the next six beats in every cycle. Its
unit count gave 4,803 cells a gather buffer (2,989 before), and its hints reached the arbiters through that logic on
the path to ``take``, so the registered table took its place (wide-05b).

Random codeblocks then showed a second class: a filler span that ends one position before a bank-word boundary makes
the first position after it a word of its own at lane 31, and with a word closing at lane 31 and a run end at lane 0
just before, a beat needs two new slots while two closed words wait. Each gather buffer now keeps such a lone landing
in a register of its own (LLR, word, set), offered as a read-add-write whenever the ring offers none. A third class
lost a cycle at a codeblock's start, where several streams' words wait for one bank and the arbiter served a stream
that could wait: a stream whose head waits while its open word closes within about four beats now counts as soon.

The layout took about 3,500 more cells at synthesis (57,586 in the sign-off's count). The first layouts failed the plan check (utilization
61.10% against 60 +/- 1, and AHB-Lite staging registers 44.3 um from a ``fab_clk`` spare group), and the power report
read 24.83 to 25.24 mW at 1.2 GHz against wide-04's 24.14 with the same workload cycles. The plan now takes 61%, a
``fab_clk`` spare group sits at the middle of the bus pins, the address generators' hint registers sit behind a clock
gate of their own, and a gate copy drives up to 40 registers, which brought the power report to 24.56 mW.

The first sign-off function run on the new RTL caught 22 of 30 mutants against 26 needed. The survivors in the new
logic change only the engine's rate, which the design's own bench does not judge. A wrapper bench
(``tests/bench/pusch_drm_rate_tb.sv``) now holds the bench's sweep runs over the listed codeblocks to 16 without
repetition and 6 under it in both configurations, and targeted searches supplied listed cases that the mutants slow
(24 of 30 in the record run, 25 of 30 with the two cases for mutant 25 that came after it; runs/mutants.rst).

Runs
----

.. table:: Layouts of the mended RTL (flow figures: final report; power report at 1.2 GHz)

   =========  ===========================================================================  =========  ========  ========
   run        what changed                                                                 setup, SS  hold, FF  power
   =========  ===========================================================================  =========  ========  ========
   wide-05a   holds from the gather state and the next six beats, computed in each cycle   +17.4 ps   +9.5 ps   not run
              (plan check: utilization 61.10%, ``fab_clk`` reach 44.3 um)
   wide-05b   holds from the run-end table, registered; ``fab_clk`` group at the bus pins  +23.6 ps   +8.7 ps   not run
              (plan check: a descriptor queue register 26.9 um from its group)
   wide-05c   lone registers                                                               +15.9 ps   +6.6 ps   24.83 mW
   wide-05d   maps by index bits, short runs, wider soon flag, hint registers gated        +14.5 ps   +9.3 ps   25.24 mW
   wide-05e   hint registers back on the address generator's gate                          +26.1 ps   +5.6 ps   25.21 mW
   pwr-06     wide-05e with gate copies of up to 36 registers                              +15.3 ps   +9.4 ps   24.80 mW
   pwr-07     wide-05d with gate copies of up to 36 registers                              +14.6 ps   +8.9 ps   24.65 mW
   wide-05    wide-05d with gate copies of up to 40 registers                              +13.9 ps   +1.5 ps   24.56 mW
   =========  ===========================================================================  =========  ========  ========

Worst clock pins at SS: pwr-06 46.7 ps, pwr-07 45.3 ps, wide-05 48.6 ps. The power figures move by a few tenths of a mW from one tree to the next (wide-05d and wide-05e differ
by 0.03 mW with and without the hint registers' gate), so only the copy limit's steps are read as an effect.

.. table:: Throughput without repetition, before (0b72938) and after (wide-05's RTL)

   ============================================================  ======================  ======================
   set                                                           0b72938                 wide-05
   ============================================================  ======================  ======================
   the three reported cases (E 4,600, 11,424, 6,696)             15.90, 15.97, 15.95     16.00 each
   the nine of ``make norep-random`` (seed 1)                    15.30 to 15.95          16.00 each
   ``make norep-check`` (78 codeblocks)                          28 of the first 69      none below 16
                                                                 below 16
   ``make norep-random`` (1,200, seed 1)                         9 below 16              none below 16
   random codeblocks of seeds 1 to 8 (24,000)                    101 below 16            none below 16
   random codeblocks of seeds 1 to 16 (48,000), depth 2 and 3    not run                 none below 16
   targeted: wraps into runs of 2 to 8 positions (3,000)         not run                 116 below 16
   targeted: joined skips landing at lanes 28 to 31 (3,000)      not run                 2 below 16
   targeted: run end at lanes 3 and 30 near the start (3,000)    not run                 7 below 16
   ============================================================  ======================  ======================

Check lines of the record run
-----------------------------

::

    FAIL  mutants      1 of 2 items passed      fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    figures: ... synth_cells=57586 ... power_mw=85.362 period_ns=0.833 setup_slack_ns=0.020891 hold_slack_ns=0.004163 ... cell_power_mw=24.323
    SIGNOFF FAIL pusch_drm_wide_1200mhz (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, record
    OPEN  mutants      1 of 2 items passed      fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: ...]
    figures: ... power_mw=78.366 period_ns=0.909 setup_slack_ns=0.086058 hold_slack_ns=0.004163 ... cell_power_mw=22.376
    SIGNOFF OPEN pusch_drm_wide (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  faults       14 of 14 items passed      (each grade; 6 more are planted only at a release)
    drop/VDD 1.7449 % (at most 3), 12.2 mV at u_llr_in_fifo.u_ram_high.u_macro.clock_buffer_delay_0_61 (22.14, 64.53)
    drop/VSS 1.3936 % (at most 3), 9.75 mV at u_llr_in_fifo.u_ram_high.u_macro.clock_buffer_delay_0_59 (21.789, 64.8)
    setup_slack_shift_SS_ns=4.631558 hold_slack_shift_FF_ns=0.004163
    grade bench: 42 of 42 runs passed; delayed variant 14 of 14
    region check: passed (62.8 to 69.0% after the flow); pin compare: passed; power report 24.561 mW
    transfer compare: 66 of 66 runs equal to release 3.1, 295054 words compared

What failed or went unchecked
-----------------------------

* Ten listed codeblocks still run below 16 without repetition (``make norep-misses``, 14.70 to 15.96), from the
  targeted searches above; at GATHER_DEPTH 3 they run at 16.00.
* The random and targeted searches at GATHER_DEPTH 3 covered the 48,000 random codeblocks and the ten misses, not the
  targeted sets.
* The power figures of the trials are ``make power-report`` at 1.2 GHz; the 1.1 GHz figures are the sign-off's.
* The hold at FF in the flow's final report reads +1.5 ps with copies of 40 registers (+8.9 ps with 36).
* The record run ended SIGNOFF FAIL at 1.2 GHz on the mutant check, before the two cases for mutant 25 and the
  pending list existed; the 1.1 GHz run and ``make ci``'s function run had both.
* The tail of ``make signoff`` (grade benches, region report, pin and transfer comparison) ran beside its second
  sign-off run rather than after it, and the own reports and the power report are the ones read on the same final
  DEF before the record run (wide-05 in the table above).
* ``make rep-search`` found a slower accepted codeblock under repetition than before, 8.38 (Qm 8, E 17,152, k0 129,
  Ncb 291, filler 132 + 157, Zc 15), which the RTL of 0b72938 gives as well; under repetition the new logic is off.
  The laps set of wide-04 (7.23 at three laps) was not run again.
* The strip's east part holds 69.0% of its rows after the flow against the budget of 70%.
