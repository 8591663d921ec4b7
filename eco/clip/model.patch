diff -ruN a/model/cnp_model.py b/model/cnp_model.py
--- a/model/cnp_model.py
+++ b/model/cnp_model.py
@@ -217,10 +217,12 @@
     overflow: bool
     slot: int
     lane: int
+    null_clip: bool = False
 
     @property
     def tdata(self):
-        return (int(self.overflow) << 39 | int(self.frame_flag) << 38
+        flag = self.overflow or self.null_clip
+        return (int(flag) << 39 | int(self.frame_flag) << 38
                 | to_unsigned(self.q, 16) << 22 | to_unsigned(self.i, 16) << 6 | self.channel)
 
 
@@ -316,9 +318,9 @@
                 # dump and nulling
                 word.phase = synthesis
                 if (channel & 15) == sample:
-                    beats.append(Beat(channel, sum_i, sum_q, channel == 0, overflow, slot, lane))
                     if overflow and not (clip_i or clip_q):
                         events.append(("overflow_recovered", channel))
+                    clip_ni = clip_nq = False
                     if control.null_enable:
                         nuller_i, clip_ni = saturate(word.nuller_i + (sum_i >> control.loop_gain), 16)
                         nuller_q, clip_nq = saturate(word.nuller_q + (sum_q >> control.loop_gain), 16)
@@ -328,6 +330,11 @@
                             events.append(("nuller_saturated", channel, "q", 1 if nuller_q > 0 else -1))
                         word.nuller_i = nuller_i
                         word.nuller_q = nuller_q
+
+                    # A clipped update shows in this beat alone. A merged write below replaces
+                    # the amplitude, but the clip was taken from the amplitude read.
+                    beats.append(Beat(channel, sum_i, sum_q, channel == 0, overflow, slot, lane,
+                                      clip_ni or clip_nq))
                     word.integrator_i = 0
                     word.integrator_q = 0
                     self.overflow[channel] = False
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,6 +8,7 @@
 import re
 import sys
 import time
+from collections import namedtuple
 
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 
@@ -18,7 +19,7 @@
 from cnp_plant import SAMPLE_RATE_HZ, Plant, increment_for
 
 ROOT = pathlib.Path(__file__).resolve().parent.parent
-CASES = ("workload", "nulling", "saturation", "stall")
+CASES = ("workload", "nulling", "saturation", "stall", "clip")
 DEFAULT_SEED = 1
 
 # ring frame spacing in core cycles
@@ -402,7 +403,150 @@
     return result
 
 
-GENERATORS = {"workload": workload, "nulling": nulling, "saturation": saturation, "stall": stall}
+# Clip roles of lane 0. Each channel holds its phase with a zero increment, so that the
+# positive ADC samples of the case drive the dumps of the named fields to the role's sign.
+# Lane 1 takes the same roles 11 slots on.
+ClipRole = namedtuple("ClipRole", "slot phase fields sign nuller_i nuller_q")
+CLIP_ROLES = (
+    ClipRole(5, 0, "i", 1, 0x7FFF, 0x0000),
+    ClipRole(22, 2 << 21, "q", 1, 0x7FFF, 0x7FFF),
+    ClipRole(9, 1 << 21, "iq", 1, 0x7FFF, 0x7FFF),
+    ClipRole(27, 4 << 21, "i", -1, 0x8000, 0x0000),
+    ClipRole(12, 6 << 21, "q", -1, 0x8000, 0x8000),
+    ClipRole(30, 5 << 21, "iq", -1, 0x8000, 0x8000),
+)
+CLIP_FRAMES = 32
+CLIP_SPIKE = 16
+
+
+def clip_channels():
+    channels = {}
+    for role in CLIP_ROLES:
+        channels[role.slot] = role
+        channels[SLOTS + (role.slot + 11) % SLOTS] = role
+    return channels
+
+
+def clip(builder):
+    rng = builder.random
+    roles = clip_channels()
+    edges = []
+    runs = []
+
+    # Every run repeats one ADC pattern of 32 frames, so that each channel dumps once before
+    # the full-scale sample and once after it, and runs with the same writes dump the same.
+    pattern = [rng.randint(400, 480) for _ in range(CLIP_FRAMES)]
+    pattern[CLIP_SPIKE] = 0x1FFF
+
+    def pause(writes):
+        builder.ring_cursor = edges[-1] + 60
+        return builder.load(writes) + GUARD + 16
+
+    def run(name, control, first, merges=()):
+        start = len(edges)
+        for index in range(CLIP_FRAMES):
+            edges.append(first + FRAME_CYCLES * index)
+            builder.strobe(edges[-1], pattern[index])
+        runs.append((name, control, start))
+        for channel, field_code, data in merges:
+            dump = next(index for index in range(start, start + CLIP_FRAMES) if index % 16 == channel % 16)
+            if builder.write_in_frame(edges, dump, channel, field_code, data) != dump:
+                raise SystemExit(f"clip: the write to channel {channel} missed its dump in frame {dump}")
+
+    # set the phases in one frame
+    last = builder.load([(INCREMENT << 6 | channel, role.phase) for channel, role in roles.items() if role.phase])
+    edges.append(last + GUARD + 16)
+    builder.strobe(edges[-1], 0)
+
+    # gain 15 from the written amplitudes
+    writes = [(INCREMENT << 6 | channel, 0) for channel, role in roles.items() if role.phase]
+    for channel, role in roles.items():
+        writes += [(NULLER_I << 6 | channel, role.nuller_i), (NULLER_Q << 6 | channel, role.nuller_q)]
+    control = Control(True, 15, 0)
+    run("gain 15", control, pause(writes + [(ADDR_CONTROL, control.register)]))
+
+    # gain 0 from amplitudes inside full scale, with a write merged at a clipping dump
+    amplitudes = []
+    for channel, role in roles.items():
+        limit = 0x7FFF if role.sign > 0 else -0x8000
+        values = []
+        for field in "iq":
+            if field in role.fields:
+                values.append(limit - role.sign * rng.randint(1000, 8000))
+            else:
+                values.append(rng.randint(-0x3000, 0x3000))
+        amplitudes += [(NULLER_I << 6 | channel, values[0] & 0xFFFF), (NULLER_Q << 6 | channel, values[1] & 0xFFFF)]
+    # channel 5 clips nuller I above, channel 41 both amplitudes below
+    merges = [(5, NULLER_I, rng.randint(0x0100, 0x3FFF)), (41, NULLER_Q, -rng.randint(0x0100, 0x3FFF) & 0xFFFF)]
+    control = Control(True, 0, 0)
+    run("gain 0", control, pause(amplitudes + [(ADDR_CONTROL, control.register)]), merges)
+
+    # gain 14 from full scale
+    control = Control(True, 14, 0)
+    run("gain 14", control, pause([(ADDR_CONTROL, control.register)]))
+
+    # repeat gain 0 with nulling disabled
+    control = Control(False, 0, 0)
+    run("nulling disabled", control, pause(amplitudes + [(ADDR_CONTROL, control.register)]), merges)
+
+    result = builder.finish(edges[-1] + 60)
+    builder.notes += check_clips(result, runs, roles)
+    return result
+
+
+def check_clips(result, runs, roles):
+    """Fail unless the model clips exactly as the roles ask; return the counts as notes."""
+    transferred = {id(beat) for _, beat in result.transfers}
+    clips = {}
+    requested = 0
+    alone = 0
+    for name, control, start in runs:
+        for index in range(start, start + CLIP_FRAMES):
+            frame = result.frames[index]
+            seen = {event[1:] for event in frame.events if event[0] == "nuller_saturated"}
+            for channel, field, sign in seen:
+                key = (channel // SLOTS, field, sign)
+                clips[key] = clips.get(key, 0) + 1
+            for beat in frame.beats:
+                if id(beat) not in transferred:
+                    raise SystemExit(f"clip: the beat of channel {beat.channel} in frame {index} was lost")
+                alone += beat.null_clip and not beat.overflow
+                role = roles.get(beat.channel)
+                if role is None:
+                    continue
+
+                # at gain 15 the correction is 0 or -1, so no positive clip
+                wanted = set()
+                if control.null_enable and (role.sign < 0 or control.loop_gain < 15):
+                    wanted = {(beat.channel, field, role.sign) for field in role.fields}
+                got = {item for item in seen if item[0] == beat.channel}
+                flag = beat.tdata >> 39
+                if got != wanted or beat.null_clip != bool(wanted) or flag != (beat.overflow or bool(wanted)):
+                    raise SystemExit(f"clip: {name}, frame {index}, channel {beat.channel}: expected clips "
+                                     f"{sorted(wanted)}, the model gives {sorted(got)} and bit 39 {flag}")
+                if beat.overflow != (index - start >= CLIP_SPIKE):
+                    raise SystemExit(f"clip: {name}, frame {index}, channel {beat.channel}: "
+                                     f"integrator flag {beat.overflow}")
+                requested += len(wanted)
+
+    # compare the disabled run with the gain 0 run
+    starts = {name: start for name, _, start in runs}
+    enabled = [beat for frame in result.frames[starts["gain 0"]:starts["gain 0"] + CLIP_FRAMES] for beat in frame.beats]
+    disabled = [beat for frame in result.frames[starts["nulling disabled"]:] for beat in frame.beats]
+    dumps = [[(beat.channel, beat.i, beat.q, beat.overflow) for beat in beats] for beats in (enabled, disabled)]
+    if dumps[0] != dumps[1] or any(beat.null_clip for beat in disabled):
+        raise SystemExit("clip: the run with nulling disabled differs from the gain 0 run or reports a clip")
+
+    notes = [f"{requested} requested clips reached on {len(roles)} channels, {alone} beats flagged by a clip alone"]
+    for lane in range(2):
+        counts = ", ".join(f"{field.upper()}{'+' if sign > 0 else '-'} {clips.get((lane, field, sign), 0)}"
+                           for field in "iq" for sign in (1, -1))
+        notes.append(f"lane {lane} clips: {counts}")
+    notes.append(f"nulling disabled: {sum(beat.null_clip for beat in enabled)} dumps that clipped at gain 0, none reported")
+    return notes
+
+
+GENERATORS = {"workload": workload, "nulling": nulling, "saturation": saturation, "stall": stall, "clip": clip}
 
 
 # output files
