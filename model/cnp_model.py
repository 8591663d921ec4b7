# Sistrum-CNP reference model

import math
from collections import deque
from dataclasses import dataclass, field

# block sizes
CHANNELS = 64
SLOTS = 32
PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
ADC_BITS = 14
FIFO_DEPTH = 8
DEFAULT_TABLE_BITS = 8

# channel fields, address bits 7:6
INCREMENT = 0
CARRIER = 1
NULLER_I = 2
NULLER_Q = 3
FIELD_NAMES = ("increment", "carrier", "nuller_i", "nuller_q")
FIELD_BITS = (24, 16, 16, 16)

# global registers
ADDR_CONTROL = 0x100
ADDR_STATUS = 0x101
ADDR_ID = 0x102
ID_VALUE = 0x434E50
CONTROL_MASK = 0x7F1

# status bits
STROBE_ERROR = 1 << 0
CONFIG_OVERRUN = 1 << 1
WRITE_REFUSED = 1 << 2
STREAM_OVERRUN = 1 << 3
STATUS_MASK = 0xF

# ring frames
CMD_WRITE = 0x1
CMD_READ = 0x2
END_REQUEST = 0xA
END_SERVED = 0x5
FRAME_NIBBLES = 13

# pipeline edges after e0
EDGE_S6 = 8
EDGE_ACC = 10
EDGE_LAST_WB = 40
EDGE_OUT = 42
FRAME_CYCLES = 32
IDLE_GAP = 39

# clocks, clk at its default period
CLK_NS = 7.5
RING_NS = 40.0

# Each lane copies the core's pending write one edge later, and the core frees its slot one
# edge after the lane has taken the write.
LANE_COPY = 1
TAKEN_RETURN = 1

# The end of clearing is not fixed to the cycle, so the cases start no strobe or write before
# FIRST_CYCLE. GUARD is the distance in cycles that a pending write keeps from the start of a
# run of frames. A register change keeps three ring_clk periods plus SETTLE cycles from a read
# that returns it (24 cycles at 7.5 ns), because the specification fixes neither the delay of
# the crossing into the ring domain nor the cycle of a direct write.
FIRST_CYCLE = 40
GUARD = 8
SETTLE = 8
TAIL_CYCLES = 400


class UndeterminedError(ValueError):
    """The specification does not decide the outcome of this stimulus."""


# integer arithmetic
def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def round_product(a, b, shift):
    return (a * b + (1 << (shift - 1))) >> shift


# quarter-wave table
def quarter_table(table_bits, scale=32767):
    size = 1 << table_bits
    values = []
    for index in range(size):
        exact = scale * math.sin(math.pi / 2 * (index + 0.5) / size)
        fraction = exact - math.floor(exact)
        if abs(fraction - 0.5) < 1e-9:
            raise ValueError(f"entry {index} of {size} lies within 1e-9 of a rounding tie")
        values.append(math.floor(exact + 0.5))
    return values


class SineTable:
    def __init__(self, table_bits=DEFAULT_TABLE_BITS):
        if table_bits not in (7, 8, 9):
            raise ValueError("TABLE_BITS must be 7, 8 or 9")
        self.bits = table_bits
        self.size = 1 << table_bits
        self.values = quarter_table(table_bits)

    def lookup(self, phase, quadrant_offset):
        top = (phase & PHASE_MASK) >> (PHASE_BITS - 2 - self.bits)
        index = top & (self.size - 1)
        quadrant = ((top >> self.bits) + quadrant_offset) & 3
        value = self.values[self.size - 1 - index] if quadrant & 1 else self.values[index]
        return -value if quadrant & 2 else value

    def sine(self, phase):
        return self.lookup(phase, 0)

    def cosine(self, phase):
        return self.lookup(phase, 1)


# channel word
@dataclass
class ChannelWord:
    phase: int = 0
    increment: int = 0
    carrier: int = 0
    nuller_i: int = 0
    nuller_q: int = 0
    integrator_i: int = 0
    integrator_q: int = 0

    def pack(self):
        low = self.carrier & 0xFFFF
        for j in range(24):
            low |= ((self.phase >> j) & 1) << (16 + 2 * j)
            low |= ((self.increment >> j) & 1) << (17 + 2 * j)
        high = 0
        fields = [to_unsigned(value, 16) for value in
                  (self.nuller_i, self.integrator_i, self.nuller_q, self.integrator_q)]
        for j in range(16):
            high |= ((fields[0] >> j) & 1) << (2 * j)
            high |= ((fields[1] >> j) & 1) << (2 * j + 1)
            high |= ((fields[2] >> j) & 1) << (32 + 2 * j)
            high |= ((fields[3] >> j) & 1) << (33 + 2 * j)
        return low, high

    @classmethod
    def unpack(cls, low, high):
        def gather(word, start, count):
            return sum(((word >> (start + 2 * j)) & 1) << j for j in range(count))
        return cls(phase=gather(low, 16, 24),
                   increment=gather(low, 17, 24),
                   carrier=low & 0xFFFF,
                   nuller_i=to_signed(gather(high, 0, 16), 16),
                   nuller_q=to_signed(gather(high, 32, 16), 16),
                   integrator_i=to_signed(gather(high, 1, 16), 16),
                   integrator_q=to_signed(gather(high, 33, 16), 16))

    def write_field(self, field_code, data):
        if field_code == INCREMENT:
            self.increment = data & PHASE_MASK
        elif field_code == CARRIER:
            self.carrier = data & 0xFFFF
        elif field_code == NULLER_I:
            self.nuller_i = to_signed(data, 16)
        else:
            self.nuller_q = to_signed(data, 16)


def field_masks(field_code):
    """Macro bit masks (low half, high half) of one channel field."""
    full = (1 << FIELD_BITS[field_code]) - 1
    values = {INCREMENT: dict(increment=full), CARRIER: dict(carrier=full),
              NULLER_I: dict(nuller_i=-1), NULLER_Q: dict(nuller_q=-1)}[field_code]
    return ChannelWord(**values).pack()


# control register
@dataclass(frozen=True)
class Control:
    null_enable: bool = False
    loop_gain: int = 0
    loop_delay: int = 0

    @classmethod
    def from_register(cls, value):
        return cls(bool(value & 1), (value >> 4) & 0xF, (value >> 8) & 0x7)

    @property
    def register(self):
        return int(self.null_enable) | (self.loop_gain << 4) | (self.loop_delay << 8)


# stream beat
@dataclass(frozen=True)
class Beat:
    channel: int
    i: int
    q: int
    frame_flag: bool
    overflow: bool
    slot: int
    lane: int
    null_clip: bool = False

    @property
    def tdata(self):
        flag = self.overflow or self.null_clip
        return (int(flag) << 39 | int(self.frame_flag) << 38
                | to_unsigned(self.q, 16) << 22 | to_unsigned(self.i, 16) << 6 | self.channel)


def unpack_beat(tdata):
    return dict(overflow=(tdata >> 39) & 1, frame_flag=(tdata >> 38) & 1,
                q=to_signed(tdata >> 22, 16), i=to_signed(tdata >> 6, 16), channel=tdata & 63)


@dataclass
class ChannelTrace:
    synthesis_phase: int
    demodulation_phase: int
    carrier_term: int
    nuller_i_term: int
    nuller_q_term: int
    i_product: int
    q_product: int


@dataclass
class FrameResult:
    index: int
    sample: int
    adc: int
    control: Control
    carrier_sum: int
    nuller_sum: int
    dac_carrier: int
    dac_nuller: int
    beats: list
    traces: list
    events: list


# frame-level datapath
class Core:
    def __init__(self, table_bits=DEFAULT_TABLE_BITS):
        self.table = SineTable(table_bits)
        self.words = [ChannelWord() for _ in range(CHANNELS)]
        self.overflow = [False] * CHANNELS
        self.sample_count = 0
        self.frame_index = 0

    def write_field(self, channel, field_code, data):
        self.words[channel].write_field(field_code, data)

    def run_frame(self, adc, control, merges=()):
        """Run one frame. merges holds (channel, field, data) taken at that channel's S6."""
        adc = to_signed(adc, ADC_BITS)
        pending = {}
        for channel, field_code, data in merges:
            pending.setdefault(channel, []).append((field_code, data))

        sample = self.sample_count
        carrier_sum = 0
        nuller_sum = 0
        beats = []
        traces = [None] * CHANNELS
        events = []
        table = self.table

        for slot in range(SLOTS):
            for lane in range(2):
                channel = lane * SLOTS + slot
                word = self.words[channel]

                # phases
                synthesis = (word.phase + word.increment) & PHASE_MASK
                demodulation = (synthesis - control.loop_delay * word.increment) & PHASE_MASK
                sine = table.sine(synthesis)
                cosine = table.cosine(synthesis)
                demod_sine = table.sine(demodulation)
                demod_cosine = table.cosine(demodulation)

                # products
                carrier_term = round_product(word.carrier, sine, 16)
                nuller_i_term = round_product(word.nuller_i, cosine, 15)
                nuller_q_term = round_product(word.nuller_q, sine, 15)
                i_product = round_product(adc, demod_cosine, 13)
                q_product = round_product(adc, demod_sine, 13)
                traces[channel] = ChannelTrace(synthesis, demodulation, carrier_term,
                                               nuller_i_term, nuller_q_term, i_product, q_product)
                carrier_sum += carrier_term
                nuller_sum += nuller_i_term + nuller_q_term

                # integrators
                sum_i, clip_i = saturate(word.integrator_i + i_product, 16)
                sum_q, clip_q = saturate(word.integrator_q + q_product, 16)
                if clip_i or clip_q:
                    events.append(("integrator_saturated", channel))
                overflow = self.overflow[channel] or clip_i or clip_q

                # dump and nulling
                word.phase = synthesis
                if (channel & 15) == sample:
                    if overflow and not (clip_i or clip_q):
                        events.append(("overflow_recovered", channel))
                    clip_ni = clip_nq = False
                    if control.null_enable:
                        nuller_i, clip_ni = saturate(word.nuller_i + (sum_i >> control.loop_gain), 16)
                        nuller_q, clip_nq = saturate(word.nuller_q + (sum_q >> control.loop_gain), 16)
                        if clip_ni:
                            events.append(("nuller_saturated", channel, "i", 1 if nuller_i > 0 else -1))
                        if clip_nq:
                            events.append(("nuller_saturated", channel, "q", 1 if nuller_q > 0 else -1))
                        word.nuller_i = nuller_i
                        word.nuller_q = nuller_q

                    # A clipped update shows in this beat alone. A merged write below replaces
                    # the amplitude, but the clip was taken from the amplitude read.
                    beats.append(Beat(channel, sum_i, sum_q, channel == 0, overflow, slot, lane,
                                      clip_ni or clip_nq))
                    word.integrator_i = 0
                    word.integrator_q = 0
                    self.overflow[channel] = False
                else:
                    word.integrator_i = sum_i
                    word.integrator_q = sum_q
                    self.overflow[channel] = overflow

                # configuration merge
                for field_code, data in pending.pop(channel, []):
                    if field_code == NULLER_I and control.null_enable and (channel & 15) == sample:
                        events.append(("write_over_nulling", channel))
                    word.write_field(field_code, data)

        # comb
        dac_carrier, clip_carrier = saturate(carrier_sum, 16)
        dac_nuller, clip_nuller = saturate(nuller_sum, 16)
        if clip_carrier:
            events.append(("dac_saturated", "carrier", 1 if carrier_sum > 0 else -1))
        if clip_nuller:
            events.append(("dac_saturated", "nuller", 1 if nuller_sum > 0 else -1))

        result = FrameResult(self.frame_index, sample, adc, control, carrier_sum, nuller_sum,
                             dac_carrier, dac_nuller, beats, traces, events)
        self.sample_count = (sample + 1) & 15
        self.frame_index += 1
        return result


# ring frames
def check_nibble(nibbles):
    value = 0
    for nibble in nibbles[:11]:
        value ^= nibble
    return value


def make_frame(command, hop, address, data, end=END_REQUEST):
    nibbles = [command & 0xF, hop & 0xF]
    nibbles += [(address >> shift) & 0xF for shift in (8, 4, 0)]
    nibbles += [(data >> shift) & 0xF for shift in (20, 16, 12, 8, 4, 0)]
    nibbles.append(check_nibble(nibbles))
    nibbles.append(end)
    return nibbles


def frame_fields(nibbles):
    address = (nibbles[2] << 8) | (nibbles[3] << 4) | nibbles[4]
    data = 0
    for nibble in nibbles[5:11]:
        data = (data << 4) | nibble
    return address, data


def frame_correct(nibbles):
    return nibbles[11] == check_nibble(nibbles) and nibbles[12] == END_REQUEST


def forward_hop(nibbles):
    """Frame as a node forwards it: hop - 1, check adjusted for that change."""
    out = list(nibbles)
    hop = nibbles[1]
    out[1] = (hop - 1) & 0xF
    out[11] = nibbles[11] ^ hop ^ out[1]
    return out


def serve_read(nibbles, data):
    """Frame as the addressed node of a correct read forwards it."""
    out = forward_hop(nibbles)
    new_data = [(data >> shift) & 0xF for shift in (20, 16, 12, 8, 4, 0)]
    for index, nibble in enumerate(new_data):
        out[11] ^= out[5 + index] ^ nibble
        out[5 + index] = nibble
    out[12] = END_SERVED
    return out


def node_decode(nibbles):
    """Action of the node on one arriving frame: (kind, address, data) or None."""
    if nibbles[1] != 0 or not frame_correct(nibbles):
        return None
    address, data = frame_fields(nibbles)
    if nibbles[0] == CMD_WRITE:
        return ("write", address, data)
    if nibbles[0] == CMD_READ:
        return ("read", address, data)
    return None


# stimulus
@dataclass
class Stimulus:
    strobes: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    tready: list = field(default_factory=list)
    end: int = 0
    comments: list = field(default_factory=list)

    def lines(self):
        events = []
        for cycle, adc in self.strobes:
            events.append((cycle, 1, f"{cycle} S {to_unsigned(adc, ADC_BITS):04X}"))
        for cycle, nibbles in self.frames:
            events.append((cycle, 2, f"{cycle} R {''.join(f'{n:X}' for n in nibbles)}"))
        for cycle, level in self.tready:
            events.append((cycle, 0, f"{cycle} T {int(level)}"))
        events.append((self.end, 3, f"{self.end} E"))
        events.sort(key=lambda item: (item[0], item[1]))
        return [f"# {text}" for text in self.comments] + [text for _, _, text in events]


def parse_stimulus(lines):
    stimulus = Stimulus()
    for line in lines:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split()
        cycle = int(parts[0])
        kind = parts[1]
        if kind == "S":
            stimulus.strobes.append((cycle, to_signed(int(parts[2], 16), ADC_BITS)))
        elif kind == "R":
            if len(parts[2]) != FRAME_NIBBLES:
                raise ValueError(f"ring frame of {len(parts[2])} nibbles: {line}")
            stimulus.frames.append((cycle, [int(n, 16) for n in parts[2]]))
        elif kind == "T":
            stimulus.tready.append((cycle, parts[2] == "1"))
        elif kind == "E":
            stimulus.end = cycle
        else:
            raise ValueError(f"unknown event: {line}")
    return stimulus


# cycle-level results
@dataclass
class RingFrame:
    cycle: int
    nibbles: list
    start_ns: tuple
    window: tuple
    action: object = None
    output: list = None
    effect: object = None
    read_data: int = None


@dataclass
class Output:
    cycle: int
    text: str
    comment: str = None


@dataclass
class BlockResult:
    frames: list
    frame_edges: list
    ring: list
    outputs: list
    transfers: list
    lost: list
    strobe_errors: list
    fifo_peak: int
    status_events: list
    events: list
    end: int
    last_activity: int

    def expected_lines(self):
        lines = []
        for output in sorted(self.outputs, key=lambda item: item.cycle):
            if output.comment:
                lines.append(f"# {output.comment}")
            lines.append(output.text)
        return lines

    def count(self, kind):
        return sum(1 for event in self.events if event[0] == kind)


# cycle-level block
class Block:
    def __init__(self, table_bits=DEFAULT_TABLE_BITS, plant=None, period_ns=CLK_NS):
        if period_ns <= 0:
            raise ValueError(f"clk period of {period_ns} ns")
        self.table_bits = table_bits
        self.plant = plant
        self.period_ns = period_ns
        self.pending_ns = (RING_NS + 2 * period_ns, 3 * RING_NS + 4 * period_ns)
        self.settle = math.ceil(3 * RING_NS / period_ns) + SETTLE

    def run(self, stimulus):
        self.core = Core(self.table_bits)
        frame_edges, strobe_adc, strobe_errors = self.accept_strobes(stimulus)
        self.frame_edges = frame_edges
        self.segments = self.frame_segments(frame_edges)
        ring = self.ring_timing(stimulus)

        # ring actions and their effects
        channel_writes = []
        control_changes = []
        status_clears = []
        status_events = []
        for frame in ring:
            if frame.action is None or frame.action[0] != "write":
                continue
            _, address, data = frame.action
            if frame.window[0] < FIRST_CYCLE:
                raise UndeterminedError(f"write at cycle {frame.cycle} may reach the core while it clears")
            if address < 0x100:
                channel_writes.append(frame)
            elif address == ADDR_CONTROL:
                self.check_control_window(frame)
                control_changes.append((frame.window, data & CONTROL_MASK))
            elif address == ADDR_STATUS:
                status_clears.append((frame.window, data & STATUS_MASK))
        direct, merges, overruns = self.channel_effects(channel_writes)
        for window in overruns:
            status_events.append(("set", window, CONFIG_OVERRUN))

        # frames
        frames = []
        history = []
        outputs = []
        arrivals = {}
        events = []
        for index, edge in enumerate(frame_edges):
            for frame in direct.get(index, []):
                self.core.write_field(frame.action[1] & 63, frame.action[1] >> 6, frame.action[2])
            control = Control.from_register(self.value_at(control_changes, edge, 0))
            adc = strobe_adc[index]
            if adc is None:
                adc = self.plant.sample(index, history)
                strobe_adc[index] = adc
            result = self.core.run_frame(adc, control, merges.get(index, []))
            frames.append(result)
            history.append((result.dac_carrier, result.dac_nuller))
            events += result.events
            outputs.append(Output(edge + EDGE_OUT,
                                  f"D {to_unsigned(result.dac_carrier, 16):04X} "
                                  f"{to_unsigned(result.dac_nuller, 16):04X}",
                                  f"frame {index} (sample {result.sample}) strobed at cycle {edge}, "
                                  f"DAC words at cycle {edge + EDGE_OUT}"))
            for beat in result.beats:
                arrivals.setdefault(edge + EDGE_ACC + beat.slot, []).append(beat)

        # stream FIFO
        transfers, lost, fifo_peak, last_transfer = self.stream(stimulus, arrivals)
        for cycle, beat in transfers:
            outputs.append(Output(cycle, f"B {beat.tdata:010X}"))
        for cycle, beat in lost:
            status_events.append(("set", (cycle, cycle), STREAM_OVERRUN))
        for cycle in strobe_errors:
            status_events.append(("set", (cycle, cycle), STROBE_ERROR))
        for window, bits in status_clears:
            status_events.append(("clear", window, bits))

        # served reads
        last_read = 0
        for frame in ring:
            if frame.action is None or frame.action[0] != "read":
                continue
            frame.read_data = self.read_register(frame, control_changes, status_events)
            frame.output = serve_read(frame.nibbles, frame.read_data)
            ready = math.ceil((frame.start_ns[1] + (FRAME_NIBBLES + 3) * RING_NS) / self.period_ns)
            last_read = max(last_read, ready)
            outputs.append(Output(ready, f"Q {frame.read_data:06X}",
                                  f"read of 0x{frame.action[1]:03X} sent at cycle {frame.cycle}"))

        # end of the run
        last_activity = max([edge + EDGE_OUT for edge in frame_edges] + [last_transfer, last_read])
        if stimulus.end and last_activity > stimulus.end + TAIL_CYCLES:
            raise UndeterminedError(f"outputs continue to cycle {last_activity}, after the bench stops")
        if self.fifo_left:
            raise UndeterminedError(f"{self.fifo_left} beats are still in the FIFO when the bench stops")

        self.strobe_adc = strobe_adc
        return BlockResult(frames, frame_edges, ring, outputs, transfers, lost, strobe_errors,
                           fifo_peak, status_events, events, stimulus.end, last_activity)

    # strobe acceptance
    def accept_strobes(self, stimulus):
        edges = []
        adc_values = []
        errors = []
        previous = None
        for cycle, adc in sorted(stimulus.strobes, key=lambda item: item[0]):
            if cycle < FIRST_CYCLE:
                raise UndeterminedError(f"strobe at cycle {cycle} may fall into reset or clearing")
            gap = None if previous is None else cycle - previous
            if gap is None or gap == FRAME_CYCLES or gap >= IDLE_GAP:
                edges.append(cycle)
                adc_values.append(adc)
                previous = cycle
            else:
                errors.append(cycle)
        return edges, adc_values, errors

    def frame_segments(self, edges):
        segments = []
        for index, edge in enumerate(edges):
            if segments and edge <= segments[-1][1]:
                segments[-1][1] = edge + EDGE_LAST_WB
                segments[-1][2].append(index)
            else:
                segments.append([edge, edge + EDGE_LAST_WB, [index]])
        return segments

    # ring timing
    def ring_timing(self, stimulus):
        frames = []
        previous = None
        for cycle, nibbles in sorted(stimulus.frames, key=lambda item: item[0]):
            if nibbles[0] == 0:
                raise ValueError(f"ring frame at cycle {cycle} does not start with a command")
            start = cycle * self.period_ns
            low, high = start, start + RING_NS
            if previous is not None:
                low = max(low, previous[0] + FRAME_NIBBLES * RING_NS)
                high = max(high, previous[1] + FRAME_NIBBLES * RING_NS)
            previous = (low, high)

            # end nibble sampled at the 13th ring edge after the start
            window = self.pending_window(low + FRAME_NIBBLES * RING_NS, high + FRAME_NIBBLES * RING_NS)
            output = forward_hop(nibbles)
            frames.append(RingFrame(cycle, list(nibbles), (low, high), window, node_decode(nibbles),
                                    output))
        return frames

    def pending_window(self, end_low, end_high):
        """Cycles, widened by one each side, in which a write whose end nibble is sampled
        between the two times becomes pending."""
        return (math.ceil((end_low + self.pending_ns[0]) / self.period_ns) - 1,
                math.floor((end_high + self.pending_ns[1]) / self.period_ns) + 1)

    # pending write rule; cycle is the edge at which the core's slot fills, and the release is
    # the first edge at which it is free again
    def write_effect(self, cycle, channel):
        lane_cycle = cycle + LANE_COPY
        for start, end, indices in self.segments:
            if cycle < start - GUARD:
                return ("direct", indices[0]), lane_cycle + 1 + TAKEN_RETURN
            if cycle <= start:
                raise UndeterminedError(f"write pending at cycle {cycle} meets the strobe at {start}")
            if cycle <= end:
                for index in indices:
                    s6 = self.frame_edges[index] + EDGE_S6 + (channel % SLOTS)
                    if s6 > lane_cycle:
                        return ("merge", index), s6 + TAKEN_RETURN
                return ("after", end), max(end, lane_cycle) + 1 + TAKEN_RETURN
        return ("direct", None), lane_cycle + 1 + TAKEN_RETURN

    def channel_effects(self, writes):
        direct = {}
        merges = {}
        overruns = []
        busy = None
        for frame in writes:
            address = frame.action[1]
            channel = address & 63
            outcomes = set()
            releases = []
            for cycle in range(frame.window[0], frame.window[1] + 1):
                outcome, release = self.write_effect(cycle, channel)
                outcomes.add(outcome)
                releases.append(release)
            if len(outcomes) != 1:
                raise UndeterminedError(f"write sent at cycle {frame.cycle} may take effect in "
                                        f"{len(outcomes)} ways: {sorted(outcomes, key=str)}")
            outcome = outcomes.pop()

            # one pending write at a time
            if busy is not None and frame.window[0] <= busy[1]:
                if frame.window[1] < busy[0]:
                    frame.effect = ("dropped",)
                    overruns.append(frame.window)
                    continue
                raise UndeterminedError(f"write sent at cycle {frame.cycle} may meet a pending write")
            busy = (min(releases), max(releases))

            # an idle write after a run lands before the next frame, if any
            if outcome[0] == "after":
                following = [index for index, edge in enumerate(self.frame_edges) if edge > outcome[1]]
                if following and self.frame_edges[following[0]] <= outcome[1] + GUARD:
                    raise UndeterminedError(f"write sent at cycle {frame.cycle} meets the next strobe")
                outcome = ("direct", following[0] if following else None)
            frame.effect = outcome
            if outcome[0] == "merge":
                merges.setdefault(outcome[1], []).append((channel, address >> 6, frame.action[2]))
            else:
                direct.setdefault(outcome[1], []).append(frame)
        return direct, merges, overruns

    def check_control_window(self, frame):
        low, high = frame.window
        for edge in self.frame_edges:
            if low - 2 <= edge + EDGE_OUT and edge <= high + GUARD:
                raise UndeterminedError(f"control write sent at cycle {frame.cycle} lands in the "
                                        f"frame of cycle {edge}")

    @staticmethod
    def value_at(changes, cycle, reset):
        value = reset
        for (low, high), data in changes:
            if high < cycle:
                value = data
        return value

    # stream FIFO, room counted before the cycle's transfer
    def stream(self, stimulus, arrivals):
        levels = sorted(stimulus.tready, key=lambda item: item[0])
        horizon = (stimulus.end or max(arrivals, default=0)) + TAIL_CYCLES
        queue = deque()
        transfers = []
        lost = []
        peak = 0
        ready = True
        position = 0
        last_transfer = 0
        for cycle in range(1, horizon + 1):
            while position < len(levels) and levels[position][0] <= cycle:
                ready = levels[position][1]
                position += 1
            room = FIFO_DEPTH - len(queue)
            if queue and ready:
                transfers.append((cycle, queue.popleft()))
                last_transfer = cycle
            for beat in arrivals.get(cycle, []):
                if room > 0:
                    queue.append(beat)
                    room -= 1
                else:
                    lost.append((cycle, beat))
            peak = max(peak, len(queue))
        self.fifo_left = len(queue)
        return transfers, lost, peak, last_transfer

    # register reads
    def read_register(self, frame, control_changes, status_events):
        address = frame.action[1]
        if address == ADDR_ID:
            return ID_VALUE
        if address not in (ADDR_CONTROL, ADDR_STATUS):
            return 0

        # data nibbles pass the node from the 6th to the 11th ring cycle
        settle = self.settle
        first = math.floor((frame.start_ns[0] + 6 * RING_NS) / self.period_ns) - settle
        last = math.ceil((frame.start_ns[1] + 11 * RING_NS) / self.period_ns) + 2
        if address == ADDR_CONTROL:
            for (low, high), _ in control_changes:
                if low - settle <= last and high + settle >= first:
                    raise UndeterminedError(f"control read at cycle {frame.cycle} meets a write")
            return self.value_at(control_changes, first, 0)

        value = 0
        for kind, (low, high), bits in sorted(status_events, key=lambda item: item[1]):
            if low - settle <= last and high + settle >= first:
                raise UndeterminedError(f"status read at cycle {frame.cycle} meets a change")
            if high >= first:
                continue
            if kind == "set":
                value |= bits
            else:
                for other, (set_low, set_high), set_bits in status_events:
                    if other == "set" and set_bits & bits and set_low <= high + 2 and set_high >= low - 2:
                        raise UndeterminedError("status clear meets a set of the same bit")
                value &= ~bits
        return value
