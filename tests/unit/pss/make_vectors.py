#!/usr/bin/env python3
"""Write the windows and expected candidates of tb_pss from the model."""

import pathlib
import sys

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO))

from model.engine import SLOTS, WINDOW, detect_candidates, pss_correlate, track_timing  # noqa: E402
from model.pss_reference import pss_time  # noqa: E402

PSS_SHIFT = 21
ROOT = 1
# Odd body starts, so that the pairing rule and the per-pairing phase bias are exercised
DETECT_TIMING = 401
TRACK_TIMING = 403
NOISE_RMS = 600.0
SCALE = 150.0
OFFSET_HZ = 2500.0


def window(rng, timing, root):
    """Noise with one PSS at window sample timing, each 1.92 Msps sample sent twice."""
    noise = rng.normal(0.0, NOISE_RMS, (2, WINDOW))
    signal = np.zeros(WINDOW, dtype=complex)
    body = np.repeat(pss_time(root), 2)
    signal[timing:timing + 256] = SCALE * body
    turn = np.exp(2j * np.pi * OFFSET_HZ * np.arange(WINDOW) / 3.84e6)
    signal = signal * turn
    samples_i = np.clip(np.round(signal.real + noise[0]), -32768, 32767).astype(np.int64)
    samples_q = np.clip(np.round(signal.imag + noise[1]), -32768, 32767).astype(np.int64)
    return samples_i, samples_q


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(11)

    detect_i, detect_q = window(rng, DETECT_TIMING, ROOT)
    track_i, track_q = window(rng, TRACK_TIMING, ROOT)

    # Detect burst on all roots
    correlation = pss_correlate(detect_i, detect_q, PSS_SHIFT, (0, 1, 2))
    slots = detect_candidates(correlation)
    valid = [slot for slot in slots if slot is not None]
    best = max(valid, key=lambda slot: slot["energy"])

    # Track burst from the strongest detect candidate
    track = pss_correlate(track_i, track_q, PSS_SHIFT, (best["root"],))
    new_timing = track_timing(track, best["root"], best["timing"])

    with open(out / "pss_windows.hex", "w") as handle:
        for samples_i, samples_q in ((detect_i, detect_q), (track_i, track_q)):
            for i, q in zip(samples_i, samples_q):
                handle.write(f"{int(q) & 0xFFFF:04x}{int(i) & 0xFFFF:04x}\n")
    with open(out / "pss_expected.hex", "w") as handle:
        handle.write(f"{PSS_SHIFT:08x}\n{len(valid):08x}\n")
        for slot in range(SLOTS):
            candidate = slots[slot] or {"timing": 0, "root": 0, "freq": 0}
            handle.write(f"{candidate['timing'] << 18 | candidate['root'] << 16 | candidate['freq']:08x}\n")
        handle.write(f"{best['root']:08x}\n{best['timing']:08x}\n{new_timing:08x}\n")
    odd = sum(slot["timing"] % 2 for slot in valid)
    print(f"pss vectors: {len(valid)} candidates ({odd} on odd T), strongest T {best['timing']} u {best['root']}, "
          f"track T {new_timing}")


if __name__ == "__main__":
    main()
