diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -81,6 +81,9 @@
                         dump, early and late strobes, direct writes between runs
 ``stall``       1993    ``tready`` held low until beats are lost, including a cycle in
                         which only lane 0's beat fits, then STATUS read and cleared
+``clip``        11273   six channels in each lane whose nulling updates clip nuller I,
+                        Q or both, in runs of 32 frames at loop gains 15, 0 and 14,
+                        then the gain 0 run again with nulling disabled
 ==============  ======  ==============================================================
 
 In the nulling case the 64 channels share seven tones, nine or ten channels
@@ -90,3 +93,15 @@
 combined gain of a tone's channels near one. With seed 1 the largest ADC sample
 falls from 3086 in the first 32 frames to 9 in the last 32, against plant noise
 of 2 LSB, and the last DAC words and beats show it.
+
+In the clip case every channel holds a fixed phase with a zero increment. The twelve
+requested channels get theirs in one frame at the start, and the others stay at phase
+0, so the case's positive ADC samples give each field's dump a known sign. Every run
+repeats one pattern of 32 ADC samples with a full-scale sample in frame 16, so each
+channel dumps once without an integrator saturation and once with one. The amplitudes
+written for the gain 15 run are at full scale, because there the correction is 0 or -1
+and only a negative clip can happen. For the gain 0 runs they are written 1000 to 8000
+inside full scale, and one write in each lane is merged at a clipping dump. The other
+channels clip nuller I from the gain 0 run on. The generator stops unless the model
+clips exactly the requested fields of the twelve channels, and the case's comments
+give its count of clips per lane, field and sign.
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -166,6 +166,114 @@
     assert ("write_over_nulling", 3) in result.events
 
 
+# nuller clips in the beat
+def first_dump(channel, control, nuller_i=0, nuller_q=0, adc=0x0100, merges=()):
+    """Run frames from reset to the channel's first dump; return the core and its beat."""
+    core = model.Core(8)
+    core.write_field(channel, model.NULLER_I, nuller_i & 0xFFFF)
+    core.write_field(channel, model.NULLER_Q, nuller_q & 0xFFFF)
+    for _ in range(channel & 15):
+        core.run_frame(adc, control)
+    result = core.run_frame(adc, control, merges)
+    return core, next(beat for beat in result.beats if beat.channel == channel), result
+
+
+def bounded(value):
+    return -32768 <= value <= 32767
+
+
+@pytest.mark.parametrize("gain", [0, 1, 7, 14, 15])
+@pytest.mark.parametrize("adc", [0x0100, -0x0100, 0x1FFF, -0x2000])
+def test_clip_flag_follows_the_17_bit_sum(gain, adc):
+    control = model.Control(True, gain, 0)
+    _, probe, _ = first_dump(3, control, adc=adc)
+    correction_i = probe.i >> gain
+    correction_q = probe.q >> gain
+    checked = 0
+
+    # amplitudes that put each sum on either side of each limit
+    for offset_i in (-1, 0, 1):
+        for offset_q in (-1, 0, 1):
+            for limit in (32767, -32768):
+                nuller_i = limit - correction_i + offset_i
+                nuller_q = limit - correction_q + offset_q
+                if not (bounded(nuller_i) and bounded(nuller_q)):
+                    continue
+                core, beat, _ = first_dump(3, control, nuller_i, nuller_q, adc)
+                sum_i = nuller_i + correction_i
+                sum_q = nuller_q + correction_q
+                clipped = not bounded(sum_i) or not bounded(sum_q)
+                assert (beat.i, beat.q, beat.overflow) == (probe.i, probe.q, probe.overflow)
+                assert beat.null_clip == clipped, (nuller_i, nuller_q)
+                assert beat.tdata >> 39 == int(beat.overflow or clipped)
+                assert core.words[3].nuller_i == max(-32768, min(32767, sum_i))
+                assert core.words[3].nuller_q == max(-32768, min(32767, sum_q))
+                checked += 1
+    assert checked > 0
+    print(f"gain {gain}, ADC {adc}: dump {probe.i} {probe.q}, {checked} amplitudes")
+
+
+def test_gain_15_clips_only_below():
+    control = model.Control(True, 15, 0)
+    for adc in (0x1FFF, 0x0100, -0x0100, -0x2000):
+        _, beat, _ = first_dump(3, control, 0x7FFF, 0x7FFF, adc)
+        assert not beat.null_clip
+        _, beat, _ = first_dump(3, control, 0x8000, 0x8000, adc)
+        assert beat.null_clip == (adc < 0)
+
+
+def test_disabled_nulling_reports_no_clip():
+    enabled = model.Control(True, 0, 0)
+    disabled = model.Control(False, 0, 0)
+    _, clipped, _ = first_dump(3, enabled, 0x7FFF, 0x8000, 0x0100)
+    assert clipped.null_clip and not clipped.overflow and clipped.tdata >> 39 == 1
+    core, beat, result = first_dump(3, disabled, 0x7FFF, 0x8000, 0x0100)
+    assert (beat.i, beat.q) == (clipped.i, clipped.q)
+    assert not beat.null_clip and beat.tdata >> 39 == 0
+    assert (core.words[3].nuller_i, core.words[3].nuller_q) == (32767, -32768)
+    assert not [event for event in result.events if event[0] == "nuller_saturated"]
+
+    # an integrator saturation still sets the flag
+    _, beat, _ = first_dump(3, disabled, 0x7FFF, 0x7FFF, 0x1FFF)
+    assert beat.overflow and not beat.null_clip and beat.tdata >> 39 == 1
+
+
+def test_merged_write_keeps_the_clip_of_the_update():
+    control = model.Control(True, 0, 0)
+
+    # the written amplitude replaces a clipped update, and the flag stays
+    core, beat, result = first_dump(3, control, 0x7FFF, 0, 0x0100, merges=[(3, model.NULLER_I, 0x1234)])
+    assert beat.null_clip and not beat.overflow
+    assert ("write_over_nulling", 3) in result.events
+    assert core.words[3].nuller_i == 0x1234
+
+    # a full-scale write over an update that stays in range raises no flag
+    core, beat, _ = first_dump(3, control, 0, 0, 0x0100, merges=[(3, model.NULLER_Q, 0x7FFF)])
+    assert not beat.null_clip and beat.tdata >> 39 == 0
+    assert core.words[3].nuller_q == 0x7FFF
+
+
+def test_clip_is_reported_at_its_own_dump_only():
+    control = model.Control(True, 0, 0)
+    core = model.Core(8)
+    core.write_field(3, model.NULLER_I, 0x7FFF)
+    core.write_field(19, model.NULLER_I, 0x0100)
+    beats = {}
+    for index in range(20):
+        adc = 0x0100 if index < 4 else -0x0100
+        for beat in core.run_frame(adc, control).beats:
+            beats[(index, beat.channel)] = beat
+
+    # channel 3 clips at its first dump only, channel 19 of the same frame never
+    assert beats[(3, 3)].null_clip and beats[(3, 3)].tdata >> 39 == 1
+    assert not beats[(3, 19)].null_clip and beats[(3, 19)].tdata >> 39 == 0
+    assert not beats[(19, 3)].null_clip and beats[(19, 3)].tdata >> 39 == 0
+    assert not any(core.overflow)
+
+    # the frame flag keeps its meaning
+    assert beats[(0, 0)].frame_flag and not beats[(0, 0)].null_clip
+
+
 # nulling loop
 def tone_groups(core, carriers):
     for channel, carrier in sorted(carriers.items()):
@@ -325,6 +433,9 @@
     beat = model.Beat(0, -1, 0x1234, True, True, 0, 0)
     assert beat.tdata == (1 << 39) | (1 << 38) | (0x1234 << 22) | (0xFFFF << 6)
     assert model.unpack_beat(beat.tdata) == dict(overflow=1, frame_flag=1, q=0x1234, i=-1, channel=0)
+    assert model.Beat(5, 1, 2, False, False, 5, 0, True).tdata == (1 << 39) | (2 << 22) | (1 << 6) | 5
+    assert model.Beat(5, 1, 2, False, True, 5, 0, True).tdata == (1 << 39) | (2 << 22) | (1 << 6) | 5
+    assert model.Beat(5, 1, 2, False, False, 5, 0).tdata == (2 << 22) | (1 << 6) | 5
 
 
 # generator
