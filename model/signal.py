"""NR SSB test signals"""

from dataclasses import dataclass, field

import numpy as np

from model.pss_reference import pss_sequence
from model.sequences import SSS_X0, SSS_X1, dmrs_chips

SAMPLE_RATE = 3.84e6
FFT_SIZE = 256
CYCLIC_PREFIX = 18
SYMBOL_LENGTH = FFT_SIZE + CYCLIC_PREFIX
WINDOW = 2048


def sss_sequence(cell_id):
    h, root = divmod(cell_id, 3)
    m0 = 15 * (h // 112) + 5 * root
    m1 = h % 112
    n = np.arange(127)
    return (1 - 2 * SSS_X0[(n + m0) % 127]) * (1 - 2 * SSS_X1[(n + m1) % 127])


def dmrs_subcarriers(symbol, nu):
    m = 4 * np.arange(60) + nu
    if symbol == 2:
        m = m[(m < 48) | (m >= 192)]
    return m


def ssb_grid(cell_id, ssb_index, half_frame, lmax8, rng):
    """Return the 4 x 240 resource grid of one SSB, unit power per RE."""
    grid = np.zeros((4, 240), dtype=complex)
    root = cell_id % 3
    nu = cell_id % 4

    grid[0, 56:183] = pss_sequence(root)
    grid[2, 56:183] = sss_sequence(cell_id)

    # Fill PBCH REs with random QPSK
    pbch = np.zeros((4, 240), dtype=bool)
    pbch[1, :] = True
    pbch[3, :] = True
    pbch[2, 0:48] = True
    pbch[2, 192:240] = True
    bits = rng.integers(0, 2, size=(4, 240, 2))
    qpsk = ((1 - 2 * bits[..., 0]) + 1j * (1 - 2 * bits[..., 1])) / np.sqrt(2)
    grid[pbch] = qpsk[pbch]

    # Overwrite the DMRS REs in sequence order
    w0, w1 = dmrs_chips(cell_id, ssb_index, half_frame, lmax8)
    reference = (w0 + 1j * w1) / np.sqrt(2)
    e = 0
    for symbol in (1, 2, 3):
        m = dmrs_subcarriers(symbol, nu)
        grid[symbol, m] = reference[e:e + len(m)]
        e += len(m)
    return grid


def ssb_waveform(grid):
    """Return the 4 x 274 samples of the SSB, unit mean power in PBCH symbols."""
    symbols = []
    for row in grid:
        spectrum = np.zeros(FFT_SIZE, dtype=complex)
        spectrum[(np.arange(240) - 120) % FFT_SIZE] = row
        body = np.fft.ifft(spectrum) * FFT_SIZE / np.sqrt(240)
        symbols.append(np.concatenate((body[-CYCLIC_PREFIX:], body)))
    return np.concatenate(symbols)


@dataclass
class Cell:
    cell_id: int
    ssb_index: int = 0
    half_frame: int = 0
    timing: int = 100
    amplitude: float = 1.0
    freq_offset: float = 0.0
    freq_rate: float = 0.0
    phase: float = 0.0
    phase_step: float = 0.0
    timing_drift: int = 0
    bursts: tuple = None


@dataclass
class Scenario:
    cells: list
    bursts: int = 1
    lmax8: bool = True
    burst_interval: int = 76800
    # Noise rms is relative to a PBCH symbol, which has rms scale
    noise_rms: float = 0.0
    scale: float = 4000.0
    seed: int = 1
    extra: dict = field(default_factory=dict)


def burst_timing(cell, burst):
    return cell.timing + burst * cell.timing_drift


def generate(scenario):
    """Return a list of packets (I, Q int64 arrays of 2,048 samples), one per burst."""
    rng = np.random.default_rng(scenario.seed)
    packets = []
    for burst in range(scenario.bursts):
        window = np.zeros(WINDOW, dtype=complex)
        for cell in scenario.cells:
            if cell.bursts is not None and burst not in cell.bursts:
                continue
            grid = ssb_grid(cell.cell_id, cell.ssb_index, cell.half_frame, scenario.lmax8, rng)
            waveform = ssb_waveform(grid)

            # Place the SSB so that its PSS body starts at the burst timing
            start = burst_timing(cell, burst) - CYCLIC_PREFIX
            first = max(start, 0)
            last = min(start + len(waveform), WINDOW)
            contribution = np.zeros(WINDOW, dtype=complex)
            contribution[first:last] = cell.amplitude * waveform[first - start:last - start]

            # Apply the carrier, counted in sample times from the start of burst 0
            time = burst * scenario.burst_interval + np.arange(WINDOW, dtype=float)
            carrier = 2 * np.pi * (cell.freq_offset * time + 0.5 * cell.freq_rate * time * time) / SAMPLE_RATE
            carrier += cell.phase + burst * cell.phase_step
            window += contribution * np.exp(1j * carrier)

        noise = rng.normal(size=WINDOW) + 1j * rng.normal(size=WINDOW)
        window = scenario.scale * window + scenario.noise_rms * scenario.scale * noise / np.sqrt(2)
        samples_i = np.clip(np.round(window.real), -32768, 32767).astype(np.int64)
        samples_q = np.clip(np.round(window.imag), -32768, 32767).astype(np.int64)
        packets.append((samples_i, samples_q))
    return packets
