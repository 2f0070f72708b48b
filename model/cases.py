#!/usr/bin/env python3
"""Test case generator

Usage: python3 model/cases.py [NAME ...]
       python3 model/cases.py --seeds FIRST:LAST NAME ...
"""

import math
import os
import sys

# Put the repository root first on the path, because model/signal.py would
# otherwise hide the standard signal module from every import below.
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path[0] = REPO

import numpy as np  # noqa: E402

from model import numerics  # noqa: E402
from model.engine import Config, Trace, run_search  # noqa: E402
from model.signal import Cell, Scenario, generate  # noqa: E402

CASES_DIR = os.path.join(REPO, "tests", "cases")
HZ_PER_UNIT = 3.84e6 / 2 ** 32


def nco_units(hertz):
    return int(round(hertz / HZ_PER_UNIT))


def snr_noise(snr_db):
    return 10 ** (-snr_db / 20)


def choose_pss_shift(packets):
    """Pick the largest shift that keeps the rms lag product of the first window at 6 or more.

    The rms is that of the I and Q components after the shift, so it lies
    between 6 and 12. There all but the largest products stay under the clamp
    at 31, and the noise-free coarse frequency error stayed within 3.4 kHz in
    240 random cells, where a level between 4 and 8 reached 6.5 kHz.
    """
    samples = packets[0][0] + 1j * packets[0][1]
    pairs = samples[0::2] + samples[1::2]
    products = pairs[1:] * np.conj(pairs[:-1])
    rms = math.sqrt(np.mean(products.real ** 2 + products.imag ** 2) / 2)
    return max(1, int(math.floor(math.log2(rms / 6))))


# Case definitions

def case_basic():
    cell = Cell(cell_id=302, ssb_index=5, timing=412, freq_offset=1200.0, phase=0.7)
    return Scenario(cells=[cell], noise_rms=snr_noise(10), seed=101), {}


def case_workload():
    # Give the signal the Doppler rate that NCO_DRIFT follows, so the residual stays put
    drift = 1 << 22
    rate = drift / 2 ** 16 * HZ_PER_UNIT
    cell = Cell(cell_id=597, ssb_index=2, timing=500, freq_offset=12000.0, freq_rate=rate,
                phase=-1.1, phase_step=math.radians(80), timing_drift=1)
    scenario = Scenario(cells=[cell], bursts=4, burst_interval=4096, noise_rms=snr_noise(10), seed=104)
    return scenario, {"nco_freq": nco_units(12000.0), "nco_drift": drift}


def case_freq_offset():
    cell = Cell(cell_id=89, ssb_index=7, timing=236, freq_offset=-41000.0, phase=2.0)
    scenario = Scenario(cells=[cell], noise_rms=snr_noise(10), seed=103)
    return scenario, {"nco_freq": nco_units(-44000.0)}


def case_lmax4():
    cell = Cell(cell_id=655, ssb_index=0, half_frame=1, timing=150, freq_offset=-800.0, phase=0.3)
    return Scenario(cells=[cell], lmax8=False, noise_rms=snr_noise(10), seed=105), {}


def case_leader_change():
    # Same root and timing, so the locked candidate carries both cells
    first = Cell(cell_id=3 * 40 + 1, ssb_index=1, timing=620, freq_offset=500.0, phase=0.4,
                 bursts=(0,))
    second = Cell(cell_id=3 * 211 + 1, ssb_index=6, timing=620, freq_offset=500.0, phase=-0.9,
                  amplitude=1.0, bursts=(1,))
    weak = Cell(cell_id=3 * 211 + 1, ssb_index=6, timing=620, freq_offset=500.0, phase=-0.9,
                amplitude=0.3, bursts=(0,))
    scenario = Scenario(cells=[first, weak, second], bursts=2, noise_rms=snr_noise(10), seed=105,
                        extra={"truth_per_burst": [first, second]})
    return scenario, {}


def case_fullscale():
    cell = Cell(cell_id=904, ssb_index=4, timing=330, freq_offset=21000.0, phase=1.3)
    scenario = Scenario(cells=[cell], noise_rms=snr_noise(15), scale=30000.0, seed=106)
    return scenario, {"nco_freq": nco_units(20000.0)}


def case_late_pss():
    late = Cell(cell_id=430, ssb_index=3, timing=970, freq_offset=-600.0, phase=0.2)
    beyond = Cell(cell_id=3 * 77, ssb_index=0, timing=1250, freq_offset=-600.0, phase=1.0, amplitude=1.2)
    scenario = Scenario(cells=[late, beyond], noise_rms=snr_noise(15), seed=107,
                        extra={"truth_per_burst": [late]})
    return scenario, {}


def case_early_pss():
    # N_ID1 255 runs on lane 3 of its SSS pass (lane 15 with 24 lanes), and the PSS body starts on window sample 0
    cell = Cell(cell_id=3 * 255 + 1, ssb_index=6, timing=0, freq_offset=-19000.0, phase=-0.5)
    scenario = Scenario(cells=[cell], noise_rms=snr_noise(10), seed=108)
    return scenario, {"nco_freq": nco_units(-20000.0)}


def case_odd_pss():
    # Root 2 peaks on the later pair of an odd body, so the pairing takes +1. N_ID1 141 runs on lane 15 of 21.
    cell = Cell(cell_id=3 * 141 + 2, ssb_index=3, timing=517, freq_offset=1500.0, phase=0.5)
    return Scenario(cells=[cell], noise_rms=snr_noise(12), seed=61), {}


def case_odd_track():
    # Root 1 peaks on the earlier pair, so the track burst at 701 takes the pairing -1
    cell = Cell(cell_id=3 * 62 + 1, ssb_index=6, timing=700, freq_offset=-3000.0, phase=0.5, timing_drift=1)
    scenario = Scenario(cells=[cell], bursts=2, burst_interval=4096, noise_rms=snr_noise(12), seed=406)
    return scenario, {}


# Each residual case has a seed whose coarse estimate leaves burst 0 within
# 300 Hz of one target residual (3.95, -7 or 7 kHz). Its frequency rate then
# moves the residual to the next target by burst 1, while phi_c stays locked.

def case_residual_null():
    cell = Cell(cell_id=512, ssb_index=1, timing=300, freq_offset=2500.0, freq_rate=(-7000.0 - 3950.0) / 76800,
                phase=0.5)
    return Scenario(cells=[cell], bursts=2, noise_rms=snr_noise(12), seed=73), {}


def case_residual_low():
    cell = Cell(cell_id=36, ssb_index=4, timing=820, freq_offset=-6000.0, freq_rate=(7000.0 + 7000.0) / 76800,
                phase=0.5)
    return Scenario(cells=[cell], bursts=2, noise_rms=snr_noise(12), seed=179), {}


def case_residual_high():
    cell = Cell(cell_id=979, ssb_index=7, timing=90, freq_offset=9000.0, freq_rate=(3950.0 - 7000.0) / 76800,
                phase=0.5)
    return Scenario(cells=[cell], bursts=2, noise_rms=snr_noise(12), seed=68), {}


CASES = [
    ("basic", case_basic),
    ("workload", case_workload),
    ("freq_offset", case_freq_offset),
    ("lmax4", case_lmax4),
    ("leader_change", case_leader_change),
    ("fullscale", case_fullscale),
    ("late_pss", case_late_pss),
    ("early_pss", case_early_pss),
    ("odd_pss", case_odd_pss),
    ("odd_track", case_odd_track),
    ("residual_null", case_residual_null),
    ("residual_low", case_residual_low),
    ("residual_high", case_residual_high),
]


# File writers

HEADER = "// Generated by model/cases.py (make cases). Do not edit.\n"

def write_samples(path, packets):
    with open(path, "w") as handle:
        handle.write(HEADER)
        for samples_i, samples_q in packets:
            last = len(samples_i) - 1
            for index, (value_i, value_q) in enumerate(zip(samples_i, samples_q)):
                word = (int(value_i) & 0xFFFF) | (int(value_q) & 0xFFFF) << 16
                if index == last:
                    word |= 1 << 32
                handle.write(f"{word:09x}\n")


def write_config(path, config, packet_count):
    words = [config.config_register(), config.nco_freq & 0xFFFFFFFF, config.nco_drift & 0xFFFFFFFF,
             config.burst_interval, packet_count]
    with open(path, "w") as handle:
        handle.write(HEADER)
        for word in words:
            handle.write(f"{word:08x}\n")


def write_expected(path, beats):
    with open(path, "w") as handle:
        handle.write(HEADER)
        for beat in beats:
            handle.write(f"{beat:016x}\n")


# Case building

def build(name, definition):
    """Return (config, packets, beats, summaries, truth) for one case."""
    scenario, registers = definition()
    packets = generate(scenario)
    config = Config(bursts=scenario.bursts, lmax8=scenario.lmax8, pss_shift=choose_pss_shift(packets),
                    nco_freq=registers.get("nco_freq", 0), nco_drift=registers.get("nco_drift", 0),
                    burst_interval=scenario.burst_interval)
    trace = Trace()
    beats, summaries = run_search(config, packets, trace)
    scenario.extra["candidates"] = sum(slot is not None for slot in trace.candidates[0])
    truth = scenario.extra.get("truth_per_burst", [scenario.cells[0]] * scenario.bursts)
    truth = [truth[min(burst, len(truth) - 1)] for burst in range(scenario.bursts)]
    scenario.extra["correlations"] = trace.correlations
    return config, packets, beats, summaries, truth, scenario


def residual_hz(cell, config, summary):
    """Return the sent frequency at the SSS symbol less the NCO and the coarse phi_c."""
    time = summary["burst"] * max(config.burst_interval, 2048) + summary["timing"] + 676
    sent = cell.freq_offset + cell.freq_rate * time
    nco = (config.nco_freq + config.nco_drift * time / 65536) * HZ_PER_UNIT
    return sent - nco - numerics.to_signed(summary["phi_c"], 16) * 1.92e6 / 65536


def pairing_of(correlation, summary):
    """Return the pairing a that gave the reported timing (T = T0 - a)."""
    timing = summary["timing"]
    if timing % 2 == 0:
        return 0
    energy = correlation[summary["root"]][2]
    early = energy[(timing - 1) // 2 + 127]
    late = energy[(timing + 1) // 2 + 127]
    return -1 if early >= late else 1


def compare(summary, cell, burst, lmax8):
    """Return a list of the fields that differ from the transmitted cell."""
    if not summary.get("found"):
        return ["found"]
    wrong = []
    if summary["cell_id"] != cell.cell_id:
        wrong.append("cell")
    if summary["ssb_index"] != cell.ssb_index:
        wrong.append("ssb")
    if not lmax8 and summary["half_frame"] != cell.half_frame:
        wrong.append("hf")
    expected_timing = cell.timing + burst * cell.timing_drift
    if summary["timing"] != expected_timing:
        wrong.append("timing")
    return wrong


def scan_seeds(name, definition, seeds):
    """Run one case with other seeds, write nothing, and print burst 0's residual and every verdict."""
    matched = 0
    for seed in seeds:
        def reseeded():
            scenario, registers = definition()
            scenario.seed = seed
            return scenario, registers
        config, packets, beats, summaries, truth, scenario = build(name, reseeded)
        verdicts = []
        for summary, cell in zip(summaries, truth):
            wrong = compare(summary, cell, summary["burst"], scenario.lmax8)
            verdicts.append("matches" if not wrong else "differs")
        residual = residual_hz(truth[0], config, summaries[0]) if summaries[0].get("found") else float("nan")
        matched += all(verdict == "matches" for verdict in verdicts)
        print(f"{name} seed {seed}: residual {residual:.0f} Hz in burst 0, {', '.join(verdicts)}", flush=True)
    print(f"{name}: {matched} of {len(seeds)} seeds match in every burst")


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--seeds":
        first, last = (int(value) for value in sys.argv[2].split(":"))
        for name, definition in CASES:
            if name in sys.argv[3:]:
                scan_seeds(name, definition, range(first, last))
        return 0

    names = sys.argv[1:] or [name for name, _ in CASES]
    failures = 0
    for name, definition in CASES:
        if name not in names:
            continue
        for unit in numerics.saturation_count:
            numerics.saturation_count[unit] = 0
        config, packets, beats, summaries, truth, scenario = build(name, definition)

        folder = os.path.join(CASES_DIR, name)
        os.makedirs(folder, exist_ok=True)
        write_samples(os.path.join(folder, "samples.hex"), packets)
        write_config(os.path.join(folder, "config.hex"), config, len(packets))
        write_expected(os.path.join(folder, "expected.hex"), beats)

        peak = max(int(np.max(np.abs(np.concatenate(packet)))) for packet in packets)
        print(f"{name}: {len(packets)} packets, PSS_SHIFT {config.pss_shift}, peak sample {peak}, "
              f"{scenario.extra['candidates']} candidates, "
              f"saturated rotations {numerics.saturation_count['rotate']}, "
              f"butterflies {numerics.saturation_count['butterfly']}")
        for summary, cell in zip(summaries, truth):
            burst = summary["burst"]
            wrong = compare(summary, cell, burst, scenario.lmax8)
            verdict = "matches" if not wrong else "DIFFERS in " + ", ".join(wrong)
            if summary.get("found"):
                print(f"  burst {burst}: cell {summary['cell_id']} ssb {summary['ssb_index']} "
                      f"hf {summary['half_frame']}{'?' if summary['hf_unresolved'] else ''} "
                      f"timing {summary['timing']} drift {summary['drift']} slot {summary['slot']} "
                      f"sss {summary['sss_mag']} dmrs {summary['dmrs_mag']}")
                correlation = scenario.extra["correlations"][burst]
                print(f"    phi_c {numerics.to_signed(summary['phi_c'], 16)}, "
                      f"residual {residual_hz(cell, config, summary):.0f} Hz, step {summary['step']}, "
                      f"pairing {pairing_of(correlation, summary)}")
            else:
                print(f"  burst {burst}: nothing found")
            print(f"    sent cell {cell.cell_id} ssb {cell.ssb_index} hf {cell.half_frame} "
                  f"timing {cell.timing + burst * cell.timing_drift}: {verdict}")
            failures += bool(wrong)
    print(f"{failures} burst results differ from the transmitted cell")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
