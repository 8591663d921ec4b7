# Reference model tests

import math
import pathlib
import random
import subprocess
import sys
import tempfile
from decimal import Decimal, getcontext
from fractions import Fraction

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import cnp_model as model  # noqa: E402
import gen_cases  # noqa: E402
import gen_directed  # noqa: E402

GRADE_PERIOD_NS = 6.667


# exact references
def exact_round(product, shift):
    return math.floor(Fraction(product, 1 << shift) + Fraction(1, 2))


def decimal_pi():
    getcontext().prec = 50

    def arctan_inverse(x):
        total, term, k, sign = Decimal(0), Decimal(1) / x, 1, 1
        while term > Decimal(10) ** -48:
            total += sign * term / k
            term /= x * x
            k += 2
            sign = -sign
        return total
    return 16 * arctan_inverse(5) - 4 * arctan_inverse(239)


def decimal_sine(x):
    total, term, k = Decimal(0), x, 1
    while abs(term) > Decimal(10) ** -45:
        total += term
        term = -term * x * x / ((k + 1) * (k + 2))
        k += 2
    return total


def reference_table(table_bits):
    pi = decimal_pi()
    size = 1 << table_bits
    values = []
    for index in range(size):
        exact = 32767 * decimal_sine(pi / 2 * (Decimal(2 * index + 1) / (2 * size)))
        values.append(int((exact + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR")))
    return values


# products
PRODUCTS = {
    "carrier term": ([0, 1, 0x7FFF, 0x8000, 0xC000, 0xFFFF], 16),
    "nuller term": ([-32768, -32767, -16384, -1, 0, 1, 16384, 32767], 15),
    "adc product": ([-8192, -8191, -4096, -1, 0, 1, 4096, 8191], 13),
}


@pytest.mark.parametrize("name", PRODUCTS)
def test_products_match_exact_rounding(name):
    operands, shift = PRODUCTS[name]
    table = model.SineTable(8)
    sines = sorted({value for value in table.values} | {-value for value in table.values})
    rng = random.Random(name)
    pairs = [(a, b) for a in operands for b in sines]
    low = 0 if name == "carrier term" else operands[0]
    pairs += [(rng.randint(low, operands[-1]), rng.choice(sines)) for _ in range(20000)]
    ties = 0
    for a, b in pairs:
        result = model.round_product(a, b, shift)
        assert result == exact_round(a * b, shift), (a, b)
        assert -32768 <= result <= 32767, (a, b)
        ties += (a * b) % (1 << shift) == 1 << (shift - 1)
    assert ties > 0, "no product fell on a rounding tie"
    print(f"{name}: {len(pairs)} products, {ties} on a tie")


def test_frame_products_use_the_specified_operands():
    core = model.Core(8)
    rng = random.Random(3)
    for channel in range(model.CHANNELS):
        core.write_field(channel, model.INCREMENT, rng.getrandbits(24))
        core.write_field(channel, model.CARRIER, rng.choice((0x7FFF, 0x8000, 0xC000, 0xFFFF, 1)))
        core.write_field(channel, model.NULLER_I, rng.choice((0x7FFF, 0x8000, 0x4000, 0xFFFF)))
        core.write_field(channel, model.NULLER_Q, rng.choice((0x7FFF, 0x8000, 0xC000, 0x0001)))
    control = model.Control(False, 0, 5)
    phases = [0] * model.CHANNELS
    table = model.SineTable(8)
    for adc in (0x1FFF, -0x2000, 4096, -4096):
        words = [model.ChannelWord(**vars(word)) for word in core.words]
        result = core.run_frame(adc, control)
        carrier_sum = 0
        for channel, trace in enumerate(result.traces):
            word = words[channel]
            phases[channel] = (phases[channel] + word.increment) % (1 << 24)
            demod = (phases[channel] - 5 * word.increment) % (1 << 24)
            assert trace.synthesis_phase == phases[channel]
            assert trace.demodulation_phase == demod
            assert trace.carrier_term == exact_round(word.carrier * table.sine(phases[channel]), 16)
            assert trace.nuller_i_term == exact_round(word.nuller_i * table.cosine(phases[channel]), 15)
            assert trace.nuller_q_term == exact_round(word.nuller_q * table.sine(phases[channel]), 15)
            assert trace.i_product == exact_round(adc * table.cosine(demod), 13)
            assert trace.q_product == exact_round(adc * table.sine(demod), 13)
            carrier_sum += trace.carrier_term
        assert result.carrier_sum == carrier_sum
        assert result.dac_carrier == max(-32768, min(32767, carrier_sum))


# tables
@pytest.mark.parametrize("table_bits", [7, 8, 9])
def test_table_values_and_symmetry(table_bits):
    table = model.SineTable(table_bits)
    size = 1 << table_bits
    assert table.values == reference_table(table_bits)
    assert all(0 < value < 32768 for value in table.values)
    assert table.values == sorted(table.values)
    step = 1 << (22 - table_bits)
    for index in range(size):
        phase = index * step + step // 2
        assert table.sine(phase) == table.values[index]
        assert table.sine(phase + (1 << 22)) == table.values[size - 1 - index]
        assert table.sine(phase + (1 << 23)) == -table.sine(phase)
        assert table.cosine(phase) == table.sine(phase + (1 << 22))
        assert table.sine((1 << 23) - phase) == table.sine(phase)
    print(f"TABLE_BITS {table_bits}: T[0] = {table.values[0]}, T[N-1] = {table.values[-1]}")


def test_table_guard_detects_a_tie():
    angle = math.pi / 2 * 0.5 / 128
    with pytest.raises(ValueError):
        model.quarter_table(7, scale=100.5 / math.sin(angle))


# integrators and dumps
def test_overflow_flag_survives_recovery():
    core = model.Core(8)
    control = model.Control()
    beats = {}
    for index, adc in enumerate([0] * 6 + [0x1FFF, 0x1FFF, -0x2000] + [1] * 29):
        result = core.run_frame(adc, control)
        for beat in result.beats:
            beats[(index, beat.channel)] = beat
    beat = beats[(21, 5)]
    assert beat.overflow and beat.i == 32767 - 32767 + 13 * 4
    assert not beats[(37, 5)].overflow


def test_nulling_update_and_write_merge():
    core = model.Core(8)
    core.write_field(3, model.NULLER_I, 0x7FF0)
    core.write_field(3, model.NULLER_Q, 0x0100)
    control = model.Control(True, 2, 0)
    for _ in range(3):
        core.run_frame(0x1FFF, control)
    result = core.run_frame(0x1FFF, control, merges=[(3, model.NULLER_I, 0x1234)])
    beat = next(beat for beat in result.beats if beat.channel == 3)
    assert core.words[3].nuller_i == 0x1234
    assert core.words[3].nuller_q == max(-32768, min(32767, 0x100 + (beat.q >> 2)))
    assert ("write_over_nulling", 3) in result.events


# nuller clips in the beat
def first_dump(channel, control, nuller_i=0, nuller_q=0, adc=0x0100, merges=()):
    """Run frames from reset to the channel's first dump; return the core and its beat."""
    core = model.Core(8)
    core.write_field(channel, model.NULLER_I, nuller_i & 0xFFFF)
    core.write_field(channel, model.NULLER_Q, nuller_q & 0xFFFF)
    for _ in range(channel & 15):
        core.run_frame(adc, control)
    result = core.run_frame(adc, control, merges)
    return core, next(beat for beat in result.beats if beat.channel == channel), result


def bounded(value):
    return -32768 <= value <= 32767


@pytest.mark.parametrize("gain", [0, 1, 7, 14, 15])
@pytest.mark.parametrize("adc", [0x0100, -0x0100, 0x1FFF, -0x2000])
def test_clip_flag_follows_the_17_bit_sum(gain, adc):
    control = model.Control(True, gain, 0)
    _, probe, _ = first_dump(3, control, adc=adc)
    correction_i = probe.i >> gain
    correction_q = probe.q >> gain
    checked = 0

    # amplitudes that put each sum on either side of each limit
    for offset_i in (-1, 0, 1):
        for offset_q in (-1, 0, 1):
            for limit in (32767, -32768):
                nuller_i = limit - correction_i + offset_i
                nuller_q = limit - correction_q + offset_q
                if not (bounded(nuller_i) and bounded(nuller_q)):
                    continue
                core, beat, _ = first_dump(3, control, nuller_i, nuller_q, adc)
                sum_i = nuller_i + correction_i
                sum_q = nuller_q + correction_q
                clipped = not bounded(sum_i) or not bounded(sum_q)
                assert (beat.i, beat.q, beat.overflow) == (probe.i, probe.q, probe.overflow)
                assert beat.null_clip == clipped, (nuller_i, nuller_q)
                assert beat.tdata >> 39 == int(beat.overflow or clipped)
                assert core.words[3].nuller_i == max(-32768, min(32767, sum_i))
                assert core.words[3].nuller_q == max(-32768, min(32767, sum_q))
                checked += 1
    assert checked > 0
    print(f"gain {gain}, ADC {adc}: dump {probe.i} {probe.q}, {checked} amplitudes")


def test_gain_15_clips_only_below():
    control = model.Control(True, 15, 0)
    for adc in (0x1FFF, 0x0100, -0x0100, -0x2000):
        _, beat, _ = first_dump(3, control, 0x7FFF, 0x7FFF, adc)
        assert not beat.null_clip
        _, beat, _ = first_dump(3, control, 0x8000, 0x8000, adc)
        assert beat.null_clip == (adc < 0)


def test_disabled_nulling_reports_no_clip():
    enabled = model.Control(True, 0, 0)
    disabled = model.Control(False, 0, 0)
    _, clipped, _ = first_dump(3, enabled, 0x7FFF, 0x8000, 0x0100)
    assert clipped.null_clip and not clipped.overflow and clipped.tdata >> 39 == 1
    core, beat, result = first_dump(3, disabled, 0x7FFF, 0x8000, 0x0100)
    assert (beat.i, beat.q) == (clipped.i, clipped.q)
    assert not beat.null_clip and beat.tdata >> 39 == 0
    assert (core.words[3].nuller_i, core.words[3].nuller_q) == (32767, -32768)
    assert not [event for event in result.events if event[0] == "nuller_saturated"]

    # an integrator saturation still sets the flag
    _, beat, _ = first_dump(3, disabled, 0x7FFF, 0x7FFF, 0x1FFF)
    assert beat.overflow and not beat.null_clip and beat.tdata >> 39 == 1


def test_merged_write_keeps_the_clip_of_the_update():
    control = model.Control(True, 0, 0)

    # the written amplitude replaces a clipped update, and the flag stays
    core, beat, result = first_dump(3, control, 0x7FFF, 0, 0x0100, merges=[(3, model.NULLER_I, 0x1234)])
    assert beat.null_clip and not beat.overflow
    assert ("write_over_nulling", 3) in result.events
    assert core.words[3].nuller_i == 0x1234

    # a full-scale write over an update that stays in range raises no flag
    core, beat, _ = first_dump(3, control, 0, 0, 0x0100, merges=[(3, model.NULLER_Q, 0x7FFF)])
    assert not beat.null_clip and beat.tdata >> 39 == 0
    assert core.words[3].nuller_q == 0x7FFF


def test_clip_is_reported_at_its_own_dump_only():
    control = model.Control(True, 0, 0)
    core = model.Core(8)
    core.write_field(3, model.NULLER_I, 0x7FFF)
    core.write_field(19, model.NULLER_I, 0x0100)
    beats = {}
    for index in range(20):
        adc = 0x0100 if index < 4 else -0x0100
        for beat in core.run_frame(adc, control).beats:
            beats[(index, beat.channel)] = beat

    # channel 3 clips at its first dump only, channel 19 of the same frame never
    assert beats[(3, 3)].null_clip and beats[(3, 3)].tdata >> 39 == 1
    assert not beats[(3, 19)].null_clip and beats[(3, 19)].tdata >> 39 == 0
    assert not beats[(19, 3)].null_clip and beats[(19, 3)].tdata >> 39 == 0
    assert not any(core.overflow)

    # the frame flag keeps its meaning
    assert beats[(0, 0)].frame_flag and not beats[(0, 0)].null_clip


# nulling loop
def tone_groups(core, carriers):
    for channel, carrier in sorted(carriers.items()):
        tone = channel % len(gen_cases.NULLING_TONES_HZ)
        group = [other for other in range(model.CHANNELS) if other % len(gen_cases.NULLING_TONES_HZ) == tone]
        yield (gen_cases.NULLING_TONES_HZ[tone], carrier,
               sum(core.words[other].nuller_i for other in group),
               sum(core.words[other].nuller_q for other in group))


def test_loop_delay_decides_convergence():
    frames = 272
    core, samples, carriers = gen_cases.nulling_loop(gen_cases.PLANT_DELAY, frames)
    early = max(abs(adc) for adc in samples[3:35])
    late = max(abs(adc) for adc in samples[-32:])
    print(f"loop delay {gen_cases.PLANT_DELAY}: largest ADC sample {early} early, {late} late")
    assert late * 50 < early
    frequencies = []
    for frequency, carrier, nuller_i, nuller_q in tone_groups(core, carriers):
        print(f"  {frequency / 1e3:7.1f} kHz: carrier/2 {carrier // 2}, nuller Q sum {nuller_q}, "
              f"nuller I sum {nuller_i}")
        assert abs(nuller_q - carrier / 2) < carrier / 100
        assert abs(nuller_i) < carrier / 100
        frequencies.append(frequency)
    assert min(frequencies) == pytest.approx(100e3) and 1.04e6 in frequencies
    assert abs(gen_cases.increment_for(1.04e6) - (1 << 22)) < 1 << 14

    # the nulling case carries the same samples
    stimulus = model.parse_stimulus((ROOT / "tests" / "cases" / "nulling.stim").read_text().splitlines())
    assert [adc for _, adc in stimulus.strobes] == samples

    core, samples, carriers = gen_cases.nulling_loop(0, frames)
    late = max(abs(adc) for adc in samples[-32:])
    off = [frequency for frequency, carrier, nuller_i, nuller_q in tone_groups(core, carriers)
           if abs(nuller_q - carrier / 2) > carrier / 2 or abs(nuller_i) > carrier / 2]
    print(f"loop delay 0: largest ADC sample {late} late, diverged at "
          f"{', '.join(f'{frequency / 1e3:.0f} kHz' for frequency in off)}")
    assert late >= 8191
    assert 1.04e6 in off


# stream FIFO
def beat(channel, lane):
    return model.Beat(channel, 0, 0, False, False, channel % 32, lane)


def fifo_run(arrivals, tready, end):
    block = model.Block(8)
    stimulus = model.Stimulus(tready=tready, end=end)
    transfers, lost, peak, _ = block.stream(stimulus, arrivals)
    return [b.channel for _, b in transfers], [(cycle, b.channel) for cycle, b in lost], peak, transfers


def test_fifo_room_is_counted_before_the_transfer():
    arrivals = {10 + 2 * k: [beat(2 * k, 0), beat(2 * k + 1, 1)] for k in range(4)}
    arrivals[30] = [beat(40, 0), beat(41, 1)]
    arrivals[40] = [beat(50, 0), beat(51, 1)]
    tready = [(1, False), (30, True), (31, False), (60, True)]
    order, lost, peak, _ = fifo_run(arrivals, tready, 100)
    assert peak == 8
    assert lost == [(30, 40), (30, 41), (40, 51)]
    assert order == [0, 1, 2, 3, 4, 5, 6, 7, 50]


def test_fifo_beat_leaves_one_edge_after_entry():
    _, _, _, transfers = fifo_run({10: [beat(0, 0), beat(32, 1)]}, [], 50)
    assert [(cycle, b.channel) for cycle, b in transfers] == [(11, 0), (12, 32)]


# frame acceptance and pending writes
def test_frame_acceptance_rule():
    strobes = [(40, 0), (72, 0), (105, 0), (111, 0), (140, 0), (150, 0), (182, 0), (188, 0)]
    result = model.Block(8).run(model.Stimulus(strobes=strobes, end=300))
    assert result.frame_edges == [40, 72, 111, 150, 182]
    assert result.strobe_errors == [105, 140, 188]
    with pytest.raises(model.UndeterminedError):
        model.Block(8).run(model.Stimulus(strobes=[(20, 0)], end=300))


def test_pending_write_merges_at_the_next_s6():
    builder = gen_cases.CaseBuilder("probe", 1, 8)
    edges = [400 + 32 * index for index in range(12)]
    for edge in edges:
        builder.strobe(edge, 0x0100)
    builder.write_in_frame(edges, 6, 37, model.CARRIER, 0x4000)
    result = builder.finish(edges[-1] + 60)
    effect = result.ring[0].effect
    assert effect == ("merge", 6)
    assert result.frames[6].traces[37].carrier_term == 0
    assert result.frames[7].traces[37].carrier_term != 0

    # the lane's copy still meets the S6 of frame 6 at the earliest send
    cycle, nibbles = builder.stimulus.frames[0]
    s6 = edges[5] + model.EDGE_S6 + 5
    builder.stimulus.frames[0] = (s6 - 77, nibbles)
    assert model.Block(8).run(builder.stimulus).ring[0].effect == ("merge", 6)

    # one cycle earlier the bounds no longer decide the frame
    builder.stimulus.frames[0] = (s6 - 78, nibbles)
    with pytest.raises(model.UndeterminedError):
        model.Block(8).run(builder.stimulus)


def exact_window(cycle, period):
    """Pending window of a lone write sent at cycle, in exact arithmetic, widened by one cycle each side."""
    ring = Fraction(40)
    end_low = cycle * period + 13 * ring
    end_high = end_low + ring
    low = end_low + ring + 2 * period
    high = end_high + 3 * ring + 4 * period
    return math.ceil(low / period) - 1, math.floor(high / period) + 1


@pytest.mark.parametrize("period_text, offsets", [("7.5", (76, 95)), ("6.667", (85, 106))])
def test_ring_write_window_follows_the_period(period_text, offsets):
    period = float(period_text)
    block = model.Block(8, period_ns=period)
    frame = model.make_frame(model.CMD_WRITE, 0, model.CARRIER << 6 | 5, 0x1234)
    cycles = range(100, 20000, 37)
    for cycle in cycles:
        window = block.ring_timing(model.Stimulus(frames=[(cycle, frame)]))[0].window
        assert window == exact_window(cycle, Fraction(period_text)), cycle
        assert window == (cycle + offsets[0], cycle + offsets[1]), cycle
    print(f"{period_text} ns: a lone write sent at cycle n is pending from n + {offsets[0]} to "
          f"n + {offsets[1]}, {len(cycles)} send cycles checked")


def test_grade_write_merges_at_the_next_s6():
    builder = gen_cases.CaseBuilder("probe", 1, 8, GRADE_PERIOD_NS)
    edges = [400 + 32 * index for index in range(12)]
    for edge in edges:
        builder.strobe(edge, 0x0100)
    builder.write_in_frame(edges, 6, 37, model.CARRIER, 0x4000)
    result = builder.finish(edges[-1] + 60)
    assert result.ring[0].effect == ("merge", 6)
    assert result.frames[6].traces[37].carrier_term == 0
    assert result.frames[7].traces[37].carrier_term != 0

    # At 6.667 ns a lone write sent at cycle n is pending from n + 85 to n + 106 and the lane
    # copies it one cycle later, so sends from S6 - 86 to S6 - 76 merge into frame 6.
    _, nibbles = builder.stimulus.frames[0]
    s6 = edges[5] + model.EDGE_S6 + 5
    for send, outcome in ((s6 - 86, ("merge", 6)), (s6 - 76, ("merge", 6)), (s6 - 87, None), (s6 - 75, None)):
        builder.stimulus.frames[0] = (send, nibbles)
        block = builder.block()
        if outcome is None:
            with pytest.raises(model.UndeterminedError):
                block.run(builder.stimulus)
        else:
            assert block.run(builder.stimulus).ring[0].effect == outcome
        print(f"6.667 ns: write sent at S6 - {s6 - send}: {outcome or 'not decided'}")

    # the latest send at 7.5 ns is not decided at 6.667 ns
    builder.stimulus.frames[0] = (s6 - 65, nibbles)
    assert gen_cases.CaseBuilder("probe", 1, 8).block().run(builder.stimulus).ring[0].effect == ("merge", 6)
    with pytest.raises(model.UndeterminedError):
        builder.block().run(builder.stimulus)


# ring
def test_ring_check_survives_hops():
    rng = random.Random(5)
    for _ in range(200):
        hop = rng.randint(0, 15)
        frame = model.make_frame(rng.choice((1, 2, 3)), hop, rng.getrandbits(12), rng.getrandbits(24))

        # a correct frame stays correct at every node
        nibbles = frame
        for node in range(hop):
            assert model.frame_correct(nibbles) and model.node_decode(nibbles) is None
            nibbles = model.forward_hop(nibbles)
        assert model.frame_correct(nibbles) and nibbles[1] == 0

        # a corrupted nibble stays wrong at every node
        position = rng.randint(0, 12)
        corrupted = list(frame)
        corrupted[position] ^= rng.randint(1, 15)
        if corrupted[0] == 0:
            continue
        nodes = corrupted[1]
        for node in range(nodes + 1):
            assert not model.frame_correct(corrupted), (frame, position, node)
            assert model.node_decode(corrupted) is None
            if corrupted[1] == 0:
                break
            corrupted = model.forward_hop(corrupted)


def test_served_read_frame():
    frame = model.make_frame(model.CMD_READ, 0, model.ADDR_ID, 0)
    served = model.serve_read(frame, model.ID_VALUE)
    assert served[11] == model.check_nibble(served) and served[12] == model.END_SERVED
    assert model.frame_fields(served) == (model.ADDR_ID, model.ID_VALUE)
    assert model.node_decode(model.make_frame(model.CMD_READ, 0, 0x101, 0, end=0x5)) is None


# word and beat layout
def test_word_layout():
    rng = random.Random(7)
    for _ in range(200):
        word = model.ChannelWord(rng.getrandbits(24), rng.getrandbits(24), rng.getrandbits(16),
                                 *[rng.randint(-32768, 32767) for _ in range(4)])
        assert model.ChannelWord.unpack(*word.pack()) == word
    low, high = model.ChannelWord(phase=1 << 23, increment=1 << 23).pack()
    assert low == (1 << 62) | (1 << 63) and high == 0
    masks = [model.field_masks(code) for code in range(4)]
    assert masks[model.CARRIER] == (0xFFFF, 0)
    assert masks[model.INCREMENT][0] == sum(1 << (17 + 2 * j) for j in range(24))
    assert masks[model.NULLER_I][1] | masks[model.NULLER_Q][1] == sum(1 << (2 * j) for j in range(32))


def test_beat_layout():
    beat = model.Beat(0, -1, 0x1234, True, True, 0, 0)
    assert beat.tdata == (1 << 39) | (1 << 38) | (0x1234 << 22) | (0xFFFF << 6)
    assert model.unpack_beat(beat.tdata) == dict(overflow=1, frame_flag=1, q=0x1234, i=-1, channel=0)
    assert model.Beat(5, 1, 2, False, False, 5, 0, True).tdata == (1 << 39) | (2 << 22) | (1 << 6) | 5
    assert model.Beat(5, 1, 2, False, True, 5, 0, True).tdata == (1 << 39) | (2 << 22) | (1 << 6) | 5
    assert model.Beat(5, 1, 2, False, False, 5, 0).tdata == (2 << 22) | (1 << 6) | 5


# generator
def test_generator_is_deterministic_and_cases_are_current():
    with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
        gen_cases.generate(out_dir=first, quiet=True)
        gen_cases.generate(out_dir=second, quiet=True)
        for name in gen_cases.CASES:
            for suffix in (".stim", ".exp"):
                text = (pathlib.Path(first) / (name + suffix)).read_text()
                assert text == (pathlib.Path(second) / (name + suffix)).read_text()
                assert text.startswith("# Generated by python3 model/gen_cases.py")
                committed = ROOT / "tests" / "cases" / (name + suffix)
                assert committed.read_text() == text, f"{committed.name} is stale, regenerate it"
            lines = (pathlib.Path(first) / (name + ".stim")).read_text().splitlines()
            assert lines[-1].endswith(" E")
            print(f"{name}: ends at cycle {lines[-1].split()[0]}")


def test_write_pending_at_the_frame_end_frees_after_the_lane_copy():
    block = model.Block(8)
    block.frame_edges = [1000]
    block.segments = [[1000, 1040, [0]]]

    # the lane copies a write pending at the last edge one edge later
    outcome, release = block.write_effect(1040, 0)
    assert outcome == ("after", 1040)
    assert release == 1040 + model.LANE_COPY + 1 + model.TAKEN_RETURN

    # one edge earlier the copy lands on the last edge itself
    outcome, release = block.write_effect(1039, 0)
    assert outcome == ("after", 1040)
    assert release == 1040 + 1 + model.TAKEN_RETURN


# clock period of the cases
def run_generators(out_dir, *options):
    for script in ("model/gen_cases.py", "tests/gen_directed.py"):
        command = [sys.executable, script, "--out", str(out_dir), *options]
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        assert done.returncode == 0, f"{' '.join(command)} failed: {done.stderr}"


def case_names():
    return gen_cases.CASES + gen_directed.CASES


def test_default_period_leaves_the_cases_unchanged():
    with tempfile.TemporaryDirectory() as default, tempfile.TemporaryDirectory() as explicit:
        run_generators(default)
        run_generators(explicit, "--period-ns", "7.5")
        for name in case_names():
            for suffix in (".stim", ".exp"):
                committed = (ROOT / "tests" / "cases" / (name + suffix)).read_bytes()
                for folder in (default, explicit):
                    assert (pathlib.Path(folder) / (name + suffix)).read_bytes() == committed, \
                        f"{name + suffix} of {folder} differs from tests/cases"
            print(f"{name}: equal at the default period and at --period-ns 7.5")


def test_grade_cases_are_current():
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.generate(out_dir=folder, quiet=True, period_ns=GRADE_PERIOD_NS)
        gen_directed.generate(out_dir=folder, quiet=True, period_ns=GRADE_PERIOD_NS)
        for name in case_names():
            for suffix in (".stim", ".exp"):
                text = (pathlib.Path(folder) / (name + suffix)).read_text()
                assert f"--period-ns {GRADE_PERIOD_NS:g} " in text.splitlines()[0]
                committed = ROOT / "tests" / "cases_g150" / (name + suffix)
                assert committed.read_text() == text, f"cases_g150/{committed.name} is stale, regenerate it"
                assert text != (ROOT / "tests" / "cases" / (name + suffix)).read_text()
            print(f"{name}: tests/cases_g150 is current at {GRADE_PERIOD_NS} ns")


def test_release_cases_do_not_hold_at_the_grade_period():
    block = model.Block(gen_cases.package_table_bits(), period_ns=GRADE_PERIOD_NS)
    stimulus = model.parse_stimulus((ROOT / "tests" / "cases" / "workload.stim").read_text().splitlines())
    expected = (ROOT / "tests" / "cases" / "workload.exp").read_text().splitlines()[2:]
    try:
        lines = block.run(stimulus).expected_lines()
    except model.UndeterminedError as error:
        print(f"workload at {GRADE_PERIOD_NS} ns: {error}")
        return
    assert lines != expected
    print(f"workload at {GRADE_PERIOD_NS} ns: the model gives other outputs than workload.exp")
