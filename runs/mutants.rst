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
