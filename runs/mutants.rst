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
