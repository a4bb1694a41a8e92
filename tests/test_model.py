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


def book_top_at(instrument, bid, ask, time):
    return book_top(instrument, time) | (bid << 91) | (ask << 67) | (1 << 66) | (1 << 65)


def fill_volume(orchid, participant, instrument, side):
    shard, index = orchid.locate(participant, instrument)
    return orchid.shards[shard].volumes[index][2 + side]


def cancel_volume(orchid, participant, instrument, side):
    shard, index = orchid.locate(participant, instrument)
    return orchid.shards[shard].volumes[index][side]


def key_on(shard, index, instrument):
    return next(participant for participant in range(1 << 16)
                if model.key_hash(participant, instrument, 0) == (shard, index))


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


class LongGap(unittest.TestCase):

    def layer(self, orchid, participant, instrument, quantity, time):
        orchid.process(book_top_at(instrument, 1000, 1001, time))
        orchid.process(event(model.ADD, participant=participant, instrument=instrument, reference=0x155,
                             price=1000, quantity=quantity, time=time))
        orchid.process(event(model.CANCEL, participant=participant, instrument=instrument, reference=0x155,
                             quantity=quantity, time=time))

    def test_gap_in_the_same_step_clears(self):
        orchid = model.OrchidModel()
        start = 77 * (1 << 21) + 12345
        self.layer(orchid, 5, 8, 502000, start)
        self.assertEqual(cancel_volume(orchid, 5, 8, 0), 500039)
        alert = orchid.process(event(model.FILL, side=1, participant=5, instrument=8, quantity=1000,
                                     time=start - 1))
        self.assertIsNone(alert)
        self.assertEqual(cancel_volume(orchid, 5, 8, 0), 0)
        self.assertEqual(fill_volume(orchid, 5, 8, 1), 1000)

    def test_gap_that_ages_an_entry_past_the_wrap_clears(self):
        orchid = model.OrchidModel()
        orchid.process(config(model.HALF_LIFE_SHIFT, 27))
        participant = key_on(0, 200, 8)
        time = 1000 << 21
        while orchid.shards[0].sweep_index <= 200:
            orchid.process(book_top_at(8, 1000, 1001, time))
            time += 1 << 21
        time -= 1 << 21
        self.layer(orchid, participant, 8, 602400, time)
        self.assertEqual(cancel_volume(orchid, participant, 8, 0), 600046)
        for _ in range(400):
            time += 1 << 21
            orchid.process(book_top_at(8, 1000, 1001, time))
        time += 3_600_000_000
        alert = orchid.process(event(model.FILL, side=1, participant=participant, instrument=8,
                                     quantity=1000, time=time % (1 << 32)))
        self.assertIsNone(alert)
        self.assertEqual(cancel_volume(orchid, participant, 8, 0), 0)

    def sweep_after(self, difference, wrapped=False):
        shard = model.Shard(0)
        registers = dict(model.REGISTER_RESET)
        registers[model.HALF_LIFE_SHIFT] = 27
        start = 5 << 21
        shard.tick(start, registers)
        time = (start + difference * (1 << 21)) % (1 << 32)
        shard.volumes[0] = [1 << 23, 0, 0, 0]
        shard.times[0] = time - (1 << 21)
        shard.tick(time, registers, wrapped)
        return shard

    def test_boundary_of_clearing_ticks(self):
        self.assertFalse(model.clearing_tick(1024, False))
        self.assertTrue(model.clearing_tick(1025, False))
        self.assertTrue(model.clearing_tick(0, True))
        # An entry poked to one step old shows whether its sweep decayed or cleared it.
        decayed = [(1 << 23) * model.DECAY[1] >> 15, 0, 0, 0]
        for difference, volumes in ((1, decayed), (1024, decayed), (1025, [0] * 4), (2047, [0] * 4)):
            shard = self.sweep_after(difference)
            self.assertEqual(shard.volumes[0], volumes, difference)
            self.assertEqual(shard.times[0], ((5 + difference) << 21) % (1 << 32))
        self.assertEqual(self.sweep_after(0, wrapped=True).volumes[0], [0] * 4)

    def test_bursts_leave_the_sweep_index(self):
        for difference, index in ((3, 3), (511, 511), (512, 0), (1024, 0), (1025, 0), (2047, 0)):
            self.assertEqual(self.sweep_after(difference).sweep_index, index, difference)
        self.assertEqual(self.sweep_after(0, wrapped=True).sweep_index, 0)
        self.assertEqual(self.sweep_after(0).sweep_index, 0)

    def test_younger_entry_decays_by_its_true_age(self):
        orchid = model.OrchidModel()
        orchid.process(config(model.HALF_LIFE_SHIFT, 27))
        start = (3 << 30) + 500
        orchid.process(event(model.FILL, participant=9, instrument=11, quantity=0xFFFFF, time=start))
        time = (start + 1000 * (1 << 21)) % (1 << 32)
        orchid.process(book_top(1, time))
        self.assertEqual(fill_volume(orchid, 9, 11, 0), 0xFFFFF * model.DECAY[1000 % 64] >> (15 + 1000 // 64))
        self.assertGreater(fill_volume(orchid, 9, 11, 0), 0)

    def test_lower_offset_in_a_new_step_does_not_clear(self):
        orchid = model.OrchidModel()
        start = (9 << 21) + 50000
        orchid.process(event(model.FILL, participant=9, instrument=11, quantity=5000, time=start))
        orchid.process(book_top(1, (10 << 21) + 10))
        self.assertEqual(fill_volume(orchid, 9, 11, 0), 5000)


if __name__ == "__main__":
    unittest.main()
