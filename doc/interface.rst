=============================
Dansville-DEM interface
=============================

``dem`` takes complex baseband for 16 channels from the channelizer on the
sample bus, delivers decided bytes to the frame synchronizer under
valid/ready, and is configured through a four-phase register port. Each port
belongs to one clock. The clocks and modes are those of the Dansville-DEM
specification, section Clocks, modes and corners.

Ports
=====

===========  ===  =====  =======  ===============================================
Name         Dir  Width  Clock    Meaning
===========  ===  =====  =======  ===============================================
clk_core     in   1               Core clock, 850 MHz
clk_smp      in   1               Sample clock, 425 MHz, edge-aligned with
                                  clk_core
clk_out      in   1               Output clock, 200 MHz, asynchronous
clk_cfg      in   1               Register clock, 100 MHz, asynchronous
rst_core_n   in   1      async    Reset of the clk_core domain, active low
rst_smp_n    in   1      async    Reset of the clk_smp domain, active low
rst_out_n    in   1      async    Reset of the clk_out domain, active low
rst_cfg_n    in   1      async    Reset of the clk_cfg domain, active low
smp_valid    in   1      clk_smp  The bus carries a beat this cycle
smp_channel  in   4      clk_smp  Channel of the beat
smp_data     in   32     clk_smp  Two samples of the channel
out_valid    out  1      clk_out  A byte is on offer
out_data     out  8      clk_out  Four decided symbols
out_channel  out  4      clk_out  Channel of the byte
out_gap      out  1      clk_out  First byte after a discontinuity of the
                                  channel
out_ready    in   1      clk_out  The frame synchronizer takes the byte on offer
cfg_req      in   1      clk_cfg  Access request
cfg_we       in   1      clk_cfg  1 for a write, 0 for a read
cfg_addr     in   12     clk_cfg  Byte address
cfg_wdata    in   32     clk_cfg  Write data
cfg_ack      out  1      clk_cfg  Access done
cfg_rdata    out  32     clk_cfg  Read data, valid while cfg_ack is high
scan_en      in   1      clk_cfg  Scan shift enable, also the test enable of
                                  every clock gate
test_mode    in   1      clk_cfg  Opens scan_out. Held at 0 in functional use.
scan_in      in   8      clk_cfg  Scan chain inputs, ignored unless scan_en is 1
scan_out     out  8      clk_cfg  Scan chain outputs, 0 while test_mode is 0
===========  ===  =====  =======  ===============================================

Every input is timed as driven by BUFx4_ASAP7_75t_R and every output as
loading 10 fF.

The functional mode has these port budgets.

=========================================  =======  ==================================
Ports                                      Clock    Budget
=========================================  =======  ==================================
smp_*                                      clk_smp  Valid 1.0 ns after the edge at the
                                                    latest, held until 60 ps after it
out_valid, out_data, out_channel, out_gap  clk_out  Output delay 2.2 ns
out_ready                                  clk_out  Input delay 2.2 ns, since the
                                                    framer launches it from the same
                                                    clock
cfg_*                                      clk_cfg  5 ns in and out
scan_en, test_mode, scan_in, scan_out      clk_cfg  5 ns in and out
=========================================  =======  ==================================

In the shift mode every port is timed at 5 ns against its clock at 100 MHz.

Resets
======

Each reset input is synchronized by two flip-flops of its own clock. A
domain is in reset from the third edge of its clock after its reset input
falls up to the second edge after the input rises, and the third edge after
the rise is the first at which its port accepts a transfer. The input must be
held low for at least 8 cycles of the slowest clock that observes it
(80 ns). From the third clk_out edge after rst_out_n falls, out_valid,
out_data, out_channel and out_gap are 0. From the third clk_cfg edge after
rst_cfg_n falls, cfg_ack and cfg_rdata are 0 and cfg_req is ignored. What
each reset does to the rest of the block is given in the Dansville-DEM
specification, section Resets and mode changes, and its outcome for requests
in flight under Meeting requests below.

At power-up all four reset inputs must be low together for at least 80 ns
while every clock runs. Each side of the output FIFO then clears its pointer
under its own reset and holds it while it sees the other side's reset
(Dansville-DEM specification, section Resets and mode changes). All four may
be asserted together again at any time, with the effect of power-up.

Sample bus
==========

A beat is taken at every clk_smp edge at which smp_valid is 1. It carries two
consecutive samples of the channel in smp_channel. There is no backpressure.

================  ============================
Bits of smp_data  Content
================  ============================
[31:24]           I of the later sample
[23:16]           Q of the later sample
[15:8]            I of the earlier sample
[7:0]             Q of the earlier sample
================  ============================

Samples are 8-bit two's complement at two samples per symbol. The beats of
one channel must arrive in sample order. Channels may be interleaved in any
order, provided that the backlog of each enabled channel stays within 120
samples, which a round-robin bus at up to the slot rate keeps. Beats of a
disabled channel are still written to the buffer. The saturated bus, one beat
every clk_smp cycle, carries exactly the block's aggregate slot rate.

Decided bytes
=============

A byte moves at a clk_out edge at which out_valid and out_ready are both 1.
While out_valid is 1 and out_ready is 0, out_valid, out_data, out_channel and
out_gap hold. out_valid never falls before a transfer except under rst_out_n.
The port can deliver one byte every clk_out cycle while out_ready is 1 and
words are queued, including across words.

The bytes of a block leave as seven consecutive transfers of one channel,
oldest byte first. Within each channel the blocks leave in symbol order. The
order between blocks of different channels is free, so the frame
synchronizer must sort the bytes by out_channel. out_gap is 1 on the first
byte of a block that follows a discontinuity of its channel (a start, a
restart, a retry, a dropped block or a flush) and 0 on every other byte.

Each byte holds four symbols, the oldest in out_data[7:6] and the newest in
out_data[1:0]. A symbol u is written as its two-bit binary value, with
alpha = 2u - 3, so 0 is alpha = -3 and 3 is alpha = +3. Symbols 3, 0, 1, 2 in
that order, oldest first, give 0xC6. The frame synchronizer's interface must
take this order.

Register port
=============

An access is a four-phase handshake on clk_cfg. The requester raises cfg_req
with cfg_we, cfg_addr and cfg_wdata and keeps them stable until cfg_ack
rises. It then lowers cfg_req, and cfg_ack falls.

The port accepts an access at a clk_cfg edge that sees cfg_req high while the
port is idle, and captures cfg_we, cfg_addr and cfg_wdata at that edge. The
port is idle when cfg_ack is low, no access is outstanding and the
synchronized acknowledge of the previous access has fallen. The request
crosses to clk_core, where the register is read or written, and the
acknowledge crosses back. With clk_cfg at 100 MHz or slower, and while the
core is out of reset, cfg_ack rises at the third clk_cfg edge after the
accepting edge, or at the fourth if a synchronizer resolves late. cfg_rdata
holds the read data while cfg_ack is high, and 0 after a write. A write is in
effect in the core before its acknowledge starts back, so every slot that
starts after cfg_ack rises sees it. cfg_ack falls at the first edge that
samples cfg_req low.

Register map
============

Addresses are byte addresses with 32-bit data. An unmapped address, and any
address with bits [1:0] not zero, reads as 0. Writes to such addresses and to
read-only registers are ignored. Bits outside the listed fields read as 0. RW1C bits are
cleared by writing 1, and a status set in the same cycle as its clear wins.

==========  =================  ======  ==========  ======================================
Address     Name               Access  Reset       Content
==========  =================  ======  ==========  ======================================
0x000       ID                 RO      0x44454D01  Block identifier
0x004       ENABLE             RW      0           [15:0] channel enable. A 0-to-1 write
                                                   cold-starts the channel, a 1-to-0
                                                   write stops it and drops its pending
                                                   block.
0x008       PARITY             RW      0           [15:0] parity of the first symbol
                                                   after a cold start or an overrun
                                                   restart (0 for h = 4/16, 1 for
                                                   h = 5/16)
0x00C       LOOP_GAIN          RW      0xD6A7      [3:0] carrier proportional shift,
                                                   [7:4] carrier integral shift, [11:8]
                                                   timing proportional shift, [15:12]
                                                   timing integral shift
0x010       OVERRUN            RW1C    0           [15:0] sticky input overrun
0x014       DROPPED            RW1C    0           [15:0] sticky block dropped because
                                                   the FIFO was full
0x018       LOCKED             RO      0           [15:0] lock indication
0x01C       RETRIES            RW1C    0           [15:0] sticky lock retry (parity
                                                   flip)
0x020       PROBE_SELECT       RW      0           [3:0] channel whose loop state the
                                                   probe registers capture
0x024       PROBE_CARRIER      RO      0           Carrier frequency of the selected
                                                   channel, 20 bits sign-extended
0x028       PROBE_TIMING       RO      0           Timing rate of the selected channel,
                                                   16 bits sign-extended
0x02C       PROBE_PHASE        RO      0           [15:0] carrier phase, [31:16] upper
                                                   16 bits of the timing fraction
0x100 + 4c  CHANNEL_CONFIG[c]  RW      0           [15:0] initial carrier frequency
                                                   word, [31:16] initial timing rate,
                                                   both two's complement
==========  =================  ======  ==========  ======================================

The probe registers are written each time the loop filters write back the
selected channel's loop state, so after traffic stops they hold the values of
its last symbol. The scaling of every field is given in Datapath
arithmetic, sections Starts and Probe registers.

Meeting requests
================

Wherever two requests can meet on one address or resource, the outcome is as
follows. Slot cycles are those of the slot schedule (Dansville-DEM
specification, section Pipeline and context round trip).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Configuration write during a channel's slot
     - A slot samples ENABLE for its go decision in cycles 1 and 2, PARITY
       and CHANNEL_CONFIG in cycle 3, LOOP_GAIN in cycle 25 and PROBE_SELECT
       in cycle 26. A write that lands in the core before that cycle is used
       by the slot. Whether a write still crossing the port
       lands before or after is free. PARITY is used only at a start,
       CHANNEL_CONFIG at every start and retry, LOOP_GAIN in every slot.
   * - Enable mid-stream (ENABLE bit 0 to 1)
     - Cold start at the channel's next slot, on the first word written
       wholly after cycle 1 of that slot. The first block appears after 64 symbols, and its
       first byte carries out_gap.
   * - ENABLE bit cleared and set again
     - A bit at 0 marks its channel cold in every cycle, so a bit cleared and
       set again before the channel's next slot still cold-starts it, and its
       pending block is dropped.
   * - Disable mid-stream (ENABLE bit 1 to 0)
     - The channel's slots are skipped from its next slot on. A block that is
       not yet in the FIFO at that slot is dropped without setting DROPPED.
       Words already in the FIFO are delivered.
   * - FIFO full when a block falls due
     - The FIFO holds 64 words. The out side takes one more word for sending
       even while out_ready is low, and a second one while the last byte of
       the first is on offer. A block is dropped only when 64 words are in
       the FIFO or reserved, besides the words the out side holds. Then
       DROPPED sets and the channel's next block carries out_gap. Blocks
       already reserved are delivered.
   * - Overrun (backlog above 120 samples)
     - The slot that finds it is skipped and OVERRUN sets. The channel
       restarts from its newest samples at its next slot. A block that is not
       yet in the FIFO is dropped, and the next byte carries out_gap.
   * - Lock retry
     - RETRIES sets and the channel continues on its own samples with the
       other parity. A block that is not yet in the FIFO is dropped, and the
       next byte carries out_gap.
   * - Sticky status set and RW1C clear in one cycle
     - The set wins.
   * - Probe update and probe read
     - The read returns the value before or after the update, order free.
       After a PROBE_SELECT write the probes keep their values until the
       newly selected channel's next loop write-back.
   * - rst_smp_n with beats in flight
     - Beats before the reset acts are written, later ones are ignored, and
       the beat counts clear. Every enabled channel restarts on sample 0,
       the first beat after the reset, with out_gap.
   * - rst_core_n with a register request in flight
     - The registers return to their defaults and the request waits. If
       cfg_ack rose before rst_core_n was released, the access took effect
       before the reset and was erased by it. Otherwise it is performed once,
       on the default registers, after the core leaves reset.
   * - rst_core_n while a byte is on offer (FIFO flush)
     - out_valid and its byte hold until out_ready takes them, and the rest
       of that word follows. If that byte is the last of its word, the next
       word also follows when the out side has already fetched it. The other
       queued words are discarded. The next block of every channel carries
       out_gap. Since ENABLE returns to 0, bytes resume only after channels
       are enabled again.
   * - rst_out_n while blocks are queued (FIFO flush)
     - out_valid falls and the queued words are lost, including the rest of a
       word cut by the reset. The channels keep running. Every block not yet
       sent when out_valid falls, and every block that falls due before the
       core side resumes, is dropped without setting DROPPED, and its FIFO
       reservation ends with it, so the FIFO takes 64 words again after the
       flush. The core side resumes at the third to fifth clk_core edge after
       the third clk_out edge after rst_out_n rises. Each channel's first block
       that falls due after that is delivered, and its first byte carries
       out_gap.
   * - rst_cfg_n with a register request in flight
     - A request accepted before the reset completes in the core exactly once,
       and only its acknowledge is lost. A request not yet accepted is never
       performed. A cfg_req held high across the reset is accepted again after
       it and performed again. The configuration is kept.
   * - Decision write and traceback read on one survivor bank
     - The decision write wins and the engine repeats its read in the next
       cycle.
   * - Engines writing the FIFO
     - A round-robin arbiter takes one word a cycle. The order between
       channels is free.
   * - Sample write and core read of one input word
     - A slot reads only half words written at least 3 clk_core cycles
       before the read, so the two never meet.
   * - Context read and write of one channel
     - A slot's last context write is in cycle 27 and the channel's next slot
       reads from cycle 32, so the two never meet.

Scan and test
=============

In the functional mode scan_en and test_mode must be 0, and scan_out is then
0. In the shift mode both are 1, all four clocks run at 100 MHz from the
tester, and chain i shifts from scan_in[i] to scan_out[i]. Each chain crosses
the domains in the order clk_cfg, clk_out, clk_core, clk_smp with a lockup
latch at each change. Every scan flip-flop passes its inverted output to the
next, so a chain inverts its data once per flip-flop. The chains exist only in
the stitched netlist. In RTL scan_out is 0.

Test case files
===============

The reference model writes each bench run's stimuli and expected results into
``tests/cases/<run>/``, and the testbench reads them with ``$readmemh``. Their
format is given in Datapath arithmetic, section Test case files.

