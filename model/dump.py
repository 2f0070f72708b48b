#!/usr/bin/env python3
"""Intermediate values of one test case

Usage: python3 model/dump.py CASE OUTDIR

Reads tests/cases/CASE/{samples.hex,config.hex}, runs the model and writes
text files to OUTDIR that $readmemh can load. Every line is one value in hex,
two's complement where signed, and the line number is the index given below.
Complex values are packed with Q in the upper half and I in the lower half.

=====================================  =====  ===========================================
File                                   Lines  Line content
=====================================  =====  ===========================================
burstK_window.hex                      2048   derotated sample s, {Q[15:0], I[15:0]}
burstK_pss_energy_uU.hex               1024   E_u[n], 28 bits (root U only where correlated)
burstK_candidates.hex                  16     slot: {valid, T[10:0], u[1:0], E[27:0],
                                              phi_c[15:0]}, 58 bits; one line with the
                                              locked candidate in a track burst
burstK_LABEL_KIND_bins.hex             256    bin k, {Q[15:0], I[15:0]}
burstK_LABEL_KIND_res.hex              127,   RE in RE order, {Q[15:0], I[15:0]}
                                       60, 24
burstK_LABEL_lanes.hex                 336    SSS h (or 16 DMRS j), {Q[24:0], I[24:0]}
burstK_LABEL_metrics.hex               2016   metric m = 6h + d after the sweep (or 16
                                              DMRS j after the pass), {Q[31:0], I[31:0]}
burstK_leader.hex                      8      slot, h*, d*, SSS magnitude, j*, DMRS
                                              magnitude, cell ID, 1 when the DMRS
                                              results were added (0 when cleared)
results.hex                            2 per  result beats, as in expected.hex
                                       burst
=====================================  =====  ===========================================

LABEL is detect_slotNN (one per valid slot), seed or track for the SSS
sweeps, stepS for the DMRS pass at trial phase step S (0 to 7) and dmrs for
the DMRS pass at the chosen step. KIND is sss, dmrs1, dmrs2 or dmrs3. The
transform start, phi_c and input phase offset of every transform are listed
in transforms.txt, and the value of every trial step in steps.txt.
"""

import os
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path[0] = REPO

import numpy as np  # noqa: E402

from model.engine import Config, Trace, run_search  # noqa: E402
from model.numerics import to_signed  # noqa: E402


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_case(folder):
    words = read_hex(os.path.join(folder, "samples.hex"))
    registers = read_hex(os.path.join(folder, "config.hex"))
    config = Config.from_registers(*registers[:4])

    packets = []
    current_i, current_q = [], []
    for word in words:
        current_i.append(to_signed(word, 16))
        current_q.append(to_signed(word >> 16, 16))
        if word >> 32 & 1:
            packets.append((np.array(current_i, dtype=np.int64), np.array(current_q, dtype=np.int64)))
            current_i, current_q = [], []
    if current_i:
        packets.append((np.array(current_i, dtype=np.int64), np.array(current_q, dtype=np.int64)))
    if len(packets) != registers[4]:
        raise ValueError(f"{folder}: {len(packets)} packets in samples.hex, config.hex says {registers[4]}")
    return config, packets


def complex_words(value_i, value_q, bits):
    mask = (1 << bits) - 1
    return [(int(q) & mask) << bits | (int(i) & mask) for i, q in zip(value_i, value_q)]


def write(folder, name, words, digits):
    with open(os.path.join(folder, name), "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def candidate_word(candidate):
    if candidate is None:
        return 0
    return (1 << 57 | candidate["timing"] << 46 | candidate["root"] << 44
            | candidate["energy"] << 16 | candidate["freq"])


def main():
    if len(sys.argv) != 3:
        print(__doc__.splitlines()[2], file=sys.stderr)
        return 2
    case, folder = sys.argv[1], sys.argv[2]
    os.makedirs(folder, exist_ok=True)

    print(f"reading case {case}")
    config, packets = read_case(os.path.join(REPO, "tests", "cases", case))
    trace = Trace()
    beats, _ = run_search(config, packets, trace)

    # Check against the committed expectation
    expected = read_hex(os.path.join(REPO, "tests", "cases", case, "expected.hex"))
    if expected != beats:
        print("model results differ from expected.hex, regenerate the cases")
        return 1

    for burst, (window_i, window_q) in enumerate(trace.windows):
        write(folder, f"burst{burst}_window.hex", complex_words(window_i, window_q, 16), 8)
        for root, (_, _, energy) in trace.correlations[burst].items():
            write(folder, f"burst{burst}_pss_energy_u{root}.hex", energy, 7)
        write(folder, f"burst{burst}_candidates.hex", [candidate_word(c) for c in trace.candidates[burst]], 15)

    listing = []
    for transform in trace.transforms:
        stem = f"{transform['label']}_{transform['kind']}"
        write(folder, f"{stem}_bins.hex", complex_words(*transform["bins"], 16), 8)
        write(folder, f"{stem}_res.hex", complex_words(*transform["res"], 16), 8)
        listing.append(f"{stem} start {transform['start']} phi_c {transform['phi_c']} "
                       f"offset {transform.get('offset', 0)}")
    with open(os.path.join(folder, "transforms.txt"), "w") as handle:
        handle.write("\n".join(listing) + "\n")

    with open(os.path.join(folder, "steps.txt"), "w") as handle:
        handle.write("".join(f"{entry['label']} step {entry['step']} value {entry['value']}\n"
                             for entry in trace.steps))

    for lanes in trace.lane_results:
        write(folder, f"{lanes['label']}_lanes.hex", complex_words(lanes["i"], lanes["q"], 25), 13)
    for metrics in trace.metrics:
        write(folder, f"{metrics['label']}_metrics.hex", complex_words(metrics["i"], metrics["q"], 32), 16)

    for leader in trace.leaders:
        words = [leader["slot"], leader["h"], leader["drift"], leader["sss_mag"], leader["j"],
                 leader["dmrs_mag"], leader["cell_id"], int(leader["dmrs_add"])]
        write(folder, f"burst{leader['burst']}_leader.hex", words, 8)
    write(folder, "results.hex", beats, 16)

    print(f"wrote {len(os.listdir(folder))} files to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
