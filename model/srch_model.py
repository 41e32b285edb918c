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


# preemption count

COUNT_MODULUS = 2 ** 32
PREFILL_CYCLES = 24


def ready_limit(high):
    """Write time from which every word holding a sample below high is complete."""
    return 4 * (-(-high // 4))


def pass_limit(task, t0, round_index, segment, lanes):
    begin = round_starts(task, t0)[round_index]
    return ready_limit(pass_high(task, begin, segment, lanes))


def round_limit(batch, b0, round_index, lanes):
    begin = HALF_SLOT * (b0 + round_index) + BURST_OFFSET
    return ready_limit(max(round_high(task, begin, lanes) for task in batch if round_index < task.rounds))


class Stream:
    """Write time W of one system by cycle, from holds and feeds of one sample every period cycles."""

    def __init__(self, value):
        self.steps = [(0, value, value, 1)]

    def feed(self, at, target, period=1):
        self.steps.append((at, self.value(at), target, period))
        return self

    def value(self, cycle):
        for at, start, target, period in reversed(self.steps):
            if cycle >= at:
                if target <= start:
                    return start
                return min(target, start + (cycle - at + period - 1) // period)
        return self.steps[0][1]

    def reached(self, target):
        """First cycle in which W is at least target, or None."""
        for k, (at, start, last, period) in enumerate(self.steps):
            end = self.steps[k + 1][0] if k + 1 < len(self.steps) else None
            if start >= target:
                return at
            if last >= target:
                cycle = at + (target - start - 1) * period + 1
                if end is None or cycle < end:
                    return cycle
        return None


class Dispatcher:
    """Hand-over of one 1x task's passes and one EV-DO batch's rounds to the array, a cycle at a time.

    W values are those in force during the cycle, and a task is in flight from its admit cycle.
    """

    def __init__(self, lanes, x1=None, t0=0, x1_admit=0, batch=(), b0=0, batch_admit=0, count=0,
                 prefill=PREFILL_CYCLES):
        self.lanes = lanes
        self.count = count
        self.prefill = prefill
        self.x1_limits = []
        self.x1_coherent = 0
        if x1 is not None:
            self.x1_coherent = x1.coherent
            for r in range(x1.rounds):
                for s in range(segments(x1.window, lanes)):
                    self.x1_limits.append(pass_limit(x1, t0, r, s, lanes))
        self.x1_admit = x1_admit if x1 is not None else None
        self.x1_next = 0
        self.x1_last_accepted = None
        self.rounds = []
        if batch:
            for r in range(max(task.rounds for task in batch)):
                passes = sum(segments(task.window, lanes) for task in batch if r < task.rounds)
                self.rounds.append((round_limit(batch, b0, r, lanes), passes))
        self.batch_admit = batch_admit
        self.round = 0
        self.round_loaded = 0
        self.descriptor = None
        self.pending = None
        self.running_end = None
        self.loads = []
        self.history = []
        self.last_busy = 0

    def x1_in_flight(self, cycle):
        if self.x1_admit is None or cycle < self.x1_admit:
            return False
        return self.x1_last_accepted is None or cycle <= self.x1_last_accepted

    def idle(self):
        return self.pending is None and self.running_end is None

    def done(self):
        return self.round >= len(self.rounds) and self.x1_next >= len(self.x1_limits) and \
            self.descriptor is None and self.idle()

    def step(self, cycle, w_1x, w_do):
        self.history.append(self.count)

        # array: the running pass ends, the accepted one starts
        if self.running_end is not None and cycle >= self.running_end:
            self.running_end = None
        if self.pending is not None and self.running_end is None and cycle >= self.pending[1]:
            self.running_end = self.pending[1] + self.pending[0]
            self.pending = None
        if not self.idle():
            self.last_busy = cycle

        # the array takes a full descriptor whose pass has its data
        accepted = False
        if self.descriptor is not None and self.pending is None:
            kind, index = self.descriptor
            if kind == "do" or w_1x >= self.x1_limits[index]:
                cycles = 96 if kind == "do" else self.x1_coherent
                start = cycle + 1 + self.prefill
                if self.running_end is not None:
                    start = max(self.running_end, start)
                self.pending = (cycles, start)
                if kind == "x1" and index == len(self.x1_limits) - 1:
                    self.x1_last_accepted = cycle
                self.descriptor = None
                accepted = True
        if accepted:
            return

        # the descriptor loads when empty or holding a 1x pass that waits for its samples
        waiting = self.descriptor is not None and self.descriptor[0] == "x1" and \
            w_1x < self.x1_limits[self.descriptor[1]]
        if self.descriptor is not None and not waiting:
            return
        if self.round < len(self.rounds) and cycle >= self.batch_admit and w_do >= self.rounds[self.round][0]:
            if waiting:
                self.x1_next = self.descriptor[1]
            if self.round_loaded == 0:
                counted = self.x1_in_flight(cycle)
                self.loads.append((cycle, self.round, counted))
                if counted:
                    self.count = (self.count + 1) % COUNT_MODULUS
            self.descriptor = ("do", self.round)
            self.round_loaded += 1
            if self.round_loaded == self.rounds[self.round][1]:
                self.round += 1
                self.round_loaded = 0
        elif self.descriptor is None and self.x1_in_flight(cycle) and self.x1_next < len(self.x1_limits):
            self.descriptor = ("x1", self.x1_next)
            self.x1_next += 1

    def run(self, stream_1x, stream_do, first, last, until=None):
        for cycle in range(first, last):
            self.step(cycle, stream_1x.value(cycle), stream_do.value(cycle))
            if until is not None and until(self, cycle):
                break
        return self

    def read(self, cycle):
        """PREEMPTS as a read sees it when the core takes the read data in this cycle."""
        return self.history[cycle] if cycle < len(self.history) else self.count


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
