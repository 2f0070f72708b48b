#!/usr/bin/env python3
"""Sweep test of the lane array, the combiner and the ranking unit."""

import argparse
import os
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "unit", "lanes"))

from model.numerics import rnd, sat, sincos  # noqa: E402
from model.sequences import SSS_CHIPS, dmrs_hypotheses  # noqa: E402
from run import pack_words, write_hex  # noqa: E402

RTL = ["ssb_lane_array.sv", "ssb_lane.sv", "ssb_sss_chips.sv", "ssb_combiner.sv", "ssb_rotator.sv",
       "ssb_sincos.sv", "ssb_sine_table.sv", "ssb_rank.sv", "ssb_magnitude.sv"]
DRIFT_PHASE = [0, 10923, 21845, 32768, 43691, 54613]


def rotate_result(value_i, value_q, burst, drift):
    c, s = sincos(DRIFT_PHASE[burst * drift % 6])
    return rnd(value_i * c + value_q * s, 11), rnd(value_q * c - value_i * s, 11)


def magnitude(value_i, value_q):
    a, b = abs(value_i), abs(value_q)
    return max(a, b) + (min(a, b) >> 1)


def signed32(value):
    value &= 0xFFFF_FFFF
    return value - (1 << 32) if value >> 31 else value


def leader(metrics, indices):
    best = None
    for index in indices:
        mag = magnitude(*metrics[index])
        if best is None or mag > best[1]:
            best = (index, mag)
    return best


def expected_run(case):
    metrics = {}
    for bank in range(4):
        for word in range(508):
            value = case["banks"][512 * bank + word]
            metrics[4 * word + bank] = (signed32(value), signed32(value >> 32))
    chips = SSS_CHIPS[case["root"]]
    outputs = []

    # Detect sweep clears, track sweep adds
    for sweep, (burst, add) in enumerate([(0, False), (case["burst"], True)]):
        sss_i, sss_q = case["sss"][sweep]
        for h in range(336):
            result_i, result_q = int(chips[h] @ sss_i), int(chips[h] @ sss_q)
            for d in range(6):
                m = 6 * h + d
                rot_i, rot_q = rotate_result(result_i, result_q, burst, d)
                old_i, old_q = metrics[m] if add else (0, 0)
                metrics[m] = (sat(old_i + rot_i, 32), sat(old_q + rot_q, 32))
        best = leader(metrics, range(2016))
        outputs.append(("lead", case["slot"], best[0] // 6, best[0] % 6, best[1]))
    lead_h, lead_d, lead_mag = best[0] // 6, best[0] % 6, best[1]

    # DMRS trial passes of the track burst, the first largest value wins
    w0, w1 = dmrs_hypotheses(case["cell_id"], case["lmax8"])
    valid = [j for j in range(16) if case["lmax8"] or j % 8 < 4]
    values = []
    for trial_i, trial_q in case["trials"]:
        mags = []
        for j in valid:
            result_i = int(w0[j] @ trial_i + w1[j] @ trial_q)
            result_q = int(w0[j] @ trial_q - w1[j] @ trial_i)
            mags.append(magnitude(*rotate_result(result_i, result_q, case["burst"], lead_d)))
        values.append(max(mags))
    step = values.index(max(values))
    outputs.append(("step", step))

    # DMRS pass of the track burst
    dmrs_i, dmrs_q = case["dmrs"]
    for j in range(16):
        result_i = int(w0[j] @ dmrs_i + w1[j] @ dmrs_q)
        result_q = int(w0[j] @ dmrs_q - w1[j] @ dmrs_i)
        rot_i, rot_q = rotate_result(result_i, result_q, case["burst"], lead_d)
        old_i, old_q = metrics[2016 + j] if case["dmrs_add"] else (0, 0)
        metrics[2016 + j] = (sat(old_i + rot_i, 32), sat(old_q + rot_q, 32))
    best_j = leader({j: metrics[2016 + j] for j in valid}, valid)
    outputs.append(("dmrs", best_j[0], best_j[1]))

    # Result packet
    beat_0 = (3 * lead_h + case["root"]) | (best_j[0] & 7) << 10
    beat_0 |= (0 if case["lmax8"] else best_j[0] >> 3) << 13 | case["lmax8"] << 14 | 1 << 15
    beat_0 |= lead_d << 16 | case["root"] << 19 | case["timing"] << 21 | case["freq"] << 32
    beat_0 |= case["burst"] << 48 | 1 << 50 | step << 51
    beat_1 = best_j[1] << 32 | lead_mag
    outputs.append(("beat", 0, beat_0, 0))
    outputs.append(("beat", 1, beat_1, 1))
    outputs.append(("irq", 1))
    words = {(m % 4, m // 4): (value[0] & 0xFFFF_FFFF) | (value[1] & 0xFFFF_FFFF) << 32
             for m, value in metrics.items()}
    return outputs, words


def make_case(seed):
    rng = np.random.default_rng(seed)
    root = int(rng.integers(0, 3))
    scale = 32768 if seed % 2 else 3000
    case = {
        "root": root,
        "cell_id": 3 * int(rng.integers(0, 336)) + root,
        "lmax8": int(rng.integers(0, 2)),
        "slot": int(rng.integers(0, 16)),
        "burst": int(rng.integers(1, 4)),
        "dmrs_add": int(rng.integers(0, 2)),
        "timing": int(rng.integers(0, 971)),
        "freq": int(rng.integers(0, 65536)),
        "sss": [(rng.integers(-scale, scale, 127), rng.integers(-scale, scale, 127)) for _ in range(2)],
        "dmrs": (rng.integers(-scale, scale, 144), rng.integers(-scale, scale, 144)),
    }
    # Trial passes, with the strongest data at two steps so that the lower one must win the tie
    trials = [(rng.integers(-scale // 4, scale // 4, 144), rng.integers(-scale // 4, scale // 4, 144)) for _ in range(8)]
    first = int(rng.integers(0, 7))
    second = int(rng.integers(first + 1, 8))
    trials[first] = (rng.integers(-scale, scale, 144), rng.integers(-scale, scale, 144))
    trials[second] = trials[first]
    case["trials"] = trials
    banks = [int(value) for value in rng.integers(0, 1 << 63, 2048, dtype=np.uint64)]
    # Put some DMRS words close to full scale to reach the saturation
    for bank in range(4):
        banks[512 * bank + 504] = 0x7FFF_FFF0_8000_0010
    case["banks"] = banks
    return case


def build(lanes, build_dir):
    target = os.path.join(build_dir, f"sweep_{lanes}")
    sources = [os.path.join(HERE, "tb_sweep.sv")] + [os.path.join(ROOT, "rtl", name) for name in RTL]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-CFLAGS", "-O0", "--top-module", "tb_sweep", f"-GLANES={lanes}", "-Mdir", target,
               "-o", "Vtb_sweep"] + sources
    print(f"building LANES={lanes}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        return None
    return os.path.join(target, "Vtb_sweep")


def run_case(lanes, seed, build_dir, corrupt):
    case = make_case(seed)
    data = os.path.join(build_dir, f"sweep_data_{lanes}_{seed}")
    os.makedirs(data, exist_ok=True)
    fields = case["timing"] << 21 | case["freq"] << 32 | case["burst"] << 48 | 1 << 50 | 1 << 15 | case["root"] << 19
    settings = [case["root"], case["cell_id"], case["lmax8"], case["slot"], case["burst"], case["dmrs_add"],
                fields >> 32, fields & 0xFFFF_FFFF]
    write_hex(os.path.join(data, "settings.hex"), settings, 8)
    words = pack_words(*case["sss"][0]) + pack_words(*case["sss"][1])
    dmrs_i, dmrs_q = case["dmrs"]
    for low, high in [(0, 60), (60, 84), (84, 144)]:
        words += pack_words(dmrs_i[low:high], dmrs_q[low:high])
    for trial_i, trial_q in case["trials"]:
        for low, high in [(0, 60), (60, 84), (84, 144)]:
            words += pack_words(trial_i[low:high], trial_q[low:high])
    write_hex(os.path.join(data, "words.hex"), words, 16)
    write_hex(os.path.join(data, "banks.hex"), case["banks"], 16)

    binary = build(lanes, build_dir)
    if binary is None:
        print(f"FAIL sweep LANES={lanes}: build")
        return False
    print(f"running LANES={lanes} seed {seed}", flush=True)
    result = subprocess.run([binary, f"+data={data}"], capture_output=True, text=True, timeout=120)
    print("\n".join(line for line in result.stdout.splitlines() if not line.startswith("-")))
    if result.returncode != 0 or "FAIL" in result.stdout:
        print(f"FAIL sweep LANES={lanes}: simulation")
        return False

    expected, expected_words = expected_run(case)
    if corrupt:
        expected_words[(1, 7)] ^= 1
    got = []
    got_words = {}
    cycles = []
    with open(os.path.join(data, "results.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "cycles":
                cycles.append((int(fields[2]), int(fields[3])))
            elif fields[0] == "bank":
                got_words[(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
            elif fields[0] == "beat":
                got.append(("beat", int(fields[1]), int(fields[2], 16), int(fields[3])))
            else:
                got.append((fields[0],) + tuple(int(field) for field in fields[1:]))
    failed = False
    if got != expected:
        failed = True
        for g, e in zip(got + [None] * 8, expected):
            if g != e:
                print(f"  got {g} expected {e}")
    differ = [key for key in expected_words if got_words.get(key) != expected_words[key]]
    for key in differ[:5]:
        print(f"  MB{key[0]} word {key[1]}: got {got_words.get(key, 0):016x} expected {expected_words[key]:016x}")
    if differ or failed:
        print(f"FAIL sweep LANES={lanes}: {len(differ)} metric words differ")
        return False
    print(f"FIGURE sss_sweep_cycles_{lanes} {cycles[0][0]}")
    print(f"FIGURE sss_update_cycles_{lanes} {cycles[0][1]}")
    print(f"PASS sweep LANES={lanes} seed {seed}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=[24])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", os.path.join(HERE, "build")))
    parser.add_argument("--corrupt", action="store_true", help="alter one expected word, so the test must fail")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    passed = all([run_case(lanes, args.seed + n, args.build, args.corrupt) for n, lanes in enumerate(args.lanes)])
    print("PASS sweep" if passed else "FAIL sweep")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
