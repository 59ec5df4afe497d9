Clean rebuild to GDS
====================

Run ``ba4f0d4-c`` is ``make signoff`` on a clean copy of ``ba4f0d4`` with the clock tree,
routing and report scripts of this flow. It is the first run to reach GDS.

Stage times on 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 3.8
   * - floorplan
     - 1.7
   * - placement
     - 10.3
   * - clock tree and its repair
     - 6.9
   * - global route and its repair
     - 6.9
   * - detailed route
     - 58.3
   * - fill and final report
     - 3.5

Detailed routing began with 18,395 markers, mostly end-of-line keep-out and recheck markers on M2,
and ended clean in the sixth iteration::

   [INFO DRT-0199]   Number of violations = 18395.
   [INFO DRT-0199]   Number of violations = 1950.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The final report reads the extracted parasitics once for each corner::

   [INFO FLW-0950] final slow max wns 0.0 ps, tns 0.0 ps
   [INFO FLW-0950] final slow min wns 0.0 ps, tns 0.0 ps
   [INFO FLW-0950] final fast max wns 0.0 ps, tns 0.0 ps
   [INFO FLW-0950] final fast min wns 0.0 ps, tns 0.0 ps

Clock arrivals at the registers, extracted, in ps:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - min
     - mean
     - max
     - skew
     - macro pins
   * - clk_core
     - SS
     - 317.0
     - 346.9
     - 395.2
     - 78.2
     - 317.6 to 347.4
   * - clk_core
     - FF
     - 192.1
     - 218.0
     - 243.3
     - 51.2
     - 199.7 to 220.5
   * - clk_smp
     - SS
     - 347.4
     - 355.9
     - 365.0
     - 17.6
     - 323.0 to 326.9
   * - clk_smp
     - FF
     - 201.7
     - 210.4
     - 220.4
     - 18.8
     - 189.2 to 193.0

Hold buffers after global routing, by cause (7,653 in all, 557.9 um2, 5.8% of the 9,571 um2 of
standard cells):

.. list-table::
   :header-rows: 1

   * - cause
     - buffers
     - area, um2
   * - scan
     - 6,807
     - 496.2
   * - register to register
     - 596
     - 43.4
   * - macro pins
     - 201
     - 14.7
   * - ports
     - 30
     - 2.2
   * - crossing
     - 19
     - 1.4

These names took the first load of each buffer. A buffer that drives several pins now takes
the highest cause among them (port, scan, crossing, macro). Read so on the same database, 177 of
the register buffers serve scan inputs and 66 serve macro pins.

Against the first run, the scan stitch now keeps every domain's stretch of a chain from ending
on a synchronizer's first stage. The earlier placement had put a lockup latch behind
``u_write_gray_sync.sync_stage1`` and ``u_core_flush_sync.sync_stage1``, and sign-off's crossing
check rejected the second load. It passes on this run.

Open after this run: the macros lead the register mean by 0 to 29 ps at SS and by 0 to 18 ps at
FF, where 20 to 40 ps is wanted, and the latest clk_core registers see 395 ps at SS against the
350 ps target, though the mean is 347 ps.

Sign-off
--------

``signoff run signoff/dem.toml`` took 31 minutes at ``-j 4`` on this database, both modes and
all three corners, and ended ``SIGNOFF FAIL``: 24 checks passed (crossings, lvs, drc with no
marker beyond the stock ones, routing, clocks, gatesim, equiv and the rest), and rtl, ir,
slack, electrical and record failed::

   fail hold/shift/SS: -0.039597 ns (at least 0), smp_channel[2] to u_sample_writer/beat_channel[2]$_DFF_P_/D; 36 of 16275 endpoints miss
   fail slew/func/SS: 22 pins over; worst u_output_fifo/_2624_/A1 0.3235 ns (at most 0.32)
   fail drop/VDD: 6.2257 % (at most 2), 43.6 mV at u_core/u_context_ram/g_bank[3].u_macro (168.32, 73.824)
   fail registers: 164 of 7457 registers' next states differ from the RTL: u_core.trellis_done, ...
   error run: runs/signoff.csv has no row for dem: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - slack, ps
     - SS
     - TT
     - FF
   * - setup, func
     - 30.6
     - 331.1
     - 375.9
   * - hold, func
     - 20.4
     - 14.1
     - 4.8
   * - hold, shift
     - -39.6
     - -34.6
     - -31.8

Mean clock arrival at the registers is 346.9, 263.7 and 218.0 ps for clk_core and 355.9, 264.3
and 210.4 ps for clk_smp at SS, TT and FF. Skew is 78.2 ps, the worst clock-pin slew 28.8 ps, and
utilization 55.6%.

The shift-mode hold misses are the 37 sample bus inputs. Their earliest arrival is 0 ps in shift
and 60 ps in func, and the flow SDC gave the repair only the functional figure. The flow SDC now
takes 0 ps for them. The slew misses lie on high-fanout nets within 4.6 ps of the limit, and
repair_design now keeps a 20% margin. Neither fix has been through a rebuild yet. The drop and
the RTL proof are not diagnosed beyond what the check prints.
