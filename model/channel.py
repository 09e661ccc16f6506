import numpy as np

from xtc_model import AMPLITUDE, DATA_BITS, GROUP_CYCLES, LANES, LEVEL_BITS, LEVEL_OF_BITS, SLOTS, encode


class Traffic:
    """Front-end words of the four lanes on the common slot timeline."""

    def __init__(self, slots, seed, idle="random"):
        self.rng = np.random.default_rng(seed)
        self.slots = slots
        self.idle = idle
        self.valid = np.zeros((slots, LANES), dtype=bool)
        self.start = np.zeros((slots, LANES), dtype=bool)
        self.first_of_group = np.zeros((slots, LANES), dtype=bool)
        self.level = np.zeros((slots, LANES, SLOTS), dtype=np.int64)
        self.offset = np.zeros((slots, LANES, SLOTS))
        self.data = {}

    def send_groups(self, lane, first, count):
        for group in range(count):
            origin = first + group * GROUP_CYCLES
            if origin + GROUP_CYCLES > self.slots:
                raise ValueError("group runs past the end of the case")
            data = self.rng.integers(0, 2, size=(SLOTS, DATA_BITS))
            for k in range(SLOTS):
                bits = encode(data[k]).reshape(GROUP_CYCLES, 2)
                self.level[origin:origin + GROUP_CYCLES, lane, k] = LEVEL_OF_BITS[bits[:, 0], bits[:, 1]]
            self.data[(lane, origin)] = data
            self.valid[origin:origin + GROUP_CYCLES, lane] = True
            self.start[origin, lane] = True
            self.first_of_group[origin, lane] = True

    def drop(self, lane, first, last):
        self.valid[first:last, lane] = False

    def symbol_error(self, lane, slot, k):
        """Push one received sample onto the adjacent level, which flips one bit."""
        level = self.level[slot, lane, k]
        if level == 0:
            target = 1
        elif level == 3:
            target = 2
        else:
            target = level + self.rng.choice((-1, 1))
        self.offset[slot, lane, k] += AMPLITUDE[target] - AMPLITUDE[level]

    def bit_error(self, lane, origin, k, position):
        """Move the received sample to the level that differs in codeword bit position."""
        slot = origin + position // 2
        level = self.level[slot, lane, k]
        pair = list(LEVEL_BITS[level])
        pair[position % 2] ^= 1
        target = LEVEL_OF_BITS[pair[0], pair[1]]
        self.offset[slot, lane, k] += AMPLITUDE[target] - AMPLITUDE[level]

    def render(self, coupling, coupling_tap1=None, noise=0.0, idle_start=0.0):
        """Received words: own level, crosstalk, noise, rounded and saturated to 7 bits.

        coupling[i, j] scales lane j's level in lane i's sample, coupling_tap1
        its previous symbol on the line. A group's first symbol follows another
        group's data on the line, so its previous symbol is drawn at random.
        """
        coupling = np.asarray(coupling, dtype=float)
        coupling_tap1 = np.zeros((LANES, LANES)) if coupling_tap1 is None else np.asarray(coupling_tap1)
        amplitude = np.where(self.valid[:, :, None], AMPLITUDE[self.level], 0)
        stream = amplitude.transpose(0, 2, 1).reshape(-1, LANES)
        previous = np.concatenate([np.zeros((1, LANES)), stream[:-1]])
        unrelated = AMPLITUDE[self.rng.integers(0, 4, size=(self.slots, LANES))]
        first = np.flatnonzero(self.first_of_group.any(axis=1))
        for n in first:
            lanes = self.first_of_group[n]
            previous[4 * n, lanes] = unrelated[n, lanes]

        received = stream + stream @ coupling.T + previous @ coupling_tap1.T
        received = received.reshape(self.slots, SLOTS, LANES).transpose(0, 2, 1)
        received = received + self.offset + noise * self.rng.standard_normal(received.shape)
        samples = np.clip(np.rint(received), -64, 63).astype(np.int64)

        if self.idle == "random":
            garbage = self.rng.integers(-64, 64, size=samples.shape)
        else:
            garbage = np.zeros_like(samples)
        samples = np.where(self.valid[:, :, None], samples, garbage)
        start = self.start & self.valid
        if idle_start:
            start |= ~self.valid & (self.rng.random(self.valid.shape) < idle_start)
        return pack(start, self.valid, samples)


def pack(start, valid, samples):
    words = (start.astype(np.int64) << 29) | (valid.astype(np.int64) << 28)
    for k in range(SLOTS):
        words |= (samples[..., k] & 0x7F) << (7 * k)
    return words


def coupling_matrix(neighbour, far=0.0, second=0.0):
    """Lanes in a row: adjacent lanes couple by neighbour, two apart by second, three apart by far."""
    matrix = np.zeros((LANES, LANES))
    for i in range(LANES):
        for j in range(LANES):
            distance = abs(i - j)
            matrix[i, j] = {0: 0.0, 1: neighbour, 2: second, 3: far}[distance]
    return matrix
