#!/usr/bin/env python3
import sys
import unittest

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import srch_model as m


class ShortCode(unittest.TestCase):
    def test_first_chips(self):
        code_i, code_q = m.codes()
        self.assertEqual(list(code_i[:15]), [1, 0, 1, 0, 1, 0, 0, 1, 0, 0, 1, 1, 1, 0, 1])
        self.assertEqual(list(code_q[:15]), [1, 0, 0, 1, 1, 1, 1, 0, 1, 0, 1, 1, 1, 0, 1])

    def test_inserted_zero_extends_longest_run(self):
        # continue the plain recurrence past 32,752: it must give 14 zeros and then repeat chip 0
        for seed, taps, code in ((m.I_SEED, m.I_TAPS, m.codes()[0]), (m.Q_SEED, m.Q_TAPS, m.codes()[1])):
            chips = list(seed)
            for n in range(15, 32767 + 15):
                value = 0
                for tap in taps:
                    value ^= chips[n - tap]
                chips.append(value)
            self.assertEqual(chips[32753:32767], [0] * 14)
            self.assertEqual(chips[32767:32767 + 15], list(seed))
            self.assertEqual(list(code[32753:]), [0] * 15)
            self.assertEqual(code[32752], 1)
            self.assertEqual(int(code.sum()), 16384)


class Correlation(unittest.TestCase):
    def hand_stream(self):
        # even samples carry 3 * the code chip pair of chip c, odd samples are zero
        code_i, code_q = m.codes()
        stream = np.zeros(64, dtype=np.uint8)
        for c in range(16):
            stream[2 * c] = m.pack_sample(3 * (1 - 2 * int(code_i[c])), 3 * (1 - 2 * int(code_q[c])))
        return stream

    def test_hand_computed(self):
        task = m.Task(0, 0, 0, 4, 4, 1)
        energy = m.energies(self.hand_stream(), task, 0)
        self.assertEqual(list(energy), [576, 0, 144, 0])
        self.assertEqual(m.top_four(energy, 0), [(576, 0), (144, 2), (0, 1), (0, 3)])
        task = m.Task(0, 0, 0, 4, 4, 2)
        self.assertEqual(int(m.energies(self.hand_stream(), task, 0)[0]), 1152)

    def test_offset_and_delay(self):
        task = m.Task(0, 1, -128, 4, 4, 1)
        stream = np.zeros(256, dtype=np.uint8)
        code_i, code_q = m.codes()
        for c in range(64, 72):
            k = (c - 64) % m.PN_PERIOD
            stream[2 * c - 128] = m.pack_sample(3 * (1 - 2 * int(code_i[k])), 3 * (1 - 2 * int(code_q[k])))
        self.assertEqual(int(m.energies(stream, task, 64)[0]), 576)

    def test_cumulative_matches_direct(self):
        rng = np.random.default_rng(7)
        stream = rng.integers(0, 256, 8192).astype(np.uint8)
        for task in (m.Task(0, 17, -40, 37, 65, 3), m.Task(0, 500, 300, 8, 96, 2), m.Task(1, 3, -100, 100, 96, 2)):
            correlator = m.Correlator(stream, task)
            for start in (range(0, 40) if task.system == 0 else range(0, 4)):
                t0 = 64 * start if task.system == 0 else start
                direct = m.energies(stream, task, t0)
                fast = correlator.peaks(t0)
                if direct is None:
                    self.assertIsNone(fast)
                else:
                    self.assertEqual(fast, m.top_four(direct, task.window_start))

    def test_sum_bound(self):
        # largest despread magnitude of either sum over any 512 chips, with the samples chosen adversarially
        code_i, code_q = m.codes()
        p_i = 1 - 2 * code_i.astype(np.int64)
        p_q = 1 - 2 * code_q.astype(np.int64)
        values = np.arange(-8, 8)
        best = 0
        for y in ("i", "q"):
            for sign in (1, -1):
                grid = []
                for a, b in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
                    if y == "i":
                        out = values[:, None] * a + values[None, :] * b
                    else:
                        out = values[None, :] * a - values[:, None] * b
                    grid.append((sign * out).max())
                per_chip = np.select([(p_i == 1) & (p_q == 1), (p_i == 1) & (p_q == -1), (p_i == -1) & (p_q == 1)],
                                     grid[:3], grid[3])
                wrapped = np.concatenate([per_chip, per_chip[:511]])
                cum = np.concatenate([[0], np.cumsum(wrapped)])
                best = max(best, int((cum[512:] - cum[:-512]).max()))
        self.assertLessEqual(best, m.SUM_LIMIT)
        print(f"largest sum over 512 chips: {best}")


class CycleRules(unittest.TestCase):
    def test_full_rate_start(self):
        task = m.Task(0, 17, -240, 480, 128, 8)
        for write_time in range(4096, 9000, 37):
            t0, paced = m.start_1x(task, write_time, 32)
            self.assertFalse(paced)
            low, high = m.data_span(task, t0, 32)
            self.assertEqual(t0 % 64, 0)
            self.assertLessEqual(high, m.word_complete_limit(write_time))
            self.assertGreaterEqual(low, write_time - 3584)
            self.assertGreater(m.data_span(task, t0 + 64, 32)[1], m.word_complete_limit(write_time))

    def test_paced_start(self):
        task = m.Task(0, 16, -30, 64, 256, 8)
        for write_time in range(4096, 9000, 41):
            t0, paced = m.start_1x(task, write_time, 32)
            self.assertTrue(paced)
            self.assertGreaterEqual(m.data_span(task, t0, 32)[0], write_time - 3584)
            self.assertLess(m.data_span(task, t0 - 64, 32)[0], write_time - 3584)

    def test_hand_start(self):
        # W = 4,096: hi = 2 t0 + 2,530 - 240 must stay within 4,096, so t0 = 896
        task = m.Task(0, 17, -240, 480, 128, 8)
        self.assertEqual(m.start_1x(task, 4096, 32), (896, False))
        self.assertEqual(m.start_1x(task, 4099, 32), (896, False))

    def test_first_burst(self):
        self.assertEqual(m.first_burst(0), 0)
        self.assertEqual(m.first_burst(928), 0)
        self.assertEqual(m.first_burst(929), 1)
        self.assertEqual(m.first_burst(4096), 2)

    def test_validity(self):
        self.assertFalse(m.task_valid(m.Task(0, 0, 0, 3, 96, 1), 32))
        self.assertFalse(m.task_valid(m.Task(0, 0, 0, 4, 63, 1), 32))
        self.assertTrue(m.task_valid(m.Task(0, 0, 0, 4, 64, 1), 32))
        self.assertFalse(m.task_valid(m.Task(1, 0, 0, 4, 97, 1), 24))
        self.assertTrue(m.task_valid(m.Task(1, 0, 0, 4, 96, 1), 40))

    def test_table_words(self):
        task = m.Task(0, 311, -256, 512, 96, 10)
        low, high = task.table_words(0, 0, True)
        self.assertEqual(m.task_from_words(0, low, high).key(), task.key())
        self.assertEqual(low, 311 | (0x300 << 16))



class PreemptCount(unittest.TestCase):
    # one-segment 1x task of two passes at t0 = 0: its passes need W 124 and 220
    X1 = m.Task(0, 0, 0, 24, 48, 2)
    # an EV-DO round of burst 0 needs W 1,148, and with the two-segment task 1,164, then 3,212
    DO = m.Task(1, 0, 0, 24, 96, 1)
    DO_TWO = m.Task(1, 5, -8, 40, 96, 2)

    def run_case(self, x1_feed, do_feed, x1_admit=0, batch=None, count=0, cycles=1200):
        batch = batch or [self.DO]
        limit = m.round_limit(batch, 0, 0, 24)
        dispatcher = m.Dispatcher(24, self.X1, 0, x1_admit, batch, 0, 0, count)
        stream_1x = m.Stream(219).feed(x1_feed, 220)
        stream_do = m.Stream(limit - 1).feed(do_feed, limit)
        return dispatcher.run(stream_1x, stream_do, 0, cycles)

    def test_limits(self):
        self.assertEqual(m.pass_limit(self.X1, 0, 0, 0, 24), 124)
        self.assertEqual(m.pass_limit(self.X1, 0, 1, 0, 24), 220)
        self.assertEqual(m.round_limit([self.DO], 0, 0, 24), 1148)
        self.assertEqual(m.round_limit([self.DO, self.DO_TWO], 0, 0, 24), 1164)
        self.assertEqual(m.round_limit([self.DO, self.DO_TWO], 0, 1, 24), 3212)

    def test_stream(self):
        stream = m.Stream(10).feed(5, 14, 2)
        self.assertEqual([stream.value(c) for c in range(3, 16)], [10, 10, 10, 11, 11, 12, 12, 13, 13, 14, 14, 14, 14])
        self.assertEqual(stream.reached(12), 8)
        self.assertEqual(stream.reached(10), 0)
        self.assertIsNone(stream.reached(15))

    def test_boundary_at_last_pass(self):
        # both final samples at one edge: the array takes the 1x last pass, the round loads a cycle later
        dispatcher = self.run_case(400, 400)
        self.assertEqual(dispatcher.x1_last_accepted, 401)
        self.assertEqual(dispatcher.loads, [(402, 0, False)])
        self.assertEqual(dispatcher.count, 0)

    def test_displaces_waiting_last_pass(self):
        dispatcher = self.run_case(400, 399)
        self.assertEqual(dispatcher.loads, [(400, 0, True)])
        self.assertEqual(dispatcher.count, 1)
        self.assertGreater(dispatcher.x1_last_accepted, 401)

    def test_after_last_pass(self):
        dispatcher = self.run_case(400, 401)
        self.assertEqual(dispatcher.loads, [(402, 0, False)])
        self.assertEqual(dispatcher.count, 0)

    def test_no_task_in_flight(self):
        # the round loads in cycle 301 and the 1x task comes in flight during the round or at its edge
        for admit, counted in ((303, 0), (302, 0), (301, 1)):
            dispatcher = self.run_case(1000, 300, x1_admit=admit)
            self.assertEqual(dispatcher.loads[0][0], 301)
            self.assertEqual(dispatcher.count, counted)

    def test_several_tasks_count_once(self):
        dispatcher = self.run_case(1000, 300, batch=[self.DO, self.DO_TWO, self.DO])
        self.assertEqual(dispatcher.count, 1)
        self.assertEqual(len(dispatcher.loads), 1)

    def test_rounds_judged_alone(self):
        batch = [self.DO, self.DO_TWO]
        stream_do = m.Stream(1163).feed(300, 3212)
        held = m.Dispatcher(24, self.X1, 0, 0, batch, 0, 0).run(m.Stream(219).feed(5000, 220), stream_do, 0, 6000)
        self.assertEqual([counted for _, _, counted in held.loads], [True, True])
        self.assertEqual(held.count, 2)
        released = m.Dispatcher(24, self.X1, 0, 0, batch, 0, 0).run(m.Stream(219).feed(800, 220), stream_do, 0, 6000)
        self.assertEqual([counted for _, _, counted in released.loads], [True, False])

    def test_read_and_wrap(self):
        dispatcher = self.run_case(1000, 300, count=m.COUNT_MODULUS - 1)
        self.assertEqual(dispatcher.read(301), m.COUNT_MODULUS - 1)
        self.assertEqual(dispatcher.read(302), 0)
        self.assertEqual(dispatcher.count, 0)


if __name__ == "__main__":
    unittest.main()
