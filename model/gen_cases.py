#!/usr/bin/env python3
# Blustery-TCN test case generator

import argparse
import filecmp
import math
import os
import random
import sys
import time

from tcn_model import CLIP, CTRL, DESC, WEIGHT, WINDOW, TcnModel, rhe, sat
from tcn_network import (Layer, NetworkRun, calibrate, layer_statistics, load_writes, short_network,
                         speech, standard_network)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def apply(model, writes):
    for addr, data in writes:
        model.reg_write(addr, data)


# Output samples, and COUNT of the CLIP register after every hop
def run(model, samples):
    output, counts = [], []
    for i in range(0, len(samples), 16):
        output += model.run_hop(samples[i:i + 16])
        counts.append(model.reg_read(CLIP))
    return output, counts


def report(name, layers, samples):
    print(f"{name}: layer statistics over {len(samples) // 16} hops")
    for line in layer_statistics(layers, samples):
        print(f"  {line}")

# Enough hops for the 32-slot buffers of T4 and T8 to wrap
WORKLOAD_HOPS = 136


# Build one network with calibrated shifts
def network(kind, seed, samples, name):
    rng = random.Random(seed)
    layers = standard_network(rng) if kind == "standard" else short_network(rng)
    calibrate(layers, samples)
    report(name, layers, samples)
    return layers, rng


def workload(seed):
    samples = speech(random.Random(seed + 100), WORKLOAD_HOPS)
    layers, rng = network("standard", seed, samples, "workload")
    writes = load_writes(layers, rng)
    model = TcnModel()
    apply(model, writes)
    model.reg_write(CTRL, 1)
    expect, clip = run(model, samples)

    # Check against the tensor-level computation
    direct = NetworkRun(layers, samples)
    frames = direct.outputs(WORKLOAD_HOPS)
    if sum(frames, []) != expect or direct.counts != clip:
        raise SystemExit("workload: descriptor model and network computation differ")
    return dict(load=writes, pcm_in=samples, expect=expect, clip=clip)


def short(seed):
    samples = speech(random.Random(seed + 100), 16)
    layers, rng = network("short", seed, samples, "short")
    writes = load_writes(layers, rng)
    model = TcnModel()
    apply(model, writes)
    model.reg_write(CTRL, 1)
    expect, clip = run(model, samples)
    return dict(load=writes, pcm_in=samples, expect=expect, clip=clip)


def reload(seed, last_old=7):
    samples = speech(random.Random(seed + 100), 16)
    split = 16 * (last_old + 1)
    first, rng = network("standard", seed, samples, "reload set 1")
    second, rng2 = network("standard", seed + 1, samples, "reload set 2")
    writes, writes2 = load_writes(first, rng), load_writes(second, rng2)

    # Run the old set, stop, load the new set, continue the stream
    model = TcnModel()
    apply(model, writes)
    model.reg_write(CTRL, 1)
    expect, clip = run(model, samples[:split])
    model.reg_write(CTRL, 0)
    apply(model, writes2)
    model.reg_write(CTRL, 1)
    expect2, clip2 = run(model, samples[split:])
    return dict(load=writes, pcm_in=samples[:split], expect=expect, clip=clip,
                load2=writes2, pcm_in2=samples[split:], expect2=expect2, clip2=clip2, event=last_old)


def reset(seed, last_before=7):
    samples = speech(random.Random(seed + 100), 16)
    split = 16 * (last_before + 1)
    layers, rng = network("short", seed, samples[:split], "reset")
    writes = load_writes(layers, rng)

    # Run, reset the core alone, restart from hop 0
    model = TcnModel()
    apply(model, writes)
    model.reg_write(CTRL, 1)
    expect, clip = run(model, samples[:split])
    model.core_reset()
    model.reg_write(CTRL, 1)
    expect2, clip2 = run(model, samples[split:])
    return dict(load=writes, pcm_in=samples[:split], expect=expect, clip=clip,
                pcm_in2=samples[split:], expect2=expect2, clip2=clip2, event=last_before)


ARITH_HOPS = 24
EXTREME_SCALES = (-32768, 32767, 1, -1)


# Window layer, a residual layer and the output layer, all run every hop
def arith_network():
    return [
        Layer("E0", dict(groups=1, param_mask=1, window=1,
                         out_mem=2, out_base=0, out_step_words=1), 32, 64),
        Layer("RES", dict(row_base=2, param_base=2, relu=1, residual=1,
                          in_mem=2, in_base=0, out_mem=2, out_base=8), 32, 32),
        Layer("OUT", dict(row_base=3, param_base=3, wide=1,
                          in_mem=2, in_base=4, in_step_words=1), 64, 32),
    ]


# Samples whose product with coefficient w lies within 2**12 of a rounding half point
def near_half(w, reach=1 << 12):
    samples = []
    for j in range(-130, 130):
        centre = (1 << 22) + (j << 23)
        low = -((reach - centre) // w)
        high = (centre + reach) // w
        samples += range(max(low, -32768), min(high, 32767) + 1)
    return samples


def remainder_distance(x, w):
    return ((x * w) & ((1 << 23) - 1)) - (1 << 22)


# Near-half, full-scale and random samples, with whole hops of full scale and silence
def arith_samples(rng, hops):
    near = {w: near_half(w) for w in sorted(set(WINDOW))}
    samples = []
    for n in range(hops):
        if n in (5, 17):
            samples += [32767 if n == 5 else -32768] * 16
            continue
        if n == 11:
            samples += [0] * 16
            continue
        for i in range(16):
            pick = rng.random()
            if pick < 0.6:
                w = rng.choice((WINDOW[16 + i], WINDOW[i]))
                close = [x for x in near[w] if abs(remainder_distance(x, w)) < 1 << 10]
                samples.append(rng.choice(close if close and rng.random() < 0.5 else near[w]))
            elif pick < 0.75:
                samples.append(rng.choice((32767, -32768, -32767)))
            else:
                samples.append(rng.randrange(-32768, 32768))
    return samples


# Give each requantizer every fine and every coarse step of the shifter
def shift_plan(rng, flip):
    even = [s for s in range(32) if (s + (s >> 3) + flip) & 1 == 0]
    odd = [s for s in range(32) if (s + (s >> 3) + flip) & 1 == 1]
    rng.shuffle(even)
    rng.shuffle(odd)
    return [odd[l >> 1] if l & 1 else even[l >> 1] for l in range(32)]


def trailing_zeros(v):
    return (v & -v).bit_length() - 1


def extended_gcd(a, b):
    if b == 0:
        return (a, 1, 0) if a > 0 else (-a, -1, 0)
    g, p, q = extended_gcd(b, a % b)
    return g, q, p - (a // b) * q


# Integer range of t for which low <= a + b * t <= high
def step_range(a, b, low, high):
    if b > 0:
        return -((a - low) // b), (high - a) // b
    return -((high - a) // -b), (a - low) // -b


# Set two weights of a channel so that one hop's accumulator gives an exact tie that shows
def place_tie(rng, weights, inputs, scale, shift, limit, positive, residuals=None):
    k = trailing_zeros(scale)
    m = shift - 1 - k
    if m < 0:
        return None
    unit = scale >> k
    targets = [o for o in range(-limit, limit + 1)
               if o & 1 and abs(o * unit) <= limit and (o * unit > 0 or not positive)]
    targets.sort(key=abs)
    hops = list(range(len(inputs)))
    rng.shuffle(hops)
    for h in hops:
        x = inputs[h]
        taps = [t for t in range(len(x)) if x[t]]
        if len(taps) < 2:
            continue
        for _ in range(8):
            t1, t2 = rng.sample(taps, 2)
            g, p, q = extended_gcd(x[t1], x[t2])
            base = sum(w * a for w, a in zip(weights, x)) - weights[t1] * x[t1] - weights[t2] * x[t2]
            for o in targets[:8]:
                if residuals and abs(rhe(o * unit, 1) + residuals[h] + 0.5) > 128:
                    continue
                d = (o << m) - base
                if d % g:
                    continue
                w1, w2 = p * (d // g), q * (d // g)
                b1, b2 = x[t2] // g, -(x[t1] // g)
                low1, high1 = step_range(w1, b1, -128, 127)
                low2, high2 = step_range(w2, b2, -128, 127)
                low, high = max(low1, low2), min(high1, high2)
                if low <= high:
                    t = rng.randint(low, high)
                    weights[t1], weights[t2] = w1 + b1 * t, w2 + b2 * t
                    return h
    return None


# Draw a scale with a power-of-two part that puts a tie within reach of the accumulator
def tie_scale(rng, shift, typical, wide):
    low = max(0, shift - 16)
    m = max(low, min(shift - 1, round(math.log2(typical)) - rng.randrange(4)))
    k = shift - 1 - m
    top = (1 << 15) >> k if wide else min(7, (1 << 15) >> k)
    unit = rng.randrange(1, top + 1, 2)
    if unit << k == 1 << 15:
        return -(1 << 15)
    return rng.choice((-1, 1)) * (unit << k)


# Draw a scale that puts the typical accumulator near 2**e after the shift
def range_scale(rng, shift, typical, wide):
    e = rng.uniform(3, 17) if wide else rng.uniform(-2, 9)
    magnitude = int(2 ** (e + shift) / typical * rng.uniform(0.5, 1.0))
    return rng.choice((-1, 1)) * max(1, min(32767, magnitude))


# Inputs of each layer for every hop
def arith_inputs(layers, samples, hops):
    run = NetworkRun(layers, samples)
    inputs = {layer.name: [] for layer in layers}
    for n in range(hops):
        window = run.frame(n)
        e0 = run.apply("E0", window)
        res = run.apply("RES", e0[:32], e0[:32])
        inputs["E0"].append(window)
        inputs["RES"].append(e0[:32])
        inputs["OUT"].append(e0[32:] + res)
    return inputs


# Split each group's shifts between the requantizers
# Give shift 31 of OUT to the odd requantizer. OUT has one group, so only one requantizer can see that shift on a wide result.
ARITH_FLIPS = {"E0": (0, 1), "RES": (0,), "OUT": (1,)}


# Choose shifts, scales and tie weights layer by layer
def arith_parameters(rng, layers, samples, hops):
    ties = 0
    for index, layer in enumerate(layers):
        wide = layer.fields.get("wide", 0)
        limit = 32765 if wide else 253
        plan = sum((shift_plan(rng, flip) for flip in ARITH_FLIPS[layer.name]), [])
        layer.shift_base = 0
        layer.offsets = plan
        extremes = {}
        for g in range(layer.outputs // 32):
            for c, scale in zip(rng.sample(range(32), 4), EXTREME_SCALES):
                extremes[32 * g + c] = scale
        inputs = arith_inputs(layers, samples, hops)[layer.name]
        for c in range(layer.outputs):
            accs = sorted(abs(sum(w * a for w, a in zip(layer.weights[c], x))) for x in inputs)
            typical = max(1, accs[len(accs) // 2])
            shift = plan[c]
            tied = shift > 0 and (shift + c + min(index, 1)) & 1 == 0
            if c in extremes:
                layer.scales[c] = extremes[c]
            elif tied:
                layer.scales[c] = tie_scale(rng, shift, typical, wide)
            else:
                layer.scales[c] = range_scale(rng, shift, typical, wide)
            residuals = [x[c] for x in inputs] if layer.fields.get("residual") else None
            if tied and place_tie(rng, layer.weights[c], inputs, layer.scales[c], shift, limit,
                                  layer.fields.get("relu", 0), residuals) is not None:
                ties += 1
    return ties


# Saturated, zero and tie fractions of every layer, and the requantizer shifts that saw a tie
def arith_statistics(layers, samples, hops):
    inputs = arith_inputs(layers, samples, hops)
    for layer in layers:
        wide = layer.fields.get("wide", 0)
        counts = dict(saturated=0, zero=0, tie=0)
        tied = set()
        total = 0
        for x in inputs[layer.name]:
            for c in range(layer.outputs):
                scale, shift = layer.scales[c], layer.shift(c)
                product = sum(w * a for w, a in zip(layer.weights[c], x)) * scale
                v = rhe(product, shift)
                limited = sat(v, 16 if wide else 8)
                if layer.fields.get("relu"):
                    limited = max(limited, 0)
                if layer.fields.get("residual"):
                    final = sat(limited + x[c], 8)
                    saturated = final != limited + x[c] or limited != max(v, 0)
                else:
                    final = limited
                    saturated = limited != v and not (layer.fields.get("relu") and v < 0)
                tie = shift > 0 and product % (1 << shift) == 1 << (shift - 1)
                counts["saturated"] += saturated
                counts["zero"] += final == 0
                counts["tie"] += tie
                if tie and not saturated:
                    tied.add((c & 1, shift))
                total += 1
        print(f"  {layer.name:4s} outputs {total:5d} saturated {counts['saturated'] / total:6.1%} "
              f"zero {counts['zero'] / total:6.1%} tie {counts['tie'] / total:6.1%} "
              f"tied shifts {len([t for t in tied if t[0] == 0]):2d} even "
              f"{len([t for t in tied if t[0] == 1]):2d} odd")

    # Window samples near a rounding half point
    near = sum(1 for i, x in enumerate(samples)
               if min(abs(remainder_distance(x, WINDOW[16 + i % 16])),
                      abs(remainder_distance(x, WINDOW[i % 16]))) <= 1 << 12)
    print(f"  window samples within 2**12 of a half point: {near} of {len(samples)}")


def arith(seed):
    rng = random.Random(seed)
    samples = arith_samples(rng, ARITH_HOPS)
    layers = arith_network()
    for layer in layers:
        layer.randomize(rng)
    ties = arith_parameters(rng, layers, samples, ARITH_HOPS)
    print(f"arith: {ties} channels given a tie, statistics over {ARITH_HOPS} hops")
    arith_statistics(layers, samples, ARITH_HOPS)
    writes = load_writes(layers, rng)
    model = TcnModel()
    apply(model, writes)
    model.reg_write(CTRL, 1)
    expect, clip = run(model, samples)

    # Check against the tensor-level computation
    run_direct = NetworkRun(layers, samples)
    overlap, frames, counts = [0] * 16, [], [0]
    for n in range(ARITH_HOPS):
        e0 = run_direct.apply("E0", run_direct.frame(n))
        o = run_direct.apply("OUT", e0[32:] + run_direct.apply("RES", e0[:32], e0[:32]))
        sums = [o[i] + overlap[i] for i in range(16)]
        frames += [sat(v, 16) for v in sums]
        counts.append((counts[-1] + sum(1 for v in sums if not -32768 <= v <= 32767)) & 0xFFFF)
        overlap = o[16:]
    if frames != expect or counts[1:] != clip:
        raise SystemExit("arith: descriptor model and network computation differ")
    print(f"  {clip[-1]} clipped output samples")
    return dict(load=writes, pcm_in=samples, expect=expect, clip=clip)


# Layers at the first, a middle and the last entry, with a skip path through S
SPREAD_ENTRIES = (0, 7, 15)
SPREAD_SKIP_BASE = 40


def spread_network(rng):
    layers = [
        Layer("E0", dict(relu=1, window=1, out_mem=2, out_base=0, out_slots=1), 32, 32),
        Layer("L1", dict(row_base=1, param_base=1, in_mem=2, in_base=0, in_slots=1, kernel=1,
                         out_mem=1, out_base=64,
                         skip_out=1, skip_out_base=SPREAD_SKIP_BASE, skip_out_slots=1), 64, 32),
        Layer("OUT", dict(row_base=3, param_base=2, wide=1,
                          skip_in=1, skip_in_base=SPREAD_SKIP_BASE, skip_in_slots=1, skip_in_lag=1,
                          in_mem=1, in_base=64), 64, 32),
    ]
    for layer in layers:
        layer.randomize(rng)
    return layers


def spread(seed, last_before=7):
    samples = speech(random.Random(seed + 100), 16)
    split = 16 * (last_before + 1)
    rng = random.Random(seed)
    layers = spread_network(rng)
    calibrate(layers, samples[:split])
    report("spread", layers, samples[:split])
    writes = load_writes(layers, rng, entries=SPREAD_ENTRIES)

    # Run, reset the core alone, restart from hop 0
    model = TcnModel()
    apply(model, writes)
    model.reg_write(CTRL, 1)
    expect, clip = run(model, samples[:split])
    model.core_reset()
    model.reg_write(CTRL, 1)
    expect2, clip2 = run(model, samples[split:])

    # Check that each bit of the skip base shows in the output
    entry = SPREAD_ENTRIES[1]
    for bit in range(6):
        moved = TcnModel()
        apply(moved, writes)
        moved.reg_write(DESC + 4 * entry + 3, moved.reg_read(DESC + 4 * entry + 3) ^ (1 << (18 + bit)))
        moved.reg_write(CTRL, 1)
        if run(moved, samples[:split])[0] == expect:
            raise SystemExit(f"spread: skip base bit {bit} of entry {entry} does not change the output")
    return dict(load=writes, pcm_in=samples[:split], expect=expect, clip=clip,
                pcm_in2=samples[split:], expect2=expect2, clip2=clip2, event=last_before)


RESIDUAL_HOPS = 12


# Two residual layers back to back on the two window groups, then the WIDE layer
def residual_pair_network():
    return [
        Layer("E0", dict(groups=1, param_mask=1, window=1,
                         out_mem=2, out_base=0, out_step_words=1), 32, 64),
        Layer("R1", dict(row_base=2, param_base=2, residual=1,
                         in_mem=2, in_base=0, out_mem=1, out_base=0), 32, 32),
        Layer("R2", dict(row_base=3, param_base=3, residual=1,
                         in_mem=2, in_base=4, out_mem=1, out_base=4), 32, 32),
        Layer("OUT", dict(row_base=4, param_base=4, wide=1,
                          in_mem=1, in_base=0, in_step_words=1), 64, 32),
    ]


# Six residual layers in two chains that alternate, so that each drain meets the next layer's fetch
RESIDUAL_CHAIN = (("R1", 2, 0, 1, 0), ("R2", 2, 4, 1, 4), ("R3", 1, 0, 0, 0), ("R4", 1, 4, 0, 4),
                  ("R5", 0, 0, 1, 8), ("R6", 0, 4, 1, 12))


def residual_chain_network():
    layers = [Layer("E0", dict(groups=1, param_mask=1, window=1,
                               out_mem=2, out_base=0, out_step_words=1), 32, 64)]
    for index, (name, in_mem, in_base, out_mem, out_base) in enumerate(RESIDUAL_CHAIN):
        layers.append(Layer(name, dict(row_base=2 + index, param_base=2 + index, residual=1, relu=index & 1,
                                       in_mem=in_mem, in_base=in_base, out_mem=out_mem, out_base=out_base),
                            32, 32))
    layers.append(Layer("OUT", dict(row_base=8, param_base=8, wide=1,
                                    in_mem=1, in_base=8, in_step_words=1), 64, 32))
    return layers


# OUT of hop n from the tensors, each residual layer reading the output two layers back
# With shifted set, every residual layer but the last adds the next one's input, the fault to catch.
def residual_out(run_direct, n, shifted=False):
    e0 = run_direct.apply("E0", run_direct.frame(n))
    names = [name for name in run_direct.layer if name.startswith("R")]
    chain = [e0[:32], e0[32:]]
    for index, name in enumerate(names):
        newest = chain[index + 1] if shifted and index + 1 < len(names) else chain[index]
        chain.append(run_direct.apply(name, chain[index], newest))
    return run_direct.apply("OUT", chain[-2] + chain[-1])


# Load and run one network after a core reset, leaving out the weight words that an earlier load already holds
def residual_phase(name, layers, samples, rng, held=()):
    calibrate(layers, samples)
    report(name, layers, samples)
    kept = set((a, d) for a, d in held if a >= WEIGHT)
    writes = [w for w in load_writes(layers, rng) if w not in kept]
    model = TcnModel()
    apply(model, held)
    model.core_reset()
    apply(model, writes)
    model.reg_write(CTRL, 1)
    expect, clip = run(model, samples)

    # Check against the tensor-level computation
    run_direct = NetworkRun(layers, samples)
    frames = run_direct.outputs(len(samples) // 16, lambda n: residual_out(run_direct, n))
    if sum(frames, []) != expect or run_direct.counts != clip:
        raise SystemExit(f"{name}: descriptor model and network computation differ")

    # Check that every sample of the first frame changes when x[c] comes from the next layer's input
    shifted = run_direct.outputs(1, lambda n: residual_out(run_direct, n, True))[0]
    same = sum(1 for a, b in zip(shifted, expect) if a == b)
    print(f"  {name}: {same} of 16 samples of hop 0 unchanged with x[c] from the next layer")
    if same:
        raise SystemExit(f"{name}: a residual add from the next layer's input leaves hop 0 partly unchanged")
    return writes, expect, clip


# The pair after a core reset, then the chain after another reset and a new load
def residual(seed):
    rng = random.Random(seed)
    split = 16 * RESIDUAL_HOPS

    # Drop the silence that opens the speech, so that the first frame already shows a wrong residual
    samples = speech(random.Random(seed + 100), 2 * RESIDUAL_HOPS + 4)
    start = 16 * (next(i for i, x in enumerate(samples) if x) // 16)
    samples = samples[start:start + 2 * split]
    pair, chain = residual_pair_network(), residual_chain_network()
    for layer in pair + chain:
        layer.randomize(rng)

    # Share the weights of the window layer and of R1 and R2, whose rows are the same in both networks
    for old, new in zip(pair[:3], chain[:3]):
        new.weights = old.weights
    writes, expect, clip = residual_phase("residual pair", pair, samples[:split], rng)
    writes2, expect2, clip2 = residual_phase("residual chain", chain, samples[split:], rng, writes)
    return dict(load=writes, pcm_in=samples[:split], expect=expect, clip=clip,
                load2=writes2, pcm_in2=samples[split:], expect2=expect2, clip2=clip2, event=RESIDUAL_HOPS - 1)


# Window layer that is also the WIDE layer, the shortest hop that gives a frame
CLIP_HOPS = 48
CLIP_WRAP = 1 << 16
CLIP_PAST_WRAP = 400
CLIP_LEVELS = (("full", 3), ("big", 3), ("mid", 4), ("small", 2), ("random", 2))


def clip_network(rng):
    layer = Layer("OUT", dict(window=1, wide=1), 32, 32)
    layer.randomize(rng)

    # Drive output i and overlap value 16+i from sample i, with a little of the previous hop
    gains = [1] * 16 + [rng.choice((1, 1, 1, -1)) for _ in range(16)]
    for l in range(32):
        i = l % 16
        sign = rng.choice((-1, 1))
        layer.weights[l] = [0] * 32
        layer.weights[l][16 + i] = 127 * sign
        for tap in rng.sample(range(16), 3):
            layer.weights[l][tap] = rng.choice((-1, 1))

        # Saturate output i from half scale and overlap value 16+i from 0.7 of full scale
        peak = sat(rhe(32767 * WINDOW[16 + i], 23), 8)
        target = 32767 / (127 * (0.5 if l < 16 else 0.7) * peak)
        shift = max(0, min(31, int(math.floor(math.log2(32767 / target)))))
        layer.shift_base = 0
        layer.offsets[l] = shift
        layer.scales[l] = sign * gains[l] * max(1, min(32767, round(target * (1 << shift))))
    return [layer], gains


def clip_level(rng, kind, sign):
    if kind == "full":
        return 32767 if sign > 0 else -32768
    if kind == "big":
        return sign * rng.randrange(26000, 32768)
    if kind == "mid":
        return sign * rng.randrange(9000, 16000)
    if kind == "small":
        return sign * rng.randrange(0, 3000)
    return rng.randrange(-32768, 32768)


# Hops of whole-frame patterns, then hops that mix levels sample by sample
def clip_samples(rng, hops):
    up, down, silent = [1] * 16, [-1] * 16, [0] * 16
    even_odd = [(-1, 1)[i & 1] for i in range(16)]
    patterns = [up, up, down, down, [-v for v in even_odd], up, silent, silent, down, up, even_odd, silent]
    samples = []
    for n in range(hops):
        if n < len(patterns):
            samples += [clip_level(rng, "full", v) if v else 0 for v in patterns[n]]
            continue
        kinds = [k for k, weight in CLIP_LEVELS for _ in range(weight)]
        samples += [clip_level(rng, rng.choice(kinds), rng.choice((-1, 1))) for _ in range(16)]
    return samples


# Near full scale with signs that make almost every output sum clip, until COUNT wraps
def clip_wrap(rng, gains, model):
    signs = [rng.choice((-1, 1)) for _ in range(16)]
    samples, expect, counts = [], [], []
    total = model.reg_read(CLIP)
    while total < CLIP_WRAP + CLIP_PAST_WRAP:
        for i in range(16):
            signs[i] *= gains[16 + i]
            if rng.random() < 0.03:
                signs[i] = -signs[i]
        hop = [clip_level(rng, "big", v) for v in signs]
        before = model.reg_read(CLIP)
        output, count = run(model, hop)
        samples += hop
        expect += output
        counts += count
        total += (count[0] - before) & 0xFFFF
    return samples, expect, counts


def clip_statistics(layers, samples, hops):
    run_direct = NetworkRun(layers, samples)
    overlap = [0] * 16
    pairs = dict(both=0, even=0, odd=0, neither=0)
    with_first, with_overlap, exact_limit = 0, 0, 0
    for n in range(hops):
        o = run_direct.apply("OUT", run_direct.frame(n))
        sums = [o[i] + overlap[i] for i in range(16)]
        for k in range(8):
            flags = [sums[2 * k + j] != sat(sums[2 * k + j], 16) for j in (0, 1)]
            pairs[("neither", "even", "odd", "both")[flags[0] + 2 * flags[1]]] += 1

        # Second-half values that overflow when added to the first half or the overlap, with no clip counted
        for i in range(16):
            if sums[i] == sat(sums[i], 16):
                with_first += o[16 + i] + o[i] != sat(o[16 + i] + o[i], 16)
                with_overlap += o[16 + i] + overlap[i] != sat(o[16 + i] + overlap[i], 16)
        exact_limit += sum(1 for v in sums if v in (32767, -32768))
        overlap = o[16:]
    return pairs, with_first, with_overlap, exact_limit


def clip(seed):
    rng = random.Random(seed)
    layers, gains = clip_network(rng)
    samples = clip_samples(rng, CLIP_HOPS)
    writes = load_writes(layers, rng)
    model = TcnModel()
    apply(model, writes)
    model.reg_write(CTRL, 1)
    expect, clip_counts = run(model, samples)
    pairs, with_first, with_overlap, exact_limit = clip_statistics(layers, samples, CLIP_HOPS)
    print(f"clip: {clip_counts[-1]} clipped output samples in {CLIP_HOPS} hops")
    print(f"  output pairs: both clipped {pairs['both']}, even only {pairs['even']}, odd only {pairs['odd']}, "
          f"neither {pairs['neither']}")
    print(f"  unclipped samples whose o[16+i] overflows with o[i] {with_first}, with v[i] {with_overlap}")
    print(f"  sums exactly at -32768 or 32767: {exact_limit}")
    if min(pairs.values()) < 8 or min(with_first, with_overlap, exact_limit) < 16:
        raise SystemExit("clip: the case lacks a clipping pattern that it must hold")

    # Continue the stream until COUNT wraps
    samples2, expect2, clip2 = clip_wrap(rng, gains, model)
    wrap_hop = next(h for h in range(1, len(clip2)) if clip2[h] < clip2[h - 1])

    # Check both phases against the tensor-level computation
    run_direct = NetworkRun(layers, samples + samples2)
    frames = run_direct.outputs(CLIP_HOPS + len(clip2), lambda n: run_direct.apply("OUT", run_direct.frame(n)))
    if sum(frames, []) != expect + expect2 or run_direct.counts != clip_counts + clip2:
        raise SystemExit("clip: descriptor model and network computation differ")
    print(f"clip: COUNT wraps in hop {CLIP_HOPS + wrap_hop}, and phase two of {len(clip2)} hops ends at "
          f"COUNT {clip2[-1]}")
    return dict(load=writes, pcm_in=samples, expect=expect, clip=clip_counts,
                pcm_in2=samples2, expect2=expect2, clip2=clip2, event=CLIP_HOPS - 1)


CASES = (("workload", workload, 1), ("short", short, 2), ("reload", reload, 3), ("reset", reset, 5),
         ("arith", arith, 7), ("spread", spread, 11), ("clip", clip, 13), ("residual", residual, 17))


def write_lines(path, lines):
    with open(path, "w") as f:
        f.write("".join(line + "\n" for line in lines))


def write_case(directory, seed, case):
    os.makedirs(directory, exist_ok=True)
    for stale in os.listdir(directory):
        os.remove(os.path.join(directory, stale))
    counts = [len(case.get(key, [])) for key in ("load", "pcm_in", "expect", "load2", "pcm_in2", "expect2")]
    counts += [case.get("event", 0), seed]
    write_lines(os.path.join(directory, "info.hex"), [f"{c:08x}" for c in counts])
    for key in ("load", "load2"):
        if case.get(key):
            write_lines(os.path.join(directory, f"{key}.hex"), [f"{a:04x}{d:08x}" for a, d in case[key]])
    for key in ("pcm_in", "expect", "clip", "pcm_in2", "expect2", "clip2"):
        if case.get(key):
            write_lines(os.path.join(directory, f"{key}.hex"), [f"{v & 0xFFFF:04x}" for v in case[key]])
    print(f"wrote {directory}: load {counts[0]}, pcm_in {counts[1]}, expect {counts[2]}, "
          f"load2 {counts[3]}, pcm_in2 {counts[4]}, expect2 {counts[5]}, event hop {counts[6]}, seed {seed}")


def compare(generated, committed):
    problems = [f"{name} is not a generated case" for name in sorted(os.listdir(committed))
                if os.path.isdir(os.path.join(committed, name)) and name not in [c[0] for c in CASES]]
    for name, _, _ in CASES:
        left, right = os.path.join(generated, name), os.path.join(committed, name)
        files = sorted(set(os.listdir(left)) | set(os.listdir(right) if os.path.isdir(right) else []))
        for file in files:
            a, b = os.path.join(left, file), os.path.join(right, file)
            if not os.path.exists(b):
                problems.append(f"{name}/{file} is missing from {committed}")
            elif not os.path.exists(a):
                problems.append(f"{name}/{file} is not generated")
            elif not filecmp.cmp(a, b, shallow=False):
                problems.append(f"{name}/{file} differs")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Generate the Blustery-TCN test cases")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="generate under build/model and compare with tests/cases")
    args = parser.parse_args()
    out = os.path.join(ROOT, "build", "model", "cases") if args.check else args.out

    start = time.time()
    for name, build, seed in CASES:
        write_case(os.path.join(out, name), seed, build(seed))
    print(f"generated {len(CASES)} cases in {time.time() - start:.1f} s")

    if args.check:
        problems = compare(out, os.path.join(ROOT, "tests", "cases"))
        for problem in problems:
            print(f"FAIL {problem}")
        if problems:
            sys.exit(1)
        print("PASS test cases match the generator")


if __name__ == "__main__":
    main()
