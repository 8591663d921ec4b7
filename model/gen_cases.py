#!/usr/bin/env python3
# Test case generator

import argparse
import math
import pathlib
import random
import re
import sys
import time
from collections import namedtuple

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from cnp_model import (ADDR_CONTROL, ADDR_ID, ADDR_STATUS, CARRIER, CHANNELS, CLK_NS, CMD_READ,
                       CMD_WRITE, EDGE_ACC, EDGE_S6, FIELD_NAMES, FRAME_CYCLES, FRAME_NIBBLES,
                       GUARD, INCREMENT, LANE_COPY, NULLER_I, NULLER_Q, RING_NS, SLOTS, STATUS_MASK,
                       Block, Control, Core, Stimulus, make_frame, parse_stimulus)
from cnp_plant import SAMPLE_RATE_HZ, Plant, increment_for

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ("workload", "nulling", "saturation", "stall", "clip")
DEFAULT_SEED = 1

# first ring frame, in core cycles
RING_START = 100

# nulling loop
PLANT_DELAY = 3
NULLING_GAIN = 6
NULLING_TONES_HZ = (100e3, 2 * SAMPLE_RATE_HZ / 16, 3 * SAMPLE_RATE_HZ / 16, 1.04e6,
                    5 * SAMPLE_RATE_HZ / 16, 6 * SAMPLE_RATE_HZ / 16, 7 * SAMPLE_RATE_HZ / 16)


def package_table_bits():
    text = (ROOT / "rtl" / "cnp_pkg.sv").read_text()
    match = re.search(r"TABLE_BITS\s*=\s*(\d+)", text)
    if not match:
        raise SystemExit("TABLE_BITS not found in rtl/cnp_pkg.sv")
    return int(match.group(1))


class CaseBuilder:
    def __init__(self, name, seed, table_bits, period_ns=CLK_NS):
        self.name = name
        self.seed = seed
        self.table_bits = table_bits
        self.period_ns = period_ns
        self.random = random.Random(f"{name}-{seed}")
        self.stimulus = Stimulus()
        self.ring_floor = RING_START
        self.notes = []

        # Place a chained frame at the last cycle before the previous frame's 13 nibbles have
        # been sent, so that it follows that frame directly (69 cycles at 7.5 ns).
        self.chained = math.ceil(FRAME_NIBBLES * RING_NS / period_ns) - 1

        # pending window of a frame sent alone at cycle 0
        self.pending = self.block().pending_window(FRAME_NIBBLES * RING_NS, (FRAME_NIBBLES + 1) * RING_NS)

    def block(self, plant=None):
        return Block(self.table_bits, plant=plant, period_ns=self.period_ns)

    # ring frames
    @property
    def ring_cursor(self):
        """First cycle at which a new ring frame starts without following the previous one."""
        if not self.stimulus.frames:
            return self.ring_floor
        last = self.block().ring_timing(self.stimulus)[-1]
        return max(self.ring_floor, math.ceil((last.start_ns[1] + FRAME_NIBBLES * RING_NS) / self.period_ns) + 1)

    @ring_cursor.setter
    def ring_cursor(self, cycle):
        self.ring_floor = cycle

    def frame(self, cycle, nibbles):
        if cycle < self.ring_cursor:
            raise SystemExit(f"{self.name}: ring frame at cycle {cycle} would follow the previous one")
        self.stimulus.frames.append((cycle, nibbles))

    def write(self, cycle, address, data, hop=0, corrupt=False, command=CMD_WRITE):
        nibbles = make_frame(command, hop, address, data)
        if corrupt:
            nibbles[11] ^= 0x4
        self.frame(cycle, nibbles)

    def read(self, cycle, address, hop=0, corrupt=False):
        nibbles = make_frame(CMD_READ, hop, address, 0)
        if corrupt:
            nibbles[7] ^= 0x1
        self.frame(cycle, nibbles)

    def load(self, writes):
        """Send writes back to back, each frame following the previous one directly."""
        cycle = self.ring_cursor
        for address, data in writes:
            self.stimulus.frames.append((cycle, make_frame(CMD_WRITE, 0, address, data)))
            cycle += self.chained
        return self.last_window()[1]

    def last_window(self):
        return self.block().ring_timing(self.stimulus)[-1].window

    # core inputs
    def strobe(self, cycle, adc):
        self.stimulus.strobes.append((cycle, adc))

    def tready(self, cycle, level):
        self.stimulus.tready.append((cycle, level))

    # write placed so that the specification's bounds decide its frame
    def write_in_frame(self, frame_edges, frame_index, channel, field_code, data):
        """Send a channel write that merges into frame_index, or a later frame if the ring is busy."""
        # A frame sent at cycle n alone on the ring becomes pending in the window that the
        # bounds give, plus one cycle each side (n + 76 to n + 95 at 7.5 ns). The lane's copy
        # follows one cycle later and must lie between two S6 captures.
        while True:
            s6 = frame_edges[frame_index - 1] + EDGE_S6 + channel % SLOTS
            low = s6 - LANE_COPY - self.pending[0]
            high = s6 + FRAME_CYCLES - 1 - LANE_COPY - self.pending[1]
            if high >= self.ring_cursor:
                cycle = self.random.randint(max(low, self.ring_cursor), high)
                self.write(cycle, field_code << 6 | channel, data)
                self.notes.append(f"{FIELD_NAMES[field_code]} of channel {channel} = 0x{data:X} "
                                  f"sent at cycle {cycle}, merged in frame {frame_index}")
                return frame_index
            frame_index += 1

    def finish(self, end):
        self.stimulus.end = end
        return self.block().run(self.stimulus)


# nulling scenario
def nulling_channels(rng):
    """Increments and carriers of the channels, on seven tones with one carrier each."""
    increments = {}
    carriers = {}
    for channel in range(CHANNELS):
        tone = channel % len(NULLING_TONES_HZ)
        increments[channel] = increment_for(NULLING_TONES_HZ[tone])
    for tone in range(len(NULLING_TONES_HZ)):
        carriers[tone + 7 * rng.randrange(9 if tone == 0 else 8)] = rng.randrange(0x1000, 0x1800)
    return increments, carriers


def nulling_loop(loop_delay, frames, table_bits=None, seed=DEFAULT_SEED):
    """Run the nulling scenario at frame level and return the core, ADC samples and carriers."""
    rng = random.Random(f"nulling-{seed}")
    increments, carriers = nulling_channels(rng)
    core = Core(table_bits or package_table_bits())
    for channel, increment in increments.items():
        core.write_field(channel, INCREMENT, increment)
    for channel, carrier in carriers.items():
        core.write_field(channel, CARRIER, carrier)
    plant = Plant(delay=PLANT_DELAY, seed=seed)
    control = Control(True, NULLING_GAIN, loop_delay)
    history = []
    samples = []
    for index in range(frames):
        adc = plant.sample(index, history)
        samples.append(adc)
        result = core.run_frame(adc, control)
        history.append((result.dac_carrier, result.dac_nuller))
    return core, samples, carriers


# cases
def random_amplitude(rng, bits_low, bits_high, signed):
    value = rng.getrandbits(rng.randint(bits_low, bits_high))
    if signed and rng.random() < 0.5:
        value = -value
    return value & 0xFFFF


def random_adc(rng):
    if rng.random() < 0.1:
        return rng.randint(-8192, 8191)
    return rng.randint(-2048, 2047)


def workload(builder):
    rng = builder.random
    control = Control(True, rng.randint(4, 10), rng.randint(0, 7))
    writes = [(ADDR_CONTROL, control.register)]

    # channel parameters, a few carriers and nullers at full scale
    loud = set(rng.sample(range(CHANNELS), 4))
    fields = []
    for channel in range(CHANNELS):
        high = 16 if channel in loud else 13
        fields.append((INCREMENT << 6 | channel, rng.getrandbits(24)))
        fields.append((CARRIER << 6 | channel, random_amplitude(rng, 6, high, False)))
        fields.append((NULLER_I << 6 | channel, random_amplitude(rng, 6, high, True)))
        fields.append((NULLER_Q << 6 | channel, random_amplitude(rng, 6, high, True)))
    rng.shuffle(fields)
    last = builder.load(writes + fields)

    # sustained strobes
    frames = 192
    first = last + GUARD + 16
    edges = [first + FRAME_CYCLES * index for index in range(frames)]
    for edge in edges:
        builder.strobe(edge, random_adc(rng))

    # writes while frames run, one that replaces a nulling update
    builder.ring_cursor = first + 32
    target = 8
    for number in range(10):
        field_code = (NULLER_I, INCREMENT, CARRIER, NULLER_Q)[number % 4]
        channel = rng.randrange(CHANNELS)
        if number == 0:
            channel = (target & 15) + 16 * rng.randrange(4)
        data = rng.getrandbits(24) if field_code == INCREMENT else random_amplitude(rng, 8, 15, True)
        target = builder.write_in_frame(edges, target, channel, field_code, data) + rng.randint(8, 14)

        # frames that change nothing
        cursor = builder.ring_cursor
        if number == 1:
            builder.write(cursor, CARRIER << 6 | channel, 0x7FFF, hop=1)
        elif number == 2:
            builder.write(cursor, NULLER_Q << 6 | channel, 0x1234, corrupt=True)
        elif number == 3:
            builder.read(cursor, ADDR_ID, corrupt=True)
        elif number == 4:
            builder.read(cursor, ADDR_STATUS, hop=2)
        elif number == 5:
            builder.write(cursor, ADDR_ID, 0x123456)
        elif number == 6:
            builder.write(cursor, 0x1F0, 0x00FFFF)
        elif number == 7:
            builder.write(cursor, INCREMENT << 6 | channel, 0x0ABCDE, command=0x7)

    # reads while frames run
    for address in (ADDR_CONTROL, ADDR_STATUS, ADDR_ID, NULLER_Q << 6 | 5, 0x3A7):
        builder.read(builder.ring_cursor, address)
    if builder.ring_cursor > edges[-1]:
        raise SystemExit("workload: ring traffic runs past the last frame")

    # short tready gaps
    cycle = first + rng.randint(20, 60)
    while cycle < edges[-1]:
        length = rng.randint(1, 6)
        builder.tready(cycle, False)
        builder.tready(cycle + length, True)
        cycle += length + rng.randint(40, 200)

    result = builder.finish(edges[-1] + 60)
    if result.lost or result.fifo_peak > 6:
        raise SystemExit(f"workload: the FIFO reached {result.fifo_peak} entries")
    dumps = [0] * CHANNELS
    for frame in result.frames:
        for beat in frame.beats:
            dumps[beat.channel] += 1
    if min(dumps) < 3 or not result.count("write_over_nulling"):
        raise SystemExit("workload: a channel dumps too rarely or no write meets a nulling update")
    builder.notes.append(f"every channel dumps {min(dumps)} times, FIFO peak {result.fifo_peak} entries")
    return result


def nulling(builder):
    rng = random.Random(f"nulling-{builder.seed}")
    increments, carriers = nulling_channels(rng)
    control = Control(True, NULLING_GAIN, PLANT_DELAY)
    writes = [(ADDR_CONTROL, control.register)]
    writes += [(INCREMENT << 6 | channel, increment) for channel, increment in increments.items()]
    writes += [(CARRIER << 6 | channel, carrier) for channel, carrier in carriers.items()]
    last = builder.load(writes)

    # ADC samples come from the plant while the model runs
    frames = 272
    first = last + GUARD + 16
    edges = [first + FRAME_CYCLES * index for index in range(frames)]
    for edge in edges:
        builder.strobe(edge, None)
    builder.read(edges[-8], ADDR_CONTROL)
    block = builder.block(plant=Plant(delay=PLANT_DELAY, seed=builder.seed))
    builder.stimulus.end = edges[-1] + 60
    block.run(builder.stimulus)
    builder.stimulus.strobes = list(zip(edges, block.strobe_adc))

    early = max(abs(adc) for adc in block.strobe_adc[PLANT_DELAY:PLANT_DELAY + 32])
    late = max(abs(adc) for adc in block.strobe_adc[-32:])
    builder.notes.append(f"largest ADC sample {early} in the first 32 frames and {late} in the last 32")
    if late * 50 > early:
        raise SystemExit("nulling: the loop did not converge")
    return builder.finish(builder.stimulus.end)


def saturation(builder):
    rng = builder.random
    control = Control(True, 1, 1)
    quarter = 1 << 22
    writes = [(ADDR_CONTROL, control.register)]

    # carriers at the amplitude extremes, all in phase
    for channel, carrier in ((0, 0x7FFF), (1, 0x8000), (2, 0xC000), (3, 0xFFFF), (35, 0xFFFF)):
        writes += [(INCREMENT << 6 | channel, quarter), (CARRIER << 6 | channel, carrier)]

    # nullers at the extremes
    for channel, nuller_i, nuller_q in ((4, 0x7FFF, 0x8000), (36, 0x7FFF, 0x8000),
                                        (40, 0x8000, 0x8000), (8, 0x8000, 0x7FFF)):
        writes += [(INCREMENT << 6 | channel, quarter), (NULLER_I << 6 | channel, nuller_i),
                   (NULLER_Q << 6 | channel, nuller_q)]
    writes += [(INCREMENT << 6 | 9, quarter + 0x1234), (CARRIER << 6 | 9, 0xFFFF),
               (NULLER_Q << 6 | 9, 0x8000)]
    last = builder.load(writes)

    # ADC extremes; channel 5 (phase 0) clips in frame 7 and recovers before its dump in frame 21
    def adc_for(index):
        if index in (6, 7):
            return 0x1FFF
        if index == 8:
            return -0x2000
        if 9 <= index <= 21:
            return rng.randint(-100, 100)
        extreme = -0x2000 if 22 <= index < 48 else 0x1FFF
        return rng.choice((extreme, extreme, -extreme - 1, rng.randint(-8192, 8191)))

    first = last + GUARD + 16
    edge = first
    edges = []
    for index in range(40):
        edges.append(edge)
        builder.strobe(edge, adc_for(index))
        edge += FRAME_CYCLES

    # strobes too early, then the 39-cycle rule
    builder.strobe(edges[-1] + 20, 0x1FFF)
    edges.append(edges[-1] + FRAME_CYCLES)
    builder.strobe(edges[-1], adc_for(len(edges)))
    builder.strobe(edges[-1] + 35, -0x2000)
    edges.append(edges[-1] + 39)
    builder.strobe(edges[-1], adc_for(len(edges)))
    for _ in range(6):
        edges.append(edges[-1] + FRAME_CYCLES)
        builder.strobe(edges[-1], adc_for(len(edges)))

    # direct writes between runs
    cycle = edges[-1] + 60
    builder.write(cycle, CARRIER << 6 | 1, 0x0001)
    builder.write(builder.ring_cursor, NULLER_I << 6 | 4, 0x8000)
    builder.write(builder.ring_cursor, INCREMENT << 6 | 0, 0x123456)
    resume = builder.last_window()[1] + GUARD + 16
    for index in range(20):
        edges.append(resume + FRAME_CYCLES * index)
        builder.strobe(edges[-1], adc_for(len(edges)))
    builder.read(builder.ring_cursor, ADDR_STATUS)
    builder.read(builder.ring_cursor, ADDR_CONTROL)

    result = builder.finish(max(edges[-1] + 60, builder.ring_cursor + 20))
    needed = {
        "integrator saturation": result.count("integrator_saturated"),
        "dump with overflow after recovery": result.count("overflow_recovered"),
        "positive nuller clip": sum(1 for e in result.events if e[0] == "nuller_saturated" and e[3] > 0),
        "negative nuller clip": sum(1 for e in result.events if e[0] == "nuller_saturated" and e[3] < 0),
    }
    for dac in ("carrier", "nuller"):
        for sign in (1, -1):
            needed[f"{dac} DAC clip {sign:+d}"] = sum(
                1 for e in result.events if e[0] == "dac_saturated" and e[1] == dac and e[2] == sign)
    recovered = [beat for frame in result.frames for beat in frame.beats
                 if beat.channel == 5 and beat.overflow and abs(beat.i) < 32000]
    needed["channel 5 recovered beat"] = len(recovered)
    missing = [name for name, count in needed.items() if count == 0]
    if missing:
        raise SystemExit(f"saturation: not reached: {', '.join(missing)}")
    builder.notes.append("reached: " + ", ".join(f"{name} {count}" for name, count in needed.items()))
    return result


def stall(builder):
    rng = builder.random
    writes = []
    for channel in (7, 39, 20, 52):
        writes += [(INCREMENT << 6 | channel, rng.getrandbits(24)),
                   (CARRIER << 6 | channel, rng.getrandbits(14))]
    last = builder.load(writes)

    first = last + GUARD + 16
    edges = [first + FRAME_CYCLES * index for index in range(28)]
    for edge in edges:
        builder.strobe(edge, random_adc(rng))

    # arrival edges, two beats each
    arrivals = sorted(edge + EDGE_ACC + slot for index, edge in enumerate(edges)
                      for slot in (index & 15, 16 + (index & 15)))

    # Hold tready low from frame 3. The FIFO is full after four arrivals. A one-cycle
    # tready at the fifth arrival frees an entry too late for it, and the sixth keeps lane 0.
    stop = edges[3] + 4
    builder.tready(stop, False)
    later = [cycle for cycle in arrivals if cycle > stop]
    builder.tready(later[4], True)
    builder.tready(later[4] + 1, False)
    builder.tready(later[9] + 3, True)

    # status after the run, cleared, read again
    cycle = edges[-1] + 60
    builder.read(cycle, ADDR_STATUS)
    builder.write(builder.ring_cursor, ADDR_STATUS, STATUS_MASK)
    builder.read(builder.ring_cursor + 40, ADDR_STATUS)
    builder.read(builder.ring_cursor, ADDR_ID)

    result = builder.finish(builder.ring_cursor + 20)
    lost_cycles = {}
    for cycle, beat in result.lost:
        lost_cycles.setdefault(cycle, []).append(beat.lane)
    split = [cycle for cycle, lanes in lost_cycles.items() if lanes == [1]]
    if later[4] not in lost_cycles or len(lost_cycles[later[4]]) != 2 or later[5] not in split:
        raise SystemExit("stall: the FIFO pattern was not reached")
    builder.notes.append(f"{len(result.lost)} beats lost; only lane 0 kept at cycle {later[5]}")
    return result


# Clip roles of lane 0. Each channel holds its phase with a zero increment, so that the
# positive ADC samples of the case drive the dumps of the named fields to the role's sign.
# Lane 1 takes the same roles 11 slots on.
ClipRole = namedtuple("ClipRole", "slot phase fields sign nuller_i nuller_q")
CLIP_ROLES = (
    ClipRole(5, 0, "i", 1, 0x7FFF, 0x0000),
    ClipRole(22, 2 << 21, "q", 1, 0x7FFF, 0x7FFF),
    ClipRole(9, 1 << 21, "iq", 1, 0x7FFF, 0x7FFF),
    ClipRole(27, 4 << 21, "i", -1, 0x8000, 0x0000),
    ClipRole(12, 6 << 21, "q", -1, 0x8000, 0x8000),
    ClipRole(30, 5 << 21, "iq", -1, 0x8000, 0x8000),
)
CLIP_FRAMES = 32
CLIP_SPIKE = 16


def clip_channels():
    channels = {}
    for role in CLIP_ROLES:
        channels[role.slot] = role
        channels[SLOTS + (role.slot + 11) % SLOTS] = role
    return channels


def clip(builder):
    rng = builder.random
    roles = clip_channels()
    edges = []
    runs = []

    # Every run repeats one ADC pattern of 32 frames, so that each channel dumps once before
    # the full-scale sample and once after it, and runs with the same writes dump the same.
    pattern = [rng.randint(400, 480) for _ in range(CLIP_FRAMES)]
    pattern[CLIP_SPIKE] = 0x1FFF

    def pause(writes):
        builder.ring_cursor = edges[-1] + 60
        return builder.load(writes) + GUARD + 16

    def run(name, control, first, merges=()):
        start = len(edges)
        for index in range(CLIP_FRAMES):
            edges.append(first + FRAME_CYCLES * index)
            builder.strobe(edges[-1], pattern[index])
        runs.append((name, control, start))
        for channel, field_code, data in merges:
            dump = next(index for index in range(start, start + CLIP_FRAMES) if index % 16 == channel % 16)
            if builder.write_in_frame(edges, dump, channel, field_code, data) != dump:
                raise SystemExit(f"clip: the write to channel {channel} missed its dump in frame {dump}")

    # set the phases in one frame
    last = builder.load([(INCREMENT << 6 | channel, role.phase) for channel, role in roles.items() if role.phase])
    edges.append(last + GUARD + 16)
    builder.strobe(edges[-1], 0)

    # gain 15 from the written amplitudes
    writes = [(INCREMENT << 6 | channel, 0) for channel, role in roles.items() if role.phase]
    for channel, role in roles.items():
        writes += [(NULLER_I << 6 | channel, role.nuller_i), (NULLER_Q << 6 | channel, role.nuller_q)]
    control = Control(True, 15, 0)
    run("gain 15", control, pause(writes + [(ADDR_CONTROL, control.register)]))

    # gain 0 from amplitudes inside full scale, with a write merged at a clipping dump
    amplitudes = []
    for channel, role in roles.items():
        limit = 0x7FFF if role.sign > 0 else -0x8000
        values = []
        for field in "iq":
            if field in role.fields:
                values.append(limit - role.sign * rng.randint(1000, 8000))
            else:
                values.append(rng.randint(-0x3000, 0x3000))
        amplitudes += [(NULLER_I << 6 | channel, values[0] & 0xFFFF), (NULLER_Q << 6 | channel, values[1] & 0xFFFF)]
    # channel 5 clips nuller I above, channel 41 both amplitudes below
    merges = [(5, NULLER_I, rng.randint(0x0100, 0x3FFF)), (41, NULLER_Q, -rng.randint(0x0100, 0x3FFF) & 0xFFFF)]
    control = Control(True, 0, 0)
    run("gain 0", control, pause(amplitudes + [(ADDR_CONTROL, control.register)]), merges)

    # gain 14 from full scale
    control = Control(True, 14, 0)
    run("gain 14", control, pause([(ADDR_CONTROL, control.register)]))

    # repeat gain 0 with nulling disabled
    control = Control(False, 0, 0)
    run("nulling disabled", control, pause(amplitudes + [(ADDR_CONTROL, control.register)]), merges)

    result = builder.finish(edges[-1] + 60)
    builder.notes += check_clips(result, runs, roles)
    return result


def check_clips(result, runs, roles):
    """Fail unless the model clips exactly as the roles ask; return the counts as notes."""
    transferred = {id(beat) for _, beat in result.transfers}
    clips = {}
    requested = 0
    alone = 0
    for name, control, start in runs:
        for index in range(start, start + CLIP_FRAMES):
            frame = result.frames[index]
            seen = {event[1:] for event in frame.events if event[0] == "nuller_saturated"}
            for channel, field, sign in seen:
                key = (channel // SLOTS, field, sign)
                clips[key] = clips.get(key, 0) + 1
            for beat in frame.beats:
                if id(beat) not in transferred:
                    raise SystemExit(f"clip: the beat of channel {beat.channel} in frame {index} was lost")
                alone += beat.null_clip and not beat.overflow
                role = roles.get(beat.channel)
                if role is None:
                    continue

                # at gain 15 the correction is 0 or -1, so no positive clip
                wanted = set()
                if control.null_enable and (role.sign < 0 or control.loop_gain < 15):
                    wanted = {(beat.channel, field, role.sign) for field in role.fields}
                got = {item for item in seen if item[0] == beat.channel}
                flag = beat.tdata >> 39
                if got != wanted or beat.null_clip != bool(wanted) or flag != (beat.overflow or bool(wanted)):
                    raise SystemExit(f"clip: {name}, frame {index}, channel {beat.channel}: expected clips "
                                     f"{sorted(wanted)}, the model gives {sorted(got)} and bit 39 {flag}")
                if beat.overflow != (index - start >= CLIP_SPIKE):
                    raise SystemExit(f"clip: {name}, frame {index}, channel {beat.channel}: "
                                     f"integrator flag {beat.overflow}")
                requested += len(wanted)

    # compare the disabled run with the gain 0 run
    starts = {name: start for name, _, start in runs}
    enabled = [beat for frame in result.frames[starts["gain 0"]:starts["gain 0"] + CLIP_FRAMES] for beat in frame.beats]
    disabled = [beat for frame in result.frames[starts["nulling disabled"]:] for beat in frame.beats]
    dumps = [[(beat.channel, beat.i, beat.q, beat.overflow) for beat in beats] for beats in (enabled, disabled)]
    if dumps[0] != dumps[1] or any(beat.null_clip for beat in disabled):
        raise SystemExit("clip: the run with nulling disabled differs from the gain 0 run or reports a clip")

    notes = [f"{requested} requested clips reached on {len(roles)} channels, {alone} beats flagged by a clip alone"]
    for lane in range(2):
        counts = ", ".join(f"{field.upper()}{'+' if sign > 0 else '-'} {clips.get((lane, field, sign), 0)}"
                           for field in "iq" for sign in (1, -1))
        notes.append(f"lane {lane} clips: {counts}")
    notes.append(f"nulling disabled: {sum(beat.null_clip for beat in enabled)} dumps that clipped at gain 0, none reported")
    return notes


GENERATORS = {"workload": workload, "nulling": nulling, "saturation": saturation, "stall": stall, "clip": clip}


# output files
def write_case(builder, result, out_dir, command):
    header = f"Generated by {command} (seed {builder.seed}, TABLE_BITS {builder.table_bits}); do not edit"
    cycles = builder.stimulus.end
    summary = (f"case {builder.name}: {len(result.frames)} frames, {len(result.transfers)} beats, "
               f"{len(result.lost)} lost, {sum(1 for line in result.expected_lines() if line[0] == 'Q')} "
               f"served reads, end at cycle {cycles}")
    builder.stimulus.comments = [header, summary] + builder.notes
    stim_lines = builder.stimulus.lines()
    exp_lines = [f"# {header}", f"# {summary}"] + result.expected_lines()

    # the written files must give the same expectations
    check = builder.block().run(parse_stimulus(stim_lines))
    if check.expected_lines() != result.expected_lines():
        raise SystemExit(f"{builder.name}: the written stimulus does not reproduce its expectations")

    (out_dir / f"{builder.name}.stim").write_text("\n".join(stim_lines) + "\n")
    (out_dir / f"{builder.name}.exp").write_text("\n".join(exp_lines) + "\n")
    return summary


def generator_command(script, seed, period_ns):
    """Command line named in the first line of a case, without the output folder."""
    command = f"python3 {script}"
    if seed != DEFAULT_SEED:
        command += f" --seed {seed}"
    if period_ns != CLK_NS:
        command += f" --period-ns {period_ns:g}"
    return command


def period_argument(text):
    value = float(text)
    if not value > 0:
        raise argparse.ArgumentTypeError(f"the clk period must be positive, not {text}")
    return value


def generate(seed=DEFAULT_SEED, table_bits=None, out_dir=None, cases=CASES, quiet=False, period_ns=CLK_NS):
    table_bits = table_bits or package_table_bits()
    out_dir = pathlib.Path(out_dir or ROOT / "tests" / "cases")
    out_dir.mkdir(parents=True, exist_ok=True)
    command = generator_command("model/gen_cases.py", seed, period_ns)
    for name in cases:
        started = time.time()
        builder = CaseBuilder(name, seed, table_bits, period_ns)
        result = GENERATORS[name](builder)
        summary = write_case(builder, result, out_dir, command)
        if not quiet:
            print(f"{summary} ({time.time() - started:.1f} s)")
            for note in builder.notes:
                print(f"  {note}")


def main():
    parser = argparse.ArgumentParser(description="Generate the Sistrum-CNP test cases.")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--table-bits", type=int, choices=(7, 8, 9),
                        help="default: TABLE_BITS of rtl/cnp_pkg.sv")
    parser.add_argument("--period-ns", type=period_argument, default=CLK_NS,
                        help=f"clk period that places the ring frames, default {CLK_NS}")
    parser.add_argument("--out", help="output folder, default tests/cases")
    parser.add_argument("cases", nargs="*", help=f"cases to write, default all of {', '.join(CASES)}")
    args = parser.parse_args()
    unknown = set(args.cases) - set(CASES)
    if unknown:
        parser.error(f"unknown case: {', '.join(sorted(unknown))}")
    generate(args.seed, args.table_bits, args.out, args.cases or CASES, period_ns=args.period_ns)


if __name__ == "__main__":
    main()
