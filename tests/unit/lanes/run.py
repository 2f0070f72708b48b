#!/usr/bin/env python3
"""Lane array unit test against the chip sequences of the model."""

import argparse
import os
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.sequences import SSS_CHIPS, dmrs_hypotheses  # noqa: E402

RTL = ["ssb_lane_array.sv", "ssb_lane.sv", "ssb_sss_chips.sv"]


def pack_words(re_i, re_q):
    """Pack REs two to a word, even RE in bits 31:0, I in the low half."""
    words = []
    for w in range(64):
        value = 0
        for half in range(2):
            r = 2 * w + half
            if r < len(re_i):
                value |= ((int(re_i[r]) & 0xFFFF) | (int(re_q[r]) & 0xFFFF) << 16) << (32 * half)
            else:
                value |= 0x7FFF_8000 << (32 * half)
        words.append(value)
    return words


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def expected_results(sss_i, sss_q, dmrs_i, dmrs_q, root, cell_id, lmax8):
    chips = SSS_CHIPS[root]
    sss = [(h, int(chips[h] @ sss_i), int(chips[h] @ sss_q)) for h in range(336)]
    w0, w1 = dmrs_hypotheses(cell_id, lmax8)
    dmrs = []
    for j in range(16):
        acc_i = int(w0[j] @ dmrs_i + w1[j] @ dmrs_q)
        acc_q = int(w0[j] @ dmrs_q - w1[j] @ dmrs_i)
        dmrs.append((j, acc_i, acc_q))
    return sss, dmrs


def build(lanes, build_dir):
    target = os.path.join(build_dir, f"lanes_{lanes}")
    binary = os.path.join(target, "Vtb_lanes")
    sources = [os.path.join(HERE, "tb_lanes.sv")] + [os.path.join(ROOT, "rtl", name) for name in RTL]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-CFLAGS", "-O0", "--top-module", "tb_lanes", f"-GLANES={lanes}", "-Mdir", target, "-o", "Vtb_lanes"] + sources
    print(f"building LANES={lanes}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        return None
    return binary


def run_case(lanes, seed, build_dir, corrupt):
    rng = np.random.default_rng(seed)
    root = int(rng.integers(0, 3))
    cell_id = 3 * int(rng.integers(0, 336)) + root
    lmax8 = int(seed % 2)
    full = seed % 3 == 0
    scale = 32768 if full else 4000
    sss_i = rng.integers(-scale, scale, 127)
    sss_q = rng.integers(-scale, scale, 127)
    dmrs_i = rng.integers(-scale, scale, 144)
    dmrs_q = rng.integers(-scale, scale, 144)
    if full:
        sss_i[:] = -32768
        dmrs_q[::2] = -32768

    data = os.path.join(build_dir, f"data_{lanes}_{seed}")
    os.makedirs(data, exist_ok=True)
    write_hex(os.path.join(data, "settings.hex"), [root, cell_id, lmax8, 0], 8)
    words = pack_words(sss_i, sss_q)
    for low, high in [(0, 60), (60, 84), (84, 144)]:
        words += pack_words(dmrs_i[low:high], dmrs_q[low:high])
    write_hex(os.path.join(data, "words.hex"), words, 16)

    binary = build(lanes, build_dir)
    if binary is None:
        print(f"FAIL lanes LANES={lanes}: build")
        return False
    print(f"running LANES={lanes} seed {seed}", flush=True)
    result = subprocess.run([binary, f"+data={data}"], capture_output=True, text=True, timeout=120)
    print(result.stdout.strip())
    if result.returncode != 0 or "FAIL" in result.stdout:
        print(f"FAIL lanes LANES={lanes}: simulation")
        return False

    sss, dmrs = expected_results(sss_i, sss_q, dmrs_i, dmrs_q, root, cell_id, lmax8)
    expected = sss + dmrs + sss
    if corrupt:
        index, value_i, value_q = expected[100]
        expected[100] = (index, value_i + 1, value_q)

    got = []
    cycles = {}
    with open(os.path.join(data, "results.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "cycles":
                cycles.setdefault(int(fields[1]), []).append(int(fields[2]))
            else:
                got.append(tuple(int(field) for field in fields))
    if len(got) != len(expected):
        print(f"FAIL lanes LANES={lanes}: {len(got)} results, expected {len(expected)}")
        return False
    mismatches = [(g, e) for g, e in zip(got, expected) if g != e]
    for g, e in mismatches[:5]:
        print(f"  got {g} expected {e}")
    if mismatches:
        print(f"FAIL lanes LANES={lanes}: {len(mismatches)} results differ")
        return False
    print(f"FIGURE lanes_{lanes}_sss_command_cycles {cycles[0][0]}")
    print(f"PASS lanes LANES={lanes} seed {seed}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=[24, 16])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", os.path.join(HERE, "build")))
    parser.add_argument("--corrupt", action="store_true", help="alter one expected value, so the test must fail")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    passed = all([run_case(lanes, args.seed + n, args.build, args.corrupt) for n, lanes in enumerate(args.lanes)])
    print("PASS lanes" if passed else "FAIL lanes")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
