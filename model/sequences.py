"""SSS and PBCH DMRS chips"""

import numpy as np


# Build the SSS m-sequences (TS 38.211 clause 7.4.2.3)
def _m_sequence(taps):
    x = [1, 0, 0, 0, 0, 0, 0]
    for i in range(127 - 7):
        x.append(sum(x[i + tap] for tap in taps) % 2)
    return np.array(x, dtype=np.int64)


SSS_X0 = _m_sequence((0, 4))
SSS_X1 = _m_sequence((0, 1))


def sss_chips(h, root):
    """Return b(r), r = 0..126, as +1/-1 for N_ID^(1) = h and N_ID^(2) = root."""
    m0 = 15 * (h // 112) + 5 * root
    m1 = h % 112
    r = np.arange(127)
    return (1 - 2 * SSS_X0[(r + m0) % 127]) * (1 - 2 * SSS_X1[(r + m1) % 127])


SSS_CHIPS = {root: np.array([sss_chips(h, root) for h in range(336)]) for root in range(3)}


# Build the Gold sequence (TS 38.211 clause 5.2.1), seeded as in clause 7.4.1.4.1
def gold_sequence(c_init, length, skip=1600):
    """Return c(n), n = 0..length-1, of the length-31 Gold sequence."""
    total = skip + length + 31
    x1 = np.zeros(total, dtype=np.int64)
    x2 = np.zeros(total, dtype=np.int64)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total - 31):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return (x1[skip:skip + length] + x2[skip:skip + length]) % 2


def dmrs_ibar(ssb_index, half_frame, lmax8):
    if lmax8:
        return ssb_index
    return (ssb_index & 3) + 4 * half_frame


def dmrs_c_init(cell_id, ssb_index, half_frame, lmax8):
    ibar = dmrs_ibar(ssb_index, half_frame, lmax8)
    return (1 << 11) * (ibar + 1) * (cell_id // 4 + 1) + (1 << 6) * (ibar + 1) + cell_id % 4


def dmrs_chips(cell_id, ssb_index, half_frame, lmax8):
    """Return (w0, w1), 144 chips each as +1/-1, for RE e = 0..143."""
    c = gold_sequence(dmrs_c_init(cell_id, ssb_index, half_frame, lmax8), 288)
    return 1 - 2 * c[0::2], 1 - 2 * c[1::2]


def dmrs_hypotheses(cell_id, lmax8):
    """Return w0 and w1 arrays of shape (16, 144) for j = 8 hf + b."""
    w0 = np.zeros((16, 144), dtype=np.int64)
    w1 = np.zeros((16, 144), dtype=np.int64)
    for j in range(16):
        w0[j], w1[j] = dmrs_chips(cell_id, j % 8, j // 8, lmax8)
    return w0, w1
