#!/usr/bin/env python3
# Directed testbench cases

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from cnp_model import (ADDR_CONTROL, ADDR_STATUS, CARRIER, CHANNELS, CLK_NS, FRAME_CYCLES, GUARD,
                       INCREMENT, NULLER_I, NULLER_Q, Control)
from gen_cases import (DEFAULT_SEED, CaseBuilder, generator_command, package_table_bits, period_argument,
                       random_adc, random_amplitude, write_case)

CASES = ("late",)


def late(builder):
    """Every channel active, strobes exactly 32 apart, late, missing, early and ignored."""
    rng = builder.random
    control = Control(True, rng.randint(5, 9), rng.randint(2, 5))
    writes = [(ADDR_CONTROL, control.register)]

    # every channel turns, a third of them with carriers and nullers
    for channel in range(CHANNELS):
        writes.append((INCREMENT << 6 | channel, rng.getrandbits(24) | 1))
        if channel % 3 == 0:
            writes.append((CARRIER << 6 | channel, random_amplitude(rng, 8, 13, False)))
        if channel % 3 == 1:
            writes.append((NULLER_I << 6 | channel, random_amplitude(rng, 6, 12, True)))
            writes.append((NULLER_Q << 6 | channel, random_amplitude(rng, 6, 12, True)))
    last = builder.load(writes)

    # gaps between accepted strobes, and strobes that must be ignored
    edge = last + GUARD + 16
    edges = []
    ignored = 0
    for index in range(120):
        edges.append(edge)
        builder.strobe(edge, random_adc(rng))
        kind = index % 6
        if kind == 0:
            gap = FRAME_CYCLES
            builder.strobe(edge + rng.randint(1, 31), rng.randint(-8192, 8191))
            ignored += 1
        elif kind == 1:
            builder.strobe(edge + rng.randint(33, 38), rng.randint(-8192, 8191))
            ignored += 1
            gap = rng.randint(39, 45)
        elif kind == 2:
            gap = rng.randint(39, 45)
        elif kind == 3:
            gap = rng.randint(64, 100)
        else:
            gap = FRAME_CYCLES
        edge += gap

    # the ignored strobes leave strobe_error, then it is cleared
    builder.read(edges[-1] + 60, ADDR_STATUS)
    builder.write(builder.ring_cursor, ADDR_STATUS, 0x1)
    builder.read(builder.ring_cursor + 40, ADDR_STATUS)

    result = builder.finish(builder.ring_cursor + 20)
    dumps = [0] * CHANNELS
    for frame in result.frames:
        for beat in frame.beats:
            dumps[beat.channel] += 1
    if min(dumps) < 6 or len(result.strobe_errors) != ignored:
        raise SystemExit("late: a channel dumps too rarely or a strobe was not ignored")
    builder.notes.append(f"{len(result.frames)} frames, {ignored} ignored strobes, every channel dumps "
                         f"{min(dumps)} times")
    return result


GENERATORS = {"late": late}


def generate(seed=DEFAULT_SEED, table_bits=None, out_dir=None, cases=CASES, quiet=False, period_ns=CLK_NS):
    table_bits = table_bits or package_table_bits()
    out_dir = pathlib.Path(out_dir or ROOT / "tests" / "cases")
    out_dir.mkdir(parents=True, exist_ok=True)
    command = generator_command("tests/gen_directed.py", seed, period_ns)
    for name in cases:
        if not quiet:
            print(f"writing case {name}")
        builder = CaseBuilder(name, seed, table_bits, period_ns)
        result = GENERATORS[name](builder)
        summary = write_case(builder, result, out_dir, command)
        if not quiet:
            print(f"  {summary}")
            for note in builder.notes:
                print(f"  {note}")


def main():
    parser = argparse.ArgumentParser(description="Generate the directed Sistrum-CNP testbench cases.")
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
