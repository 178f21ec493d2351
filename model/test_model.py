#!/usr/bin/env python3
# Blustery-TCN model self-test

import argparse
import random
import sys
from fractions import Fraction

from tcn_model import (CLIP, CTRL, DESC, HOP_COUNT, INFO, MEM_C2, MEM_S, PARAM, STATUS, WEIGHT, WINDOW,
                       TcnModel, clip_count, decode, encode, requantize, rhe, window_bytes)
from tcn_network import NetworkRun, calibrate, load_writes, speech, standard_network

failures = []


def check(name, condition, detail=""):
    print(f"{'PASS' if condition else 'FAIL'} {name}{': ' + detail if detail and not condition else ''}")
    if not condition:
        failures.append(name)


def test_rounding():
    cases = [
        (1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
        (-2, 2, 0), (-6, 2, -2), (-7, 2, -2), (-9, 2, -2), (-10, 2, -2), (-14, 2, -4),
        (123, 0, 123), (-123, 0, -123), (1 << 30, 31, 0), (3 << 30, 31, 2), ((1 << 30) + 1, 31, 1),
        (-(1 << 30), 31, 0), (-(1 << 31), 31, -1), (-(3 << 30), 31, -2), (-(5 << 30), 31, -2),
        ((1 << 46) - 1, 31, 1 << 15), (-(1 << 46), 31, -(1 << 15)),
    ]
    wrong = [(v, s, rhe(v, s), want) for v, s, want in cases if rhe(v, s) != want]
    check("rhe corner cases, ties to even", not wrong, str(wrong))

    # Compare with exact rational rounding
    rng = random.Random(7)
    wrong = []
    for _ in range(20000):
        v = rng.randrange(-(1 << 47), 1 << 47) >> rng.randrange(48)
        s = rng.randrange(32)
        if rhe(v, s) != round(Fraction(v, 1 << s)):
            wrong.append((v, s))
    check("rhe against exact rounding, 20000 values", not wrong, str(wrong[:4]))

    # Saturate, clamp, add the residual
    cases = [
        (requantize(1000, 1, 0), 127), (requantize(-1000, 1, 0), -128),
        (requantize(-(1 << 31), -32768, 0, wide=1), 32767), (requantize(100000, 1, 0, wide=1), 32767),
        (requantize(-5, 1, 0, relu=1), 0), (requantize(100, 1, 0, residual=100), 127),
        (requantize(-100, 1, 0, relu=1, residual=-100), -100), (requantize(5 << 8, 1, 0xE8), 5),
        (requantize(3, 3, 1), 4), (requantize(-3, 3, 1), -4),
    ]
    check("requantize saturation, ReLU, residual and shift bits", all(a == b for a, b in cases),
          str([a for a, b in cases]))


def test_window():
    # Expect 19519 for w[6], since 32767 * sin(6.5 * pi / 32) is 19519.28
    first = [1608, 4808, 7962, 11039, 14010, 16846, 19519, 22005]
    check("window coefficients 0 to 7", list(WINDOW[:8]) == first, str(WINDOW[:8]))
    check("window symmetric and 15-bit", all(WINDOW[j] == WINDOW[31 - j] < 32768 for j in range(32)))
    check("window conversion saturates at full scale",
          window_bytes(32767, 0) == (127, 6) and window_bytes(-32768, 0) == (-128, -6),
          str((window_bytes(32767, 0), window_bytes(-32768, 0))))


def test_registers():
    model = TcnModel()

    # Write a word twice and read the second value
    model.reg_write(WEIGHT + 8 * 700 + 3, 0x11223344)
    model.reg_write(WEIGHT + 8 * 700 + 3, 0xA5B6C7D8)
    model.reg_write(WEIGHT + 8 * 700 + 4, 0x01020304)
    check("weight word written twice reads the second value",
          model.reg_read(WEIGHT + 8 * 700 + 3) == 0xA5B6C7D8 and model.reg_read(WEIGHT + 8 * 700 + 4) == 0x01020304)
    model.reg_write(PARAM + 7, 0xDEADBEEF)
    model.reg_write(PARAM + 6, 0x12345678)
    model.reg_write(PARAM + 7, 0x0BADF00D)
    check("parameter half written twice reads the second value",
          model.reg_read(PARAM + 7) == 0x0BADF00D and model.reg_read(PARAM + 6) == 0x12345678)
    model.reg_write(DESC + 4 * 5 + 2, 0xFFFFFFFF)
    model.reg_write(DESC + 4 * 5 + 2, 0xFFFFF555)
    check("descriptor word reads the second value with reserved bits zero",
          model.reg_read(DESC + 4 * 5 + 2) == 0x555)
    words = encode(dict(valid=1, period=2, groups=3, row_base=47, param_base=15, param_mask=3, window=1,
                        in_mem=3, in_base=255, in_slots=31, in_lag=7, dilation=3,
                        skip_in=1, skip_in_base=63, skip_in_lag=1, out_step_words=2, skip_out_slots=1))
    check("descriptor fields round trip", decode(words)["skip_in_base"] == 63 and decode(words)["row_base"] == 47
          and decode(words)["in_lag"] == 7 and decode(words)["skip_out_slots"] == 1)

    # Refuse configuration while enabled or running
    model.reg_write(CTRL, 1)
    model.reg_write(WEIGHT + 8 * 700 + 3, 0)
    read = model.reg_read(WEIGHT + 8 * 700 + 3)
    check("write and read refused while enabled",
          read == 0 and model.reg_read(STATUS) == 0x2 and model.reg_read(DESC + 22) == 0x555)
    model.reg_write(CTRL, 0)
    model.reg_write(STATUS, 0x2)
    check("REFUSED clears on write of 1, IDLE when stopped", model.reg_read(STATUS) == 0x1)
    model.reg_write(PARAM + 6, 0, running=True)
    check("write refused while a hop runs",
          model.reg_read(STATUS, running=True) == 0xA and model.reg_read(PARAM + 6) == 0x12345678)
    check("INFO with REVISION 1, CLIP and unmapped addresses",
          model.reg_read(INFO) == 0x11020 and model.reg_read(CLIP) == 0 and model.reg_read(0x0005) == 0
          and model.reg_read(PARAM + 384) == 0 and model.reg_read(0x7000) == 0)

    # Keep configuration across a core reset
    model.memories[MEM_C2][5] = 1
    model.memories[MEM_S][191] = 2
    model.memories[MEM_S][192] = 3
    model.hop = 9
    model.reg_write(CTRL, 1)
    model.core_reset()
    check("core reset clears caches, skip words, CTRL and HOP_COUNT and keeps the rest",
          model.memories[MEM_C2][5] == 0 and model.memories[MEM_S][192] == 0 and model.memories[MEM_S][191] == 2
          and model.reg_read(CTRL) == 0 and model.reg_read(HOP_COUNT) == 0
          and model.reg_read(WEIGHT + 8 * 700 + 3) == 0xA5B6C7D8 and model.reg_read(DESC + 22) == 0x555)


# One WIDE window layer that copies sample l % 16 to output l at full gain
def test_clip():
    check("clip count of sums at and beyond the INT16 limits",
          clip_count([32767, -32768, 32768, -32769, 0, 65534, -65536, 1]) == 4)
    model = TcnModel()
    model.reg_write(DESC, encode(dict(valid=1, wide=1, window=1))[0])
    for tap in range(16, 32):
        for word in range(8):
            value = sum(127 << (8 * (l % 4)) for l in (tap - 16, tap) if l // 4 == word)
            model.reg_write(WEIGHT + 8 * tap + word, value)
    for c in range(0, 32, 2):
        model.reg_write(PARAM + c // 2, 0x7FFF7FFF)
    model.reg_write(CTRL, 1)

    # Sums 32767 and -32768 are in range, and every sum beyond them counts
    counts, frames = [], []
    for hop in ([32767] * 16, [32767] * 16, [-32768] * 16, [-32768] * 16, [32767, -32768] * 8, [0] * 16):
        frames.append(model.run_hop(hop))
        counts.append(model.reg_read(CLIP))
    check("COUNT after full-scale hops of each sign, a mixed hop and silence", counts == [0, 16, 16, 32, 40, 40],
          str(counts))
    check("clipped sums saturate", frames[1] == [32767] * 16 and frames[4] == [-1, -32768] * 8, str(frames[4]))
    model.reg_write(CLIP, 0xFFFFFFFF)
    check("write to CLIP has no effect", model.reg_read(CLIP) == 40)
    model.clipped = 0xFFF8
    model.run_hop([32767] * 16)
    model.run_hop([32767] * 16)
    check("COUNT wraps modulo 65536", model.reg_read(CLIP) == 8, str(model.reg_read(CLIP)))
    model.core_reset()
    check("core reset clears COUNT", model.reg_read(CLIP) == 0)


def corrupt(model, kind):
    if kind == "weight":
        addr = WEIGHT + 8 * 730 + 2
        model.reg_write(addr, model.reg_read(addr) ^ 0x00800000)
    elif kind == "descriptor":
        addr = DESC + 4 * 12 + 2
        model.reg_write(addr, model.reg_read(addr) & ~(1 << 10))


# Descriptor model against the tensor-level computation
def test_network(seed, hops, corruption=None):
    rng = random.Random(seed)
    layers = standard_network(rng)
    samples = speech(random.Random(seed + 100), hops)
    for i in range(16 * (hops // 2), 16 * (hops // 2 + 4)):
        samples[i] = rng.randrange(-32768, 32768)
    calibrate(layers, samples[:16 * 24])

    model = TcnModel()
    for addr, data in load_writes(layers, random.Random(seed + 200)):
        model.reg_write(addr, data)
    corrupt(model, corruption)
    model.reg_write(CTRL, 1)
    got = [model.run_hop(samples[16 * n:16 * n + 16]) for n in range(hops)]
    want = NetworkRun(layers, samples).outputs(hops)
    first = next((n for n in range(hops) if got[n] != want[n]), None)
    check(f"standard descriptors equal the network, seed {seed}, {hops} hops", first is None,
          f"first mismatch at hop {first}")

    # Restart from silence after a core reset
    model.core_reset()
    model.reg_write(CTRL, 1)
    rest = samples[16 * 40:]
    got = [model.run_hop(rest[16 * n:16 * n + 16]) for n in range(hops - 40)]
    check(f"core reset restarts the network, seed {seed}, {hops - 40} hops",
          got == NetworkRun(layers, rest).outputs(hops - 40))


def main():
    parser = argparse.ArgumentParser(description="Self-test of the Blustery-TCN model")
    parser.add_argument("--corrupt", choices=("weight", "descriptor"),
                        help="corrupt the loaded network, so the equivalence check must fail")
    args = parser.parse_args()

    print("rounding and requantization")
    test_rounding()
    print("window")
    test_window()
    print("registers")
    test_registers()
    print("clip counter")
    test_clip()
    print("network equivalence")
    test_network(11, 160, args.corrupt)
    test_network(12, 48, args.corrupt)

    if failures:
        print(f"FAIL {len(failures)} checks failed")
        sys.exit(1)
    print("PASS model self-test")


if __name__ == "__main__":
    main()
