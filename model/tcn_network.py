# Blustery-TCN networks and stimulus

import math
import random

from tcn_model import (CTRL, DESC, DESC_MASKS, ENTRIES, PARAM, WEIGHT, WINDOW, TcnModel,
                       bytes_word, encode, requantize, rhe, sat)

DILATIONS = (1, 2, 4, 8)
TCN_NAMES = tuple(f"T{i}" for i in range(1, 9))


class Layer:
    def __init__(self, name, fields, inputs, outputs):
        self.name = name
        self.fields = dict(fields, valid=1)
        self.inputs = inputs
        self.outputs = outputs
        self.weights = [[0] * inputs for _ in range(outputs)]
        self.scales = [0] * self.param_channels()
        self.offsets = [0] * self.param_channels()
        self.spare_bits = [0] * self.param_channels()
        self.shift_base = 0

    def param_channels(self):
        return 32 * (self.fields.get("param_mask", 0) + 1)

    def shift(self, index):
        return max(0, min(31, self.shift_base + self.offsets[index]))

    def shift_byte(self, index):
        return self.shift(index) | self.spare_bits[index] << 5

    # Draw weights, scales and per-channel shift offsets
    def randomize(self, rng):
        self.weights = [[rng.randrange(-128, 128) for _ in range(self.inputs)]
                        for _ in range(self.outputs)]
        self.scales = [rng.choice((-1, 1, 1, 1)) * rng.randrange(4096, 32768) for _ in self.scales]
        self.offsets = [rng.choice((-1, 0, 0, 1)) for _ in self.offsets]
        self.spare_bits = [rng.randrange(8) for _ in self.spare_bits]

    def rows(self):
        first = 32 * self.fields.get("row_base", 0)
        for g in range(self.outputs // 32):
            for t in range(self.inputs):
                yield first + g * self.inputs + t, [self.weights[32 * g + l][t] for l in range(32)]


# Standard network of the specification
def standard_network(rng=None, relu_chance=0.5, residual_chance=0.75):
    layers = [
        Layer("E0", dict(groups=1, param_mask=1, window=1,
                         out_mem=2, out_base=0, out_step_words=1, out_slots=1), 32, 64),
        Layer("E1", dict(period=1, row_base=2, param_base=2,
                         in_mem=2, in_base=0, in_step_words=1, in_slots=1, kernel=1,
                         out_mem=2, out_base=16, out_slots=3,
                         skip_out=1, skip_out_base=4, skip_out_slots=1), 128, 32),
        Layer("E2", dict(period=2, row_base=6, param_base=3,
                         in_mem=2, in_base=16, in_slots=3, in_rate=1, kernel=3,
                         out_mem=0, out_base=0, out_slots=3, skip_out=1), 128, 32),
    ]

    # Two stacks of four dilated layers
    buffers = [(0, 0, 3), (0, 16, 7), (0, 48, 15), (0, 112, 31),
               (1, 0, 3), (1, 16, 7), (1, 48, 15), (1, 112, 31), (2, 32, 0)]
    for i, name in enumerate(TCN_NAMES):
        (in_mem, in_base, in_slots), (out_mem, out_base, out_slots) = buffers[i], buffers[i + 1]
        layers.append(Layer(name, dict(period=2, row_base=10 + 3 * i, param_base=4 + i,
                                       in_mem=in_mem, in_base=in_base, in_slots=in_slots,
                                       in_rate=2, kernel=2, dilation=i % 4,
                                       out_mem=out_mem, out_base=out_base, out_slots=out_slots),
                            96, 32))

    layers += [
        Layer("D2", dict(period=2, groups=1, row_base=34, param_base=12,
                         in_mem=2, in_base=32, skip_in=1,
                         out_mem=2, out_base=36, out_step_words=1), 64, 64),
        Layer("D1", dict(period=1, groups=3, row_base=38, param_base=13, param_mask=1,
                         in_mem=2, in_base=36, in_slots=1, in_rate=1, in_lag=1,
                         skip_in=1, skip_in_base=4, skip_in_slots=1, skip_in_rate=1, skip_in_lag=1,
                         out_mem=2, out_base=44, out_step_words=2), 64, 128),
        Layer("OUT", dict(row_base=46, param_base=15, wide=1,
                          in_mem=2, in_base=44, in_step_words=1, in_slots=1, in_lag=1), 64, 32),
    ]
    if rng:
        draw_flags(layers, rng, relu_chance, residual_chance)
    return layers


# Three-layer network with a short load
def short_network(rng=None):
    layers = [
        Layer("E0", dict(window=1, out_mem=2, out_base=0, out_slots=1), 32, 32),
        Layer("L1", dict(period=1, row_base=1, param_base=1,
                         in_mem=2, in_base=0, in_slots=1, kernel=1,
                         out_mem=0, out_base=248, out_slots=1), 64, 32),
        Layer("OUT", dict(row_base=3, param_base=2, wide=1,
                          in_mem=0, in_base=248, in_slots=1, in_rate=1, in_lag=1), 32, 32),
    ]
    if rng:
        layers[0].fields["relu"] = 1
        layers[1].fields["residual"] = 1
        for layer in layers:
            layer.randomize(rng)
    return layers


def draw_flags(layers, rng, relu_chance, residual_chance):
    for layer in layers:
        if layer.name != "OUT":
            layer.fields["relu"] = int(rng.random() < relu_chance)
        if layer.name in TCN_NAMES:
            layer.fields["residual"] = int(rng.random() < residual_chance)
        layer.randomize(rng)


# Register writes that load a network
def load_writes(layers, rng=None, spare_entries=True, descriptors=True, entries=None):
    writes = []

    # Descriptor table, reserved bits filled when a generator is given
    if descriptors:
        placed = dict(zip(entries or range(len(layers)), layers))
        for entry in range(ENTRIES if spare_entries else max(placed) + 1):
            if entry in placed:
                words = encode(placed[entry].fields)
            elif rng:
                words = [rng.getrandbits(32) & ~1] + [rng.getrandbits(32) for _ in range(3)]
            else:
                words = [0] * 4
            for w in range(4):
                noise = rng.getrandbits(32) & ~DESC_MASKS[w] if rng else 0
                writes.append((DESC + 4 * entry + w, words[w] | noise))

    # Parameter words, both halves
    scales, shifts = {}, {}
    for layer in layers:
        first = 32 * layer.fields.get("param_base", 0)
        for i in range(layer.param_channels()):
            channel = first + i
            scales.setdefault(channel >> 2, [0] * 4)[channel & 3] = layer.scales[i] & 0xFFFF
            shifts.setdefault(channel >> 3, [0] * 8)[channel & 7] = layer.shift_byte(i)
    words = {}
    for index, parts in scales.items():
        words[index] = sum(part << (16 * k) for k, part in enumerate(parts))
    for index, parts in shifts.items():
        words[128 + index] = sum(part << (8 * k) for k, part in enumerate(parts))
    halves = [(PARAM + 2 * index + half, (word >> (32 * half)) & 0xFFFFFFFF)
              for index, word in sorted(words.items()) for half in (0, 1)]
    if rng:
        rng.shuffle(halves)
    writes += halves

    # Weight rows in address order
    for row, values in sorted(r for layer in layers for r in layer.rows()):
        for w in range(8):
            writes.append((WEIGHT + 8 * row + w, bytes_word(values[4 * w:4 * w + 4])))
    return writes


# Register model run of a whole stream
def run_model(layers, samples, trace=None):
    model = TcnModel()
    for addr, data in load_writes(layers):
        model.reg_write(addr, data)
    model.trace = trace
    model.reg_write(CTRL, 1)
    return [model.run_hop(samples[i:i + 16]) for i in range(0, len(samples), 16)]


# Pick each layer's shift from the statistics of its accumulators
def calibrate(layers, samples, saturated_limit=0.01, wide_peak=16383):
    for index, layer in enumerate(layers):
        records = []
        first = 32 * layer.fields.get("param_base", 0)

        def trace(entry, channel, acc, residual, value):
            if entry == index:
                records.append((channel - first, acc, residual))

        run_model(layers, samples, trace)
        for base in range(32):
            layer.shift_base = base
            values = [requantize(acc, layer.scales[i], layer.shift(i), layer.fields.get("wide", 0),
                                 layer.fields.get("relu", 0), residual)
                      for i, acc, residual in records]
            if layer.fields.get("wide"):
                if max(abs(v) for v in values) <= wide_peak:
                    break
            elif saturated_fraction(values) <= saturated_limit:
                break


def saturated_fraction(values, bits=8):
    top = (1 << (bits - 1)) - 1
    return sum(1 for v in values if v >= top or v <= -top - 1) / max(1, len(values))


# Saturated and zero fractions of each layer's outputs
def layer_statistics(layers, samples):
    values = [[] for _ in layers]
    run_model(layers, samples, lambda entry, channel, acc, residual, value: values[entry].append(value))
    lines = []
    for layer, outputs in zip(layers, values):
        bits = 16 if layer.fields.get("wide") else 8
        zero = sum(1 for v in outputs if v == 0) / max(1, len(outputs))
        rms = math.sqrt(sum(v * v for v in outputs) / max(1, len(outputs)))
        lines.append(f"{layer.name:4s} shift {layer.shift_base:2d} relu {layer.fields.get('relu', 0)} "
                     f"residual {layer.fields.get('residual', 0)} outputs {len(outputs):5d} "
                     f"saturated {saturated_fraction(outputs, bits):6.1%} zero {zero:6.1%} rms {rms:8.1f}")
    return lines


# Standard network from its tensors, without the memories
class NetworkRun:
    def __init__(self, layers, samples):
        self.layer = {layer.name: layer for layer in layers}
        self.samples = samples
        self.memo = {}

    def step(self, name, index, compute):
        if index < 0:
            return None
        key = (name, index)
        if key not in self.memo:
            self.memo[key] = compute(index)
        return self.memo[key]

    def apply(self, name, inputs, newest=None):
        layer = self.layer[name]
        wide = layer.fields.get("wide", 0)
        results = []
        for c, weights in enumerate(layer.weights):
            acc = sum(w * x for w, x in zip(weights, inputs))
            p = c % len(layer.scales)
            residual = newest[c] if layer.fields.get("residual") else None
            results.append(requantize(acc, layer.scales[p], layer.shift(p), wide,
                                      layer.fields.get("relu", 0), residual))
        return results

    @staticmethod
    def zeros(count, tensor):
        return [0] * count if tensor is None else tensor

    # Window of hop n over the previous and current samples
    def frame(self, n):
        x = [0] * 16 if n == 0 else self.samples[16 * (n - 1):16 * n]
        x = x + self.samples[16 * n:16 * n + 16]
        return [sat(rhe(x[j] * WINDOW[j], 23), 8) for j in range(32)]

    def e0(self, n):
        return self.zeros(64, self.step("E0", n, lambda n: self.apply("E0", self.frame(n))))

    def e1(self, k):
        return self.zeros(32, self.step("E1", k, lambda k: self.apply("E1", self.e0(2 * k) + self.e0(2 * k + 1))))

    def e2(self, m):
        def compute(m):
            return self.apply("E2", sum((self.e1(2 * m - 2 + j) for j in range(4)), []))
        return self.zeros(32, self.step("E2", m, compute))

    def tcn(self, i, m):
        source = self.e2 if i == 0 else lambda s: self.tcn(i - 1, s)
        d = DILATIONS[i % 4]

        def compute(m):
            return self.apply(TCN_NAMES[i], source(m - 2 * d) + source(m - d) + source(m), source(m))
        return self.zeros(32, self.step(TCN_NAMES[i], m, compute))

    # Phase p of D2 step m
    def d2(self, m, p):
        out = self.step("D2", m, lambda m: self.apply("D2", self.e2(m) + self.tcn(7, m)))
        return self.zeros(64, out)[32 * p:32 * p + 32]

    # D1 step k pairs E1 step k with D2 phase k mod 2 of step k // 2
    def d1(self, k, q):
        out = self.step("D1", k, lambda k: self.apply("D1", self.e1(k) + self.d2(k >> 1, k & 1)))
        return self.zeros(128, out)[64 * q:64 * q + 64]

    def out(self, n):
        s = n - 3
        return self.apply("OUT", self.d1(s >> 1, s & 1))

    # Output frames, and the clip count after every hop in self.counts
    def outputs(self, hops, out=None):
        frames, overlap = [], [0] * 16
        self.counts, count = [], 0
        for n in range(hops):
            o = (out or self.out)(n)
            sums = [o[i] + overlap[i] for i in range(16)]
            frames.append([sat(v, 16) for v in sums])
            count = (count + sum(1 for v in sums if v != sat(v, 16))) & 0xFFFF
            self.counts.append(count)
            overlap = o[16:]
        return frames


# Speech-like stimulus with voiced, unvoiced and silent segments
def speech(rng, hops, peak=16384, rate=16000):
    signal = []
    kinds = ["silence", "voiced", "unvoiced", "voiced"]
    while len(signal) < 16 * hops:
        kind = kinds[0] if not signal else rng.choice(kinds[1:] + ["voiced", "silence"])
        length = 16 * (rng.randrange(1, 3) if kind == "silence" else rng.randrange(3, 9))
        if kind == "voiced":
            segment = voiced(rng, length, rate)
        elif kind == "unvoiced":
            segment = unvoiced(rng, length)
        else:
            segment = [0.0] * length
        signal += segment
    signal = signal[:16 * hops]
    gain = peak / max(1e-9, max(abs(v) for v in signal))
    return [max(-32768, min(32767, round(v * gain))) for v in signal]


def envelope(t, length, ramp=24):
    edge = min(t, length - 1 - t, ramp)
    return 0.5 - 0.5 * math.cos(math.pi * edge / ramp)


def voiced(rng, length, rate):
    f0 = rng.uniform(100.0, 250.0)
    glide = rng.uniform(-0.15, 0.15)
    formants = [(rng.uniform(300, 800), 90.0), (rng.uniform(900, 2200), 120.0), (rng.uniform(2300, 3200), 180.0)]
    harmonics = int(3800 // (f0 * (1 + abs(glide))))
    phases = [rng.uniform(0, 2 * math.pi) for _ in range(harmonics)]
    gains = []
    for h in range(1, harmonics + 1):
        f = h * f0
        gains.append(sum(1.0 / (1.0 + ((f - fc) / bw) ** 2) for fc, bw in formants) / h ** 0.5)
    segment, phase = [], 0.0
    for t in range(length):
        phase += 2 * math.pi * f0 * (1 + glide * t / length) / rate
        v = sum(g * math.sin(h * phase + p) for h, (g, p) in enumerate(zip(gains, phases), 1))
        segment.append(v * envelope(t, length))
    return segment


def unvoiced(rng, length, level=0.25):
    segment, last = [], 0.0
    for t in range(length):
        noise = rng.uniform(-1.0, 1.0)
        segment.append(level * (noise - 0.8 * last) * envelope(t, length, 8))
        last = noise
    return segment
