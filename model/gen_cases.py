#!/usr/bin/env python3
# Blustery-TCN test case generator

import argparse
import filecmp
import os
import random
import sys
import time

from tcn_model import CTRL, TcnModel
from tcn_network import (NetworkRun, calibrate, layer_statistics, load_writes, short_network,
                         speech, standard_network)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def apply(model, writes):
    for addr, data in writes:
        model.reg_write(addr, data)


def run(model, samples):
    output = []
    for i in range(0, len(samples), 16):
        output += model.run_hop(samples[i:i + 16])
    return output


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
    expect = run(model, samples)

    # Check against the tensor-level computation
    frames = NetworkRun(layers, samples).outputs(WORKLOAD_HOPS)
    if sum(frames, []) != expect:
        raise SystemExit("workload: descriptor model and network computation differ")
    return dict(load=writes, pcm_in=samples, expect=expect)


def short(seed):
    samples = speech(random.Random(seed + 100), 16)
    layers, rng = network("short", seed, samples, "short")
    writes = load_writes(layers, rng)
    model = TcnModel()
    apply(model, writes)
    model.reg_write(CTRL, 1)
    return dict(load=writes, pcm_in=samples, expect=run(model, samples))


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
    expect = run(model, samples[:split])
    model.reg_write(CTRL, 0)
    apply(model, writes2)
    model.reg_write(CTRL, 1)
    expect2 = run(model, samples[split:])
    return dict(load=writes, pcm_in=samples[:split], expect=expect,
                load2=writes2, pcm_in2=samples[split:], expect2=expect2, event=last_old)


def reset(seed, last_before=7):
    samples = speech(random.Random(seed + 100), 16)
    split = 16 * (last_before + 1)
    layers, rng = network("short", seed, samples[:split], "reset")
    writes = load_writes(layers, rng)

    # Run, reset the core alone, restart from hop 0
    model = TcnModel()
    apply(model, writes)
    model.reg_write(CTRL, 1)
    expect = run(model, samples[:split])
    model.core_reset()
    model.reg_write(CTRL, 1)
    expect2 = run(model, samples[split:])
    return dict(load=writes, pcm_in=samples[:split], expect=expect,
                pcm_in2=samples[split:], expect2=expect2, event=last_before)


CASES = (("workload", workload, 1), ("short", short, 2), ("reload", reload, 3), ("reset", reset, 5))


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
    for key in ("pcm_in", "expect", "pcm_in2", "expect2"):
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
