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
     - Macro clock advance of 20 ps at FF to 40 ps at SS, register spread
       within 35 ps, traceback ungated, one BUFx2 reserved a macro input.
     - Skew and insertion script of the clock-tree stage at every corner, not
       yet built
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
     - Change to the plan, to be reviewed again
   * - 3
     - Clock structure. The register trees come from the flow's tree builder
       with SLVT BUFx16f buffers instead of own trunks on M6 and M7, and each
       macro clock pin has its own RVT branch, chosen from measured arrivals
       at SS and FF.
     - The trunks were never built, and the tree builder's LVT tree reached
       370.5 ps at SS against 350 ps. The registers that feed one macro
       spread 15 to 24 ps, more than the lead window leaves, so a fixed tap
       level could not hold every macro inside it.
     - Own check clock-tree (insertion, skew and macro lead at SS, TT and FF)
     - Change to the plan, to be reviewed again
   * - 4
     - Power grid. M7 straps at a 5.4 um pitch instead of stubs, M8 and M9 at
       twice the planned density, and M5 straps of each macro's own at
       1.2 um.
     - The planned grid dropped 6.23% on VDD and 5.28% on VSS at sign-off,
       against 2%, mostly between M8 and M6 and in the context macros' single
       via per M4 bar.
     - Sign-off checks ir, grid, drc and routing
     - Change to the plan, to be reviewed again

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
