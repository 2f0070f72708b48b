"""Engine search sequence"""

from dataclasses import dataclass, field

import numpy as np

from model import numerics
from model.numerics import check_range, rnd, sat, to_signed
from model import pss_reference
from model.pss_reference import differential_signs
from model.sequences import SSS_CHIPS, dmrs_hypotheses

WINDOW = 2048
LAST_TIMING = 970
SLOTS = 16
TRACK_RANGE = 8
SYMBOL_SPACING = 274
DRIFT_PHASE = (0, 10923, 21845, 32768, 43691, 54613)
DRIFT_BINS = 6
HYPOTHESES = 336
PRODUCT_LIMIT = 31
DMRS_STEPS = 8
DMRS_STEP_PHASE = 8192

PSS_SIGNS = [differential_signs(root) for root in range(3)]


@dataclass
class Config:
    bursts: int = 1
    lmax8: bool = True
    pss_shift: int = 1
    nco_freq: int = 0
    nco_drift: int = 0
    burst_interval: int = 76800

    @classmethod
    def from_registers(cls, config, nco_freq, nco_drift, burst_interval):
        return cls(bursts=(config & 3) + 1,
                   lmax8=bool(config >> 2 & 1),
                   pss_shift=max(config >> 8 & 0x1F, 1),
                   nco_freq=to_signed(nco_freq, 32),
                   nco_drift=to_signed(nco_drift, 32),
                   burst_interval=burst_interval & 0xFFFFFF)

    def config_register(self):
        return (self.bursts - 1) | (int(self.lmax8) << 2) | ((self.pss_shift & 0x1F) << 8)


@dataclass
class Trace:
    windows: list = field(default_factory=list)
    candidates: list = field(default_factory=list)
    transforms: list = field(default_factory=list)
    lane_results: list = field(default_factory=list)
    metrics: list = field(default_factory=list)
    leaders: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    correlations: list = field(default_factory=list)
    steps: list = field(default_factory=list)


# NCO

class Nco:
    def __init__(self, config):
        self.phase = 0
        self.frequency = (config.nco_freq << 16) & ((1 << 48) - 1)
        self.drift = config.nco_drift

    def phases(self, count):
        """Return the 16-bit phases of the next count samples and advance."""
        steps = np.arange(count, dtype=np.int64)
        frequency = (self.frequency + steps * self.drift) & ((1 << 48) - 1)
        increment = frequency >> 16
        phase = (self.phase + np.concatenate(([0], np.cumsum(increment[:-1])))) & 0xFFFFFFFF
        self.phase = int((phase[-1] + increment[-1]) & 0xFFFFFFFF)
        self.frequency = int((self.frequency + count * self.drift) & ((1 << 48) - 1))
        return phase >> 16

    def advance(self, count):
        chunk = 1 << 20
        while count > 0:
            self.phases(min(count, chunk))
            count -= chunk

    def state(self):
        return self.phase, self.frequency

    def restore(self, state):
        self.phase, self.frequency = state


def capture_window(beats, position, nco):
    """Derotate the next full window from the beat stream.

    beats is (i, q, last) arrays. Returns (window_i, window_q, next position)
    or None when the stream ends first. A partial window is dropped and the
    NCO returns to its state at the start of that window.
    """
    beat_i, beat_q, beat_last = beats
    while True:
        if position + WINDOW > len(beat_i):
            return None
        early = np.nonzero(beat_last[position:position + WINDOW - 1])[0]
        if len(early) == 0:
            break
        position += int(early[0]) + 1

    phase = nco.phases(WINDOW)
    window_i, window_q = numerics.rotate(beat_i[position:position + WINDOW],
                                         beat_q[position:position + WINDOW], phase)
    position += WINDOW
    if not beat_last[position - 1]:
        rest = np.nonzero(beat_last[position:])[0]
        position = len(beat_i) if len(rest) == 0 else position + int(rest[0]) + 1
    return window_i, window_q, position


# PSS correlator

def pss_correlate(window_i, window_q, pss_shift, roots):
    """Return {root: (C_i, C_q, E)} for n = 0..1023."""
    d_i = window_i[0::2] + window_i[1::2]
    d_q = window_q[0::2] + window_q[1::2]
    check_range(np.concatenate([d_i, d_q]), 17, "PSS pair sum")

    previous_i = np.concatenate(([0], d_i[:-1]))
    previous_q = np.concatenate(([0], d_q[:-1]))
    p_i = d_i * previous_i + d_q * previous_q
    p_q = d_q * previous_i - d_i * previous_q
    q_i = np.clip(rnd(p_i, pss_shift), -PRODUCT_LIMIT, PRODUCT_LIMIT)
    q_q = np.clip(rnd(p_q, pss_shift), -PRODUCT_LIMIT, PRODUCT_LIMIT)

    # Line up q[n - 126 + i] for every n, with the cleared delay line before n = 0
    padded_i = np.concatenate((np.zeros(126, dtype=np.int64), q_i))
    padded_q = np.concatenate((np.zeros(126, dtype=np.int64), q_q))
    lines_i = np.lib.stride_tricks.sliding_window_view(padded_i, 127)
    lines_q = np.lib.stride_tricks.sliding_window_view(padded_q, 127)

    result = {}
    for root in roots:
        sign_i, sign_q = PSS_SIGNS[root]
        c_i = lines_i @ sign_i + lines_q @ sign_q
        c_q = lines_q @ sign_i - lines_i @ sign_q
        check_range(np.concatenate([c_i, c_q]), 14, "PSS correlation")
        energy = c_i * c_i + c_q * c_q
        check_range(energy, 28, "PSS energy")
        result[root] = (c_i, c_q, energy)
    return result


def pairing(energy, n):
    """Return the pairing of the PSS body against the sample pairs at peak n (0 even, -1 early, 1 late)."""
    timing = 2 * (n - 127)
    if energy[n + 1] >= energy[n - 1] and 4 * energy[n + 1] >= energy[n] and timing + 1 <= LAST_TIMING:
        return -1
    if energy[n - 1] > energy[n + 1] and 4 * energy[n - 1] >= energy[n] and timing >= 1:
        return 1
    return 0


def detect_candidates(correlation):
    """Fill the 16-slot list from the peaks of all three roots."""
    slots = [None] * SLOTS
    first = 127
    last = 127 + LAST_TIMING // 2
    for n in range(first, last + 1):
        for root in range(3):
            c_i, c_q, energy = correlation[root]
            if not (energy[n] > energy[n - 1] and energy[n] >= energy[n + 1]):
                continue
            alignment = pairing(energy, n)

            # Take an odd start's phase from the earlier peak, whose pairs begin in the cyclic prefix
            phase_n = n - 1 if alignment == 1 else n
            bias = pss_reference.phase_bias(root, -1 if alignment else 0)
            candidate = {"timing": 2 * (n - 127) - alignment, "root": root, "energy": int(energy[n]),
                         "freq": (numerics.cordic_phase(c_i[phase_n], c_q[phase_n]) - bias) % 65536,
                         "c_i": int(c_i[phase_n]), "c_q": int(c_q[phase_n])}
            empty = [slot for slot in range(SLOTS) if slots[slot] is None]
            if empty:
                slots[empty[0]] = candidate
                continue
            weakest = min(range(SLOTS), key=lambda slot: (slots[slot]["energy"], slot))
            if candidate["energy"] > slots[weakest]["energy"]:
                slots[weakest] = candidate
    return slots


def track_timing(correlation, root, previous):
    energy = correlation[root][2]
    best = None
    for timing in range(max(previous - TRACK_RANGE, 0), min(previous + TRACK_RANGE, LAST_TIMING) + 1):
        if timing % 2:
            continue
        value = energy[timing // 2 + 127]
        if best is None or value > best[1]:
            best = (timing, value)
    return best[0] - pairing(energy, best[0] // 2 + 127)


# Lanes and combiner

def sss_lanes(re_i, re_q, root):
    chips = SSS_CHIPS[root]
    acc_i = chips @ re_i
    acc_q = chips @ re_q
    check_range(np.concatenate([acc_i, acc_q]), 25, "SSS accumulator")
    return acc_i, acc_q


def dmrs_lanes(re_i, re_q, cell_id, lmax8):
    w0, w1 = dmrs_hypotheses(cell_id, lmax8)
    acc_i = w0 @ re_i + w1 @ re_q
    acc_q = w0 @ re_q - w1 @ re_i
    check_range(np.concatenate([acc_i, acc_q]), 25, "DMRS accumulator")
    return acc_i, acc_q


def drift_rotate(value_i, value_q, phase):
    c, s = numerics.sincos(phase)
    return rnd(value_i * c + value_q * s, 11), rnd(value_q * c - value_i * s, 11)


def combine(metric_i, metric_q, result_i, result_q, phase, add):
    turned_i, turned_q = drift_rotate(result_i, result_q, phase)
    if not add:
        return turned_i, turned_q
    return sat(metric_i + turned_i, 32), sat(metric_q + turned_q, 32)


def sss_sweep(window_i, window_q, timing, root, phi_c, burst, metrics, add, trace, label):
    """One candidate: SSS transform, 336 lane results, 2,016 metric updates."""
    start = timing + 2 * SYMBOL_SPACING
    bins_i, bins_q = numerics.fft_transform(window_i, window_q, start, phi_c)
    re_i, re_q = numerics.sss_res(bins_i, bins_q)
    acc_i, acc_q = sss_lanes(re_i, re_q, root)

    # Lay the metrics out as m = 6h + d
    result_i = np.repeat(acc_i, DRIFT_BINS)
    result_q = np.repeat(acc_q, DRIFT_BINS)
    phase = np.tile([DRIFT_PHASE[burst * d % 6] for d in range(DRIFT_BINS)], HYPOTHESES)
    metric_i, metric_q = combine(metrics[0], metrics[1], result_i, result_q, phase, add)

    if trace is not None:
        trace.transforms.append({"label": label, "kind": "sss", "start": start, "phi_c": phi_c,
                                 "bins": (bins_i, bins_q), "res": (re_i, re_q)})
        trace.lane_results.append({"label": label, "i": acc_i, "q": acc_q})
        trace.metrics.append({"label": label, "i": metric_i, "q": metric_q})
    return metric_i, metric_q


def step_offset(symbol, step):
    """Return the phase that derotates DMRS symbol 1, 2 or 3 for a trial step, symbol 2 held."""
    return ((symbol - 2) * step * DMRS_STEP_PHASE) & 0xFFFF


def dmrs_pass(window_i, window_q, timing, phi_c, cell_id, lmax8, trace, label, step=0):
    nu = cell_id % 4
    parts_i = []
    parts_q = []
    for symbol in (1, 2, 3):
        start = timing + symbol * SYMBOL_SPACING
        bins_i, bins_q = numerics.fft_transform(window_i, window_q, start, phi_c, step_offset(symbol, step))
        re_i, re_q = numerics.dmrs_res(bins_i, bins_q, symbol, nu)
        parts_i.append(re_i)
        parts_q.append(re_q)
        if trace is not None:
            trace.transforms.append({"label": label, "kind": f"dmrs{symbol}", "start": start,
                                     "phi_c": phi_c, "offset": step_offset(symbol, step),
                                     "bins": (bins_i, bins_q), "res": (re_i, re_q)})
    acc_i, acc_q = dmrs_lanes(np.concatenate(parts_i), np.concatenate(parts_q), cell_id, lmax8)
    if trace is not None:
        trace.lane_results.append({"label": label, "i": acc_i, "q": acc_q})
    return acc_i, acc_q


def search_step(window_i, window_q, timing, phi_c, cell_id, lmax8, phase, trace, label):
    """Return the trial phase step whose strongest valid DMRS hypothesis is largest."""
    valid_j = [j for j in range(16) if lmax8 or j % 8 < 4]
    best = None
    for step in range(DMRS_STEPS):
        acc_i, acc_q = dmrs_pass(window_i, window_q, timing, phi_c, cell_id, lmax8, trace,
                                 f"{label}{step}", step)
        mags = numerics.magnitude(*drift_rotate(acc_i, acc_q, phase))
        value = int(max(mags[j] for j in valid_j))
        if trace is not None:
            trace.steps.append({"label": f"{label}{step}", "step": step, "value": value})
        if best is None or value > best[1]:
            best = (step, value)
    return best[0]


def first_maximum(values):
    return int(np.argmax(values))


# Result packing

def pack_result(found, burst, final, lead=None):
    beat0 = int(found) << 15 | (burst & 3) << 48 | int(final) << 50
    beat1 = 0
    if found:
        beat0 |= (lead["cell_id"] & 0x3FF)
        beat0 |= (lead["ssb_index"] & 7) << 10
        beat0 |= (lead["half_frame"] & 1) << 13
        beat0 |= int(lead["hf_unresolved"]) << 14
        beat0 |= (lead["drift"] & 7) << 16
        beat0 |= (lead["root"] & 3) << 19
        beat0 |= (lead["timing"] & 0x7FF) << 21
        beat0 |= (lead["phi_c"] & 0xFFFF) << 32
        beat0 |= (lead["step"] & 7) << 51
        beat1 = (lead["sss_mag"] & 0xFFFFFFFF) | (lead["dmrs_mag"] & 0xFFFFFFFF) << 32
    return [beat0, beat1]


def unpack_result(beat0, beat1):
    return {"cell_id": beat0 & 0x3FF, "ssb_index": beat0 >> 10 & 7, "half_frame": beat0 >> 13 & 1,
            "hf_unresolved": beat0 >> 14 & 1, "found": beat0 >> 15 & 1, "drift": beat0 >> 16 & 7,
            "root": beat0 >> 19 & 3, "timing": beat0 >> 21 & 0x7FF, "phi_c": beat0 >> 32 & 0xFFFF,
            "burst": beat0 >> 48 & 3, "final": beat0 >> 50 & 1, "step": beat0 >> 51 & 7,
            "sss_mag": beat1 & 0xFFFFFFFF, "dmrs_mag": beat1 >> 32}


# Search

def packets_to_beats(packets):
    beat_i = np.concatenate([np.asarray(p[0], dtype=np.int64) for p in packets])
    beat_q = np.concatenate([np.asarray(p[1], dtype=np.int64) for p in packets])
    beat_last = np.zeros(len(beat_i), dtype=bool)
    beat_last[np.cumsum([len(p[0]) for p in packets]) - 1] = True
    return beat_i, beat_q, beat_last


def run_search(config, packets, trace=None):
    """Return the result beats of one search and a list of per-burst summaries."""
    beats = packets_to_beats(packets)
    nco = Nco(config)
    interval = max(config.burst_interval, WINDOW)
    position = 0
    result_beats = []
    summaries = []

    locked = None
    metrics = (np.zeros(HYPOTHESES * DRIFT_BINS, dtype=np.int64),
               np.zeros(HYPOTHESES * DRIFT_BINS, dtype=np.int64))
    dmrs_metrics = (np.zeros(16, dtype=np.int64), np.zeros(16, dtype=np.int64))
    previous_leader = None

    for burst in range(config.bursts):
        final = burst == config.bursts - 1
        captured = capture_window(beats, position, nco)
        if captured is None:
            raise ValueError(f"the samples end before the window of burst {burst} is full")
        window_i, window_q, position = captured
        if not final:
            nco.advance(interval - WINDOW)
        if trace is not None:
            trace.windows.append((window_i, window_q))

        # Capture and PSS
        roots = (0, 1, 2) if locked is None else (locked["root"],)
        correlation = pss_correlate(window_i, window_q, config.pss_shift, roots)
        if trace is not None:
            trace.correlations.append(correlation)

        if locked is None:
            slots = detect_candidates(correlation)
            if trace is not None:
                trace.candidates.append(slots)
            valid = [slot for slot in range(SLOTS) if slots[slot] is not None]
            if not valid:
                result_beats += pack_result(False, burst, True)
                summaries.append({"found": 0, "burst": burst})
                if trace is not None:
                    trace.beats.append(result_beats[-2:])
                break

            # Detect sweep
            best = None
            for slot in valid:
                candidate = slots[slot]
                metrics = sss_sweep(window_i, window_q, candidate["timing"], candidate["root"],
                                    candidate["freq"], burst, metrics, False, trace, f"burst{burst}_detect_slot{slot:02d}")
                mags = numerics.magnitude(*metrics)
                m = first_maximum(mags)
                if best is None or mags[m] > best[2]:
                    best = (slot, m, int(mags[m]))
            lead_slot, lead_m, lead_mag = best
            locked = dict(slots[lead_slot], slot=lead_slot)

            # Seed sweep
            metrics = sss_sweep(window_i, window_q, locked["timing"], locked["root"], locked["freq"],
                                burst, metrics, False, trace, f"burst{burst}_seed")
        else:
            locked["timing"] = track_timing(correlation, locked["root"], locked["timing"])
            if trace is not None:
                trace.candidates.append([dict(locked)])

            # Track sweep
            metrics = sss_sweep(window_i, window_q, locked["timing"], locked["root"], locked["freq"],
                                burst, metrics, True, trace, f"burst{burst}_track")
            mags = numerics.magnitude(*metrics)
            lead_m = first_maximum(mags)
            lead_mag = int(mags[lead_m])

        lead_h, lead_d = divmod(lead_m, DRIFT_BINS)
        cell_id = 3 * lead_h + locked["root"]

        # Search the DMRS phase step, then run the DMRS pass at the best step
        phase = DRIFT_PHASE[burst * lead_d % 6]
        step = search_step(window_i, window_q, locked["timing"], locked["freq"], cell_id, config.lmax8,
                           phase, trace, f"burst{burst}_step")
        acc_i, acc_q = dmrs_pass(window_i, window_q, locked["timing"], locked["freq"], cell_id,
                                 config.lmax8, trace, f"burst{burst}_dmrs", step)
        # Keep burst 0's DMRS words at burst 1 for the same hypothesis, since burst 0 turns every drift bin alike
        if previous_leader is None:
            add = False
        elif burst == 1:
            add = previous_leader[0] == lead_h
        else:
            add = previous_leader == (lead_h, lead_d)
        dmrs_metrics = combine(dmrs_metrics[0], dmrs_metrics[1], acc_i, acc_q, phase, add)
        previous_leader = (lead_h, lead_d)
        dmrs_mags = numerics.magnitude(*dmrs_metrics)
        valid_j = [j for j in range(16) if config.lmax8 or j % 8 < 4]
        lead_j = max(valid_j, key=lambda j: (dmrs_mags[j], -j))

        lead = {"cell_id": cell_id, "ssb_index": lead_j % 8,
                "half_frame": 0 if config.lmax8 else lead_j // 8,
                "hf_unresolved": config.lmax8, "drift": lead_d, "root": locked["root"],
                "timing": locked["timing"], "phi_c": locked["freq"], "step": step,
                "sss_mag": lead_mag, "dmrs_mag": int(dmrs_mags[lead_j])}
        result_beats += pack_result(True, burst, final, lead)
        summaries.append(dict(lead, found=1, burst=burst, slot=locked["slot"], h=lead_h, j=lead_j))
        if trace is not None:
            trace.metrics.append({"label": f"burst{burst}_dmrs", "i": dmrs_metrics[0], "q": dmrs_metrics[1]})
            trace.leaders.append(dict(lead, burst=burst, slot=locked["slot"], h=lead_h, m=lead_m, j=lead_j,
                                      dmrs_add=add))
            trace.beats.append(result_beats[-2:])

    return result_beats, summaries
