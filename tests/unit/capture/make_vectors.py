#!/usr/bin/env python3
"""Write the stimulus and expected samples of tb_capture from the model."""

import pathlib
import sys

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO))

from model.engine import WINDOW, Config, Nco, capture_window  # noqa: E402

NCO_FREQ = 0x0123_4567
NCO_DRIFT = -0x0003_2000
BURST_INTERVAL = 3000
FULL_SCALE = 32767


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(7)

    # Build the packets: a short one that forces a restart, a long one with a tail, then exact ones
    lengths = [700, 2100, 2048, 2048]
    packets = []
    for length in lengths:
        samples_i = rng.integers(-FULL_SCALE - 1, FULL_SCALE + 1, length)
        samples_q = rng.integers(-FULL_SCALE - 1, FULL_SCALE + 1, length)
        samples_i[:8] = -FULL_SCALE - 1
        samples_q[:8] = FULL_SCALE
        packets.append((samples_i, samples_q))
    beat_i = np.concatenate([p[0] for p in packets])
    beat_q = np.concatenate([p[1] for p in packets])
    beat_last = np.zeros(len(beat_i), dtype=bool)
    beat_last[np.cumsum(lengths) - 1] = True

    # Run the model over three windows with the gap advance between them
    config = Config(nco_freq=NCO_FREQ, nco_drift=NCO_DRIFT, burst_interval=BURST_INTERVAL)
    nco = Nco(config)
    position = 0
    windows = []
    for window in range(3):
        window_i, window_q, position = capture_window((beat_i, beat_q, beat_last), position, nco)
        windows.append((window_i, window_q))
        nco.advance(max(BURST_INTERVAL, WINDOW) - WINDOW)

    with open(out / "capture_stimulus.hex", "w") as handle:
        for i, q, last in zip(beat_i, beat_q, beat_last):
            handle.write(f"{int(last):01x}{int(q) & 0xFFFF:04x}{int(i) & 0xFFFF:04x}\n")
    with open(out / "capture_expected.hex", "w") as handle:
        for window_i, window_q in windows:
            for i, q in zip(window_i, window_q):
                handle.write(f"{int(q) & 0xFFFF:04x}{int(i) & 0xFFFF:04x}\n")
    with open(out / "capture_config.hex", "w") as handle:
        for value in (NCO_FREQ, NCO_DRIFT & 0xFFFFFFFF, BURST_INTERVAL, len(beat_i), len(windows)):
            handle.write(f"{value:08x}\n")
    print(f"capture vectors: {len(beat_i)} beats, {len(windows)} windows")


if __name__ == "__main__":
    main()
