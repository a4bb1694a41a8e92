import math
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import orchid_model as model  # noqa: E402


def event(kind, side=0, instrument=0, participant=0, reference=0, price=0, quantity=0, time=0):
    return (kind << 125) | (side << 124) | (instrument << 115) | (participant << 99) \
        | (reference << 79) | (price << 55) | (quantity << 35) | (time << 3)


def config(address, data):
    return (model.CONFIG << 125) | (address << 107) | (data << 75)


def book_top(instrument, time):
    return (model.BOOK_TOP << 125) | (instrument << 115) | (time << 3)


def fill_volume(orchid, participant, instrument, side):
    shard, index = orchid.locate(participant, instrument)
    return orchid.shards[shard].volumes[index][2 + side]


class DecayTable(unittest.TestCase):

    def test_table_rounds_halves_up(self):
        for step, value in enumerate(model.DECAY):
            exact = 32768 * 2 ** (-step / 64)
            self.assertEqual(value, math.floor(exact + 0.5), step)
        self.assertEqual(model.DECAY[0], 32768)


class BusyKey(unittest.TestCase):
    # One fill of 1000 every 10 ms with a half-life of 2^20 us. Each gap is under one table step
    # (16,384 us), so a rule that dropped the remainder would never decay and end near 6,000,000.

    def test_busy_key_settles_at_exponential_level(self):
        orchid = model.OrchidModel()
        orchid.process(config(model.HALF_LIFE_SHIFT, 20))
        gap = 10_000
        quantity = 1000
        for number in range(6000):
            orchid.process(event(model.FILL, participant=7, instrument=3, quantity=quantity,
                                 time=1_000_000 + number * gap))
        settled = quantity / (1 - 2 ** (-gap / 2 ** 20))
        volume = fill_volume(orchid, 7, 3, 0)
        self.assertLess(abs(volume - settled) / settled, 0.03, (volume, settled))


class TimestampWrap(unittest.TestCase):
    # An entry idle for 4,295 s sees a 32-bit difference of about 0.03 s. Sweeps must have
    # decayed it to zero by then.

    def run_idle(self, heartbeat_gap):
        orchid = model.OrchidModel()
        orchid.process(config(model.HALF_LIFE_SHIFT, 20))
        start = 5_000_000
        orchid.process(event(model.FILL, participant=9, instrument=11, quantity=500_000, time=start))
        idle = 4_295_000_000
        time = start
        while time + heartbeat_gap < start + idle:
            time += heartbeat_gap
            orchid.process(book_top(1, time % (1 << 32)))
        orchid.process(event(model.FILL, participant=9, instrument=11, quantity=1,
                             time=(start + idle) % (1 << 32)))
        return fill_volume(orchid, 9, 11, 0)

    def test_heartbeats_every_second(self):
        self.assertEqual(self.run_idle(1_000_000), 1)

    def test_single_long_gap(self):
        self.assertEqual(self.run_idle(4_000_000_000), 1)

    def test_gap_beyond_half_range_is_swept_to_zero(self):
        orchid = model.OrchidModel()
        orchid.process(config(model.HALF_LIFE_SHIFT, 20))
        start = 5_000_000
        orchid.process(event(model.FILL, participant=9, instrument=11, quantity=500_000, time=start))
        orchid.process(book_top(1, start + (1 << 31) + (1 << 28)))
        self.assertEqual(fill_volume(orchid, 9, 11, 0), 0)


if __name__ == "__main__":
    unittest.main()
