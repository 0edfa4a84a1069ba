#!/usr/bin/env python3
"""Bit-exact pair-level reference model of the Avulsion-XCOR correlator."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from coefficients import TABLE  # noqa: E402

FRACTION_BITS = 32
ONE = 1 << FRACTION_BITS
DMIN = 8 * ONE
DMAX = 4080 * ONE
RATE_LIMIT = 1 << 30
CORRECTION_LIMIT = 1 << 24
BUFFER_DEPTH = 4096
BLOCK = 256
COUNT_MAX = 65535
WORD_MASK = 0xFFFFFFFF


# Sample and word formats

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_sample(byte):
    return to_signed(byte >> 4, 4), to_signed(byte, 4)


def pack_sample(i, q):
    return ((i & 0xF) << 4) | (q & 0xF)


def clip(value, low, high):
    return max(low, min(high, value))


LAGS = 24


def slot_count(lags):
    return min(16, 512 // lags)


class Record:
    """One delay-model record: delay in units of 2^-32 sample, rate in 2^-32 sample per pair."""

    def __init__(self, load, delay, rate):
        self.load = bool(load)
        self.delay = delay
        self.rate = rate

    @classmethod
    def from_words(cls, word0, word1, word2):
        delay = ((word0 & 0xFFF) << FRACTION_BITS) | (word1 & WORD_MASK)
        return cls((word0 >> 31) & 1, delay, to_signed(word2, 32))

    def words(self):
        word0 = (int(self.load) << 31) | ((self.delay >> FRACTION_BITS) & 0xFFF)
        return word0, self.delay & WORD_MASK, self.rate & WORD_MASK


class Config:
    """Core configuration as one commit moves it: loop gains, lag window, N."""

    def __init__(self, a0=0, a1=0, first=1, last=None, intlen=1, lags=LAGS):
        self.a0 = a0
        self.a1 = a1
        self.first = first
        self.last = lags - 2 if last is None else last
        self.intlen = intlen
        self.lags = lags
        if not (1 <= self.first <= self.last <= lags - 2):
            raise ValueError(f"illegal window {self.first}..{self.last}")
        if not (1 <= intlen <= 65535):
            raise ValueError(f"illegal N {intlen}")
        if not (-32768 <= a0 < 32768 and -32768 <= a1 < 32768):
            raise ValueError("gain outside 16 bits")

    def registers(self):
        return (self.a0 & 0xFFFF, self.a1 & 0xFFFF, self.first | (self.last << 8), self.intlen)


# Delay stage

def read_position(n, delay):
    position = n * ONE - delay
    return position >> FRACTION_BITS, (position >> (FRACTION_BITS - 6)) & 63


def is_filled(n, delay):
    return delay is not None and min(n, BUFFER_DEPTH) >= (delay >> FRACTION_BITS) + 4


def interpolate(taps, phase):
    total = sum(c * x for c, x in zip(TABLE[phase], taps))
    return clip((total + 64) >> 7, -8, 7)


def delayed_sample(a_samples, n, delay):
    base, phase = read_position(n, delay)

    # The write of pair n must never share a row with its own taps.
    assert base - 1 > n - BUFFER_DEPTH and base + 2 < n, (n, delay)

    taps = [a_samples[t] for t in range(base - 1, base + 3)]
    i = interpolate([t[0] for t in taps], phase)
    q = interpolate([t[1] for t in taps], phase)
    return (i, q), phase


# Tracker

def tracker_error(sums_i, sums_q, first, last, centre):
    cells = range(first - 1, last + 2)

    magnitude = 0
    for k in cells:
        magnitude |= abs(sums_i[k]) | abs(sums_q[k])
    shift = max(0, magnitude.bit_length() - 15)

    power = {k: (sums_i[k] >> shift) ** 2 + (sums_q[k] >> shift) ** 2 for k in cells}

    peak = first
    for k in range(first + 1, last + 1):
        if power[k] > power[peak]:
            peak = k

    total = power[peak - 1] + power[peak] + power[peak + 1]
    difference = power[peak + 1] - power[peak - 1]
    if total == 0:
        fraction = 0
    elif difference >= 0:
        fraction = (256 * difference) // total
    else:
        fraction = -((-256 * difference) // total)
    return peak, 256 * (peak - centre) + fraction


def loop_step(correction, last_error, a0, a1, error, at_upper, at_lower):
    """One PI update; returns the new correction and the new stored error."""
    step = a0 * error + a1 * last_error
    if (at_upper and step > 0) or (at_lower and step < 0):
        updated = correction
    else:
        updated = correction + step
    return clip(updated, -CORRECTION_LIMIT, CORRECTION_LIMIT), error


# Whole block

class SubIntegration:
    def __init__(self, sequence, first_pair, length, config):
        self.sequence = sequence
        self.first_pair = first_pair
        self.last_pair = first_pair + length - 1
        self.config = config
        self.load = False
        self.delay = None
        self.rate = 0
        self.held_high = False
        self.held_low = False
        self.dropped = False
        self.valid = False
        self.finished = False
        self.sums_i = None
        self.sums_q = None
        self.update = None

    def header(self, lags):
        word0 = ((self.sequence & 0xFFFF) << 16) | (lags << 8)
        word0 |= (self.load << 3) | (self.held_low << 2) | (self.held_high << 1) | int(self.valid)
        delay = 0 if self.delay is None else (self.delay >> 12) & WORD_MASK
        return [word0, delay, self.rate & WORD_MASK]


class Result:
    pass


def run(a_bytes, b_bytes, records, commits=(), dropped=(), lags=LAGS):
    """Run the block over every pair.

    records: (sigma, Record) pairs, sigma None for the first record, applied at pair 0.
    commits: (sigma, Config) pairs, sigma None for a commit taken before any pair.
    dropped: sequence numbers of the sub-integrations that find no free slot.
    """
    assert lags % 4 == 0 and 24 <= lags <= 40
    centre = lags // 2
    total = len(a_bytes)
    assert len(b_bytes) == total

    a_samples = [unpack_sample(x) for x in a_bytes]
    b_samples = [unpack_sample(x) for x in b_bytes]

    waiting = {}
    first_record = None
    for sigma, record in records:
        if sigma is None:
            first_record = record
        else:
            assert sigma >= 1 and sigma not in waiting
            waiting[sigma] = record

    config = Config(lags=lags)
    scheduled = {}
    for sigma, new in commits:
        if sigma is None:
            config = new
        else:
            scheduled[sigma] = new
    dropped = set(dropped)

    # Pair outputs, padded in front so that lags before pair 0 read zero
    pad = lags
    lag_i = [0] * (pad + total)
    lag_q = [0] * (pad + total)
    filled = [False] * total
    out_a = [0] * total
    phases = [None] * total
    delays = [0] * total

    delay = None
    rate = 0
    correction = 0
    last_error = 0
    peak_cell = 0
    peak_error = 0
    clamp_high = False
    clamp_low = False
    drop_count = 0
    updates = []
    subs = []

    def finish_update(sub, config_now, next_sub):
        nonlocal correction, last_error, peak_cell, peak_error
        sub.finished = True
        window = range(sub.first_pair - lags, sub.last_pair + centre + 1)
        sub.valid = all(m >= 0 and filled[m] for m in window)

        if not sub.dropped:
            sub.sums_i = []
            sub.sums_q = []
            b_i = [b[0] for b in b_samples[sub.first_pair:sub.last_pair + 1]]
            b_q = [b[1] for b in b_samples[sub.first_pair:sub.last_pair + 1]]
            for k in range(lags):
                start = pad + sub.first_pair + centre - k
                a_i = lag_i[start:start + len(b_i)]
                a_q = lag_q[start:start + len(b_i)]
                sub.sums_i.append(sum(x * y for x, y in zip(a_i, b_i)) + sum(x * y for x, y in zip(a_q, b_q)))
                sub.sums_q.append(sum(x * y for x, y in zip(a_q, b_i)) - sum(x * y for x, y in zip(a_i, b_q)))

        at_upper = next_sub.delay >= DMAX
        at_lower = next_sub.delay <= DMIN
        if not sub.valid or next_sub.load:
            sub.update = ("skip", None, None, correction)
        elif sub.dropped:
            correction, last_error = loop_step(correction, last_error, config_now.a0, config_now.a1,
                                               0, at_upper, at_lower)
            sub.update = ("hold", None, 0, correction)
        else:
            peak, error = tracker_error(sub.sums_i, sub.sums_q, config_now.first, config_now.last, centre)
            correction, last_error = loop_step(correction, last_error, config_now.a0, config_now.a1,
                                               error, at_upper, at_lower)
            peak_cell, peak_error = peak, error
            sub.update = ("update", peak, error, correction)
        updates.append((sub.sequence,) + sub.update)

    sigma = 0
    first_pair = 0
    while first_pair < total:
        if sigma in scheduled:
            config = scheduled.pop(sigma)
        sub = SubIntegration(sigma, first_pair, BLOCK * config.intlen, config)

        record = first_record if sigma == 0 else waiting.pop(sigma, None)
        if record is not None:
            if sigma == 0 or record.load:
                delay = clip(record.delay, DMIN, DMAX)
                correction = 0
                last_error = 0
                sub.load = True
            rate = clip(record.rate, -RATE_LIMIT, RATE_LIMIT)
        step = rate + correction

        sub.delay = delay
        sub.rate = step
        sub.dropped = sigma in dropped
        if sub.dropped:
            drop_count = min(COUNT_MAX, drop_count + 1)
        subs.append(sub)

        for n in range(first_pair, min(sub.last_pair + 1, total)):
            if delay is None:
                continue
            delays[n] = delay
            if is_filled(n, delay):
                sample, phase = delayed_sample(a_samples, n, delay)
                filled[n] = True
                out_a[n] = pack_sample(*sample)
                lag_i[pad + n], lag_q[pad + n] = sample
                phases[n] = phase
            if step > 0 and delay >= DMAX:
                sub.held_high = True
            elif step < 0 and delay <= DMIN:
                sub.held_low = True
            else:
                delay += step
        clamp_high |= sub.held_high
        clamp_low |= sub.held_low

        # The update for sigma - 1 runs inside sigma and takes the configuration in force for it.
        if sigma >= 1 and subs[sigma - 1].last_pair + centre + 1 < total:
            finish_update(subs[sigma - 1], config, sub)

        first_pair = sub.last_pair + 1
        sigma += 1

    result = Result()
    result.lags = lags
    result.total = total
    result.subs = subs
    result.starts = [s.first_pair for s in subs]
    result.finished = [s for s in subs if s.finished]
    result.filled = filled
    result.out_a = out_a
    result.phases = phases
    result.delays = delays
    result.final_delay = delay
    result.updates = updates
    result.correction = correction
    result.drop_count = drop_count

    status = int(clamp_high) | (int(clamp_low) << 1) | (int(drop_count > 0) << 3)
    status |= (int(delay is not None) << 4) | (int(filled[-1]) << 5)
    result.registers = {
        "STATUS": status,
        "COUNTS": drop_count << 16,
        "CORRECTION": correction & WORD_MASK,
        "DELAY": 0 if delay is None else (delay >> 12) & WORD_MASK,
        "PEAK": ((peak_error & 0xFFFF) << 16) | (peak_cell & 0x3F),
        "SEQUENCE": (len(subs) - 1) & 0xFFFF,
    }
    result.peak = (peak_cell, peak_error)
    return result


# Hand-worked checks

def selftest():
    # read position at D = 100.25, n = 1000
    base, phase = read_position(1000, 100 * ONE + ONE // 4)
    assert (base, phase) == (899, 48)
    assert [base - 1 + t for t in range(4)] == [898, 899, 900, 901]

    # coefficient sets
    assert TABLE[0] == (0, 128, 0, 0)
    assert TABLE[32] == (-8, 72, 72, -8)
    assert all(sum(c) == 128 for c in TABLE)
    assert interpolate((0, 4, 6, 0), 32) == 6
    assert interpolate((7, 7, 7, 7), 17) == 7
    assert interpolate((-8, -8, -8, -8), 40) == -8
    assert interpolate((0, 0, 0, 0), 63) == 0

    # triangular correlation 0.3 sample above the centre cell of a 32-lag window
    lags = 32
    powers_i = [0] * lags
    powers_q = [0] * lags
    powers_i[16] = 7
    powers_i[17] = 3
    assert tracker_error(powers_i, powers_q, 1, 30, 16) == (16, 39)
    powers_i[17] = 7
    assert tracker_error(powers_i, powers_q, 1, 30, 16) == (16, 128)
    powers_i[17] = -8
    assert tracker_error(powers_i, powers_q, 1, 30, 16) == (17, 256 - 111)

    # scale keeps sixteen bits with sign
    big_i = [0] * lags
    big_i[20] = -(1 << 20) - 1
    big_i[21] = 1 << 18
    assert tracker_error(big_i, powers_q, 1, 30, 16)[0] == 20

    # delay limits
    assert is_filled(12, 8 * ONE) and not is_filled(11, 8 * ONE)
    assert is_filled(5000, 4080 * ONE)
    assert loop_step(0, 0, 100, 0, 5, True, False) == (0, 5)
    assert loop_step(0, 0, 100, 0, -5, True, False) == (-500, -5)
    assert loop_step(CORRECTION_LIMIT, 0, 100, 0, 5, False, False) == (CORRECTION_LIMIT, 5)
    assert loop_step(10, 4, 3, -2, 0, False, False) == (2, 0)

    # record words
    record = Record(1, 100 * ONE + 12345, -777)
    assert Record.from_words(*record.words()).__dict__ == record.__dict__

    # integer delay passes A through unchanged
    a_bytes = [(7 * n + 3) & 0xFF for n in range(600)]
    b_bytes = [0] * 600
    result = run(a_bytes, b_bytes, [(None, Record(1, 20 * ONE, 0))])
    assert not result.filled[23] and result.filled[24]
    assert all(result.out_a[n] == a_bytes[n - 20] for n in range(24, 600))
    assert [s.valid for s in result.finished] == [False, True]

    print("selftest passed")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the hand-worked checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        selftest()
    else:
        parser.print_help()
