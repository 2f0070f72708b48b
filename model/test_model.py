#!/usr/bin/env python3
"""Reference model self-test"""

import math
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if os.path.abspath(sys.path[0]) == os.path.dirname(os.path.abspath(__file__)):
    sys.path[0] = REPO

import numpy as np  # noqa: E402

from model import numerics, pss_reference  # noqa: E402
from model.engine import Config, Nco, pss_correlate, run_search  # noqa: E402
from model.signal import Cell, Scenario, generate  # noqa: E402


def test_rounding():
    assert [numerics.rnd(v, 1) for v in (3, 1, -1, -3, -4)] == [2, 1, -1, -2, -2]
    assert numerics.rnd(np.array([5, -5, 6, -6]), 2).tolist() == [1, -1, 2, -2]
    assert numerics.sat(40000, 16) == 32767 and numerics.sat(-40000, 16) == -32768


def test_sincos_symmetry():
    sine = numerics.SINE_TABLE
    cosine = numerics.COSINE_TABLE
    index = np.arange(1024)
    assert np.max(np.abs(sine)) == 2047
    assert np.array_equal(sine, -sine[(index + 512) % 1024])
    assert np.array_equal(sine, sine[(512 - index) % 1024])
    assert np.array_equal(cosine, sine[(index + 256) % 1024])
    assert np.array_equal(cosine, cosine[(1024 - index) % 1024])


def test_fft_single_tone():
    rng = np.random.default_rng(7)
    for bin_index in (0, 1, 37, 128, 200, 255):
        amplitude = 9000
        phase = rng.uniform(0, 2 * math.pi)
        n = np.arange(2048)
        tone = amplitude * np.exp(1j * (2 * math.pi * bin_index * n / 256 + phase))
        window_i = np.round(tone.real).astype(np.int64)
        window_q = np.round(tone.imag).astype(np.int64)
        start = 300
        bins_i, bins_q = numerics.fft_transform(window_i, window_q, start, 0)
        reference = np.fft.fft(window_i[start:start + 256] + 1j * window_q[start:start + 256]) / 256
        error = np.abs(bins_i + 1j * bins_q - reference)

        # Allow 1.7/2048 of gain error in the input rotator and every twiddle stage,
        # because the table peaks at 2047 and its entries are rounded
        limit = 4 + amplitude * 1.7 * (1 + bin(bin_index).count("1")) / 2048
        assert np.max(error) < limit, f"bin {bin_index}: error {np.max(error):.2f}"
        assert np.argmax(bins_i ** 2 + bins_q ** 2) == bin_index


def test_pss_reference_against_float():
    # Evaluate the inverse DFT directly and compare with the committed table
    with open(os.path.join(REPO, "rtl", "ssb_pss_ref.sv")) as handle:
        text = handle.read()
    table = {m.group(1): int(m.group(2), 16) for m in re.finditer(r"PSS_REF_(\w\d) = 127'h([0-9a-f]+);", text)}
    assert len(table) == 6
    t = np.arange(256)
    for root in range(3):
        sequence = pss_reference.pss_sequence(root)
        subcarrier = np.arange(127) + pss_reference.FIRST_SUBCARRIER
        full_rate = np.array([np.sum(sequence * np.exp(2j * math.pi * subcarrier * time / 256)) for time in t])
        waveform = full_rate[0::2] + full_rate[1::2]
        z = waveform[1:] * np.conj(waveform[:-1])
        bits_i = sum(1 << i for i in range(127) if z[i].real < 0)
        bits_q = sum(1 << i for i in range(127) if z[i].imag < 0)
        assert table[f"I{root}"] == bits_i, f"PSS_REF_I{root}"
        assert table[f"Q{root}"] == bits_q, f"PSS_REF_Q{root}"

        # Compare the fixed-point correlator with a float one on unquantized products
        cell = Cell(cell_id=3 * 50 + root, timing=600, freq_offset=2000.0)
        packets = generate(Scenario(cells=[cell], noise_rms=0.0, seed=3))
        window_i, window_q = packets[0]
        correlation = pss_correlate(window_i, window_q, 22, (root,))
        samples = window_i + 1j * window_q
        pairs = samples[0::2] + samples[1::2]
        products = pairs[1:] * np.conj(pairs[:-1])
        signs = np.array([(-1) ** (bits_i >> i & 1) + 1j * (-1) ** (bits_q >> i & 1) for i in range(127)])
        peak = 600 // 2 + 127
        float_energy = np.array([abs(np.sum(products[n - 127:n] * np.conj(signs))) ** 2 for n in range(130, 1023)])
        float_peak = np.sum(products[peak - 127:peak] * np.conj(signs))
        c_i, c_q, energy = correlation[root]
        assert int(np.argmax(energy)) == peak
        assert int(np.argmax(float_energy)) + 130 == peak
        fixed_phase = math.atan2(c_q[peak], c_i[peak])
        assert abs(np.angle(np.exp(1j * (fixed_phase - np.angle(float_peak))))) < math.radians(3)


def test_noise_free_ssb():
    for cell_id, ssb_index, lmax8, half_frame in ((301, 5, True, 0), (655, 2, False, 1)):
        cell = Cell(cell_id=cell_id, ssb_index=ssb_index, half_frame=half_frame, timing=412,
                    freq_offset=700.0, phase=0.4)
        packets = generate(Scenario(cells=[cell], lmax8=lmax8, noise_rms=0.0, seed=11))
        _, summaries = run_search(Config(lmax8=lmax8, pss_shift=22), packets)
        found = summaries[0]
        assert found["found"] == 1
        assert (found["cell_id"], found["ssb_index"], found["timing"]) == (cell_id, ssb_index, 412)
        assert found["half_frame"] == (0 if lmax8 else half_frame)
        assert found["hf_unresolved"] == lmax8


def test_nco_against_loop():
    config = Config(nco_freq=-123456789, nco_drift=-987654, burst_interval=3000)
    nco = Nco(config)
    phases = nco.phases(700)
    nco.advance(2300)
    phase, frequency = 0, (config.nco_freq << 16) % (1 << 48)
    expected = []
    for _ in range(3000):
        expected.append(phase >> 16)
        phase = (phase + (frequency >> 16)) % (1 << 32)
        frequency = (frequency + config.nco_drift) % (1 << 48)
    assert phases.tolist() == expected[:700]
    assert nco.state() == (phase, frequency)


def test_dropped_and_long_packets():
    # Send a short packet first and a long one after, then expect the plain result
    cell = Cell(cell_id=121, ssb_index=2, timing=300, freq_offset=900.0, timing_drift=2)
    scenario = Scenario(cells=[cell], bursts=2, burst_interval=5000, noise_rms=0.1, seed=4)
    packets = generate(scenario)
    config = Config(bursts=2, pss_shift=22, nco_freq=1000000, nco_drift=5000, burst_interval=5000)
    plain, _ = run_search(config, packets)
    short = (packets[1][0][:700], packets[1][1][:700])
    long_packet = (np.concatenate((packets[0][0], packets[0][0][:300])),
                   np.concatenate((packets[0][1], packets[0][1][:300])))
    modified, _ = run_search(config, [long_packet, short, packets[1]])
    assert modified == plain


def test_overflow_guard():
    try:
        numerics.check_range(np.array([1 << 17]), 17, "probe")
    except OverflowError:
        return
    raise AssertionError("check_range accepted an out-of-range value")


TESTS = [test_rounding, test_sincos_symmetry, test_fft_single_tone, test_pss_reference_against_float,
         test_noise_free_ssb, test_nco_against_loop, test_dropped_and_long_packets, test_overflow_guard]


def main():
    failures = 0
    for test in TESTS:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception as error:  # report every failing test, not only the first
            print(f"FAIL {test.__name__}: {type(error).__name__} {error}")
            failures += 1
    print(f"{len(TESTS) - failures} of {len(TESTS)} tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
