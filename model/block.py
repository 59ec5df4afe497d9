"""Whole-block model: sample writer, slot scheduling, survivor banks,
traceback, output FIFO and registers, driven clk_smp cycle by cycle.

Slot timing is modelled only as far as the results need it. Channel c gets a
slot opportunity on every clk_smp cycle t with t mod 16 == c; the real phase
differs, so every event whose outcome would depend on it must fall in a quiet
window, and the model raises ScenarioError for a scenario that breaks one.
"""

import channel as ch
import context as cx
import datapath as dp

CHANNELS = 16
ID_VALUE = 0x44454D01
DEFAULT_LOOP_GAIN_WORD = (ch.DEFAULT_LOOP_GAIN[0] | ch.DEFAULT_LOOP_GAIN[1] << 4
                          | ch.DEFAULT_LOOP_GAIN[2] << 8 | ch.DEFAULT_LOOP_GAIN[3] << 12)
OVERRUN_BACKLOG = 120
FIFO_WORDS = 64
TRACEBACK_DEPTH = 64
QUIET = 160
# the core side of the FIFO resumes FLUSH_RESUME cycles after rst_out_n rises, and every block that
# falls due before that is lost, with its reservation and trace. A block falls due in the RTL up to
# DUE_DELAY cycles after it does here, for the slot phase.
FLUSH_RESUME = (5, 10)
DUE_DELAY = (0, 24)

REGISTER_ID = 0x000
REGISTER_ENABLE = 0x004
REGISTER_PARITY = 0x008
REGISTER_LOOP_GAIN = 0x00C
REGISTER_OVERRUN = 0x010
REGISTER_DROPPED = 0x014
REGISTER_LOCKED = 0x018
REGISTER_RETRIES = 0x01C
REGISTER_PROBE_SELECT = 0x020
REGISTER_PROBE_CARRIER = 0x024
REGISTER_PROBE_TIMING = 0x028
REGISTER_PROBE_PHASE = 0x02C
REGISTER_CHANNEL_CONFIG = 0x100

EVENT_WRITE = 1
EVENT_READ = 2
EVENT_RESET = 3
EVENT_OUT_READY = 4

RESET_SMP = 1
RESET_CORE = 2
RESET_OUT = 4
RESET_CFG = 8


class ScenarioError(Exception):
    pass


def traceback_bytes(words, parities, best, last):
    """Seven bytes of a block traced from symbol last back 64 steps."""
    state = best
    decided = []
    for symbol in range(last, last - TRACEBACK_DEPTH, -1):
        decided.append(state & 3)
        decision = (words[symbol] >> (2 * state)) & 3
        state = dp.predecessor(state, decision, parities[symbol])
    oldest = decided[::-1][:28]
    result = []
    for position in range(0, 28, 4):
        value = 0
        for symbol in oldest[position:position + 4]:
            value = (value << 2) | symbol
        result.append(value)
    return result


def signed32(value, bits):
    return dp.wrap_signed(value, bits) & 0xFFFFFFFF


class FifoEstimate:
    """Occupancy of the output FIFO with an assumed drain time a word.

    A word leaves the FIFO when the out side takes it for sending, which it
    does even while out_ready is low, so one word can wait on offer outside
    the 64 that the FIFO holds.
    """

    def __init__(self, spacing):
        self.spacing = spacing
        self.words = []
        self.free = 0
        self.ready = 1
        self.held = False

    def drain(self, cycle):
        while self.words and not self.held:
            start = max(self.words[0], self.free)
            if start > cycle:
                break
            self.words.pop(0)
            if self.ready:
                self.free = start + self.spacing
            else:
                self.held = True

    def set_ready(self, level, cycle):
        self.drain(cycle)
        if level and not self.ready:
            self.free = max(self.free, cycle)
            if self.held:
                self.held = False
                self.free += self.spacing
        self.ready = level


class Channel:
    def __init__(self, number):
        self.number = number
        self.samples = {}
        self.written = 0
        self.write_cycle = {}
        self.beats = 0
        self.words = None
        self.absolute_base = 0
        self.cold = False
        self.restart_kind = None
        self.decisions = []
        self.parities = []
        self.pending_gap = False
        self.locked = 0


class Block:
    def __init__(self):
        self.channels = [Channel(c) for c in range(CHANNELS)]
        self.reset_registers()
        # a word leaves in 7 clk_out cycles, 15 clk_smp cycles; 20 allows for the crossing
        self.fifos = [FifoEstimate(15), FifoEstimate(20)]
        self.emitted = {c: [] for c in range(CHANNELS)}
        self.block_cycles = {c: [] for c in range(CHANNELS)}
        self.notes = []
        self.out_resets = []

    def reset_registers(self):
        self.enable = 0
        self.parity = 0
        self.loop_gain = DEFAULT_LOOP_GAIN_WORD
        self.overrun = 0
        self.dropped = 0
        self.retries = 0
        self.probe_select = 0
        self.probe = (0, 0, 0)
        self.config = [0] * CHANNELS

    def gains(self):
        word = self.loop_gain
        return (word & 15, (word >> 4) & 15, (word >> 8) & 15, (word >> 12) & 15)

    def locked_word(self):
        return sum(channel.locked << channel.number for channel in self.channels)

    def read_register(self, address):
        if address == REGISTER_ID:
            return ID_VALUE
        if address == REGISTER_ENABLE:
            return self.enable
        if address == REGISTER_PARITY:
            return self.parity
        if address == REGISTER_LOOP_GAIN:
            return self.loop_gain
        if address == REGISTER_OVERRUN:
            return self.overrun
        if address == REGISTER_DROPPED:
            return self.dropped
        if address == REGISTER_LOCKED:
            return self.locked_word()
        if address == REGISTER_RETRIES:
            return self.retries
        if address == REGISTER_PROBE_SELECT:
            return self.probe_select
        if address == REGISTER_PROBE_CARRIER:
            return self.probe[0]
        if address == REGISTER_PROBE_TIMING:
            return self.probe[1]
        if address == REGISTER_PROBE_PHASE:
            return self.probe[2]
        if REGISTER_CHANNEL_CONFIG <= address < REGISTER_CHANNEL_CONFIG + 4 * CHANNELS and address % 4 == 0:
            return self.config[(address - REGISTER_CHANNEL_CONFIG) // 4]
        return 0

    def write_register(self, address, data, cycle):
        if address == REGISTER_ENABLE:
            previous = self.enable
            self.enable = data & 0xFFFF
            for channel in self.channels:
                bit = 1 << channel.number
                if self.enable & bit and not previous & bit:
                    self.cold_start(channel, cycle, "enable")
                elif previous & bit and not self.enable & bit:
                    self.stop(channel, cycle)
        elif address == REGISTER_PARITY:
            self.parity = data & 0xFFFF
        elif address == REGISTER_LOOP_GAIN:
            self.loop_gain = data & 0xFFFF
        elif address == REGISTER_OVERRUN:
            self.overrun &= ~data & 0xFFFF
        elif address == REGISTER_DROPPED:
            self.dropped &= ~data & 0xFFFF
        elif address == REGISTER_RETRIES:
            self.retries &= ~data & 0xFFFF
        elif address == REGISTER_PROBE_SELECT:
            self.probe_select = data & 15
        elif REGISTER_CHANNEL_CONFIG <= address < REGISTER_CHANNEL_CONFIG + 4 * CHANNELS and address % 4 == 0:
            self.config[(address - REGISTER_CHANNEL_CONFIG) // 4] = data & 0xFFFFFFFF

    def quiet(self, channel, cycle, reason):
        recent = [t for t in channel.write_cycle.values() if cycle - QUIET < t]
        if recent:
            raise ScenarioError(f"channel {channel.number} has beats within {QUIET} cycles of {reason} at {cycle}")

    def cold_start(self, channel, cycle, reason):
        self.quiet(channel, cycle, reason)
        channel.cold = True
        channel.restart_kind = reason
        channel.locked = 0

    def stop(self, channel, cycle):
        self.quiet(channel, cycle, "disable")
        channel.words = None
        channel.cold = False
        channel.locked = 0
        channel.decisions = []
        channel.parities = []

    def flush(self, cycle):
        for fifo in self.fifos:
            fifo.drain(cycle)
            if fifo.words:
                raise ScenarioError(f"FIFO may hold {len(fifo.words)} words at the flush at {cycle}")
        for channel in self.channels:
            channel.pending_gap = True

    def reset(self, mask, cycle):
        if mask & RESET_SMP:
            for channel in self.channels:
                self.quiet(channel, cycle, "rst_smp_n")
                channel.written = 0
                channel.beats = 0
                channel.samples = {}
                channel.write_cycle = {}
                if self.enable >> channel.number & 1:
                    channel.cold = True
                    channel.restart_kind = "smp reset"
                    channel.locked = 0
                    channel.words = None
        if mask & RESET_CORE:
            for channel in self.channels:
                self.quiet(channel, cycle, "rst_core_n")
                channel.words = None
                channel.cold = False
                channel.locked = 0
            self.reset_registers()
            self.flush(cycle)
        if mask & RESET_OUT:
            self.flush(cycle)

    def write_beat(self, channel, data, cycle):
        for half in (0, 1):
            word = (data >> (16 * half)) & 0xFFFF
            i = dp.wrap_signed(word >> 8, 8)
            q = dp.wrap_signed(word & 0xFF, 8)
            index = channel.written
            channel.samples[index] = (i, q)
            channel.write_cycle[index] = cycle
            channel.written += 1
        channel.beats = (channel.beats + 1) % 256

    def available(self, channel, cycle):
        first_word = (channel.absolute_base - 1) // 4
        last = 4 * (first_word + 2) - 1
        return last in channel.write_cycle and channel.write_cycle[last] < cycle and \
            channel.write_cycle.get(4 * first_word, cycle) < cycle

    def slot(self, channel, cycle):
        if not self.enable >> channel.number & 1:
            return
        if channel.cold:
            written = channel.written
            if channel.restart_kind == "overrun":
                start = written // 4 * 4 - 8
            elif channel.restart_kind == "smp reset":
                # the first sample after the sample side's reset
                start = 0
            else:
                start = (written + 3) // 4 * 4
            context = ch.cold_context(self.config[channel.number], self.parity >> channel.number & 1,
                                      start % dp.SAMPLE_INDEX_MODULUS)
            channel.words = cx.pack(context)
            channel.absolute_base = start + 1
            channel.cold = False
            channel.decisions = []
            channel.parities = []
        if channel.words is None:
            return
        backlog = channel.written - (channel.absolute_base - 1)
        if backlog > OVERRUN_BACKLOG:
            self.overrun |= 1 << channel.number
            channel.cold = True
            channel.restart_kind = "overrun"
            self.notes.append(f"overrun of channel {channel.number} at cycle {cycle}")
            return
        if not self.available(channel, cycle):
            return

        context = cx.unpack(channel.words)
        base_before = context["timing_base"]
        samples = channel.samples
        absolute = channel.absolute_base

        def read_sample(index):
            offset = (index - base_before) % dp.SAMPLE_INDEX_MODULUS
            if offset > 256:
                offset -= dp.SAMPLE_INDEX_MODULUS
            return samples[absolute + offset]

        new_context, outputs = ch.run_slot(context, self.config[channel.number], self.gains(), read_sample)
        if outputs["restarted"]:
            self.retries |= 1 << channel.number
            channel.decisions = []
            channel.parities = []
            self.check_block_before_restart(channel, cycle)
        advance = (new_context["timing_base"] - base_before) % dp.SAMPLE_INDEX_MODULUS
        if advance > 256:
            advance -= dp.SAMPLE_INDEX_MODULUS
        channel.absolute_base += advance
        channel.words = cx.pack(new_context)
        channel.locked = outputs["locked"]
        channel.decisions.append(outputs["decision_word"])
        channel.parities.append(outputs["parity"])
        if channel.number == self.probe_select:
            self.probe = (signed32(new_context["carrier_frequency"], 20),
                          signed32(new_context["timing_rate"], 16),
                          (new_context["timing_fraction"] >> 4) << 16 | new_context["carrier_phase"])
        if outputs["block_due"] and self.lost_in_flush(channel, cycle):
            channel.pending_gap = True
        elif outputs["block_due"]:
            count = len(channel.decisions) - 1
            payload = traceback_bytes(channel.decisions, channel.parities, outputs["best_state"], count)
            gap = bool(outputs["block_gap"]) or channel.pending_gap
            channel.last_block_cycle = cycle
            self.reserve(channel, cycle, payload, gap)

    def lost_in_flush(self, channel, cycle):
        for start, end in self.out_resets:
            if cycle < start:
                continue
            earliest = cycle + DUE_DELAY[0]
            latest = cycle + DUE_DELAY[1]
            if latest < end + FLUSH_RESUME[0]:
                self.notes.append(f"block of channel {channel.number} at cycle {cycle} lost in the flush")
                return True
            if earliest < end + FLUSH_RESUME[1]:
                raise ScenarioError(f"block of channel {channel.number} at {cycle} may or may not meet the flush")
        return False

    def check_block_before_restart(self, channel, cycle):
        last = getattr(channel, "last_block_cycle", None)
        if last is not None and cycle - last < 64:
            raise ScenarioError(f"channel {channel.number} retries {cycle - last} cycles after a block")

    def reserve(self, channel, cycle, payload, gap):
        self.block_cycles[channel.number].append(cycle)
        verdicts = []
        for fifo in self.fifos:
            fifo.drain(cycle)
            verdicts.append(len(fifo.words) < FIFO_WORDS)
        if verdicts[0] != verdicts[1]:
            raise ScenarioError(f"FIFO room for channel {channel.number} at {cycle} depends on timing")
        if not verdicts[0]:
            self.dropped |= 1 << channel.number
            channel.pending_gap = True
            return
        channel.pending_gap = False
        # the traceback takes about 70 core cycles before the word enters the FIFO
        for fifo in self.fifos:
            fifo.words.append(cycle + 40)
        for position, value in enumerate(payload):
            self.emitted[channel.number].append((int(gap and position == 0), value))

    def run(self, beats, events, reads_at=(), results=None):
        """beats: list per clk_smp cycle of None or (channel, data).
        events: list of (cycle, kind, address, data); reads_at are register
        reads whose values are appended to results."""
        # a flush also takes blocks that fall due just before it
        self.out_resets = [(cycle, cycle + length) for cycle, kind, length, mask in events
                           if kind == EVENT_RESET and mask & RESET_OUT]
        by_cycle = {}
        for event in list(events) + list(reads_at):
            by_cycle.setdefault(event[0], []).append(event)
        for cycle, beat in enumerate(beats):
            for _, kind, address, data in by_cycle.get(cycle, []):
                if kind == EVENT_READ:
                    results.append(self.read_register(address))
                if kind == EVENT_WRITE:
                    self.write_register(address, data, cycle)
                elif kind == EVENT_RESET:
                    self.reset(data, cycle)
                elif kind == EVENT_OUT_READY:
                    for fifo in self.fifos:
                        fifo.set_ready(data & 1, cycle)
            slot_channel = self.channels[cycle % CHANNELS]
            self.slot(slot_channel, cycle)
            if beat is not None:
                self.write_beat(self.channels[beat[0]], beat[1], cycle)
        return self

    def status(self):
        return [(REGISTER_ID, ID_VALUE), (REGISTER_ENABLE, self.enable), (REGISTER_PARITY, self.parity),
                (REGISTER_LOOP_GAIN, self.loop_gain), (REGISTER_OVERRUN, self.overrun),
                (REGISTER_DROPPED, self.dropped), (REGISTER_LOCKED, self.locked_word()),
                (REGISTER_RETRIES, self.retries), (REGISTER_PROBE_SELECT, self.probe_select),
                (REGISTER_PROBE_CARRIER, self.probe[0]), (REGISTER_PROBE_TIMING, self.probe[1]),
                (REGISTER_PROBE_PHASE, self.probe[2])] + \
            [(REGISTER_CHANNEL_CONFIG + 4 * c, self.config[c]) for c in range(CHANNELS)]
