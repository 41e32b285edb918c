"""Bit-exact reference model of the Bolzano-SRCH pilot searcher."""

import numpy as np

PN_PERIOD = 32768
HALF_SLOT = 1024
BURST_OFFSET = 464
BURST_CHIPS = 96
BUFFER_MARGIN = 3584
TIME_MODULUS = 65536
SUM_LIMIT = 8191

I_TAPS = (2, 6, 7, 8, 10, 15)
Q_TAPS = (3, 4, 5, 9, 10, 11, 12, 15)
I_SEED = (1, 0, 1, 0, 1, 0, 0, 1, 0, 0, 1, 1, 1, 0, 1)
Q_SEED = (1, 0, 0, 1, 1, 1, 1, 0, 1, 0, 1, 1, 1, 0, 1)


def short_code(seed, taps, length=PN_PERIOD):
    chips = np.zeros(length, dtype=np.uint8)
    chips[:15] = seed
    for n in range(15, min(length, 32753)):
        value = 0
        for tap in taps:
            value ^= int(chips[n - tap])
        chips[n] = value
    return chips


_CODES = None


def codes():
    global _CODES
    if _CODES is None:
        _CODES = (short_code(I_SEED, I_TAPS), short_code(Q_SEED, Q_TAPS))
    return _CODES


def pilot_chips(offset, chip_times):
    """Code chip pair (+1/-1) of PN offset P at the given chip times."""
    code_i, code_q = codes()
    index = (np.asarray(chip_times) - 64 * offset) % PN_PERIOD
    return 1 - 2 * code_i[index].astype(np.int64), 1 - 2 * code_q[index].astype(np.int64)


def split_sample(byte):
    byte = np.asarray(byte, dtype=np.int64)
    i = (byte >> 4) & 0xF
    q = byte & 0xF
    return np.where(i >= 8, i - 16, i), np.where(q >= 8, q - 16, q)


def pack_sample(i, q):
    return ((int(i) & 0xF) << 4) | (int(q) & 0xF)


# task parameters

class Task:
    def __init__(self, system, offset, window_start, window, coherent, rounds):
        self.system = system
        self.offset = offset
        self.window_start = window_start
        self.window = window
        self.coherent = coherent
        self.rounds = rounds

    def key(self):
        return (self.system, self.offset, self.window_start, self.window, self.coherent, self.rounds)

    def table_words(self, set_code=3, sweep_system=None, enable=False):
        low = (self.offset & 0x1FF) | ((self.window_start & 0x3FF) << 16)
        system = self.system if sweep_system is None else sweep_system
        high = ((self.window - 1) & 0x1FF) | (((self.coherent - 1) & 0x1FF) << 9)
        high |= ((self.rounds - 1) & 0x1F) << 18
        high |= (set_code & 3) << 24
        high |= (system & 1) << 28
        high |= int(enable) << 31
        return low, high


def task_from_words(system, low, high):
    window_start = (low >> 16) & 0x3FF
    if window_start >= 512:
        window_start -= 1024
    return Task(system, low & 0x1FF, window_start, (high & 0x1FF) + 1,
                ((high >> 9) & 0x1FF) + 1, ((high >> 18) & 0x1F) + 1)


def task_valid(task, lanes):
    if task.window < 4 or task.coherent < 2 * lanes:
        return False
    if task.system == 1 and task.coherent != BURST_CHIPS:
        return False
    return True


def segments(window, lanes):
    return -(-window // lanes)


def round_starts(task, start):
    """Chip times T(r); start is t0 for 1x and the burst index b0 for EV-DO."""
    if task.system == 0:
        return [start + r * task.coherent for r in range(task.rounds)]
    return [HALF_SLOT * (start + r) + BURST_OFFSET for r in range(task.rounds)]


# despread and energies

def energies(samples, task, start):
    """Hypothesis energies E(j) of one task, or None when a sample lies outside the stream."""
    samples = np.asarray(samples)
    delays = task.window_start + np.arange(task.window)
    total = np.zeros(task.window, dtype=np.int64)
    for begin in round_starts(task, start):
        chips = begin + np.arange(task.coherent)
        times = 2 * chips[None, :] + delays[:, None]
        if times.min() < 0 or times.max() >= len(samples):
            return None
        i, q = split_sample(samples[times])
        p_i, p_q = pilot_chips(task.offset, chips)
        sum_i = (i * p_i + q * p_q).sum(axis=1)
        sum_q = (q * p_i - i * p_q).sum(axis=1)
        assert np.abs(sum_i).max() <= SUM_LIMIT and np.abs(sum_q).max() <= SUM_LIMIT
        total += sum_i * sum_i + sum_q * sum_q
    assert total.max() < 2 ** 32
    return total


def top_four(energy, window_start):
    """Four largest energies, falling; of equal energies the smaller j first."""
    order = np.lexsort((np.arange(len(energy)), -energy))[:4]
    return [(int(energy[j]), int(window_start + j)) for j in order]


class Correlator:
    """Cumulative despread products of one task over a whole stream, for all starts."""

    def __init__(self, samples, task):
        self.task = task
        self.length = len(samples)
        chips = np.arange(self.length // 2)
        delays = task.window_start + np.arange(task.window)
        times = 2 * chips[None, :] + delays[:, None]
        inside = (times >= 0) & (times < self.length)
        i, q = split_sample(np.asarray(samples)[np.clip(times, 0, self.length - 1)])
        i = np.where(inside, i, 0)
        q = np.where(inside, q, 0)
        p_i, p_q = pilot_chips(task.offset, chips)
        zero = np.zeros((task.window, 1), dtype=np.int64)
        self.cum_i = np.hstack([zero, np.cumsum(i * p_i + q * p_q, axis=1)])
        self.cum_q = np.hstack([zero, np.cumsum(q * p_i - i * p_q, axis=1)])

    def inside(self, start):
        task = self.task
        begins = round_starts(task, start)
        first = 2 * min(begins) + task.window_start
        last = 2 * (max(begins) + task.coherent - 1) + task.window_start + task.window - 1
        return first >= 0 and last < self.length

    def peaks(self, start):
        if not self.inside(start):
            return None
        total = np.zeros(self.task.window, dtype=np.int64)
        for begin in round_starts(self.task, start):
            end = begin + self.task.coherent
            sum_i = self.cum_i[:, end] - self.cum_i[:, begin]
            sum_q = self.cum_q[:, end] - self.cum_q[:, begin]
            assert np.abs(sum_i).max() <= SUM_LIMIT and np.abs(sum_q).max() <= SUM_LIMIT
            total += sum_i * sum_i + sum_q * sum_q
        return top_four(total, self.task.window_start)


# cycle rules

def word_complete_limit(write_time):
    """Samples below this time lie in complete words."""
    return 4 * (write_time // 4)


def data_span(task, t0, lanes):
    nseg = segments(task.window, lanes)
    low = 2 * t0 + task.window_start
    high = 2 * (t0 + task.coherent * task.rounds) + task.window_start + nseg * lanes + 2
    return low, high


def start_1x(task, write_time, lanes):
    """(t0, paced) chosen at admission from the write time W."""
    nseg = segments(task.window, lanes)
    span = 2 * task.coherent * task.rounds + task.window_start + nseg * lanes + 2
    limit = word_complete_limit(write_time)
    # largest t0 with every sample below hi in a complete word
    top = (limit - span) // 2
    t0 = (top // 64) * 64
    while data_span(task, t0 + 64, lanes)[1] <= limit:
        t0 += 64
    while data_span(task, t0, lanes)[1] > limit:
        t0 -= 64
    if t0 >= 0 and data_span(task, t0, lanes)[0] >= write_time - BUFFER_MARGIN:
        return t0, False
    need = write_time - BUFFER_MARGIN - task.window_start
    t0 = max(0, -(-need // 128) * 64)
    while data_span(task, t0, lanes)[0] < write_time - BUFFER_MARGIN:
        t0 += 64
    return t0, True


def first_burst(write_time):
    """Half slot of the first burst that starts at or after chip W/2."""
    k = 0
    while 2 * (HALF_SLOT * k + BURST_OFFSET) < write_time:
        k += 1
    return k


def round_high(task, begin, lanes):
    """Exclusive sample bound of one round that starts at chip time begin."""
    nseg = segments(task.window, lanes)
    return 2 * (begin + task.coherent) + task.window_start + nseg * lanes + 2


def pass_high(task, begin, segment, lanes):
    """Exclusive sample bound of one pass."""
    return 2 * (begin + task.coherent) + task.window_start + (segment + 1) * lanes + 2


def full_rate_chips(task, lanes):
    return task.coherent * task.rounds + segments(task.window, lanes) * lanes / 2


def paced_finish(task, t0, lanes, sample_cycle):
    """Cycle at which the last pass may start, given sample_cycle(t): the cycle after which sample t is written."""
    nseg = segments(task.window, lanes)
    ready = 0
    busy = 0
    for begin in round_starts(task, t0):
        for segment in range(nseg):
            limit = pass_high(task, begin, segment, lanes)
            word_end = 4 * (-(-limit // 4)) - 1
            ready = max(ready + busy, sample_cycle(word_end))
            busy = task.coherent
    return ready


def paced_rate(task, lanes):
    """Busy cycles per cycle of a paced task at one sample per 48 cycles."""
    nseg = segments(task.window, lanes)
    return nseg * task.coherent / (96 * task.coherent)


# stimulus

def make_stream(system, pilots, seed, length=PN_PERIOD, noise=1.6, zero_span=None):
    """4-bit I/Q samples by half-chip time; pilots are (P, delay, amplitude, phase)."""
    rng = np.random.default_rng(seed)
    times = np.arange(length)
    signal_i = rng.normal(0.0, noise, length)
    signal_q = rng.normal(0.0, noise, length)
    for offset, delay, amplitude, phase in pilots:
        chips = np.floor_divide(times - delay, 2)
        p_i, p_q = pilot_chips(offset, chips)
        if system == 1:
            in_burst = (chips % HALF_SLOT >= BURST_OFFSET) & (chips % HALF_SLOT < BURST_OFFSET + BURST_CHIPS)
            data = rng.integers(0, 2, (2, length // 2 + 2)) * 2 - 1
            index = np.clip(chips, 0, None) % (length // 2 + 2)
            p_i = np.where(in_burst, p_i, data[0][index])
            p_q = np.where(in_burst, p_q, data[1][index])
        rotation = amplitude * np.exp(1j * phase)
        value = rotation * (p_i + 1j * p_q)
        signal_i += value.real
        signal_q += value.imag
    i = np.clip(np.rint(signal_i), -8, 7).astype(np.int64)
    q = np.clip(np.rint(signal_q), -8, 7).astype(np.int64)
    stream = ((i & 0xF) << 4) | (q & 0xF)
    if zero_span is not None:
        stream[zero_span[0]:zero_span[1]] = 0
    return stream.astype(np.uint8)
