mutants: survivors of the mutant check and the tests that answer them
=====================================================================

The first mutant check of the testbench ran on the tree of commit 942ee35. It caught 27 of the 30 mutants drawn over
all modules and 19 of the 20 drawn in control logic, which passes both bars, and left the four survivors below. Two
of them change the output under a load that no run had made, and the repeat run now makes it. The other two change
nothing that the ports show.

.. list-table:: Survivors of the first check
   :header-rows: 1
   :widths: 6 34 40 20

   * - mutant
     - change
     - effect
     - answer
   * - 6
     - ``drain.sv:49``, ``word == bound[13:4]`` stuck at 0 in the tail mask (``zero_lanes_q``)
     - the lanes at or past 2Zc + Ncb of the last word take the bank's data in place of 0
     - none can see it
   * - 17
     - ``sram_2p_128x64.sv:12``, ``wclk`` of ``u_llr_in_fifo.u_ram_high.u_macro`` inverted
     - the upper half of every beat is written half a cycle early
     - none can see it
   * - 31
     - ``gather_buf.sv:169``, ``free_two`` of stream 4 stuck at 1
     - stream 4 always has room, so a beat is taken with no free slot and a closed word is lost
     - ``+test=repeat``
   * - 93
     - ``cb_ctrl.sv:278``, next value of ``started`` stuck at 1 while running
     - ``started`` rises in the first running cycle without a take, so a bound first beat that waits for room
       closes its own codeblock short
     - ``+test=repeat``

Full gather buffers (31 and 93)
-------------------------------

Both mutants need a stream that has run out of word slots. Stream 4 did run out on its own in the repeat run's
vector at Ncb' = 16, but there every position was hit 50 times with mostly large values, so the order bounds were
wide enough to hide a lost word. The workload's new small Ncb' case hits every position 800 times and hides it in the
same way. No run bound a codeblock while the words of the one before still filled a gather buffer.

The repeat run now sends three codeblocks back to back at Zc = 8 and Ncb = 71 with the filler at 1 and 55 long, so
Ncb' = 16 in runs of 1 and 15 positions: Qm 8 with E = 640 twice, then Qm 6 with E = 624 and k0 = 5. Two
read-add-write words of every lap fall on bank 1, the gather buffers fill up behind it, and values from -6 to +6 at
about 40 contributions a position keep every sum exact. The first run's mutated design was built again with the new
testbench (its own build command, with the output folder moved into ``build/tb2``), and the repeat run failed for
both mutants with seeds 1 to 7, for example::

    mutant 31: BENCH FAIL repeat: codeblock 8 word 1 lane 0 (decoder index 16): 4, expected 5
    mutant 93: BENCH FAIL repeat: codeblock 9 word 1 lane 0 (decoder index 16): 0, expected -7

Mutant 93 also failed on a copy of the RTL of commit 7ee7f4c with the mutation written into ``cb_ctrl.sv``, since
that RTL is newer than the first check's. A reference vector of the same geometry (Qm 8, E = 640, values from -6 to
+6) then went into ``repeat.hex``, so the model gives those expected words itself. The repeat run now fails on that
vector, which comes right after the vector at Ncb' = 16 and Zc = 3: ::

    mutant 31: BENCH FAIL repeat: codeblock 8 word 1 lane 0 (decoder index 16): 9, expected 3
    mutant 93: BENCH FAIL repeat: codeblock 8 word 1 lane 0 (decoder index 16): 0, expected 3

Tail lanes of the last word (6)
-------------------------------

The drain zeroes the lanes at or past 2Zc + Ncb on the way out, but the bank already holds zero there. Every set is
zero when it starts to accumulate, because the sweep after a core reset clears both sets and the drain writes zero
behind every word that it reads, words 0 to W-1 of its codeblock. A codeblock writes only below 2Zc + Ncb. A word
with tail lanes is never a direct write, which needs all 16 lanes valid, and a read-add-write adds 0 in every lane
outside the word's mask. A codeblock cut by a core reset is followed by the sweep. The tail lanes therefore read 0
with or without the mask, and only a set left dirty would show the mutant, which the small and core reset runs check
directly by reading the unwritten positions of a codeblock that follows a larger one.

FIFO write clock (17)
---------------------

The write port's enable, address and data come from registers on the rising edge, so at the falling edge they
already hold what the next rising edge would write, and the mutant writes the same word half a cycle early. A read
could only see this if it read the address being written in that cycle. A read needs a beat in the macros, and a
read address equal to the write address with a beat stored means 128 beats in the macros. ``llr_in_ready`` keeps the
beats held (the macros and the input register together) at 128 or fewer, so the input register is then empty and
nothing is written. The workload run streams one beat in and one out a cycle through a full FIFO in every
measurement, which is as close as the two addresses come, and passes with the mutant.

Second check
------------

The check on commit 7ee7f4c drew another set, because commit 4f5c944 had changed ``cb_ctrl.sv`` and
``gather_buf.sv`` since the first one. ``free_two`` of stream 4 is drawn again (as 32) and caught by the repeat
run, ``started`` is not drawn, and mutants 6 and 17 survive again (as 7 and 17). One new mutant survives:

.. list-table:: New survivor of the second check
   :header-rows: 1
   :widths: 6 34 40 20

   * - mutant
     - change
     - effect
     - answer
   * - 4
     - ``cb_ctrl.sv:302``, ``loading`` stuck at 0
     - stream setup can start for the next descriptor during the five load cycles of the current one
     - none can fail on it

Everything that the current codeblock takes from stream setup is read in the first load cycle (Ncb', the repetition
flag and E/Qm) or in the third (the start positions), and a new start changes Ncb' two cycles later at the earliest
and the start positions more than twenty cycles later. The mutant therefore only lets the next codeblock bind up to
five cycles sooner. With a copy of the RTL carrying the mutation, the small run took 6,333 cycles against 6,779 and
passed with the same 1,153 words checked. The specification bounds the latency from above and fixes the order and
the values, so a testbench written from it has nothing to fail on.

Third check, after the push floor rose to 128
---------------------------------------------

The push floor of 128 refuses every geometry that the repeat run used to fill the gather buffers (Ncb' = 16, and the
Ncb' = 68 and 69 of an intermediate floor of 64). The bench's three codeblocks moved to Qm 8, Ncb 133, filler 100 + 4,
Zc 7 (Ncb' 129): streams 64 positions apart, then all streams on one word, then Qm 6 with k0 = 20. The three exact
reference vectors moved to Qm 8, Ncb 131, filler 111 + 2, Zc 31, the slowest accepted short buffer (about 8.4 LLRs a
cycle at 16 laps), with E = 8 x (2 x 129 + 65) (streams 65 apart), 8 x 258 on one word, and Qm 6 with 6 x 258 and
k0 = 20. Both run well below 16 LLRs a cycle, so the gather buffers still fill. Each mutant needs its own alignment:
31 fails only with the streams offset, and 93 only with all streams on one word and the next descriptor bound while
the gather buffers are still full.

Each mutation was written into a copy of the RTL with the new floor, built without assertions as the sign-off's
mutant check builds, and the repeat run failed with seeds 1 to 7, always on the same line because a reference vector
catches it first::

    mutant 31: BENCH FAIL repeat: codeblock 8 word 3 lane 14 (decoder index 62): 2, expected 0
    mutant 93: BENCH FAIL repeat: codeblock 9 word 3 lane 14 (decoder index 62): 0, expected -47

With the vectors taken out, the bench's own codeblocks catch both as well (seed 1)::

    mutant 31: codeblock 8 word 4 lane 0 (decoder index 64): 14, expected 10
    mutant 93: codeblock 10 word 0 lane 14 (decoder index 14): 0, expected -1

The sign-off's mutant check on a copy of the tree that became commit 34ac759 (``--only bench,coverage,mutants``, before the
workload run took the short case of 2.5 laps) drew the same set as the second check. It caught ``free_two`` of
stream 4 (32) with the repeat run, and left 4, 7 and 17 as before and one more:

.. list-table:: New survivor of the third check
   :header-rows: 1
   :widths: 6 34 40 20

   * - mutant
     - change
     - effect
     - answer
   * - 94
     - ``llr_in_fifo.sv:200``, the start of the reset loop over the output queue's first flags and tags is 1
       instead of 0
     - entry 0 of the output queue keeps its first flag and tag through a core reset
     - none can fail on it

Entry 0 is read only while the queue holds a beat, and the reset empties the queue, so the entry is written with a
new beat's flag and tag before it is read again. From a start of zeros the reset changes nothing in it at all. The
prover proved this mutant harmless in 1.3 s on the RTL with a floor of 64 and ran out of its time on the RTL with a
floor of 128, whose change lies in ``ahb_regs`` and does not reach the FIFO, so the check counts it as a survivor.

.. table:: Results

   ==========================  ==================  ==================  ==================
   item                        first (942ee35)     second (7ee7f4c)    third (34ac759)
   ==========================  ==================  ==================  ==================
   mutants, all modules        27 of 30            27 of 30            27 of 30
   mutants, control logic      19 of 20            20 of 20            19 of 20
   line coverage               99.66%              99.83%              99.83%
   branch coverage             99.33%              99.55%              99.55%
   ==========================  ==================  ==================  ==================

The lines and branches left are in ``cb_ctrl.sv``: the default arm of the binding state machine, which no state code
reaches, and a descriptor popped in the same cycle as its setup finishes (line 319).

Draw of seed 5 on release 1.0
-----------------------------

The check was run again on the tree of release 1.0 (commit ba13020) with the draw's seed set to 5 in place of the
default. It caught 28 of the 30 mutants drawn over all modules and all 20 in control logic, and left two survivors:

.. list-table:: Survivors of the draw of seed 5
   :header-rows: 1
   :widths: 6 34 40 20

   * - mutant
     - change
     - effect
     - answer
   * - 1
     - ``cb_ctrl.sv:436``, bit 2 of ``run_len[1]`` inverted in ``run_len[1] != 14'd0`` (``next_run[0]``)
     - with run 1 empty a stream leaving run 0 jumps past Ncb, and with run 1 four positions long it skips them and
       wraps
     - ``+test=modes``
   * - 21
     - ``gather_buf.sv:329``, ``mask[3]`` of slot 0 of stream 4 stuck at 1
     - lane 3 of the slot's words is marked written
     - none can see it

Run 0 handing over (1)
~~~~~~~~~~~~~~~~~~~~~~

``next_run[0]`` tells a stream where to go after the last position of run 0, the positions below the filler span:
into run 1 when run 1 has positions, and back to the start of run 0 when the filler reaches Ncb. The mutant compares
the length of run 1 with 4 instead of 0, so it changes only those two lengths. With run 1 empty, a stream that wraps
jumps to position Ncb instead, so its later LLRs land at decoder indices from 2Zc + Ncb on, which never reach the
output, and the positions from 0 on miss them. With run 1 four positions long, the filler skip goes back to position
0, and the four positions of run 1 are missed. The mutant survived because no codeblock of the testbench had a stream
leave run 0 with run 1 empty or four positions long. The one vector with the filler reaching Ncb (QPSK, E = 400,
filler 480 + 20, k0 inside the filler) starts its streams at position 0, so none of them wraps.

Two reference vectors were added at the end of ``modes.hex``, both at Zc = 10, Ncb = 500 and k0 = 300. The first is
QPSK with E = 400 and filler 480 + 20, so stream 0 wraps from position 479 to position 0. The second is 16-QAM with
E = 400 and filler 460 + 36, so stream 1 skips from position 459 to 496, takes the four positions of run 1 and then
wraps. The generator draws the values of the earlier vectors first, so those stay as they were.

The testbench reads the vectors at run time, so we ran the mutant check's own build of the mutated design (all
mutants in one build, one selected per run) with the new file. The modes run failed for the mutant with seeds 1 to 7
and passed with no mutant selected, each time on the first new vector::

    mutant 1: BENCH FAIL modes: codeblock 17 word 1 lane 4 (decoder index 20): 0, expected 106

Each vector catches it on its own as well, run alone from a copy of the file::

    run 1 empty:        BENCH FAIL modes: codeblock 0 word 1 lane 4 (decoder index 20): 0, expected 106
    run 1 of four:      BENCH FAIL modes: codeblock 0 word 1 lane 4 (decoder index 20): 41, expected -109

Slot mask of stream 4 (21)
~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot's mask is read in two places, the crossbar and the choice of a direct write, and neither can tell the stuck
bit from the true one:

* The crossbar clears the lanes outside the mask, but the slot's data is zero there already. A slot that takes a new
  word clears the data and the mask of all 16 lanes, and after that a lane's data changes only when the lane is
  written, which sets its mask bit as well. Lane 3 therefore passes a zero where the true mask would have cleared it.
* A word goes to the bank as a direct write when its mask, with the writes of the cycle, holds all 16 lanes and the
  codeblock has no repetition. The lanes of one slot always form one contiguous range, because inside a word the
  stream's index rises by one for each LLR, every wrap and filler skip closes the word, and a closed slot is never
  written again. A range without lane 3 lies within lanes 0 to 2 or 4 to 15, so adding lane 3 gives at most lanes
  0 to 3 or 3 to 15 and never all 16. The word stays a read-add-write, as it should.

Apart from these two, the bit feeds only its own next value, and the argument holds for every slot and stream. It needs lane 3 to lie inside
the word, because a stuck lane 0 or 15 would complete the mask of a word that starts in lane 1 or ends in lane 14.
The check's proof did not finish within its time limit on this mutant.

To test the two facts that the argument rests on, we added two assertions to every gather buffer in a copy of the
RTL outside the project: no used slot holds data outside its mask, and every used slot's mask is one contiguous
range. All eleven bench runs passed on that copy with assertions on. The same copy with the second assertion
replaced by "no slot is ever full" failed in the modes run, which shows that the assertions were evaluated.

With the new vectors in place, the check of seed 5 was run again on the working tree and caught mutant 1 with the
modes run, leaving 21 as the only survivor. The testbench and the check with the default draw also ran again and
passed. All eleven runs passed and together took about 4.2 s of run time, of which the modes run took 0.26 s (its simulated time
rose from 10 to 11 us). The default draw caught 27 of 30 and 19 of 20, with the same survivors as the third check
(4, 7, 17 and 94). Coverage and the gate-level runs were not repeated for this change.

.. table:: Results of the draw of seed 5

   ==========================  ==================  ==================
   item                        before (ba13020)    with the vectors
   ==========================  ==================  ==================
   mutants, all modules        28 of 30            29 of 30
   mutants, control logic      20 of 20            20 of 20
   ==========================  ==================  ==================

Draw of ECO 1's configuration
-----------------------------

The mutant check of ``signoff/pusch_drm_eco1.toml`` draws over the patched copy of the sources, so some mutants fall
in the new logic. In the whole sign-off run release-05 it caught 26 of 30 mutants over all modules and 19 of 20 in
control logic. Three survivors are release 1.0's 4, 7 and 17 above (the same lines, drawn again). The other two are
in the new logic and change nothing that the ports can show.

.. list-table:: Survivors in ECO 1's new logic
   :header-rows: 1
   :widths: 6 34 40 20

   * - mutant
     - change
     - effect
     - answer
   * - 27
     - ``cb_ctrl.sv:188``, ``state == IDLE`` stuck at 1 in ``long_beat``
     - none: ``long_armed`` is set only at a codeblock's last beat, where the state goes from RUN to IDLE, and the
       state leaves IDLE only on a first beat, which clears ``long_armed`` at the same edge. While ``long_armed`` is
       set the state is therefore IDLE.
     - none can see it
   * - 105
     - ``event_sync.sv:187``, the short-kind compare of a second fresh entry stuck at 1 (``cb_any_short``)
     - CB_SHORT would be set with any event that arrives as the second of two fresh entries in one fabric cycle.
       Codeblock events are at least four core cycles (3.6 ns) apart and the fabric period is 2.5 ns, so the
       synchronized count moves by at most one between two fabric edges, and the count's return to zero at a core
       reset is masked by the fabric side's copy of the reset.
     - none can see it

The cb_long run fails on the RTL of release 1.0 (CB_LONG missing, IRQ_ENABLE reading 0x3f), and the fault
``cb_long_on_dropped``, which arms CB_LONG on a dropped codeblock, fails the tags, fab_reset, resets and cb_long
runs.

Draw of release 2.0
-------------------

The mutant check of the 1.2 GHz grade's configuration (``signoff/pusch_drm_1200mhz.toml``, run with ``--only
coverage,mutants``) drew its own set on the RTL of commit 6cd194f, which the head still has. It caught 27 of the 30
mutants drawn over all modules and 19 of the 20 in control logic, which passes both bars. Four further mutants were
proved equivalent, and mutant 15 (the test enable of a clock gate, which changes scan mode only) was set aside by the
check's rule and redrawn.

.. table:: Results of the draw of release 2.0

   ==========================  ==================
   item                        6cd194f
   ==========================  ==================
   mutants, all modules        27 of 30 (90.0%)
   mutants, control logic      19 of 20 (95.0%)
   line coverage               99.8%
   branch coverage             99.6%
   ==========================  ==================

All four survivors lie on lines that survived before, as 4 and 17 of the second check and as 27 and 105 of ECO 1's
draw. Since those arguments were written, the grade has added a register slice on every LLR input pin with a
registered ``llr_in_ready``, made stream setup hand the generators a decoder index and a run (the last start placed
with ``done``), and added the drain's output skid buffer and the changes to the crossbar and the add stage. The core
clock is now 833 ps. We read the changed code against each argument, and all four still hold, so no test was added.

.. list-table:: Survivors of the draw of release 2.0
   :header-rows: 1
   :widths: 6 34 40 20

   * - mutant
     - change
     - effect
     - answer
   * - 5
     - ``cb_ctrl.sv:322``, ``loading`` stuck at 0
     - stream setup can start for the next descriptor during the five load cycles of the current one, so the next
       codeblock can bind up to five cycles sooner
     - none can fail on it
   * - 17
     - ``sram_2p_128x64.sv:12``, ``wclk`` of ``u_llr_in_fifo.u_ram_high.u_macro`` inverted
     - the upper half of every beat is written half a cycle early
     - none can see it
   * - 28
     - ``cb_ctrl.sv:187``, ``state == IDLE`` stuck at 1 in ``long_beat``
     - none, because ``long_armed`` is set only in IDLE
     - none can see it
   * - 106
     - ``event_sync.sv:187``, the short-kind compare of the second fresh entry stuck at 1 (``cb_any_short``)
     - CB_SHORT would be set with any event that arrives as the second of two fresh entries in one fabric cycle
     - none can see it

Load cycles (5)
~~~~~~~~~~~~~~~

What the codeblock being loaded takes from stream setup is now read in three load cycles. ``cb_ctrl`` reads E/Qm,
Ncb' and the repetition flag in LOAD_FILLER, and the generators take the run in LOAD_POSITION and the decoder index in
LOAD_OFFSET. With the mutant the next setup can start in LOAD_FILLER at the earliest. It then changes Ncb' at the end
of LOAD_RUNS, the repetition flag and E/Qm later still, and places its first start at least 21 cycles after its own
start, well after LOAD_FLAGS. Nothing else reads these outputs. The mutant therefore still changes only when the next
codeblock binds. The specification fixes no cycle for a bind, and its latency bound counts from the last beat.

With the mutation written into a copy of the RTL, the small run took 6,668 core cycles against 7,070 and checked the
same 129 codeblocks and 1,573 words. The tags, cb_long and fab_reset runs, whose traffic follows the binds, changed
their traffic and passed (the tags run sent 467 beats against 511). Every other run took the same cycles, and the
workload's four figures did not change.

FIFO write clock (17)
~~~~~~~~~~~~~~~~~~~~~

The slice takes every pin each cycle, and a transferred beat is written into the macros in the next cycle. The write
enable (the slice's valid and ready flags, its first flag and the discard flag), the address and the data all come
from flip-flops on the rising edge, so the mutant still writes the same word half a cycle early, and only a read of the
address being written could see it. A read needs a beat in the macros, so equal addresses mean 128 beats stored. The
registered ready now counts the beat taken in its own cycle. After a transfer it stays high only while fewer than 127
beats will be stored, and after a cycle without one only while fewer than 128 will. When the slice's beat is written,
the macros therefore hold at most 127 beats, and the two addresses never meet.

A copy of the RTL with a check of that bound passed every run of both benches. The most beats stored at a write
were exactly 127, in 9 of the 12 runs of the locked bench and 2 of the 20 of the grade bench, over 120,983 cycles with
a write and a read together. The same check with a bound of 126 failed 9 runs of the locked bench with 127 beats
stored, which shows that it was evaluated.

CB_LONG arming (28)
~~~~~~~~~~~~~~~~~~~

ECO 1's argument still holds. ``long_armed`` is set only at a codeblock's last beat, where the state goes from RUN to
IDLE, and the state leaves IDLE only on a first beat, which clears ``long_armed`` at the same edge. The release changed
``cb_ctrl`` only in the filler start taken at the bind and in the run sums, neither of which reaches the state or
``long_armed``. The same copy checked that ``long_armed`` is never set outside IDLE over 282,757 armed cycles and 29
extra beats, and passed.

Second fresh event (106)
~~~~~~~~~~~~~~~~~~~~~~~~

``event_sync.sv`` did not change, and neither did the two-cycle hold-off after an error event in ``cb_ctrl`` that keeps
two events of one count at least four core cycles apart. At 833 ps four cycles are 3.33 ns against the 2.5 ns fabric
period, so the synchronized count still moves by at most one between two fabric edges. Its return to zero at a core
reset is masked by the fabric side's copy of the reset. The same copy checked that no fabric cycle outside a core
reset uncovers more than one entry. It saw 192 fabric cycles with one fresh entry, and 109 with several during a core
reset, all masked.

Evidence runs
~~~~~~~~~~~~~

Each mutation was written into its own copy of the tree outside the project (mutant 17 through a parameter of the
FIFO wrapper that inverts only the write clock of the upper macro). In every copy ``signoff run
signoff/pusch_drm_1200mhz.toml -j 4 --only design,bench`` passed (design 14 of 14, bench 16 of 16, figures 16, 7.75,
14.84 and 8.88), and ``make grade-bench`` passed 20 of 20 (ten runs at 0.833 and at 0.909 ns). For mutants 17, 28 and
106 every run of the locked bench sent the same beats and took the same cycles as the unchanged RTL did in the check.
The checks of 17, 28 and 106 were a fifth copy with one ``$fatal`` each and counters printed at the end. Its design
check failed on those prints, which it refuses outside assertions, and both benches passed. Coverage, gate-level runs
and the mutant check itself were not repeated.

Draw of release 2.1
-------------------

The whole sign-off of the 1.2 GHz grade on the working build of release 2.1 (run base-01, RTL with the crossing fixes)
caught 27 of 30 mutants over all modules and 19 of 20 in control logic. The survivors are release 2.0's mutants under
new numbers: 5, 17 and 28 as before, and 105, which is release 2.0's 106 (``event_sync.sv:196``, the short-kind compare
of a second fresh entry stuck at 1), moved by the three lines of ``count_rst``. None of the new lines was drawn.

The arguments above still hold. For 105 the crossing fix makes the masking stronger rather than weaker: the counts
now return to zero two core cycles after the reset register rises, so the fabric side's copy of the reset is high
before any count's drop can show, also with each crossing at its bound and the clock skew at its limit (specification,
section Release 2.1), which ``make grade-bench-delay`` exercises with the reset copy delayed by one core period plus
160 ps. Mutants of the new lines written by hand were caught by the grade's testbench: the busy hold removed
(``busy_bind``), the CB_COUNT mask removed (``count_reset``) and the event hold-off removed (``done_reset_end``,
``tag_reset_end``). The counts cleared with a one-cycle lead pass every zero-delay run and fail the delayed variant.
The busy hold removed, busy rising or falling one cycle late and the one-cycle lead are faults of both
configurations.

Draw of release 2.2
-------------------

The whole sign-off of the 1.2 GHz grade on ECO 2's layout (run eco2-01) drew its mutants from the patched copy of
the sources in ``build/eco2/src``. It caught 27 of 30 over all modules and 19 of 20 in control logic. The survivors
are release 2.1's: 5, 17 and 28 as before, and 106, which is release 2.1's 105 (``event_sync.sv:196``) under the
number that the four new registers of ``ahb_regs`` gave it. One mutant fell in the new lines, 95 (``busy_hold2_n``
stuck at 1 in the next state of ``busy_hold3``), and run ``busy_done`` caught it. The arguments above for the four
survivors still hold, because the patch touches only the busy register of ``ahb_regs`` and adds nothing that they
reach. A hold one stage short passes every zero-delay run of the busy order and fails its counts-delayed runs in the
grade's testbench (``busy_bind``'s exact fall edge catches it too), and it is a fault of both ECO configurations.

Draw of release 3.0
-------------------

The whole sign-off of the 1.2 GHz grade on the working build of release 3.0 (run compact-01) drew its mutants from the
folded sources, which are release 2.2's patched copy byte for byte. It caught 27 of 30 over all modules and 19 of 20
in control logic, the same draw as release 2.2's: survivors 5, 17, 28 and 106, and mutant 95 (``busy_hold2_n`` stuck
at 1 in the next state of ``busy_hold3``) caught by ``busy_done``. The arguments above for the four survivors still
hold, since the sources are release 2.2's.

Release 3.1
-----------

The sign-off of the 1.2 GHz grade of release 3.1 (``signoff/pusch_drm_lowpower_1200mhz.toml``, run lp-02, the recorded
sign-off of the working build on the sources of commit d35a510) caught 28 of 30 mutants over all modules and 18 of 20
in control logic. One of the 18, mutant 95 (``busy_hold2_n`` stuck at 1 in the next state of ``busy_hold3``), is
caught only by the grade's testbench (``busy_done``), as in releases 2.2 and 3.0, so the design's own testbench alone
catches 17 of 20, the figure that binds at a release. The check proved three mutants equivalent (4, 18 and 105) and
drew others in their place. The survivors are 17 and 28 as in release 3.0, 107, which is release 3.0's 106
(``event_sync.sv:214``, the short-kind compare of a second fresh entry) moved by the 18 lines of the event buffer's
gates and ``scan_en``, and one new mutant, 92, in the reset of the FIFO's output queue.

An earlier draw on trial lp-01's RTL (commit 2cc7899, before the FIFO's flags, tags and output queue and the
descriptor entries became registers per entry) caught 26 of 30 and 17 of 20 (16 by the design's own testbench). Its
proof could not read the design, whose arrays written on several gated clocks came out as memories (``$mem_v2``), so
no mutant was proved there, and 4, 18 and 105 stayed survivors beside 17, 28, 92 and 107.

.. list-table:: Survivors of release 3.1 and of trial lp-01
   :header-rows: 1
   :widths: 6 34 40 20

   * - mutant
     - change
     - effect
     - answer
   * - 92
     - ``llr_in_fifo.sv:221``, a constant bit in the reset of the output queue's first flags
     - entry 1's first flag takes ``read_first`` during a core reset instead of 0
     - none can see it
   * - 18 (lp-01)
     - ``gather_buf.sv:251``, ``slot_written[2]`` of stream 7 stuck at 1
     - the clock gate of slot 2 stays open, and the slot's registers load their own values
     - none can see it, proved in lp-02
   * - 105 (lp-01)
     - ``cb_ctrl.sv:675``, ``sweep_active`` stuck at 0 in the value that it holds while low
     - none, since that value is 0 already
     - none can see it, proved
   * - 4 (lp-01)
     - ``bank_slice.sv:44``, bit 1 of a constant in the saturation of slice 1
     - none, since the bit lies in a multiplexer input that is never selected
     - none can see it, proved
   * - 17, 28, 107
     - release 3.0's 17, 28 and 106
     - as in release 3.0
     - none can see them

What the check mutated
~~~~~~~~~~~~~~~~~~~~~~

The check mutates the RTL as synthesis reads it, and the line that it prints is where the mutated cell came from,
which need not be what the text of that line says. We found each mutant in the check's own mutated netlist (one
build with every mutant, selected at run time) and wrote both the text's reading and the netlist's into copies of the
RTL outside the project.

* 92: the text reads as the reset loop starting at 1 (entry 0 keeps its flag and tag) or ending at 2 (entry 2 keeps
  them). In the netlist the bit is the reset arm of the enable with which entry 1 of ``queue_first`` loads
  ``read_first``, so during a core reset entry 1 takes ``read_first`` instead of 0.
* 4: synthesis merged the two saturation constants into a two-bit multiplexer for bits 7 and 6,
  ``sum < -127 ? 2'b10 : 2'b01``, whose result is used only where ``sum < -127``. The mutant flips bit 1 of the input
  that is never selected. The text's reading, ``8'h83`` in place of ``8'h81``, is a real fault.
* 105: the bit is the value that ``sweep_active`` keeps in the arm where it is low. The text's reading, ``if
  (sweep_active)`` never taken, stops the reset sweep.
* 18: ``slot_written`` drives only the enable of the slot's clock gate, so the text and the netlist agree.

Output queue reset (92)
~~~~~~~~~~~~~~~~~~~~~~~

All three readings leave one entry of the output queue with a first flag (and for the loop readings, a tag) other
than 0 after a core reset. None of them can reach a port, because an entry is read only while it holds a beat, and
every beat is written into its entry after the reset. The reset empties the queue, with ``queued`` at 0 and
``beat_valid`` low. Entry 0 drives ``beat_first`` and ``beat_tag``, which ``cb_ctrl`` uses only together with
``beat_valid`` (``first_waiting``, ``short_close``, ``long_beat`` and the take) or in CHECK, which a valid first beat
at the head enters and holds until it is popped. The one term without ``beat_valid`` is ``beat_ready`` in IDLE, and
the FIFO pops only on ``beat_valid & beat_ready``. Entry i + 1 moves up only while ``queued`` is above i + 1, and the
read data enters entry i only when ``queued`` less the pop is i, so an entry holds a beat only after a load or a move
from an entry that held one. Nothing else reads ``queue_first`` or ``queue_tag``.

We checked this with a monitor bound into the FIFO of each copy. It counts what the reset left behind, and fails on a
read of the head while ``beat_valid`` is high, or a move of an entry, that was not written since the last reset. Over
the 12 runs of the locked testbench and the 20 of the grade testbench (362 core resets, 633,522 head reads and 43,182
moves in each copy) it saw no such read, and these entries left by the reset:

.. table:: Entries left by a core reset (two-state runs of both testbenches)

   =========================  ==========================  ==========================
   copy                       zero start                  queue entries set at start
   =========================  ==========================  ==========================
   loop from 1 (entry 0)      325, 76 with the flag set   359, 110 with the flag set
   loop to 2 (entry 2)        324, none with the flag     358, 34 with the flag set
   as drawn (entry 1)         42, all with the flag set   76, all with the flag set
   RTL                        none                        none
   =========================  ==========================  ==========================

Every run passed, with the RTL's port values at every edge. In the last column the entries, ``read_first`` and
``read_tag`` start at 1 and ``8'hff``. The same monitor on a copy whose reset also sets ``queued`` to 1 failed every
run (``head read with entry 0 unwritten since the reset``), which shows that it was evaluated. In four-state runs of
the locked testbench from an unknown start, each copy kept its entry unknown for 377 to 2,942 cycles after the reset,
and with entry 0 unknown ``beat_ready`` was unknown for 121 to 2,684 cycles, yet all 12 runs of each copy passed and
wrote the same port values as the RTL, unknowns included. The testbench of the four-state reset simulation, run on
the copies' RTL, found no unknown control output in its 800 samples. The check's netlist with 92 selected left entry
1's flag set after 42 of the 362 resets, as our copy of that reading did.

Slot gate of stream 7 (18)
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``slot_written[k]`` low, ``hit_first[k]``, ``hit_second[k]`` and ``slot_new[k]`` are low, so every next-state
term of the slot (``data_next``, ``mask_next``, ``word_next``, ``set_next`` and ``repetition_next``) selects the
slot's own register. An open gate therefore loads each register with its own value in any state, reachable or not,
and the mutant only spends the power that the gate saves. A monitor in every gather buffer compared each slot's next
state with its registers in every cycle without a write, 71,907,910 slot cycles over the 32 runs, and found no
difference, both on the RTL and on a copy with slot 2 of every stream always clocked. That copy passed all 32 runs
with the RTL's port values. On a copy that also gives 0 instead of the held data in that arm, the monitor failed
every run, and the locked testbench alone failed too::

    BENCH FAIL workload: codeblock 0 word 48 lane 0 (decoder index 768): 0, expected 60

Sweep flag (105) and saturation constant (4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both drawn mutants change a multiplexer input that its select never takes, so they are equivalent by structure, as
lp-02's proof found. Their text readings are faults that the locked testbench catches. With the sweep never running,
all 12 of its runs fail (``llr_in_ready still low 264 cycles after a core reset``). With ``8'h83`` in slice 1 alone,
10 of the 12 fail (all but desc_errors and small), for example::

    BENCH FAIL modes: codeblock 2 word 5 lane 9 (decoder index 89): -125, expected -127

Earlier survivors (17, 28, 107)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 17 is the same line as before in a file that did not change (``sram_2p_128x64.sv:12``), and the FIFO's write
port still takes its enable, address and data from flip-flops. Mutant 28 is release 3.0's ``long_beat`` at line
187, moved by three new declarations in ``cb_ctrl``, whose gates reach neither ``state`` nor ``long_armed``. Mutant
107 is release 3.0's 106. The event buffer's entries are now written on a gated clock with the same enable
(``cb_event``) as before, and the counts and their crossing did not change. The arguments above for release 2.0 and
ECO 1 therefore still hold.

Evidence runs
~~~~~~~~~~~~~

Every copy of the RTL, and the check's mutated netlist, was built with the simulator's two-state build as the port
trace comparison builds it, for the locked testbench (12 runs) and for the grade testbench of this configuration (20
runs, ``BUSY_HOLD=4``), at 0.833 ns with the port probe bound in. Each run's port traces were compared line for line
with those of the unchanged RTL. The netlist with no mutant selected, and with 4, 17, 18, 28, 92, 105 or 107
selected, passed all 32 runs with the RTL's port values at every edge. With 95 selected it failed busy_bind and
busy_done, and its traces differed in all 32 runs (``sts_busy``), which shows that the comparison sees a change at
the ports. The four-state runs used the locked testbench only, because the grade testbench judges its ports from the
first cycle, before any reset, and fails from an unknown start on the RTL as well. The mutant check itself, coverage
and the gate-level runs were not repeated, and no test was added.

.. table:: Results of release 3.1's draws

   ==========================================  ==================  ==================
   item                                        lp-01 (2cc7899)     lp-02 (d35a510)
   ==========================================  ==================  ==================
   mutants, all modules                        26 of 30            28 of 30
   mutants, control logic                      17 of 20            18 of 20
   control logic, design's own testbench       16 of 20            17 of 20
   proved equivalent and replaced              none                4, 18 and 105
   ==========================================  ==================  ==================

Release 4.0
-----------

The sign-off of the 1.2 GHz grade of release 4.0 (``signoff/pusch_drm_wide_1200mhz.toml``, on the sources of commit
b321a34, the RTL of layouts wide-01 and wide-02) caught 28 of 30 mutants over all modules and 18 of 20 in control
logic, all by the design's own testbench (93.3% and 90.0%). It proved two equivalent (4, the saturation constant of a
multiplexer input that its select never takes, and 107, the sweep flag's arm that never runs) and set one aside by
its rule (92, a loop bound of the FIFO's output queue). Eight mutants were caught as hangs.

The survivors are 17, 28 and 109. All three lie on lines that release 4.0 did not change, in files that the
equivalence tool proves equal to release 3.1's (``sram_2p_128x64.sv``, ``event_sync.sv``) or in ``cb_ctrl.sv``'s
``long_beat``, which the lane width of the per-run constants does not reach.

.. list-table:: Survivors of release 4.0
   :header-rows: 1
   :widths: 6 34 40 20

   * - mutant
     - change
     - why no test sees it
     - earlier number
   * - 17
     - ``sram_2p_128x64.sv:12``, the write clock of the upper FIFO macro inverted
     - The macro's write port takes its enable, address and data from flip-flops that hold them over the whole
       cycle, so a write on the falling edge stores the same word one half-cycle later, before any read of it.
     - 17 in every release since 2.0
   * - 28
     - ``cb_ctrl.sv:190``, ``state == IDLE`` stuck at 1 in ``long_beat``
     - ``long_armed`` is set only at a codeblock's last beat, where the state goes to IDLE, and is cleared at the
       first beat, the only way out of IDLE, so the term is 1 whenever ``long_armed`` is.
     - 28 in releases 3.0 and 3.1
   * - 109
     - ``event_sync.sv:214``, the short-kind compare of a second fresh entry stuck at 1
     - Two events of one count are at least four core cycles apart, more than one fabric period at both grades, so
       outside a core reset no fabric cycle uncovers a second entry, and during one the events are masked.
     - 107 in release 3.1, 106 in release 3.0

Release 4.0 repaired
--------------------

The record run of the 1.2 GHz grade on layout wide-04 (``signoff/pusch_drm_wide_1200mhz.toml``) caught 26 of 30 mutants
over all modules and 8 of 10 in control logic by the locked bench. Survivors 17 and 111 are the earlier 17 and 109
(release 3.1's 107), on lines that the repairs did not change. The other four lie on the joined filler skip of
``stream_agen``. Each changes only which words close inside a bank word or which closed words are read, added and
written instead of written directly, which the locked bench's function checks cannot see: a word written directly with
a gap writes zero into its gap, whose lanes are filler and read +127 at the drain whatever the bank holds.

Each was applied by hand to a copy of the RTL and run with the project's throughput checks, which CI runs. The
gather buffer's assertion ``full_is_mask`` (a word marked full must have all 32 lanes in its mask) and the 16.00 floor
kill every one. The cases are in ``tests/sweep/norep_cases.txt`` and ``tests/sweep/rep_cases.txt``.

.. list-table:: Survivors of the repaired release 4.0 and the checks that kill them
   :header-rows: 1
   :widths: 6 34 40 20

   * - mutant
     - change
     - killed by
     - case
   * - 1
     - ``stream_agen.sv:204``, ``gap`` inverted
     - ``make norep-check`` and ``make rep-check``: ``full_is_mask`` fails in the first listed codeblock
     - Qm 8, E 4,480, k0 1,000, Ncb 4,481, Zc 384
   * - 18
     - ``stream_agen.sv:142``, ``left_two`` stuck at 1 in the logic of ``gap_first_next``
     - ``make norep-check``: ``full_is_mask`` fails at the filler skip 385 + 16; ``make rep-check`` as well
     - Qm 8, E 4,592, k0 4,398, Ncb 4,610, filler 385 + 16, Zc 384
   * - 20
     - ``stream_agen.sv:200``, ``!joined`` stuck at 1 in ``second_close``
     - ``make norep-check``: 15.906 and 15.958 against 16.00 (a skip joined across two beats)
     - Qm 8, E 4,800, k0 1, Ncb 4,864, filler 161 + 30, Zc 384, and E 8,192, k0 1, Ncb 8,300, filler 153 + 30, Zc 100
   * - 92
     - ``stream_agen.sv:166``, ``gap_first`` stuck at 0
     - ``make norep-check`` and ``make rep-check``: ``full_is_mask`` fails
     - the two cases of mutant 20, and Qm 8, E 2,976, k0 38, Ncb 164, filler 132 + 28, Zc 15 under repetition

Survivors of the run-end holds and lone registers
--------------------------------------------------

The mutant check of layout wide-05's RTL drew 30 mutants over all modules and 20 in control logic. Its first run,
with the design's own bench and the grade's testbench, caught 22 of the 30. Most survivors lay on the new logic and
change only the engine's rate, which neither bench judges, so the rate bench (``tests/bench/pusch_drm_rate_tb.sv``)
now runs in both configurations: it wraps the design's own bench and fails a sweep run over
``tests/sweep/norep_check.list`` whose codeblock falls below 16 LLRs a cycle, and one over ``rep_check.list`` below 6.
Each survivor was then written into a copy of the RTL for its stream and run over the listed codeblocks, 6,000 random
ones and targeted sets, and the codeblocks that the copy slows or breaks while the RTL runs them at 16.00 joined the
list. The record run on wide-05 caught 24 of 30; the two cases for mutant 25 came after it.

.. list-table:: Survivors of the mutant check on wide-05's RTL and the cases that answer them
   :header-rows: 1
   :widths: 6 34 40 20

   * - mutant
     - change
     - answer
     - case
   * - 24
     - ``gather_buf.sv:561``, ``stay_lone_q`` stuck at 0 in ``offer_lone`` (stream 2)
     - the rate bench: a lone word's grant is taken for the ring's head, and the words after it go wrong
     - the lone landings of ``norep_check.list``
   * - 26
     - ``gather_buf.sv:592``, ``lone_set`` inverted (stream 7)
     - a lone word that waits in its register goes to the other set; the design's own bench reports the lost LLR
     - Qm 8, E 3,496, k0 2,126, Ncb 4,038, filler 1,319 + 32, Zc 188
   * - 22
     - ``stream_agen.sv:334``, ``!joined`` stuck at 1 in ``second_close`` (stream 1)
     - a joined skip closes its word at the run end, and the word's second part needs a slot early (15.16, 15.24)
     - Qm 8, E 2,672, k0 7,447, Ncb 9,528, filler 7,793 + 28, Zc 377, and E 2,416, k0 653, Ncb 2,436, filler
       989 + 12, Zc 107
   * - 25
     - ``stream_agen.sv:234``, bit 1 of ``end2_index`` inverted in the short run's slot after a filler skip
       (stream 6)
     - the hint after a skip into a run of two to eight positions reads the wrong map bit (15.90, 15.88 in the list)
     - Qm 8, E 7,344, k0 3,203, Ncb 10,125, filler 8,713 + 1,407, Zc 202, and E 4,200, k0 8,484, Ncb 12,002,
       filler 11,664 + 331, Zc 224
   * - 12
     - ``break_table_pkg.sv:34``, one label bit of entry g1 4, g2 2 inverted, in the after-jump map only
     - none: the entry moves to g2 3, and neither entry holds a bank after the jump, so the map is unchanged; the
       check's proof did not decide it
     - none
   * - 1, 19, 20
     - ``gap`` inverted (stream 7), ``left_two`` stuck at 1 in ``gap_first_next`` (stream 3), ``stay_valid``
       stuck at 0 in ``stay_rmw_q`` (stream 5)
     - none found: each turns full words into read-add-writes, which write the same values at the rate that the
       banks carry, and mutant 1 turns a gap word into a direct write, which writes zero only into filler lanes that
       the drain replaces
     - none
   * - 18
     - the FIFO macro's write clock inverted
     - none found, as before
     - none

With the cases for mutant 25 the check catches 25 of 30 against the 26 it needs, so it stands on the pending list
(``signoff/pending``) with that reason. In the RTL copies the cases for mutant 12 that the first search found
(Qm 8, E 2,416, k0 2,415, Ncb 4,631, filler 2,738 + 474, Zc 25, and E 2,424, k0 1,726, Ncb 2,843, filler
724 + 410, Zc 184) slowed a copy in which the entry moved in both maps; they stay in the list.
