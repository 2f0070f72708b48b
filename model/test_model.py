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

try:
    import pytest  # noqa: E402
except ImportError:
    pytest = None

from model import engine, numerics, pss_reference  # noqa: E402
from model.engine import Config, Nco, Trace, pss_correlate, run_search  # noqa: E402
from model.signal import Cell, Scenario, generate  # noqa: E402


# Noise-free coarse frequency error allowed, well inside the 7 kHz that the SSS search holds
COARSE_LIMIT = 4000.0


def listed_miss(reason):
    """Mark a test that shows an open design-review case and must keep failing."""
    def mark(test):
        test.listed_miss = reason
        if pytest is not None:
            test = pytest.mark.xfail(raises=AssertionError, strict=True, reason=reason)(test)
        return test
    return mark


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


def search_noise_free(cell, pss_shift):
    packets = generate(Scenario(cells=[cell], noise_rms=0.0, seed=11))
    trace = Trace()
    _, summaries = run_search(Config(pss_shift=pss_shift), packets, trace)
    found = summaries[0]

    # Scale the DMRS lane sums of the reported cell so that a coherent sum reads 144
    lanes = next(entry for entry in trace.lane_results if entry["label"] == "burst0_dmrs")
    res = np.concatenate([entry["res"][0] + 1j * entry["res"][1] for entry in trace.transforms
                          if entry["label"] == "burst0_dmrs"])
    sums = np.abs(lanes["i"] + 1j * lanes["q"]) / (math.sqrt(2) * np.mean(np.abs(res)))
    other = max((j for j in range(16) if j % 8 != cell.ssb_index), key=lambda j: sums[j])
    residual = cell.freq_offset - numerics.to_signed(found["phi_c"], 16) * 1.92e6 / 65536
    print(f"  sent cell {cell.cell_id} SSB index {cell.ssb_index} timing {cell.timing}, "
          f"found cell {found['cell_id']} SSB index {found['ssb_index']} timing {found['timing']}, "
          f"residual {residual:.0f} Hz, DMRS sum of index {cell.ssb_index} {sums[cell.ssb_index]:.1f} "
          f"of 144, best other index {other % 8} {sums[other]:.1f} of 144")
    return found


def test_pss_on_odd_sample():
    # Use PSS_SHIFT 21, the choice of model/cases.py, because at 22 the odd start pulls the
    # coarse frequency about 14 kHz off and the SSS loses the cell. Send 7.5 kHz, where the
    # residual is smallest in a scan of -6 to 12 kHz (-2.1 kHz), so that the timing sets the
    # DMRS loss.
    cell = Cell(cell_id=301, ssb_index=5, timing=413, freq_offset=7500.0, phase=0.4)
    found = search_noise_free(cell, 21)
    assert (found["cell_id"], found["ssb_index"]) == (cell.cell_id, cell.ssb_index), \
        f"cell {found['cell_id']} SSB index {found['ssb_index']} reported"


def test_residual_frequency_at_dmrs_null():
    # Send 17,975 Hz, which the coarse estimate at PSS_SHIFT 21 overshoots by 3.94 kHz
    cell = Cell(cell_id=301, ssb_index=5, timing=412, freq_offset=17975.0, phase=0.4)
    found = search_noise_free(cell, 21)
    assert (found["cell_id"], found["ssb_index"]) == (cell.cell_id, cell.ssb_index), \
        f"cell {found['cell_id']} SSB index {found['ssb_index']} reported"


def dmrs_decision(cell, residual):
    """Run the step search and the DMRS pass with the coarse frequency set residual hertz low."""
    packets = generate(Scenario(cells=[cell], noise_rms=0.0, seed=11))
    window_i, window_q = packets[0]
    phi_c = int(round((cell.freq_offset - residual) * 65536 / 1.92e6)) % 65536
    step = engine.search_step(window_i, window_q, cell.timing, phi_c, cell.cell_id, True, 0, None, "")
    acc_i, acc_q = engine.dmrs_pass(window_i, window_q, cell.timing, phi_c, cell.cell_id, True, None,
                                    "", step)
    mags = numerics.magnitude(*engine.drift_rotate(acc_i, acc_q, 0))
    return int(np.argmax(mags)) % 8, step


def test_dmrs_over_residual_range():
    # Sweep the residual over the range that the SSS search holds, the DMRS null included
    cell = Cell(cell_id=301, ssb_index=5, timing=413, freq_offset=2000.0, phase=0.4)
    for residual in (-7000.0, -5250.0, -3950.0, -1750.0, 0.0, 1750.0, 3950.0, 5250.0, 7000.0):
        index, step = dmrs_decision(cell, residual)
        print(f"  residual {residual:7.0f} Hz: SSB index {index}, step {step}")
        assert index == cell.ssb_index, f"SSB index {index} reported at a residual of {residual:.0f} Hz"


def test_coarse_frequency_noise_free():
    # Check every root, even and odd PSS starts and offsets across +-30 kHz
    worst = 0.0
    for root in range(3):
        for timing in (100, 413, 969):
            for offset in range(-30000, 30001, 7500):
                cell = Cell(cell_id=300 + root, ssb_index=5, timing=timing, freq_offset=float(offset), phase=0.4)
                packets = generate(Scenario(cells=[cell], noise_rms=0.0, seed=11))
                correlation = pss_correlate(*packets[0], 21, (0, 1, 2))
                # Take the sent root's candidate, since the SSS sweep, not the PSS energy, tells the roots apart
                slots = [slot for slot in engine.detect_candidates(correlation)
                         if slot is not None and (slot["timing"], slot["root"]) == (timing, root)]
                assert slots, f"root {root} timing {timing} offset {offset}: no candidate at the sent timing"
                best = slots[0]
                error = numerics.to_signed(best["freq"], 16) * 1.92e6 / 65536 - offset
                worst = max(worst, abs(error))
    print(f"  worst noise-free coarse frequency error {worst:.0f} Hz")
    assert worst < COARSE_LIMIT, f"coarse frequency error {worst:.0f} Hz"


TESTS = [test_rounding, test_sincos_symmetry, test_fft_single_tone, test_pss_reference_against_float,
         test_noise_free_ssb, test_nco_against_loop, test_dropped_and_long_packets, test_overflow_guard,
         test_pss_on_odd_sample, test_residual_frequency_at_dmrs_null, test_dmrs_over_residual_range,
         test_coarse_frequency_noise_free]


def main():
    passed = misses = failures = 0
    for test in TESTS:
        reason = getattr(test, "listed_miss", None)
        try:
            test()
        except AssertionError as error:
            if reason is None:
                print(f"FAIL {test.__name__}: AssertionError {error}")
                failures += 1
            else:
                print(f"XFAIL {test.__name__}: {error} ({reason})")
                misses += 1
            continue
        except Exception as error:  # report every failing test, not only the first
            print(f"FAIL {test.__name__}: {type(error).__name__} {error}")
            failures += 1
            continue

        # A listed miss that passes counts as a failure until its listing is removed
        if reason is None:
            print(f"PASS {test.__name__}")
            passed += 1
        else:
            print(f"XPASS {test.__name__}: passed although listed as a miss ({reason})")
            failures += 1
    print(f"{passed} of {len(TESTS)} tests passed, {misses} listed misses failed as expected, "
          f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
