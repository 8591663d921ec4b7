#!/usr/bin/env python3
# Case changes of the clip ECO

import argparse
import importlib
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def load_model(copy):
    sys.path.insert(0, str(copy / "model"))
    model = importlib.import_module("cnp_model")
    if not pathlib.Path(model.__file__).resolve().is_relative_to(copy.resolve()):
        raise SystemExit(f"eco_case_changes: FAIL the model was not taken from {copy}")
    if "null_clip" not in model.Beat.__dataclass_fields__:
        raise SystemExit(f"eco_case_changes: FAIL the model of {copy} has no clip flag in its beats")

    # keep the amplitudes that each frame reads, so that the clips can be worked out here
    class ReadCore(model.Core):
        def __init__(self, *args):
            super().__init__(*args)
            self.amplitudes = []

        def run_frame(self, adc, control, merges=()):
            self.amplitudes.append([(word.nuller_i, word.nuller_q) for word in self.words])
            return super().run_frame(adc, control, merges)

    model.Core = ReadCore
    return model


def update_clips(beat, control, amplitudes):
    """Whether the beat's nulling update leaves the 16-bit range, from the amplitudes read."""
    if not control.null_enable:
        return False
    nuller_i, nuller_q = amplitudes[beat.channel]
    sums = (nuller_i + (beat.i >> control.loop_gain), nuller_q + (beat.q >> control.loop_gain))
    return any(not -32768 <= value <= 32767 for value in sums)


def case_names(folder):
    return {path.stem for path in folder.glob("*.stim")} | {path.stem for path in folder.glob("*.exp")}


def read_lines(path, problems):
    if not path.is_file():
        problems.append(f"{path} is missing")
        return []
    return path.read_text().splitlines()


def clip_names(frame, channel):
    names = [f"{event[2].upper()}{'+' if event[3] > 0 else '-'}" for event in frame.events
             if event[0] == "nuller_saturated" and event[1] == channel]
    return " ".join(names) or "none"


def model_run(model, name, stim_lines, exp_lines, problems):
    """Run the copy's model on the copy's stimulus; return the transfers with their frames."""
    match = re.search(r"TABLE_BITS (\d+)", stim_lines[0] if stim_lines else "")
    if not match:
        problems.append(f"{name}.stim has no TABLE_BITS in its first line")
        return None
    block = model.Block(int(match.group(1)))
    result = block.run(model.parse_stimulus(stim_lines))
    if result.expected_lines() != exp_lines[2:]:
        problems.append(f"{name}.exp of the copy is not what the copy's model gives for {name}.stim")
        return None

    # each transferred beat, its frame and whether its update clipped
    frame_of = {id(beat): index for index, frame in enumerate(result.frames) for beat in frame.beats}
    transfers = []
    for _, beat in result.transfers:
        index = frame_of[id(beat)]
        clipped = update_clips(beat, result.frames[index].control, block.core.amplitudes[index])
        if clipped != beat.null_clip:
            problems.append(f"{name}: the model's clip flag of channel {beat.channel} in frame {index} is "
                            f"{beat.null_clip}, the update's sum gives {clipped}")
        transfers.append((beat, index, clipped))
    return transfers, result


def compare_case(model, name, old, new, problems):
    """List the changed beats of one case and check each against the model."""
    old_stim = read_lines(old / f"{name}.stim", problems)
    new_stim = read_lines(new / f"{name}.stim", problems)
    old_exp = read_lines(old / f"{name}.exp", problems)
    new_exp = read_lines(new / f"{name}.exp", problems)
    if not (old_stim and new_stim and old_exp and new_exp):
        return 0
    if old_stim != new_stim:
        problems.append(f"{name}.stim differs")
    if len(old_exp) != len(new_exp):
        problems.append(f"{name}.exp has {len(old_exp)} lines in the release and {len(new_exp)} in the copy")
        return 0

    # find the changed lines, which may differ in bit 39 of a beat alone
    changed = {}
    for number, (before, after) in enumerate(zip(old_exp, new_exp), 1):
        if before == after:
            continue
        kinds = (before.split()[:1], after.split()[:1])
        if kinds != (["B"], ["B"]):
            problems.append(f"{name}.exp line {number} differs outside a beat: '{before}' and '{after}'")
            continue
        first, second = int(before.split()[1], 16), int(after.split()[1], 16)
        if first ^ second != 1 << 39 or not second >> 39:
            problems.append(f"{name}.exp line {number}: beat {before.split()[1]} became {after.split()[1]}, "
                            f"not only bit 39 set")
            continue
        changed[number] = after

    # A beat must change exactly where its update clipped and the release beat had bit 39 clear.
    found = model_run(model, name, new_stim, new_exp, problems)
    if found is None:
        return len(changed)
    transfers, result = found
    beat_lines = [number for number, line in enumerate(new_exp, 1) if line.startswith("B ")]
    for number, (beat, index, clipped) in zip(beat_lines, transfers):
        frame = result.frames[index]
        released = int(old_exp[number - 1].split()[1], 16) >> 39
        if number in changed:
            print(f"  {name}.exp line {number}: channel {beat.channel}, frame {index} (sample {frame.sample}), "
                  f"clipped {clip_names(frame, beat.channel)}")
            if not clipped:
                problems.append(f"{name}.exp line {number}: channel {beat.channel} in frame {index} changed, "
                                f"but its update did not clip")
        elif clipped and not released:
            problems.append(f"{name}.exp line {number}: the update of channel {beat.channel} in frame {index} "
                            f"clipped, but the beat did not change")
    print(f"{name}: {len(transfers)} beats, {len(changed)} changed")
    return len(changed)


def check_added(model, name, new, problems):
    stim = read_lines(new / f"{name}.stim", problems)
    exp = read_lines(new / f"{name}.exp", problems)
    found = model_run(model, name, stim, exp, problems) if stim and exp else None
    if found is not None:
        alone = sum(1 for beat, _, clipped in found[0] if clipped and not beat.overflow)
        print(f"{name}: added, {len(found[0])} beats, {alone} flagged by a clipped update alone")


def main():
    parser = argparse.ArgumentParser(description="List the beats that the clip ECO changes in the test cases.")
    parser.add_argument("--copy", default="build/eco/clip", help="patched copy of the tree, default build/eco/clip")
    parser.add_argument("--added", nargs="*", default=["clip"], help="cases that only the copy has, default clip")
    args = parser.parse_args()
    copy = pathlib.Path(args.copy)
    old = ROOT / "tests" / "cases"
    new = copy / "tests" / "cases"
    print(f"eco_case_changes: release cases {old}, copy cases {new}")
    if not new.is_dir():
        raise SystemExit(f"eco_case_changes: FAIL {new} is not a folder")
    model = load_model(copy)

    # every release case must stand in the copy, and the copy may add only the named cases
    problems = []
    released = case_names(old)
    copied = case_names(new)
    for name in sorted(released - copied):
        problems.append(f"case {name} is missing from the copy")
    for name in sorted(copied - released - set(args.added)):
        problems.append(f"case {name} is new in the copy, and not one of {', '.join(args.added)}")
    for name in args.added:
        if name in released:
            problems.append(f"case {name} is in the release already")
        elif name not in copied:
            problems.append(f"case {name} is missing from the copy")

    total = 0
    for name in sorted(released & copied):
        print(f"comparing {name}")
        total += compare_case(model, name, old, new, problems)
    for name in args.added:
        if name in copied and name not in released:
            check_added(model, name, new, problems)

    for problem in problems:
        print(f"eco_case_changes: FAIL {problem}")
    if problems:
        print(f"eco_case_changes: {len(problems)} problems, {total} beats changed")
        sys.exit(1)
    if total:
        print(f"eco_case_changes: {len(released)} cases compared, {total} beats changed, each a clipped nulling "
              f"update with no integrator saturation")
    else:
        print(f"eco_case_changes: {len(released)} cases compared, no beat changed")


if __name__ == "__main__":
    main()
