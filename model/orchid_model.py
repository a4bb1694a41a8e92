# EVENT TYPES
ADD = 0
CANCEL = 1
FILL = 2
BOOK_TOP = 3
CONFIG = 4

# CONFIGURATION REGISTERS
HASH_SEED = 0x00
WEIGHT_SHIFT = 0x01
HALF_LIFE_SHIFT = 0x02
FILL_MIN = 0x03
CANCEL_RATIO = 0x04

REGISTER_RESET = {
    HASH_SEED: 0,
    WEIGHT_SHIFT: 4,
    HALF_LIFE_SHIFT: 20,
    FILL_MIN: 1,
    CANCEL_RATIO: 16,
}

REGISTER_MASK = {
    HASH_SEED: 0xFFFFFFFF,
    WEIGHT_SHIFT: 0x1F,
    HALF_LIFE_SHIFT: 0x1F,
    FILL_MIN: 0xFFFFFF,
    CANCEL_RATIO: 0xFF,
}

SHARDS = 4
ENTRIES = 512
SLOTS = 1024
INSTRUMENTS = 512
VOLUME_MAX = (1 << 24) - 1
STEP_SHIFT = 21
STEP_MASK = (1 << STEP_SHIFT) - 1
CLEAR_STEPS = 1024
HASH_MULTIPLIER = 0x9E3779B1


def decay_table():
    # round(32768 * 2^(-i/64)) with halves up, in integers: the largest m with (2m - 1)^64 <= 2^(1024 - i)
    table = []
    for i in range(64):
        low, high = 0, 32769
        while low < high:
            middle = (low + high + 1) // 2
            if (2 * middle - 1) ** 64 <= 1 << (1024 - i):
                low = middle
            else:
                high = middle - 1
        table.append(low)
    return table


DECAY = decay_table()


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def key_hash(participant, instrument, seed):
    key = ((participant & 0xFFFF) << 9) | (instrument & 0x1FF)
    hashed = ((key ^ seed) * HASH_MULTIPLIER) & 0xFFFFFFFF
    return hashed >> 30, (hashed >> 21) & 0x1FF


def weight_of(side, price, touch, weight_shift):
    bid, ask, bid_valid, ask_valid = touch
    if side == 0:
        if not bid_valid:
            return 0
        distance = bid - price
    else:
        if not ask_valid:
            return 0
        distance = price - ask
    distance = max(distance, 0)
    steps = distance >> weight_shift
    return 255 >> steps if steps < 8 else 0


def highest_bit(value):
    return max(value.bit_length() - 1, 0)


def clearing_tick(difference, wrapped):
    # Beyond 1024 steps the gap alone is over 2^31 us, 16 half-lives at any HALF_LIFE_SHIFT.
    return wrapped or difference > CLEAR_STEPS


def decay_volumes(volumes, stored_time, time, half_life_shift, table=DECAY):
    step_shift = min(max(half_life_shift, 6), 27) - 6
    steps = ((time >> step_shift) - (stored_time >> step_shift)) % (1 << (32 - step_shift))
    halves = steps >> 6
    if halves >= 16:
        return [0, 0, 0, 0]
    factor = table[steps % 64]
    return [(volume * factor) >> (15 + halves) for volume in volumes]


class Shard:
    def __init__(self, number):
        self.number = number
        self.reset()

    def reset(self):
        self.volumes = [[0, 0, 0, 0] for _ in range(ENTRIES)]  # C0, C1, F0, F1
        self.times = [0] * ENTRIES
        self.orders = [None] * SLOTS  # (side, key index, weight, remaining, tag)
        self.ticked = False
        self.last_step = 0
        self.sweep_index = 0

    def decay(self, index, time, registers):
        self.volumes[index] = decay_volumes(self.volumes[index], self.times[index], time,
                                            registers[HALF_LIFE_SHIFT])
        self.times[index] = time

    def clear(self, index, time):
        self.volumes[index] = [0, 0, 0, 0]
        self.times[index] = time

    # TIME TICK AND SWEEPS
    def tick(self, time, registers, wrapped=False):
        step = time >> STEP_SHIFT
        if not self.ticked:
            self.ticked = True
            self.last_step = step
            return
        difference = (step - self.last_step) % (1 << 11)
        self.last_step = step
        clearing = clearing_tick(difference, wrapped)
        for _ in range(ENTRIES if clearing else min(difference, ENTRIES)):
            if clearing:
                self.clear(self.sweep_index, time)
            else:
                self.decay(self.sweep_index, time, registers)
            self.sweep_index = (self.sweep_index + 1) % ENTRIES

    @staticmethod
    def saturate(volume):
        return min(volume, VOLUME_MAX)

    @staticmethod
    def layered(volumes, side, registers):
        cancel = volumes[side]
        fill = volumes[2 + (1 - side)]
        return fill >= registers[FILL_MIN] and 16 * cancel >= fill * registers[CANCEL_RATIO]

    # ADD, CANCEL, FILL
    def command(self, kind, side, index, reference, weight, quantity, time, participant,
                instrument, registers):
        slot = reference & 0x3FF
        tag = reference >> 10
        self.decay(index, time, registers)

        if kind == ADD:
            self.orders[slot] = (side, index, weight, quantity, tag)
            return None

        record = self.orders[slot]
        matched = record is not None and record[4] == tag and record[1] == index and record[0] == side
        taken = 0
        if matched:
            taken = min(quantity, record[3])
            remaining = record[3] - taken
            self.orders[slot] = (side, index, record[2], remaining, tag) if remaining else None

        if kind == CANCEL:
            scored_side = side
            volume = side
            delta = (taken * record[2]) >> 8 if matched else 0
        else:
            scored_side = 1 - side
            volume = 2 + side
            delta = quantity

        before = self.layered(self.volumes[index], scored_side, registers)
        self.volumes[index][volume] = self.saturate(self.volumes[index][volume] + delta)
        after = self.layered(self.volumes[index], scored_side, registers)
        if before or not after:
            return None

        trigger = 0 if kind == CANCEL else 1
        exponent = highest_bit(self.volumes[index][scored_side])
        return (participant << 48) | (instrument << 39) | (scored_side << 38) | (trigger << 37) \
            | (exponent << 32) | time


class OrchidModel:
    def __init__(self):
        self.shards = [Shard(number) for number in range(SHARDS)]
        self.reset()

    def reset(self):
        self.registers = dict(REGISTER_RESET)
        self.touch = [(0, 0, 0, 0)] * INSTRUMENTS
        self.time_seen = False
        self.last_step = 0
        self.last_offset = 0
        for shard in self.shards:
            shard.reset()

    def locate(self, participant, instrument):
        return key_hash(participant, instrument, self.registers[HASH_SEED])

    def process(self, event):
        """Process one 128-bit event and return its alert as (shard, alert) or None."""
        kind = bits(event, 127, 125)
        if kind > CONFIG:
            return None

        if kind == CONFIG:
            address = bits(event, 114, 107)
            if address in REGISTER_MASK:
                self.registers[address] = bits(event, 106, 75) & REGISTER_MASK[address]
            return None

        # A lower offset in the same step can only follow a gap of nearly 2^32 us.
        time = bits(event, 34, 3)
        step = time >> STEP_SHIFT
        offset = time & STEP_MASK
        wrapped = self.time_seen and step == self.last_step and offset < self.last_offset
        if not self.time_seen or step != self.last_step or wrapped:
            for shard in self.shards:
                shard.tick(time, self.registers, wrapped)
        self.time_seen = True
        self.last_step = step
        self.last_offset = offset

        instrument = bits(event, 123, 115)
        if kind == BOOK_TOP:
            self.touch[instrument] = (bits(event, 114, 91), bits(event, 90, 67),
                                      bits(event, 66, 66), bits(event, 65, 65))
            return None

        side = bits(event, 124, 124)
        participant = bits(event, 114, 99)
        reference = bits(event, 98, 79)
        price = bits(event, 78, 55)
        quantity = bits(event, 54, 35)
        weight = 0
        if kind == ADD:
            weight = weight_of(side, price, self.touch[instrument], self.registers[WEIGHT_SHIFT])
        shard, index = self.locate(participant, instrument)
        alert = self.shards[shard].command(kind, side, index, reference, weight, quantity, time,
                                           participant, instrument, self.registers)
        return None if alert is None else (shard, alert)
