#!/usr/bin/env python3
"""FFT unit test"""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT))

try:
    from model import numerics
except ImportError as error:
    print(f"FAIL: cannot import the model ({error})")
    sys.exit(1)

RTL = ["ssb_fft.sv", "ssb_fft_butterfly.sv", "ssb_fft_rotator.sv", "ssb_sincos.sv", "ssb_sine_table.sv"]
PATTERN_HIGH = 0xA5A50000
PATTERN_LOW = 0x5A5A0000
T_MAX = 970 + 822


def make_windows(rng):
    windows = []

    # Random samples at three levels
    for scale in (32767, 4000, 300):
        windows.append(rng.integers(-scale - 1, scale + 1, size=(2, 2048)))

    # Full scale, both signs
    windows.append(rng.choice([-32768, 32767], size=(2, 2048)))

    # Constant corner value, which saturates the rotator
    windows.append(np.full((2, 2048), -32768))

    # A tone between bins
    n = np.arange(2048)
    tone = 20000 * np.exp(2j * np.pi * 17.3 * n / 256)
    windows.append(np.vstack([np.round(tone.real), np.round(tone.imag)]).astype(np.int64))
    return windows


def make_jobs(rng):
    jobs = []

    # SSS transforms: even, odd, first and last window starts
    for timing in (0, 1, 548, 549, T_MAX - 1, T_MAX, 1000, 777):
        jobs.append(dict(window=int(rng.integers(0, 6)), timing=timing, freq=int(rng.integers(0, 65536)),
                         kind=0, nu=0, hold=0, abort=0, gap=int(rng.integers(0, 4))))

    # Extreme frequencies and the full-scale windows
    for freq, window in ((0x8000, 3), (0x7FFF, 3), (0x0000, 4), (0x2000, 4), (0xE001, 0)):
        jobs.append(dict(window=window, timing=int(rng.integers(0, T_MAX + 1)), freq=freq,
                         kind=0, nu=0, hold=0, abort=0, gap=1))

    # Every DMRS symbol with every nu, at trial phase steps
    for kind in (1, 2, 3):
        for nu in range(4):
            step = int(rng.integers(0, 8))
            jobs.append(dict(window=int(rng.integers(0, 6)), timing=int(rng.integers(0, T_MAX + 1)),
                             freq=int(rng.integers(0, 65536)), kind=kind, nu=nu, hold=0, abort=0,
                             gap=int(rng.integers(0, 3)), offset=((kind - 2) * step * 8192) & 0xFFFF))

    # Any input phase offset, on an odd and an even start
    for offset in (0xE000, 0x0001, 0x8000, int(rng.integers(0, 65536))):
        jobs.append(dict(window=int(rng.integers(0, 6)), timing=int(rng.integers(0, T_MAX + 1)),
                         freq=int(rng.integers(0, 65536)), kind=int(rng.integers(0, 4)), nu=int(rng.integers(0, 4)),
                         hold=0, abort=0, gap=1, offset=offset))

    # Lanes holding WB1 past stage 0, then an abort and a transform after it
    jobs.append(dict(window=1, timing=301, freq=1234, kind=0, nu=0, hold=700, abort=0, gap=0))
    jobs.append(dict(window=2, timing=302, freq=40000, kind=3, nu=1, hold=395, abort=0, gap=0))
    jobs.append(dict(window=0, timing=7, freq=99, kind=0, nu=0, hold=0, abort=300, gap=2))
    jobs.append(dict(window=3, timing=1111, freq=4321, kind=0, nu=0, hold=0, abort=0, gap=0))

    # Starts while busy are ignored, in stage 0 and in a late stage
    jobs.append(dict(window=5, timing=1201, freq=777, kind=2, nu=3, hold=0, abort=0, gap=0, poke=40, offset=0x6000))
    jobs.append(dict(window=1, timing=64, freq=65000, kind=0, nu=0, hold=0, abort=0, gap=0, poke=900))

    # Abort in a late stage, then a DMRS transform
    jobs.append(dict(window=2, timing=99, freq=5, kind=0, nu=0, hold=0, abort=1100, gap=0))
    jobs.append(dict(window=0, timing=1792, freq=60001, kind=1, nu=2, hold=0, abort=0, gap=0))
    return jobs


def write_inputs(build, windows, jobs):
    # Pack each window into the two symbol buffer banks
    lines0, lines1 = [], []
    for data in windows:
        bank = [[0] * 512, [0] * 512]
        for word in range(1024):
            value = 0
            for half in range(2):
                s = 2 * word + half
                sample = (int(data[0][s]) & 0xFFFF) | (int(data[1][s]) & 0xFFFF) << 16
                value |= sample << (32 * half)
            address = (word >> 7) << 6 | (word & 63)
            bank[word >> 6 & 1][address] = value
        lines0 += [f"{v:016x}" for v in bank[0]]
        lines1 += [f"{v:016x}" for v in bank[1]]
    (build / "windows0.hex").write_text("\n".join(lines0) + "\n")
    (build / "windows1.hex").write_text("\n".join(lines1) + "\n")

    lines = []
    for job in jobs:
        value = (job.get("offset", 0) << 96 | job["window"] << 88 | job["freq"] << 72 | job["hold"] << 56 | job["abort"] << 40
                 | job["gap"] << 32 | job["kind"] << 28 | job["nu"] << 24 | job.get("poke", 0) << 12
                 | job["timing"])
        lines.append(f"{value:028x}")
    (build / "jobs.hex").write_text("\n".join(lines) + "\n")
    (build / "job_count.hex").write_text(f"{len(jobs):08x}\n")


def expected_results(windows, job):
    data = windows[job["window"]]
    bins_i, bins_q = numerics.fft_transform(data[0], data[1], job["timing"], job["freq"], job.get("offset", 0))
    if job["kind"] == 0:
        re_i, re_q = numerics.sss_res(bins_i, bins_q)
    else:
        re_i, re_q = numerics.dmrs_res(bins_i, bins_q, job["kind"], job["nu"])

    words = {}
    for w in range(128, 192):
        words[w] = [PATTERN_LOW | w, PATTERN_HIGH | w]
    for r, (value_i, value_q) in enumerate(zip(re_i, re_q)):
        words[128 + (r >> 1)][r & 1] = (int(value_i) & 0xFFFF) | (int(value_q) & 0xFFFF) << 16
    words = {w: halves[0] | halves[1] << 32 for w, halves in words.items()}

    packed = [(int(i) & 0xFFFF) | (int(q) & 0xFFFF) << 16 for i, q in zip(bins_i, bins_q)]
    return packed, words


def build_and_run(build):
    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        sys.exit(1)
    sources = [str(ROOT / "rtl" / name) for name in RTL]
    sources += [str(HERE / "fft_test_memory.sv"), str(HERE / "tb_ssb_fft.sv")]
    for source in sources:
        if not Path(source).exists():
            print(f"FAIL: missing {source}")
            sys.exit(1)

    print("building tb_ssb_fft with Verilator")
    command = ["verilator", "--binary", "--timing", "-j", "2", "-O1", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "tb_ssb_fft", "-Mdir", str(build / "obj"), "-o", "tb_ssb_fft"]
    result = subprocess.run(command + sources, cwd=build, capture_output=True, text=True)
    (build / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("FAIL: Verilator build")
        sys.exit(1)

    print("running tb_ssb_fft")
    try:
        result = subprocess.run([str(build / "obj" / "tb_ssb_fft")], cwd=build, capture_output=True,
                                text=True, timeout=120)
    except subprocess.TimeoutExpired:
        print("FAIL: simulation timed out")
        sys.exit(1)
    (build / "sim.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=2048)
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", str(HERE / "build")))
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    for name in ("bins.txt", "words.txt", "sim.log"):
        (build / name).unlink(missing_ok=True)

    rng = np.random.default_rng(args.seed)
    windows = make_windows(rng)
    jobs = make_jobs(rng)
    write_inputs(build, windows, jobs)

    code, log = build_and_run(build)
    for line in log.splitlines():
        if line.startswith(("job", "ERROR", "FIGURE", "DONE")):
            print(line)
    if code != 0 or "DONE errors 0" not in log:
        print("FAIL: testbench reported errors")
        sys.exit(1)

    # Read back the bins and RE words
    bins = {}
    for line in (build / "bins.txt").read_text().split("\n"):
        if line:
            job, count, value_a, value_b = line.split()
            low = int(f"{int(count):07b}"[::-1], 2)
            bins.setdefault(int(job), {})[low] = int(value_a, 16)
            bins[int(job)][low + 128] = int(value_b, 16)
    words = {}
    for line in (build / "words.txt").read_text().split("\n"):
        if line:
            job, word, value = line.split()
            words.setdefault(int(job), {})[int(word)] = int(value, 16)

    passed = failed = 0
    for number, job in enumerate(jobs):
        if job["abort"]:
            continue
        expected_bins, expected_words = expected_results(windows, job)
        got_bins = bins.get(number, {})
        got_words = words.get(number, {})
        bad_bins = [k for k in range(256) if got_bins.get(k) != expected_bins[k]]
        bad_words = [w for w in range(128, 192) if got_words.get(w) != expected_words[w]]
        name = ("SSS" if job["kind"] == 0 else f"DMRS {job['kind']} nu {job['nu']}")
        if bad_bins or bad_words:
            failed += 1
            print(f"FAIL job {number} {name} t {job['timing']} freq {job['freq']}: "
                  f"{len(bad_bins)} bins and {len(bad_words)} RE words differ")
            for k in bad_bins[:4]:
                print(f"  bin {k}: got {got_bins.get(k, 0):08x} expected {expected_bins[k]:08x}")
            for w in bad_words[:4]:
                print(f"  word {w}: got {got_words.get(w, 0):016x} expected {expected_words[w]:016x}")
        else:
            passed += 1
            print(f"ok job {number} {name} t {job['timing']} freq {job['freq']} offset {job.get('offset', 0)}")

    print(f"{passed} passed, {failed} failed")
    print("PASS" if failed == 0 and passed > 0 else "FAIL")
    sys.exit(0 if failed == 0 and passed > 0 else 1)


if __name__ == "__main__":
    main()
