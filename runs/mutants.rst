Mutants
=======

``signoff run signoff/dem.toml --only lock,design,bench,coverage,mutants -j 6``
on commit ba4f0d4 drew 50 mutants of the RTL (30 over all modules, 20 more in
control logic). The bench caught 28 of the 30 and 19 of the 20 (bars: 85%
and 70%); lines and branches were both 95.5% covered. The run took 4 min 51 s.

The first draw, on the bench before its mutant work, left eight survivors.
Three got better tests:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Mutant
     - What it changes at the ports
     - Test added
   * - FIFO reservation not returned in a flush
     - After rst_out_n the FIFO takes fewer than 64 words, so blocks are
       dropped that should be kept
     - stall: a 160-cycle rst_out_n takes a whole wave in flight, and the
       later exact fill to 64 words shows the shortfall
   * - beat count of channel 9 kept through rst_smp_n
     - the restart reads old samples and OVERRUN sets
     - reset_smp: channels 8 and 9 stay enabled through the reset
   * - traceback engine 4 takes channel 8's gap bit for channel 9
     - out_gap on a byte of the wrong channel
     - reset_smp: channel 8's first block falls due while engine 4 traces
       channel 9

Three survivors remain. Each changes nothing at the ports under any input
that the specification allows, so no test can catch it. The prover did not
settle them because the design is too large. Every port edge of the mutated
and the unmutated netlist was compared in all twelve runs, and the traces
were identical.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Why it is equivalent
   * - ``dem_error_detectors.sv:103``, ``timer_held[4]`` inverted
     - ``timer_held`` is loaded in the evaluating cycle and used only in the
       next one. Evaluations come two cycles apart, so the inverted bit
       exists only after its single use.
   * - ``dem_context_pipeline.sv:254``, ``phase == b % 2`` stuck at 1
     - The macro 5 read is also enabled in slot cycle 9, which is the next
       slot's cycle 7 at that slot's own address. A slot that goes reads it
       anyway, and a skipped slot starts no matched filter, so the data is
       never used.
   * - ``dem_context_pipeline.sv:407``, the slot phase inverted for
       ``book_line``
     - The bookkeeping is captured at cycle 22 instead of 23, where the
       registers hold it in both cycles, and held in cycles 25 and 26
       instead of 26 and 27. It is read only in cycle 26, for the macro 6
       write.

Draw after the RTL clean-up
---------------------------

The RTL changes of commit 82827f5 (the FIFO flush on reset flags and the
removal of registers that synthesis merged) moved line numbers, so the same
command drew a new set. On 82827f5 the bench caught 28 of 30 and 18 of 20,
with 97.2% of lines and 96.2% of branches covered. The three survivors above
came again (``timer_held[4]`` now at line 111). One is new:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Why no test catches it
   * - ``dem_output_fifo.sv:130``, the ``searching = 1'b0`` constant
       inverted in the offset-6 step of the write arbiter
     - The arbiter goes on searching after the engine six places on, so an
       eligible engine seven or eight places on wins instead. Every request
       is still granted, one word a cycle, and only the order between
       engines changes. The specification leaves that order free
       (Dansville-DEM interface, section Meeting requests), so a test that catches this
       mutant would check unspecified behaviour. Its port traces were not
       compared; this rests on reading the arbiter.

The ``disable`` run gained a phase in which channel 0 runs alone for seven
blocks, so that one engine writes the FIFO several times in a row. An
arbiter that could not grant the engine granted last stalls there. That
fault was already caught by the ``disable``, ``overrun``, ``reset_smp`` and
``lock_loss`` runs; the phase catches it on its own. The coverage and mutant
figures were the same with and without the phase.

Draw after the flush fixes
--------------------------

Commit ae354fc orders each FIFO pointer behind its flush flag, adds
``fifo_stop`` to the traceback engines and builds every bench run with
``DEM_SYNC_JITTER``. The same command with ``-j 4`` (run folder
``build/lead/fn``) caught 27 of 30 and 17 of 20 (bars: 26 and 14). Two
survivors were new. The bench then gained a phase at the end of the
reset_out run, and on ae354fc with that bench the command with ``-j 2``
(run folder ``build/h_mutants/signoff``, 756 s for the mutants) drew the
same 50 mutants:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - All
     - Control
     - Lines, branches
   * - ae354fc
     - 27 of 30
     - 17 of 20
     - 99.6%, 98.8%
   * - ae354fc with the reset_out fill
     - 28 of 30
     - 17 of 20
     - 99.6%, 98.8%

The bench runs took 7.23 s of simulation together, against 6.76 s before.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Verdict
   * - ``dem_output_fifo.sv:186``, ``!core_running`` stuck at 0 in
       ``releasing``
     - Caught now. A finished word granted in the cycle the core side stops
       for rst_out_n, or in the next, is dropped but keeps its reservation,
       so every such flush costs one word of FIFO space until rst_core_n.
       The 12 flushes of reset_out, 40 to 260 ns ahead of a wave, met no
       such grant, and the framer never let the FIFO fill, so nothing
       showed. The reset_out run now enables all channels again together, so that
       their words are granted in two groups at fixed offsets from each
       wave, and sends 32 more flushes of 80 ns at 5 ns steps over the
       150 ns of those grants. Then 13 channels run five waves with
       out_ready low, 64 words in the FIFO and one on offer. With the mutant
       6 of the 32 flushes kept a reservation, and the fill dropped
       the last blocks (``DROPPED = 0x1F80``).
   * - ``dem_traceback.sv:74``, the stop bit of the other channel taken in
       ``due_here`` (engine 7)
     - Equivalent. ``fifo_stop`` stops both channels alike. A channel stop
       is a one-cycle pulse in cycle 4 of the channel's own slot, and a
       block falls due in cycle 24. The two channels of an engine have
       adjacent slots, two cycles apart in a round of 32, so their stops
       come at offsets 4 and 6 and their blocks at 24 and 26, never
       together, and both stop bits are equal whenever the index is used.
       A copy of the bench that watched the engines found no block falling
       due while one channel of its engine was stopped, in all twelve runs
       (366 blocks due on engine 7).
   * - ``dem_traceback.sv:143``, bit 0 of a constant in the phase
       multiplexer (engine 1)
     - Equivalent. The constant is the IDLE value of the case's default
       arm, taken only in the unused phase encoding 3. Reset gives IDLE and
       every transition gives IDLE, TRACE or DONE, so the arm is never
       reached.
   * - ``timer_held[4]`` (line 111), ``go_at`` (line 254), ``book_line``
       (line 407)
     - Equivalent, as in the first draw.

The mutant runs simulate the synthesized netlist, whose synchronizers have
no jitter model, so the flushes meet the grants at other cycles than in the
bench runs. The phase was tried with the mutation in both builds. In the RTL
build with the jitter model the leaked reservations trip the
``reservations_bounded`` assertion first. Shorter sweeps (8 and 16 flushes
over 20 to 25 ns of one group of grants) missed the grants in one build or
the other, so the sweep covers both groups.

Release 1.1
-----------

The lock detector of release 1.1 is held to the model by three more runs.
The twelve runs of design.json are all in use, so the sign-off
configuration of the ECO lists them as ``extra_bench`` entries of the same
testbench (``+test=lock_low_snr``, ``+test=lock_hold``,
``+test=lock_slip``). Such entries count for coverage and mutants, but the
``bench`` check, gate simulation and a release do not take them. Each run
compares every byte, out_gap included, and the registers at the end bit for
bit, and reads LOCKED and RETRIES through the register port where the model
holds the value for 160 clk_smp cycles either side. The other channels of
each run lock at 30 dB.

.. list-table::
   :header-rows: 1
   :widths: 16 12 60 12

   * - Run
     - clk_smp cycles
     - What it drives
     - Time
   * - lock_low_snr
     - 16,900
     - Channel 4 at 12 dB Es/N0 and channel 3 at about 12 dB (gain 0.126 on
       the 30 dB noise) from a cold start. Their track counts reach 127 at
       symbols 326 and 138, with no retry. LOCKED reads 0x0029 before
       channel 4 locks, next to channel 5, which follows it in the slot
       order, and 0x0039 twice after.
     - 0.65 s
   * - lock_hold
     - 20,100
     - Channels 2 and 3 lock at 30 dB and then run symbols 300 to 800 at
       about 12 dB, with a timing integral shift of 12. Channel 2's track
       count falls to 10 and its timer reaches 75 with LOCKED set, and
       channel 3 runs 367 symbols locked with a lock count below 16. LOCKED
       reads 0x000F three times in the stretch, and RETRIES stays 0.
     - 0.87 s
   * - lock_slip
     - 31,300
     - Channel 2 at 30 dB slips one symbol at symbol 300 and channel 3 at
       15 dB at symbol 333, without a fade. LOCKED clears at symbols 369 and
       439, and the retries come at 1096 and 1132 with lock counts of 18 and
       19, so the shadow differs from the loop's phase (by 7,936 and 12,288
       x 2\ :sup:`-20` sample). Both relock on the right parity, at 1172 and
       1249. The first bytes with out_gap after the slips are bytes 259 and
       273. LOCKED reads 0x000F, 0x0003 and 0x000F, and RETRIES 0 and
       0x000C.
     - 1.44 s

The lock_loss run (34,500 cycles, scenario unchanged) took 1.06 s in the
same build. Times are the testbench binary's wall time on one thread.

``signoff run <configuration> --only coverage,mutants -j 4`` on commit
24ebf93, with a scratch copy of ``signoff/dem.toml`` that adds the three
entries (run folder ``build/cm4``, 90 s for coverage and 485 s for the
mutants), drew the same 50 mutants as release 1.0. Every run passed with no
mutant on.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Runs
     - All
     - Control
     - Lines, branches
   * - 24ebf93, 15 runs
     - 28 of 30
     - 17 of 20
     - 99.6%, 98.8%
   * - 24ebf93, the 12 runs of design.json
     - 28 of 30
     - 17 of 20
     - 99.5%, 98.6%

The survivors are the five of release 1.0: ``timer_held[4]`` (now line
120), ``go_at`` (line 256), ``book_line`` (line 424), and in the traceback
the stop bit of engine 7 (line 74) and the phase constant of engine 1
(line 143). The ECO does not touch the logic of the last four, and their
verdicts stand. The lines left uncovered are the saturation of the carrier
frequency and the timing rate in ``dem_loop_filters`` and the default arm of
the traceback's phase, as before. In the same command on commit 348eb95
(run folder ``build/cm``, the same mutant figures) the lock_hold run used
the default LOOP_GAIN, so a locked channel's integral shift always stopped
at 15, and the arm of ``integral_shift`` that adds 2 to a smaller shift was
never taken. The run now sets a shift of 12.

Mutant 10, ``timer_held[4]`` inverted, was judged again. It inverts bit 4
of the held timer in the cycle after the load, when ``evaluate`` is 0. The
verdict of release 1.0 said that the inverted bit exists only after its
use, which is not so. The lock fields are taken two cycles after the load,
after exactly one such cycle, so every symbol writes back
``(timer ^ 16) + 1`` instead of ``timer + 1``. A trace of the enable_odd
run shows channel 5 writing 117, 102, 119, 104 against 101, 102, 103, 104.
From 0 this gives the true count on every even count and a value 16 away on
every odd one (``((k - 1) ^ 16) + 1``, which is odd). The retry compares the
timer with 768, which is even, so it comes in the same symbol, and the timer
is read nowhere else. In release 1.1 the timer is held at 0 by the locked
flag and the track count as read, which the mutant leaves alone, and it
still restarts at 0, so the same holds. The mutant changes nothing at the
ports and no test can catch it.

The draw holds no mutant in the track count, the shadow or the narrowed
timing loop, so 17 faults in that logic were simulated by hand on a scratch
copy of the RTL at 24ebf93, each switched by a plusarg in one testbench
build and run through all 15 runs. They are not part of the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Fault
     - Runs that catch it
   * - Wide test against four times the error
     - every run but registers
   * - Track count falls by 4
     - every run but registers
   * - Track count rises by 4
     - every run but registers
   * - Timer held at a track count above 96 instead of 96 or more
     - lock_loss
   * - Timer held by the new flag instead of the flag read
     - none
   * - Flag sets at a track count of 126
     - workload, offsets, disable, lock_loss, lock_slip
   * - Shadow does not follow at a lock count of 127
     - none
   * - Shadow does not follow while the timing loop is held
     - enable_odd, lock_loss, lock_slip
   * - Retry keeps the loop's timing instead of the shadow
     - lock_slip
   * - Shadow runs on without the rate
     - lock_slip
   * - Shadow's low half taken one bit off
     - lock_slip
   * - Track count and shadow read from macro 6 at a start
     - disable, reset_smp, reset_core
   * - Quarter of the timing error rounded with 1 instead of 2
     - every run but registers
   * - Integral shift not raised while locked
     - every run but registers
   * - Raised integral shift adds 1 instead of 2
     - lock_hold
   * - Proportional path not kept by the flag below a lock count of 16
     - lock_loss, lock_low_snr, lock_hold, lock_slip
   * - LOCKED bit 4 loaded in every slot but its own
     - lock_low_snr

Two faults survive, and no short test can catch either. Holding the timer
by the new flag differs only in the symbol in which the flag sets, where the
timer reads 0 instead of its count plus one, and the next symbol holds it
at 0 anyway. It shows only if the timer reached 768 in exactly that symbol.
The shadow's follow at a lock count of 127 decides the restored timing only
if no symbol with the timing loop held comes between the last lock count of
127 and the retry. After a slip, a fade or a long stretch below 12 dB the
lock count falls below 16 with the flag clear long before the timer reaches
768, and the shadow then follows the loop. Every retry in the lock_loss
and lock_slip runs took a shadow that had last followed a held loop, and so
did the 127 retries of 127 model slip trials (seeds 922 to 939, slips at
symbols 300 to 350, 15 and 30 dB, 1,800 symbols) and the 13 retries of 21
model trials that locked at 30 dB and then ran 1,000 symbols at 10 or 11 dB.
In the slip trials the held loop came at most 12 symbols before the retry.
At the lock_loss retry the shadow equals the loop's phase, and at the
lock_slip retries it is the loop's phase of 1 and 4 symbols earlier, run
on.

A second draw, ``--only mutants --seed 2`` on 24ebf93 (run folder
``build/cm5``, 471 s), caught 23 of 30 and 19 of 20, below the bar of 26 for
all modules. It is not the configured draw. One of its survivors is in the
new logic: bit 1 of the lock count stuck at 0 where the shadow tests for a
held loop, so that an unlocked channel with a lock count of 32 to 47 counts
as held. That shows only if such a count comes after the loop was last held
and the retry comes before it is held again, which none of the 127 model
slip trials did.
Another of its mutants, LOCKED bit 4 loaded in every slot but its own,
survived the first version of lock_low_snr and led to the change of its
channels. The other six survivors of that draw are in logic that the ECO
does not change, and were not examined.
