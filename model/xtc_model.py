from dataclasses import dataclass

import numpy as np

LANES = 4
SLOTS = 4
AGGRESSORS = 3
GROUP_CYCLES = 64
DATA_CYCLES = 60
CODE_BITS = 128
DATA_BITS = 120
LATENCY = 74
TAP_MIN = -2048
TAP_MAX = 2047
COUNT_MAX = 0xFFFF
CONTROL_RESET = 0x0000071F

# quarter units, indexed by level L
REFERENCE = np.array([-192, -64, 64, 192])
LEVEL_BITS = ((0, 0), (0, 1), (1, 1), (1, 0))
LEVEL_OF_BITS = np.array([[0, 1], [3, 2]])

# sample units, as sent on the line
AMPLITUDE = np.array([-48, -16, 16, 48])


def column(position):
    if position == 127:
        return 0
    if position >= DATA_BITS:
        return 1 << (position - DATA_BITS)
    values = [v for v in range(128) if bin(v).count("1") >= 2]
    return values[position]


COLUMNS = np.array([column(p) for p in range(CODE_BITS)], dtype=np.int64)
POSITION_OF_SYNDROME = {int(s): p for p, s in enumerate(COLUMNS) if p != 127}
POSITION_OF_SYNDROME[0] = 127


def syndrome(bits):
    bits = np.asarray(bits, dtype=bool)
    return int(np.bitwise_xor.reduce(COLUMNS[bits], initial=0)), int(bits.sum() & 1)


def encode(data):
    data = np.asarray(data, dtype=np.int64) & 1
    if data.shape != (DATA_BITS,):
        raise ValueError("a codeword carries 120 data bits")
    bits = np.zeros(CODE_BITS, dtype=np.int64)
    bits[:DATA_BITS] = data
    check, _ = syndrome(bits)
    for b in range(7):
        bits[DATA_BITS + b] = (check >> b) & 1
    bits[127] = bits[:127].sum() & 1
    return bits


def decode(bits):
    """Return (outcome, position) with outcome 'none', 'corrected' or 'uncorrectable'."""
    check, parity = syndrome(bits)
    if parity:
        return "corrected", POSITION_OF_SYNDROME[check]
    if check:
        return "uncorrectable", None
    return "none", None


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return np.clip(value, low, high)


def shift_toward_zero(value, step):
    return np.sign(value) * (np.abs(value) >> step)


def slice_level(y):
    y = np.asarray(y)
    return (y >= -128).astype(np.int64) + (y >= 0) + (y >= 128)


def to_signed(value, width):
    value = np.asarray(value, dtype=np.int64) & ((1 << width) - 1)
    return np.where(value >= 1 << (width - 1), value - (1 << width), value)


def pack_word(start, valid, samples):
    samples = np.asarray(samples, dtype=np.int64) & 0x7F
    word = (int(bool(start)) << 29) | (int(bool(valid)) << 28)
    for k in range(SLOTS):
        word |= int(samples[k]) << (7 * k)
    return word


def unpack_words(words):
    words = np.asarray(words, dtype=np.int64)
    samples = np.stack([to_signed(words >> (7 * k), 7) for k in range(SLOTS)], axis=-1)
    valid = ((words >> 28) & 1).astype(bool)
    start = ((words >> 29) & 1).astype(bool)
    return start, valid, samples


@dataclass
class Control:
    lane_enable: int = 0xF
    lms_enable: bool = True
    step: int = 7

    @classmethod
    def from_register(cls, value):
        return cls(value & 0xF, bool((value >> 4) & 1), (value >> 8) & 0xF)

    @property
    def register(self):
        return (self.lane_enable & 0xF) | (int(self.lms_enable) << 4) | ((self.step & 0xF) << 8)


@dataclass
class Result:
    out_valid: np.ndarray      # [slot, lane] bool
    out_data: np.ndarray       # [slot, lane] 0..255
    corrected: np.ndarray      # [lane]
    uncorrectable: np.ndarray  # [lane]
    taps: np.ndarray           # [lane, aggressor, tap] after the last update
    taps_used: np.ndarray      # [slot, lane, aggressor, tap] read by the FIR of the slot
    y: np.ndarray              # [slot, lane, slot k] canceller output, quarter units
    running: np.ndarray        # [slot, lane] bool
    group_cycle: np.ndarray    # [slot, lane], -1 before the lane's first RUN slot
    codeword_outcome: dict     # (lane, first slot of group) -> list of four outcomes

    @property
    def expected_words(self):
        return (self.out_valid.astype(np.int64) << 8) | self.out_data


def aggressor_lane(lane, position):
    return (lane + position + 1) % LANES


def simulate(words, run_start, run_stop=None, control=CONTROL_RESET, initial_taps=None, taps=3):
    """Word-level model on the common slot timeline.

    words[n, i] is lane i's front-end word for slot n as {start, valid, samples}.
    run_start[i] is the slot at which lane i enters RUN (a group start) or None,
    run_stop[i] the slot from which it is out of RUN again, or None.
    """
    if not 2 <= taps <= 4:
        raise ValueError("TAPS is 2 to 4")
    if isinstance(control, int):
        control = Control.from_register(control)
    words = np.asarray(words, dtype=np.int64)
    slots = words.shape[0]
    run_stop = run_stop if run_stop is not None else [None] * LANES
    weights = np.zeros((LANES, AGGRESSORS, taps), dtype=np.int64)
    if initial_taps is not None:
        weights[:] = saturate(np.asarray(initial_taps, dtype=np.int64).reshape(weights.shape), 12)

    # room for the last group to close and its words to adapt
    padded = slots + GROUP_CYCLES + LATENCY + 2
    _, valid_bit, samples = unpack_words(words)
    running = np.zeros((padded, LANES), dtype=bool)
    group_cycle = np.full((padded, LANES), -1, dtype=np.int64)
    slot_index = np.arange(padded)
    for lane in range(LANES):
        first = run_start[lane]
        if first is None:
            continue
        if not (control.lane_enable >> lane) & 1:
            raise ValueError(f"lane {lane} is disabled but has a RUN slot")
        last = run_stop[lane] if run_stop[lane] is not None else padded
        running[first:last, lane] = True
        group_cycle[first:, lane] = (slot_index[first:] - first) % GROUP_CYCLES

    valid = np.zeros((padded, LANES), dtype=bool)
    valid[:slots] = valid_bit & running[:slots]
    x = np.zeros((padded, LANES, SLOTS), dtype=np.int64)
    x[:slots] = np.where(valid[:slots, :, None], samples, 0)

    # aggressor window [slot, lane, aggressor, tap, k] = x_j(4n + k - t)
    stream = np.concatenate([np.zeros((4, LANES), dtype=np.int64),
                             x.transpose(0, 2, 1).reshape(padded * SLOTS, LANES)])
    window = np.zeros((padded, LANES, AGGRESSORS, taps, SLOTS), dtype=np.int64)
    base = 4 * slot_index + 4
    for lane in range(LANES):
        first_of_group = group_cycle[:, lane] == 0
        for a in range(AGGRESSORS):
            j = aggressor_lane(lane, a)
            for t in range(taps):
                for k in range(SLOTS):
                    column_values = stream[base + k - t, j]
                    if k < t:
                        column_values = np.where(first_of_group, 0, column_values)
                    window[:, lane, a, t, k] = column_values

    y = np.zeros((padded, LANES, SLOTS), dtype=np.int64)
    level = np.zeros((padded, LANES, SLOTS), dtype=np.int64)
    bits = np.zeros((padded, LANES, SLOTS, 2), dtype=np.int64)
    corrected_bits = np.zeros_like(bits)
    blocked = np.zeros((padded, LANES, SLOTS), dtype=bool)
    taps_used = np.zeros((padded, LANES, AGGRESSORS, taps), dtype=np.int64)
    corrected = np.zeros(LANES, dtype=np.int64)
    uncorrectable = np.zeros(LANES, dtype=np.int64)
    outcomes = {}
    bit_table = np.array(LEVEL_BITS)

    for n in range(padded + LATENCY):
        update_word = n - LATENCY
        if 0 <= update_word < padded and control.lms_enable:
            weights = adapt(weights, update_word, y, corrected_bits, valid, blocked, window, control.step)
        if n >= padded:
            continue
        taps_used[n] = weights

        acc = 1024 * x[n] + np.einsum("iat,iatk->ik", weights, window[n])
        y[n] = saturate((acc + 128) >> 8, 9)
        level[n] = slice_level(y[n])
        bits[n] = np.where(valid[n][:, None, None], bit_table[level[n]], 0)
        corrected_bits[n] = bits[n]

        for lane in range(LANES):
            if group_cycle[n, lane] != GROUP_CYCLES - 1:
                continue
            first = n - (GROUP_CYCLES - 1)

            # a group that the lane left part way is passed on as received
            if not running[first:n + 1, lane].all():
                continue
            results = []
            for k in range(SLOTS):
                codeword = bits[first:n + 1, lane, k, :].reshape(CODE_BITS)
                outcome, position = decode(codeword)
                results.append(outcome)
                if outcome == "corrected":
                    corrected[lane] += 1
                    corrected_bits[first + position // 2, lane, k, position % 2] ^= 1
                elif outcome == "uncorrectable":
                    uncorrectable[lane] += 1
                    blocked[first:n + 1, lane, k] = True
            outcomes[(lane, first)] = results

    out_valid = valid & (group_cycle >= 0) & (group_cycle < DATA_CYCLES)
    out_data = np.zeros((padded, LANES), dtype=np.int64)
    for k in range(SLOTS):
        out_data |= corrected_bits[:, :, k, 0] << (2 * k + 1)
        out_data |= corrected_bits[:, :, k, 1] << (2 * k)
    out_data = np.where(out_valid, out_data, 0)

    return Result(out_valid=out_valid[:slots], out_data=out_data[:slots],
                  corrected=np.minimum(corrected, COUNT_MAX),
                  uncorrectable=np.minimum(uncorrectable, COUNT_MAX),
                  taps=weights, taps_used=taps_used[:slots], y=y[:slots],
                  running=running[:slots], group_cycle=group_cycle[:slots],
                  codeword_outcome=outcomes)


def adapt(weights, word, y, corrected_bits, valid, blocked, window, step):
    pairs = corrected_bits[word]
    reference = REFERENCE[LEVEL_OF_BITS[pairs[..., 0], pairs[..., 1]]]
    sign = np.sign(y[word] - reference)
    sign = np.where(valid[word][:, None] & ~blocked[word], sign, 0)
    gradient = np.einsum("ik,iatk->iat", sign, window[word])
    return saturate(weights - shift_toward_zero(gradient, step), 12)
