diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,7 +9,7 @@
 import sys
 import time
 
-from tcn_model import CTRL, DESC, WINDOW, TcnModel, rhe, sat
+from tcn_model import CLIP, CTRL, DESC, WINDOW, TcnModel, rhe, sat
 from tcn_network import (Layer, NetworkRun, calibrate, layer_statistics, load_writes, short_network,
                          speech, standard_network)
 
@@ -21,11 +21,13 @@
         model.reg_write(addr, data)
 
 
+# Output samples, and COUNT of the CLIP register after every hop
 def run(model, samples):
-    output = []
+    output, counts = [], []
     for i in range(0, len(samples), 16):
         output += model.run_hop(samples[i:i + 16])
-    return output
+        counts.append(model.reg_read(CLIP))
+    return output, counts
 
 
 def report(name, layers, samples):
@@ -53,13 +55,14 @@
     model = TcnModel()
     apply(model, writes)
     model.reg_write(CTRL, 1)
-    expect = run(model, samples)
+    expect, clip = run(model, samples)
 
     # Check against the tensor-level computation
-    frames = NetworkRun(layers, samples).outputs(WORKLOAD_HOPS)
-    if sum(frames, []) != expect:
+    direct = NetworkRun(layers, samples)
+    frames = direct.outputs(WORKLOAD_HOPS)
+    if sum(frames, []) != expect or direct.counts != clip:
         raise SystemExit("workload: descriptor model and network computation differ")
-    return dict(load=writes, pcm_in=samples, expect=expect)
+    return dict(load=writes, pcm_in=samples, expect=expect, clip=clip)
 
 
 def short(seed):
@@ -69,7 +72,8 @@
     model = TcnModel()
     apply(model, writes)
     model.reg_write(CTRL, 1)
-    return dict(load=writes, pcm_in=samples, expect=run(model, samples))
+    expect, clip = run(model, samples)
+    return dict(load=writes, pcm_in=samples, expect=expect, clip=clip)
 
 
 def reload(seed, last_old=7):
@@ -83,13 +87,13 @@
     model = TcnModel()
     apply(model, writes)
     model.reg_write(CTRL, 1)
-    expect = run(model, samples[:split])
+    expect, clip = run(model, samples[:split])
     model.reg_write(CTRL, 0)
     apply(model, writes2)
     model.reg_write(CTRL, 1)
-    expect2 = run(model, samples[split:])
-    return dict(load=writes, pcm_in=samples[:split], expect=expect,
-                load2=writes2, pcm_in2=samples[split:], expect2=expect2, event=last_old)
+    expect2, clip2 = run(model, samples[split:])
+    return dict(load=writes, pcm_in=samples[:split], expect=expect, clip=clip,
+                load2=writes2, pcm_in2=samples[split:], expect2=expect2, clip2=clip2, event=last_old)
 
 
 def reset(seed, last_before=7):
@@ -102,12 +106,12 @@
     model = TcnModel()
     apply(model, writes)
     model.reg_write(CTRL, 1)
-    expect = run(model, samples[:split])
+    expect, clip = run(model, samples[:split])
     model.core_reset()
     model.reg_write(CTRL, 1)
-    expect2 = run(model, samples[split:])
-    return dict(load=writes, pcm_in=samples[:split], expect=expect,
-                pcm_in2=samples[split:], expect2=expect2, event=last_before)
+    expect2, clip2 = run(model, samples[split:])
+    return dict(load=writes, pcm_in=samples[:split], expect=expect, clip=clip,
+                pcm_in2=samples[split:], expect2=expect2, clip2=clip2, event=last_before)
 
 
 ARITH_HOPS = 24
@@ -355,19 +359,22 @@
     model = TcnModel()
     apply(model, writes)
     model.reg_write(CTRL, 1)
-    expect = run(model, samples)
+    expect, clip = run(model, samples)
 
     # Check against the tensor-level computation
     run_direct = NetworkRun(layers, samples)
-    overlap, frames = [0] * 16, []
+    overlap, frames, counts = [0] * 16, [], [0]
     for n in range(ARITH_HOPS):
         e0 = run_direct.apply("E0", run_direct.frame(n))
         o = run_direct.apply("OUT", e0[32:] + run_direct.apply("RES", e0[:32], e0[:32]))
-        frames += [sat(o[i] + overlap[i], 16) for i in range(16)]
+        sums = [o[i] + overlap[i] for i in range(16)]
+        frames += [sat(v, 16) for v in sums]
+        counts.append((counts[-1] + sum(1 for v in sums if not -32768 <= v <= 32767)) & 0xFFFF)
         overlap = o[16:]
-    if frames != expect:
+    if frames != expect or counts[1:] != clip:
         raise SystemExit("arith: descriptor model and network computation differ")
-    return dict(load=writes, pcm_in=samples, expect=expect)
+    print(f"  {clip[-1]} clipped output samples")
+    return dict(load=writes, pcm_in=samples, expect=expect, clip=clip)
 
 
 # Layers at the first, a middle and the last entry, with a skip path through S
@@ -403,10 +410,10 @@
     model = TcnModel()
     apply(model, writes)
     model.reg_write(CTRL, 1)
-    expect = run(model, samples[:split])
+    expect, clip = run(model, samples[:split])
     model.core_reset()
     model.reg_write(CTRL, 1)
-    expect2 = run(model, samples[split:])
+    expect2, clip2 = run(model, samples[split:])
 
     # Check that each bit of the skip base shows in the output
     entry = SPREAD_ENTRIES[1]
@@ -415,14 +422,147 @@
         apply(moved, writes)
         moved.reg_write(DESC + 4 * entry + 3, moved.reg_read(DESC + 4 * entry + 3) ^ (1 << (18 + bit)))
         moved.reg_write(CTRL, 1)
-        if run(moved, samples[:split]) == expect:
+        if run(moved, samples[:split])[0] == expect:
             raise SystemExit(f"spread: skip base bit {bit} of entry {entry} does not change the output")
-    return dict(load=writes, pcm_in=samples[:split], expect=expect,
-                pcm_in2=samples[split:], expect2=expect2, event=last_before)
+    return dict(load=writes, pcm_in=samples[:split], expect=expect, clip=clip,
+                pcm_in2=samples[split:], expect2=expect2, clip2=clip2, event=last_before)
+
+
+# Window layer that is also the WIDE layer, the shortest hop that gives a frame
+CLIP_HOPS = 48
+CLIP_WRAP = 1 << 16
+CLIP_PAST_WRAP = 400
+CLIP_LEVELS = (("full", 3), ("big", 3), ("mid", 4), ("small", 2), ("random", 2))
+
+
+def clip_network(rng):
+    layer = Layer("OUT", dict(window=1, wide=1), 32, 32)
+    layer.randomize(rng)
+
+    # Drive output i and overlap value 16+i from sample i, with a little of the previous hop
+    gains = [1] * 16 + [rng.choice((1, 1, 1, -1)) for _ in range(16)]
+    for l in range(32):
+        i = l % 16
+        sign = rng.choice((-1, 1))
+        layer.weights[l] = [0] * 32
+        layer.weights[l][16 + i] = 127 * sign
+        for tap in rng.sample(range(16), 3):
+            layer.weights[l][tap] = rng.choice((-1, 1))
+
+        # Saturate output i from half scale and overlap value 16+i from 0.7 of full scale
+        peak = sat(rhe(32767 * WINDOW[16 + i], 23), 8)
+        target = 32767 / (127 * (0.5 if l < 16 else 0.7) * peak)
+        shift = max(0, min(31, int(math.floor(math.log2(32767 / target)))))
+        layer.shift_base = 0
+        layer.offsets[l] = shift
+        layer.scales[l] = sign * gains[l] * max(1, min(32767, round(target * (1 << shift))))
+    return [layer], gains
+
+
+def clip_level(rng, kind, sign):
+    if kind == "full":
+        return 32767 if sign > 0 else -32768
+    if kind == "big":
+        return sign * rng.randrange(26000, 32768)
+    if kind == "mid":
+        return sign * rng.randrange(9000, 16000)
+    if kind == "small":
+        return sign * rng.randrange(0, 3000)
+    return rng.randrange(-32768, 32768)
+
+
+# Hops of whole-frame patterns, then hops that mix levels sample by sample
+def clip_samples(rng, hops):
+    up, down, silent = [1] * 16, [-1] * 16, [0] * 16
+    even_odd = [(-1, 1)[i & 1] for i in range(16)]
+    patterns = [up, up, down, down, [-v for v in even_odd], up, silent, silent, down, up, even_odd, silent]
+    samples = []
+    for n in range(hops):
+        if n < len(patterns):
+            samples += [clip_level(rng, "full", v) if v else 0 for v in patterns[n]]
+            continue
+        kinds = [k for k, weight in CLIP_LEVELS for _ in range(weight)]
+        samples += [clip_level(rng, rng.choice(kinds), rng.choice((-1, 1))) for _ in range(16)]
+    return samples
+
+
+# Near full scale with signs that make almost every output sum clip, until COUNT wraps
+def clip_wrap(rng, gains, model):
+    signs = [rng.choice((-1, 1)) for _ in range(16)]
+    samples, expect, counts = [], [], []
+    total = model.reg_read(CLIP)
+    while total < CLIP_WRAP + CLIP_PAST_WRAP:
+        for i in range(16):
+            signs[i] *= gains[16 + i]
+            if rng.random() < 0.03:
+                signs[i] = -signs[i]
+        hop = [clip_level(rng, "big", v) for v in signs]
+        before = model.reg_read(CLIP)
+        output, count = run(model, hop)
+        samples += hop
+        expect += output
+        counts += count
+        total += (count[0] - before) & 0xFFFF
+    return samples, expect, counts
+
+
+def clip_statistics(layers, samples, hops):
+    run_direct = NetworkRun(layers, samples)
+    overlap = [0] * 16
+    pairs = dict(both=0, even=0, odd=0, neither=0)
+    with_first, with_overlap, exact_limit = 0, 0, 0
+    for n in range(hops):
+        o = run_direct.apply("OUT", run_direct.frame(n))
+        sums = [o[i] + overlap[i] for i in range(16)]
+        for k in range(8):
+            flags = [sums[2 * k + j] != sat(sums[2 * k + j], 16) for j in (0, 1)]
+            pairs[("neither", "even", "odd", "both")[flags[0] + 2 * flags[1]]] += 1
+
+        # Second-half values that overflow when added to the first half or the overlap, with no clip counted
+        for i in range(16):
+            if sums[i] == sat(sums[i], 16):
+                with_first += o[16 + i] + o[i] != sat(o[16 + i] + o[i], 16)
+                with_overlap += o[16 + i] + overlap[i] != sat(o[16 + i] + overlap[i], 16)
+        exact_limit += sum(1 for v in sums if v in (32767, -32768))
+        overlap = o[16:]
+    return pairs, with_first, with_overlap, exact_limit
+
+
+def clip(seed):
+    rng = random.Random(seed)
+    layers, gains = clip_network(rng)
+    samples = clip_samples(rng, CLIP_HOPS)
+    writes = load_writes(layers, rng)
+    model = TcnModel()
+    apply(model, writes)
+    model.reg_write(CTRL, 1)
+    expect, clip_counts = run(model, samples)
+    pairs, with_first, with_overlap, exact_limit = clip_statistics(layers, samples, CLIP_HOPS)
+    print(f"clip: {clip_counts[-1]} clipped output samples in {CLIP_HOPS} hops")
+    print(f"  output pairs: both clipped {pairs['both']}, even only {pairs['even']}, odd only {pairs['odd']}, "
+          f"neither {pairs['neither']}")
+    print(f"  unclipped samples whose o[16+i] overflows with o[i] {with_first}, with v[i] {with_overlap}")
+    print(f"  sums exactly at -32768 or 32767: {exact_limit}")
+    if min(pairs.values()) < 8 or min(with_first, with_overlap, exact_limit) < 16:
+        raise SystemExit("clip: the case lacks a clipping pattern that it must hold")
+
+    # Continue the stream until COUNT wraps
+    samples2, expect2, clip2 = clip_wrap(rng, gains, model)
+    wrap_hop = next(h for h in range(1, len(clip2)) if clip2[h] < clip2[h - 1])
+
+    # Check both phases against the tensor-level computation
+    run_direct = NetworkRun(layers, samples + samples2)
+    frames = run_direct.outputs(CLIP_HOPS + len(clip2), lambda n: run_direct.apply("OUT", run_direct.frame(n)))
+    if sum(frames, []) != expect + expect2 or run_direct.counts != clip_counts + clip2:
+        raise SystemExit("clip: descriptor model and network computation differ")
+    print(f"clip: COUNT wraps in hop {CLIP_HOPS + wrap_hop}, and phase two of {len(clip2)} hops ends at "
+          f"COUNT {clip2[-1]}")
+    return dict(load=writes, pcm_in=samples, expect=expect, clip=clip_counts,
+                pcm_in2=samples2, expect2=expect2, clip2=clip2, event=CLIP_HOPS - 1)
 
 
 CASES = (("workload", workload, 1), ("short", short, 2), ("reload", reload, 3), ("reset", reset, 5),
-         ("arith", arith, 7), ("spread", spread, 11))
+         ("arith", arith, 7), ("spread", spread, 11), ("clip", clip, 13))
 
 
 def write_lines(path, lines):
@@ -440,7 +580,7 @@
     for key in ("load", "load2"):
         if case.get(key):
             write_lines(os.path.join(directory, f"{key}.hex"), [f"{a:04x}{d:08x}" for a, d in case[key]])
-    for key in ("pcm_in", "expect", "pcm_in2", "expect2"):
+    for key in ("pcm_in", "expect", "clip", "pcm_in2", "expect2", "clip2"):
         if case.get(key):
             write_lines(os.path.join(directory, f"{key}.hex"), [f"{v & 0xFFFF:04x}" for v in case[key]])
     print(f"wrote {directory}: load {counts[0]}, pcm_in {counts[1]}, expect {counts[2]}, "
diff -ruN a/model/tcn_model.py b/model/tcn_model.py
--- a/model/tcn_model.py
+++ b/model/tcn_model.py
@@ -4,11 +4,13 @@
 
 ROWS = 1536
 ENTRIES = 16
+REVISION = 1
 
 CTRL = 0x0000
 STATUS = 0x0001
 HOP_COUNT = 0x0002
 INFO = 0x0003
+CLIP = 0x0004
 DESC = 0x0100
 PARAM = 0x2000
 WEIGHT = 0x4000
@@ -77,6 +79,10 @@
     return max(-top - 1, min(top, v))
 
 
+def clip_count(sums):
+    return sum(1 for v in sums if v != sat(v, 16))
+
+
 def signed(v, bits):
     v &= (1 << bits) - 1
     return v - (1 << bits) if v >> (bits - 1) else v
@@ -140,6 +146,7 @@
         self.older = [[0] * 16, [0] * 16]
         self.newer = [[0] * 16, [0] * 16]
         self.overlap = [0] * 16
+        self.clipped = 0
         for mem in (MEM_C0, MEM_C1, MEM_C2):
             self.memories[mem] = [0] * 256
         self.memories[MEM_S][SKIP_WORDS:] = [0] * (256 - SKIP_WORDS)
@@ -177,7 +184,9 @@
         if addr == HOP_COUNT:
             return self.hop & 0xFFFFFFFF
         if addr == INFO:
-            return self.lanes | ENTRIES << 8
+            return self.lanes | ENTRIES << 8 | REVISION << 16
+        if addr == CLIP:
+            return self.clipped
         if config == "desc":
             return self.descriptors[(addr >> 2) & 15][addr & 3]
         if config and not self.idle(running):
@@ -230,9 +239,11 @@
         if len(frames) != 1:
             raise ConfigError(f"hop {n} ran {len(frames)} WIDE groups, not one")
 
-        # Overlap-add
+        # Overlap-add, counting the output sums that saturate
         o = frames[0]
-        output = [sat(o[i] + self.overlap[i], 16) for i in range(16)]
+        sums = [o[i] + self.overlap[i] for i in range(16)]
+        output = [sat(v, 16) for v in sums]
+        self.clipped = (self.clipped + clip_count(sums)) & 0xFFFF
         self.overlap = o[16:]
         self.hop += 1
         return output
diff -ruN a/model/tcn_network.py b/model/tcn_network.py
--- a/model/tcn_network.py
+++ b/model/tcn_network.py
@@ -281,11 +281,16 @@
         s = n - 3
         return self.apply("OUT", self.d1(s >> 1, s & 1))
 
-    def outputs(self, hops):
+    # Output frames, and the clip count after every hop in self.counts
+    def outputs(self, hops, out=None):
         frames, overlap = [], [0] * 16
+        self.counts, count = [], 0
         for n in range(hops):
-            o = self.out(n)
-            frames.append([sat(o[i] + overlap[i], 16) for i in range(16)])
+            o = (out or self.out)(n)
+            sums = [o[i] + overlap[i] for i in range(16)]
+            frames.append([sat(v, 16) for v in sums])
+            count = (count + sum(1 for v in sums if v != sat(v, 16))) & 0xFFFF
+            self.counts.append(count)
             overlap = o[16:]
         return frames
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,8 +6,8 @@
 import sys
 from fractions import Fraction
 
-from tcn_model import (CTRL, DESC, HOP_COUNT, INFO, MEM_C2, MEM_S, PARAM, STATUS, WEIGHT, WINDOW,
-                       TcnModel, decode, encode, requantize, rhe, window_bytes)
+from tcn_model import (CLIP, CTRL, DESC, HOP_COUNT, INFO, MEM_C2, MEM_S, PARAM, STATUS, WEIGHT, WINDOW,
+                       TcnModel, clip_count, decode, encode, requantize, rhe, window_bytes)
 from tcn_network import NetworkRun, calibrate, load_writes, speech, standard_network
 
 failures = []
@@ -98,7 +98,8 @@
     model.reg_write(PARAM + 6, 0, running=True)
     check("write refused while a hop runs",
           model.reg_read(STATUS, running=True) == 0xA and model.reg_read(PARAM + 6) == 0x12345678)
-    check("INFO and unmapped addresses", model.reg_read(INFO) == 0x1020 and model.reg_read(0x0004) == 0
+    check("INFO with REVISION 1, CLIP and unmapped addresses",
+          model.reg_read(INFO) == 0x11020 and model.reg_read(CLIP) == 0 and model.reg_read(0x0005) == 0
           and model.reg_read(PARAM + 384) == 0 and model.reg_read(0x7000) == 0)
 
     # Keep configuration across a core reset
@@ -114,6 +115,38 @@
           and model.reg_read(WEIGHT + 8 * 700 + 3) == 0xA5B6C7D8 and model.reg_read(DESC + 22) == 0x555)
 
 
+# One WIDE window layer that copies sample l % 16 to output l at full gain
+def test_clip():
+    check("clip count of sums at and beyond the INT16 limits",
+          clip_count([32767, -32768, 32768, -32769, 0, 65534, -65536, 1]) == 4)
+    model = TcnModel()
+    model.reg_write(DESC, encode(dict(valid=1, wide=1, window=1))[0])
+    for tap in range(16, 32):
+        for word in range(8):
+            value = sum(127 << (8 * (l % 4)) for l in (tap - 16, tap) if l // 4 == word)
+            model.reg_write(WEIGHT + 8 * tap + word, value)
+    for c in range(0, 32, 2):
+        model.reg_write(PARAM + c // 2, 0x7FFF7FFF)
+    model.reg_write(CTRL, 1)
+
+    # Sums 32767 and -32768 are in range, and every sum beyond them counts
+    counts, frames = [], []
+    for hop in ([32767] * 16, [32767] * 16, [-32768] * 16, [-32768] * 16, [32767, -32768] * 8, [0] * 16):
+        frames.append(model.run_hop(hop))
+        counts.append(model.reg_read(CLIP))
+    check("COUNT after full-scale hops of each sign, a mixed hop and silence", counts == [0, 16, 16, 32, 40, 40],
+          str(counts))
+    check("clipped sums saturate", frames[1] == [32767] * 16 and frames[4] == [-1, -32768] * 8, str(frames[4]))
+    model.reg_write(CLIP, 0xFFFFFFFF)
+    check("write to CLIP has no effect", model.reg_read(CLIP) == 40)
+    model.clipped = 0xFFF8
+    model.run_hop([32767] * 16)
+    model.run_hop([32767] * 16)
+    check("COUNT wraps modulo 65536", model.reg_read(CLIP) == 8, str(model.reg_read(CLIP)))
+    model.core_reset()
+    check("core reset clears COUNT", model.reg_read(CLIP) == 0)
+
+
 def corrupt(model, kind):
     if kind == "weight":
         addr = WEIGHT + 8 * 730 + 2
@@ -164,6 +197,8 @@
     test_window()
     print("registers")
     test_registers()
+    print("clip counter")
+    test_clip()
     print("network equivalence")
     test_network(11, 160, args.corrupt)
     test_network(12, 48, args.corrupt)
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -14,9 +14,11 @@
 load.hex       register writes, 16-bit address then 32-bit data (12 digits)
 pcm_in.hex     input samples, a whole number of hops (4 digits)
 expect.hex     the 16 output samples of every hop, in order (4 digits)
+clip.hex       ``CLIP.COUNT`` after every hop (4 digits)
 load2.hex      register writes of the second phase
 pcm_in2.hex    input samples of the second phase
 expect2.hex    output samples of the second phase
+clip2.hex      ``CLIP.COUNT`` after every hop of the second phase
 =============  ==============================================================
 
 =====  ====================================================================
@@ -66,6 +68,15 @@
             one hop later and the kernel-2 output of its own hop. Hops 0
             to ``K`` = 7, then a core reset alone and 8 hops from hop 0
             with no reload. Load of 1,416 writes.
+clip        One ``WIDE`` window layer, the shortest hop (32 taps, 64 MAC
+            cycles with 16 lanes). Output ``i`` follows sample ``i`` of the
+            hop and saturates from half scale, and value ``16+i`` follows
+            it from 0.7 of full scale with a sign drawn per channel. Phase
+            one holds hops 0 to ``K`` = 47, whole-frame patterns first and
+            then levels mixed sample by sample. Phase two continues the
+            stream with no event, near full scale with signs that make
+            almost every sum clip, until ``COUNT`` has wrapped and passed
+            400. Load of 344 writes.
 ==========  ===============================================================
 
 The ``arith`` case exercises the requantizers and the window conversion at
@@ -89,6 +100,13 @@
 The generator prints the fractions of saturated, zero and exact-tie results of
 every layer, and the number of shifts on each requantizer that gave a tie.
 
+For phase one of the ``clip`` case the generator counts the output pairs in
+which both samples, only the even one, only the odd one or neither clips,
+the unclipped samples whose value ``o[16+i]`` would overflow when added to
+``o[i]`` or to ``v[i]``, and the sums that land exactly on -32768 or 32767.
+It fails unless each pair class occurs at least 8 times and each of the
+others at least 16 times.
+
 The ``spread`` case leaves entries 1 to 6 and 8 to 14 spare, and the
 generator checks that inverting any bit of entry 7's ``SKIP_BASE`` changes the
 output of phase one.
