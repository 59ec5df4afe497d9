=============================
Dansville-DEM design review
=============================

The specification was reviewed before design work against the requirements
alone, by working concrete cases through it. Each row gives the failing case,
its severity, the fix now in the specification or the reason for none, and the
bench run, script or recorded run that covers it. Results go into the run
table in ``runs/`` as the runs are made.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A channel enabled while its transmitter runs starts on an h = 5/16
       symbol in about half of all starts. With the parity from PARITY the
       loops never lock.
     - Serious
     - Without lock for N symbols the channel retries with the other parity,
       with out_gap.
     - Bench run enable_odd
   * - 2
     - The D = 1 phase detector needs the matched-filter branch that the best
       survivor took one symbol earlier, long gone from the pipeline.
     - Minor
     - Planned: sixteen 8-bit phase-error survivors in the context. Built
       instead: the best state's branch sample and index (change 1 below).
     - Bench run offsets (bit-exact status compare)
   * - 3
     - The tilt of -15 pi/16 on h = 5/16 symbols is 7.5 steps of 2 pi/16,
       which the survivor rotation cannot apply.
     - Minor
     - The tilt, chosen by parity, is added to the carrier NCO phase.
     - Bench run workload
   * - 4
     - After a start at symbol r, the blocks due at r + 27 and r + 55 emit
       decisions from survivor words not written since the start.
     - Serious
     - A start restarts the symbol count and drops pending decisions. The
       first block is traced at the 64th symbol.
     - Bench runs enable_odd and disable. Gate-level runs from random and
       all-ones memories are not yet set up.
   * - 5
     - ACS_UNITS of 5 to 7 misses the proportional rate by 11 to 24%. At 4,
       waiting for all branch metrics pushes the last write-back to offset 31.
     - Minor
     - ACS_UNITS = 8 is built, because the specification's 425 Msym/s
       workload goal holds only at 8. The RTL does not support 4, and an
       assertion rejects any value other than 8.
     - Round-trip assertions of dem_context_pipeline in every bench run,
       msym_per_s of the workload run
   * - 6
     - rst_core_n alone with out_ready low. The out side sees the core's flag
       and pointer in either order, withdraws out_valid and can read a stale
       word.
     - Serious
     - Flush by reset flags (changed, see Changes after the review). Each
       side holds its pointer at 0 while it sees the other side's reset, and
       the out side finishes the word it holds.
     - Bench runs reset_core and reset_out with a byte on offer
   * - 7
     - rst_out_n alone while a block waits in the FIFO. The next block of that
       channel arrives without out_gap.
     - Serious
     - Any flush sets the gap flag of all 16 channels.
     - Bench runs reset_core and reset_out
   * - 8
     - Gated registers get no clock edge under the synchronous reset, so
       enables and sticky bits survive rst_core_n.
     - Serious
     - Every clock gate's enable includes its domain's synchronized reset.
     - Bench runs reset_core and registers (every register's default in the
       first accesses after rst_core_n), and the four-state reset
       simulation of the final netlist (own check reset-x)
   * - 9
     - On a saturated bus a channel 100 ppm fast overruns after about 22.6 ms.
     - Minor
     - The sustained rate a channel is the slot rate less 100 ppm. The
       saturated run uses exact-rate stimuli.
     - Bench runs workload and offsets
   * - 10
     - Reading all context words at offset 0 and carrying them to the
       write-back costs about 8,000 flip-flops and pushes the cells past
       53,000.
     - Serious
     - Each context macro is read where its fields are first needed. The RTL
       carries 1,450 bits in the context pipeline and 341 in the slot
       scheduler.
     - First-synthesis cell count by unit, recorded in ``runs/``
   * - 11
     - Macros clocked 30 to 40 ps early next to gated and ungated traceback
       leaves give 67 to 92 ps of skew, and -2 to +5 ps of macro hold at FF.
     - Serious
     - Macro clock lead of 20 ps at FF to 40 ps at SS as the goal for each
       macro's branch (changed by R4), skew within 80 ps over all clk_core
       and clk_smp sinks with the macro clock pins, hold met at every macro
       input, traceback ungated, one BUFx2 reserved a macro input.
     - Own check clock-tree at SS, TT and FF (insertion, skew, hold at the
       macro inputs, setup through the macro pins at SS, the lead of each
       macro), own check hold-buffers
   * - 12
     - A context macro over a survivor bank leaves only about 12 um inside
       2 um halos for the trellis wiring.
     - Minor
     - The halos on the two facing edges are dropped, and the core is never
       lower than 70.8 um.
     - Floorplan check in CI, congestion map at global routing

Changes after the review
========================

Design work changed the reviewed architecture in four places. A change of this
kind goes back to the review.

.. list-table::
   :header-rows: 1
   :widths: 4 28 34 18 16

   * - No.
     - Change
     - Reason
     - Covered by
     - Status
   * - 1
     - Fix of finding 2. The context keeps the best state's branch sample and
       its index (24 bits) instead of sixteen 8-bit phase-error survivors,
       and the D = 1 errors count only when the best path of symbol n passes
       through the best state of symbol n - 1. A 32-entry table, chosen by
       parity, u(n - 1) and u(n), corrects the stored sample before the
       phase and timing errors are formed.
     - The correction removes the mean contribution of the neighbouring
       pulses to the principal filter, and it needs both parts of the branch
       sample and u(n), which a stored phase error does not keep. Without it
       the phase detector's self-noise equals its signal. The context also
       shrinks from about 530 to 403 of its 644 bits.
     - Bench run offsets (bit-exact status compare, probe registers
       included)
     - Change to the plan, to be reviewed again
   * - 2
     - Fix of finding 6. Each side of the output FIFO sends its own reset,
       registered, as its flush flag, holds its pointer at 0 while it is in
       reset or sees the other side's flag, and stays stopped for a fixed
       count after its own reset (32 clk_core or 7 clk_out cycles). The
       three-state handshake is gone.
     - The handshake's states had no reset, so the four-state reset
       simulation of the final netlist showed out_valid, out_data,
       out_channel and out_gap unknown after reset. A reset of them could
       deadlock the handshake when one side's flag level was cut short. The
       new flush also needs no minimum clk_out rate.
     - Bench runs reset_core and reset_out, the assertion that both pointers
       are 0 when the core side starts, and the four-state reset simulation
     - Reviewed, with faults R1 and R2 fixed
   * - 3
     - Clock structure. The register trees come from the flow's tree builder
       with SLVT BUFx16f buffers instead of own trunks on M6 and M7, and each
       macro clock pin has its own RVT branch, chosen from trials measured
       at SS and FF against the lead window as a goal.
     - The trunks were never built, and the tree builder's LVT tree reached
       370.5 ps at SS against 350 ps. The registers that feed one macro
       spread 15 to 24 ps, more than the lead window leaves, so a fixed tap
       level could not hold every macro inside it.
     - Own check clock-tree (insertion, skew with the macro pins, macro hold
       and setup, the lead of each macro at SS, TT and FF)
     - Reviewed, with fault R4 fixed
   * - 4
     - Power grid. M7 straps at a 5.4 um pitch instead of stubs, M8 and M9 at
       twice the planned density, and M5 straps of each macro's own at
       1.2 um.
     - The planned grid dropped 6.23% on VDD and 5.28% on VSS at sign-off,
       against 2%, mostly between M8 and M6 and in the context macros' single
       via per M4 bar.
     - Sign-off checks ir, grid, drc and routing
     - Change to the plan, to be reviewed again

Review of the changes
=====================

The changes above and the planned closure changes were reviewed against the
requirements in one reading across ordinary operation, limits and mode
changes, and budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - FIFO empty at pointers 37 and 37, out side idle. rst_core_n clears the
       write pointer's Gray register one clk_core cycle after the flag, which
       the one-period bound on the crossing and the skew can cancel, so the
       out side can take a cleared or half-cleared pointer one clk_out edge
       before the flag and send seven stale bytes while every channel is
       disabled. Under rst_out_n the read pointer and the flag change at the
       same edge, so the core side can see the pointer at 0 first, count a
       full FIFO and drop a block with DROPPED set.
     - Serious
     - Each side clears its outgoing pointer only after its flag is sure to be
       seen first: the write pointer's Gray register two clk_core cycles after
       the flag, the read pointer one clk_out cycle after it, and both
       pointers are read through one register more than the flags. The
       argument from the synchronizer latencies is in the Dansville-DEM
       specification, section Resets and mode changes.
     - Bench runs reset_core (24 flushes by rst_core_n with an empty FIFO and
       an idle out side, no byte after any of them, DROPPED = 0 after each)
       and reset_out (DROPPED = 0 after each of 44 flushes), built with
       ``DEM_SYNC_JITTER``, which takes each bit of a synchronizer one edge
       late at random. Without the fix and with the jitter model, 7 of the 24
       core flushes send seven stale bytes. The rst_out_n case did not occur
       in simulation even without the fix, because the crossing has no delay
       there, so it rests on the argument.
   * - R2
     - rst_out_n held the minimum 80 ns at the full block rate. The core side
       sees the flag for about 64 clk_core cycles, but a block granted just
       before takes about 71 cycles to reach its FIFO write, so it is written
       after the core side resumes, although a block pending in a flush is
       dropped.
     - Serious
     - While the core side of the FIFO is stopped, every traceback engine
       drops its reservations and running trace as in a channel stop, and no
       reservation is granted. Every block that falls due before the core
       side resumes is dropped, and the model drops the same blocks.
     - Bench run reset_out (12 flushes of exactly 80 ns at the full block
       rate): the first byte of every channel after a flush carries out_gap,
       and no block that fell due before the flush ended is delivered.
       Without the fix, 5 of the 12 flushes let one such block through, and
       4 of the 12 with the jitter model. Then 32 flushes while finished
       words are granted and an exact fill of 65 words with out_ready low,
       which drops a block if a flush keeps the reservation of a word it
       refused.
   * - R3
     - The SLVT recovery was sized on one run's cell count. Taking out about
       6,600 scan hold buffers, none of them SLVT, leaves about 69,100 of
       75,742 cells, where the same 19,659 SLVT cells are 28.4%. The limit
       then needs about 2,400 swaps (3,800 for 23%), not 760, and the clock
       tree's SLVT buffers cannot go back to LVT without passing 350 ps of
       insertion.
     - Serious
     - Synthesis maps to LVT and RVT only, so SLVT cells come only from
       timing repair and the clock tree. The final report counts the SLVT
       cells on the routed database, the clock network first, and swaps
       every cell off the clock network that keeps the setup repair's 50 ps
       at SS to its LVT twin of the same footprint. The derivation is in the
       specification, sections Thresholds and Timing margins.
     - Own check slvt-share on the final database, which also gives the SLVT
       cells by the stage that added them and by unit, and the recovery's
       lines in the final report's log
   * - R4
     - The lead window was planned on one FF to SS delay ratio (0.57) and
       held as a pass or fail rule that no branch could meet. The SLVT
       register tree keeps about 0.65 of its SS delay at FF and an RVT branch
       about 0.53, so with registers spread over 24 ps, a register path of
       100 ps below the common point and a branch of 84 ps give 16 to 40 ps
       at SS and 20.5 ps at FF, inside the window. The 40 ps ceiling was also
       the only bound on the macro lead within the skew budget.
     - Minor
     - The window stays as the goal for each macro's branch, chosen from
       trials measured at SS and FF by the cost in the specification, section
       Clocking. The skew over all clk_core and clk_smp sinks, macro clock
       pins included, is judged at SS, TT and FF, hold at every macro input
       at all three corners and setup through every macro pin at SS. The
       lead and the macro-pin hold buffers are reported for each macro.
     - Own check clock-tree at SS, TT and FF, own check hold-buffers, and
       sign-off hold and setup. The check fails on a database with one
       survivor bank's clock behind four more RVT BUFx2 (fault macro_branch
       of the own checks' fault script), with hold at -92.6 ps at FF on 41 of
       that bank's inputs and the skew at 109.9 ps.

Second review
=============

These cases were found by reading the specification. Nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 32 24

   * - No.
     - Failing case
     - Outcome
     - Covered by
   * - 1
     - A cold start on the wrong parity retries from the newest samples and
       skips one symbol, which cancels the flip. The retry also reloads the
       parity from configuration.
     - Settled by the lock-retry rule. A retry keeps the base sample index,
       continues with the next symbol and carries the flipped parity.
     - Bench run enable_odd
   * - 2
     - A channel that slips a symbol after acquisition (a 10 ms fade at
       20 Msym/s with a 5 ppm rate error) never retries and sends wrong bytes
       without out_gap.
     - Settled by the lock-retry rule. The lock timer restarts whenever lock
       is lost.
     - Bench run lock_loss
   * - 3
     - The order of the symbols in a byte is not defined. Symbols 3, 0, 1, 2
       give 0x93 one way and 0xC6 the other.
     - Settled by the byte-order rule. The oldest symbol is in out_data[7:6]
       and u is written as its value, with alpha = 2u - 3.
     - Bench run workload, bit for bit against the model, and
       ``model/check_byte_order.py``, which unpacks the workload's bytes by
       this rule and finds the transmitted symbols after lock on every
       channel (it fails with the other order)

Review of the lock detector change
==================================

Release 1.1 changes the lock detector after release 1.0 was signed off, and
the change is made as an ECO on the 1.0 routed database. The plan for it was
reviewed against the requirements, the lock detector, loop filters, error
figures and context layout of the datapath description, and the sign-off
command's support for an ECO. Five faults were found and the plan was changed
for each. The last column names the check, run or bench case that now covers
the case.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - 12 dB, exact start, retry on. The 1.0 lock count climbs only above a
       pass rate of 4/7, so 1.0 locked at 276 and 966 symbols or never, and
       at 15 dB its 95th percentile of acquisition (968) lay past N = 768. A
       tracking flag set only at first lock would leave the 1.0 timer running
       and flip correct starts to the other parity before they lock, while a
       figure measured after first lock still passed.
     - Serious
     - First lock before N is a target for 40 starts at 13 and 15 dB and a
       goal at 12 dB, counted from symbol 0 with the retry on. The first-lock
       test changed: the flag follows a track count on a wider test, whose
       break-even of 5/8 lies between a correct channel's pass rate at 12 dB
       (0.729) and a wrong one's (0.520 at most).
     - ``model/check_lock.py`` over 40 exact and 40 random starts at 12, 13
       and 15 dB; bench runs of a first lock at low SNR
   * - E2
     - The lock_loss case: a locked channel fades for 160 symbols and returns
       one symbol late on the wrong parity. A tracking flag slow enough to
       hold through 12 dB keeps the timing loop running on wrong decisions,
       the timing drifts out of the acquisition window before the retry, which
       never steps the timing, and the channel retries every 768 symbols
       without relocking, with LOCKED still set.
     - Serious
     - A 29-bit timing shadow keeps the timing phase of the last time the lock
       count fell, and a retry writes it as the timing phase. The retry timer
       runs while the track count is below 96, so a slip brings a retry about
       800 symbols later.
     - Slip rows of ``model/check_lock.py`` (with and without the fade, at 12,
       15 and 30 dB, 40 trials); bench run lock_loss unchanged; bench run of a
       slip without a fade
   * - E3
     - Finding the change by synthesizing the patched RTL and comparing
       netlists. With synthesis by module, ABC maps dem_error_detectors and
       dem_context_pipeline again and renames every unnamed cell, about 10,500
       cells or 14% of the block, and nothing matches the routed netlist with
       its scan cells, buffers and swaps.
     - Serious
     - The change is a small module of new logic (``eco/delta``) whose ports
       are bound to registers, macro pins and module-port loads of the 1.0
       database. The ECO stage adds its cells under new names, moves the bound
       pins and keeps every other name; ``equiv`` proves the result against
       the synthesis of the patched RTL, and the goals are counted from the
       edit list.
     - Sign-off of the ECO (equiv, frozen, slack)
   * - E4
     - The sign-off configuration of the ECO as first planned: its [frozen]
       table kept the clock tree, whose sinks change with every new register,
       and the placement, which counts removed fill, and no kept layer held
       the M8 and M9 straps that the abstract must keep.
     - Serious
     - New registers and removed fill are listed in the table's exceptions
       with a reason, and M8 and M9 with their vias are kept layers. The ECO's
       configuration includes the same locked limits; its goals on cells
       added, removed and moved and nets rerouted are its own.
     - Sign-off of the ECO (frozen, lock)
   * - E5
     - Every statistic of the target table as a bench run on the RTL would add
       about 480,000 bus lines to the 235,400 of release 1.0, run again in gate
       simulation and under 50 mutants, and bring CI near an hour.
     - Moderate
     - The statistics are measured in the bit-accurate model, whose check
       fails on a miss that it does not list; the RTL is held to the model bit
       for bit on short bench runs that drive every new transition.
     - ``model/check_lock.py`` (in CI with fewer trials); the short bench runs

Smaller points taken in: the reference error rate of each row is the same
bit-accurate model with exact timing and carrier on the same seeds; each time
target is stated in symbols with its SNR and number of trials; both timing
gates (the proportional path's count of 16 and the integrator's lock flag)
follow the new state; the new state lives only in spare context bits written
in cycles 26 and 27; and macro 6's data pins [45:32], tied off in release 1.0,
become timed macro inputs with the flow's 24 ps of hold uncertainty at the
macro clock pins.

