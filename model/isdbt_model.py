#!/usr/bin/env python3
"""Reference model of the isdbt_sync carrier path, and generator of tests/cases."""

import math
import os
import sys

import numpy as np

CARRIERS = 5617
FFT = 8192
GUARDS = [2048, 1024, 512, 256]
SEGMENT0 = (2592, 3023)
CENTER = 2808
FRAME = 204
SYNC_WORDS = (0b0011010111101110, 0b1100101000010001)

TMCC = [70, 133, 233, 410, 476, 587, 697, 787, 947, 1033, 1165, 1289, 1319, 1474,
        1537, 1637, 1814, 1880, 1991, 2101, 2191, 2351, 2437, 2569, 2693, 2723,
        2878, 2941, 3041, 3218, 3284, 3395, 3505, 3595, 3755, 3841, 3973, 4097,
        4127, 4282, 4345, 4445, 4622, 4688, 4799, 4909, 4999, 5159, 5245, 5377,
        5501, 5531]

AC = [10, 28, 161, 191, 277, 316, 335, 425, 452, 472, 614, 640, 683, 727, 832,
      853, 868, 953, 1012, 1061, 1088, 1144, 1195, 1277, 1394, 1397, 1414, 1432,
      1565, 1595, 1681, 1720, 1739, 1829, 1856, 1876, 2018, 2044, 2087, 2131,
      2236, 2257, 2272, 2357, 2416, 2465, 2492, 2548, 2599, 2681, 2798, 2801,
      2818, 2836, 2969, 2999, 3085, 3124, 3143, 3233, 3260, 3280, 3422, 3448,
      3491, 3535, 3640, 3661, 3676, 3761, 3820, 3869, 3896, 3952, 4003, 4085,
      4202, 4205, 4222, 4240, 4373, 4403, 4489, 4528, 4547, 4637, 4664, 4684,
      4826, 4852, 4895, 4939, 5044, 5065, 5080, 5165, 5224, 5273, 5300, 5356,
      5407, 5489, 5606, 5609]

DATA, SP, CP, TMCC_CLASS, AC_CLASS = 0, 1, 2, 3, 4

# The carrier path is modelled bit for bit. The time-domain path is modelled in
# floating point, and the testbench holds the design to these bounds. The
# resampler bound is the largest error that a Lagrange interpolator on the
# specification's nodes makes on the case signal at 3 to 6 taps (37.7 LSB, at
# 3 taps), plus the specification's 8 LSB for fixed-point arithmetic, input
# rounding and mu truncation. The bound of the specification itself grows with
# the sum of the component amplitudes and is far looser for an OFDM signal.
# The derotator is only seen at freq_word 0, where it must pass the
# resampler's output within that bound. The window and acq_freq bounds
# cover the spread that `tolerances` shows for the sign-bit correlator over
# every start within a period, with noise. A window may start early inside the
# guard, but only a few samples late.
RESAMPLER_TOLERANCE = 46
FARROW_NODES = {3: [0, 1, 2], 4: [-1, 0, 1, 2], 5: [-1, 0, 1, 2, 3], 6: [-2, -1, 0, 1, 2, 3]}
WINDOW_EARLY = 10
WINDOW_LATE = 3
ACQ_FREQ_TOLERANCE = 48

# Signal levels shared with the testbench
BIN_SCALE = 600.0
BIN_NOISE = 6.0
FULL_AMPLITUDE = 1.6
NARROW_AMPLITUDE = 6.0


def pilot_bits():
    bits = []
    register = 0x7FF
    for _ in range(CARRIERS):
        bits.append(register & 1)
        feedback = (register ^ (register >> 2)) & 1
        register = (register >> 1) | (feedback << 10)
    return bits


W = pilot_bits()
TMCC_SET = set(TMCC)
AC_SET = set(AC)


def base_class(k):
    if k == CARRIERS - 1:
        return CP
    if k in TMCC_SET:
        return TMCC_CLASS
    if k in AC_SET:
        return AC_CLASS
    return DATA


def carrier_class(k, n):
    if k <= 5615 and k % 3 == 0 and (k % 12) // 3 == n % 4:
        return SP
    return base_class(k)


def entry(k, oneseg):
    if not oneseg:
        return min(k // 432, 12)
    offset = k - SEGMENT0[0]
    if offset < 102:
        return offset // 34
    return 3 + (offset - 102) // 33


def in_mask(k, oneseg):
    return not oneseg or SEGMENT0[0] <= k <= SEGMENT0[1]


CORDIC_ANGLES = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16)]


def cordic_angle(x, y):
    shift = 0
    while not (-2 ** 21 <= (x >> shift) < 2 ** 21 and -2 ** 21 <= (y >> shift) < 2 ** 21):
        shift += 1
    x >>= shift
    y >>= shift
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
    z &= 0xFFFF
    return z - 65536 if z >= 32768 else z


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def pack(value, bits):
    return value & ((1 << bits) - 1)


def fnv(digest, word):
    return ((digest ^ word) * 0x100000001B3) & 0xFFFFFFFFFFFFFFFF


DIGEST_START = 0xCBF29CE484222325


class ConfigDecoder:
    """Configuration packets as the interface specification defines them."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.words = None
        self.count = 0

    def untagged(self):
        self.words = None

    def tagged(self, value, between):
        """Returns the register writes of a packet completed by this word, or None.
        A word taken during a symbol drops any packet in progress, and a header
        taken there starts a packet that is dropped in the next cycle."""
        if not between:
            self.words = None
            return None
        if self.words is None:
            if value >> 20 == 0xA and value & 0xFFFF == 0 and 1 <= (value >> 16) & 0xF <= 8:
                self.words = [value]
                self.count = (value >> 16) & 0xF
            return None
        self.words.append(value)
        if len(self.words) < self.count + 2:
            return None
        words, self.words = self.words, None
        check = 0
        for word in words[:-1]:
            check ^= word
        if check != words[-1]:
            return None
        return [(word >> 20, word & 0xFFFFF) for word in words[1:-1]]


class CarrierPath:
    """Sequencer, interpolator, pilot extractor, lock detector and TMCC decoder."""

    def __init__(self):
        self.data = [None] * CARRIERS
        self.pilot = [None] * (CARRIERS // 3 + 1)
        self.config = ConfigDecoder()
        self.reset()

    def reset(self):
        self.data = [None] * CARRIERS
        self.pilot = [None] * len(self.pilot)
        self.config.reset()
        self.index = 0
        self.known = False
        self.matches = 0
        self.fill = 0
        self.oneseg = False
        self.guard = 1
        self.loops = True
        self.lock = False
        self.inside = 0
        self.outside = 0
        self.register = 0
        self.found = False
        self.frame_pos = 0
        self.frame_sync = False
        self.missed = 0
        self.acquired = False
        self.started = False

    def write_registers(self, writes):
        for address, value in writes:
            if address == 0:
                oneseg = bool(value & 1)
                guard = (value >> 1) & 3
                if oneseg != self.oneseg:
                    self.fill = 0
                if guard != self.guard:
                    self.acquired = False
                self.oneseg = oneseg
                self.guard = guard
                self.loops = bool(value & 8)

    def tagged(self, value, between):
        writes = self.config.tagged(value, between)
        if writes is not None:
            self.write_registers(writes)

    def symbol(self, bins, moved=False, inserted=(), stop=None, cut=None):
        """Processes one symbol of bins (5617 (re, im) pairs).

        inserted holds tagged words taken after carrier 100, stop is the last
        carrier taken before a core reset, and cut the last carrier taken before
        the next symbol's carrier 0.  Returns the carrier words and, for a
        complete symbol, the status word as (value, mask, alternative)."""
        self.config.untagged()
        self.started = True
        if moved:
            self.fill = 0
        n = self.index
        fill = self.fill
        words = []
        phase_sums = [0, 0, 0, 0]
        sums = [[0, 0] for _ in range(13)]
        used = [False] * 13
        ones = zeros = 0
        last = stop if stop is not None else cut
        for k in range(CARRIERS):
            if last is not None and k > last:
                break
            if k == 101 and inserted:
                for value in inserted:
                    self.tagged(value, False)
                self.config.untagged()
            if not in_mask(k, self.oneseg):
                continue
            re, im = bins[k]
            word = self.data[k] or [None, None, None]
            d = (sat((re + 2) >> 2, 10), sat((im + 2) >> 2, 10))
            old_value = word[0]
            out_value = word[2]
            self.data[k] = [d, word[0], word[1]]
            if k <= 5615 and k % 3 == 0:
                phase_sums[(k % 12) // 3] += re * re + im * im

            estimate = None
            if k % 3 == 0:
                sign = 1 - 2 * W[k]
                e = (min(sign * re, 2047), min(sign * im, 2047))
                j = (k % 12) // 3
                stored = self.pilot[k // 3] or (None, None)
                latest, previous = stored
                if j == n % 4:
                    lower, upper, weight = latest, e, 1
                    self.pilot[k // 3] = (e, latest)
                    if fill >= 4:
                        q_re = (e[0] * latest[0] + e[1] * latest[1]) >> 8
                        q_im = (e[1] * latest[0] - e[0] * latest[1]) >> 8
                        band = entry(k, self.oneseg)
                        sums[band][0] += q_re
                        sums[band][1] += q_im
                        used[band] = True
                else:
                    lower, upper, weight = previous, latest, ((n - j) % 4) + 1
                if lower is not None and upper is not None:
                    estimate = tuple((lower[part] * (4 - weight) + upper[part] * weight + 2) >> 2
                                     for part in (0, 1))

            if k in TMCC_SET and fill >= 1:
                if d[0] * old_value[0] + d[1] * old_value[1] < 0:
                    ones += 1
                else:
                    zeros += 1

            if fill >= 3:
                valid = k % 3 == 0 and fill == 8
                value = (pack(out_value[0], 10) << 10) | pack(out_value[1], 10)
                est = 0
                if valid:
                    est = (pack(estimate[0], 12) << 12) | pack(estimate[1], 12)
                output = (value | est << 20 | k << 44 | ((n - 3) % 4) << 57
                          | carrier_class(k, n - 3) << 59 | int(valid) << 63)
                words.append(output)

        if stop is not None:
            return words, None

        # A cut symbol has no end: its sums and decisions are dropped, and the
        # carrier 0 that cuts it restarts the fill counts as a moved window does.
        if cut is not None:
            self.index = (n + 1) % 4
            self.fill = 0
            return words, None
        return words, self.end_symbol(n, phase_sums, sums, used, ones, zeros)

    def end_symbol(self, n, phase_sums, sums, used, ones, zeros):
        measured = phase_sums.index(max(phase_sums))
        self.fill = min(self.fill + 1, 8)
        if measured != n:
            self.index = (measured + 1) % 4
            self.fill = 0
            self.known = False
            self.matches = 0
        else:
            self.index = (n + 1) % 4
            self.matches += 1
            if self.matches >= 2:
                self.known = True

        entries = sum(used)
        f_re = sum(sums[j][0] for j in range(13) if used[j])
        f_im = sum(sums[j][1] for j in range(13) if used[j])
        freq_err = cordic_angle(f_re, f_im) if entries else 0
        t_re = t_im = 0
        pairs = 0
        for j in range(1, 13):
            if used[j] and used[j - 1]:
                a = (sums[j][0] >> 8, sums[j][1] >> 8)
                b = (sums[j - 1][0] >> 8, sums[j - 1][1] >> 8)
                t_re += a[0] * b[0] + a[1] * b[1]
                t_im += a[1] * b[0] - a[0] * b[1]
                pairs += 1
        timing_err = cordic_angle(t_re, t_im) if pairs else 0

        lock_before = self.lock
        if entries >= 2 and self.loops and self.known and self.acquired:
            inside = abs(timing_err) < 4096 and abs(freq_err) < 4096
            if inside:
                self.inside += 1
                self.outside = 0
            else:
                self.outside += 1
                self.inside = 0
            if not self.lock and self.inside >= 4:
                self.lock = True
            elif self.lock and self.outside >= 8:
                self.lock = False
                self.fill = 0
                self.acquired = False

        bit_valid = ones + zeros > 0
        bit = ones > zeros
        position = (self.frame_pos + 1) % FRAME if self.found else None
        self.register = ((self.register << 1) | int(bit)) & 0xFFFF
        match = bit_valid and self.register in SYNC_WORDS
        if not self.frame_sync and match:
            if self.found and position == 16:
                self.frame_sync = True
                self.missed = 0
            position = 16
            self.found = True
        elif self.frame_sync and position == 16:
            if match:
                self.missed = 0
            else:
                self.missed += 1
                if self.missed == 2:
                    self.frame_sync = False
        if position is not None:
            self.frame_pos = position

        value = (pack(freq_err, 16) << 16 | pack(timing_err, 16) << 32 | int(bit_valid) << 48
                 | int(bit) << 49 | int(self.lock) << 50 | measured << 52
                 | int(self.known) << 54 | int(self.frame_sync) << 55 | self.frame_pos << 56)
        mask = 0xFFFF_0000_0000_0000
        alternative = value & ~(1 << 50) | int(lock_before) << 50
        return value, mask, alternative


# Synthetic ISDB-T symbols

def qpsk(rng, count):
    bits = rng.integers(0, 2, size=(count, 2))
    return ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / math.sqrt(2)


def isdbt_symbol(n, rng, tmcc_sign=1.0):
    """Frequency-domain content of frame symbol n (unit data power)."""
    values = qpsk(rng, CARRIERS)
    for k in range(n % 4 * 3, 5616, 12):
        values[k] = 4.0 / 3.0 * (1 - 2 * W[k])
    values[CARRIERS - 1] = 4.0 / 3.0 * (1 - 2 * W[CARRIERS - 1])
    for k in TMCC:
        values[k] = tmcc_sign * (1 - 2 * W[k])
    return values


def channel(n):
    k = np.arange(CARRIERS)
    ripple = 0.1 * np.exp(1j * (2 * math.pi * k / 1500.0 + 2 * math.pi * n / 16.0))
    wobble = 0.05 * math.sin(2 * math.pi * n / 16.0)
    return (1.0 + ripple) * np.exp(1j * (0.3 + wobble))


def quantize(values, bits):
    top = (1 << (bits - 1)) - 1
    re = np.clip(np.round(values.real), -top - 1, top).astype(np.int64)
    im = np.clip(np.round(values.imag), -top - 1, top).astype(np.int64)
    return re, im


def make_bank(seed=1, symbols=16):
    rng = np.random.default_rng(seed)
    bank = []
    for n in range(symbols):
        values = isdbt_symbol(n, rng) * channel(n) * BIN_SCALE
        values += BIN_NOISE * (rng.standard_normal(CARRIERS) + 1j * rng.standard_normal(CARRIERS))
        re, im = quantize(values, 12)
        bank.append(list(zip(re.tolist(), im.tolist())))
    return bank


QPSK_SCALE = 900.0


def make_qpsk(seed=6, symbols=4):
    """Noiseless symbols of a flat channel at phase 0, at QPSK_SCALE LSB per unit."""
    rng = np.random.default_rng(seed)
    bank = []
    for n in range(symbols):
        re, im = quantize(isdbt_symbol(n, rng) * QPSK_SCALE, 12)
        bank.append(list(zip(re.tolist(), im.tolist())))
    return bank


def bank_symbol(bank, index, negate, disturb):
    bins = list(bank[index])
    if negate:
        for k in TMCC:
            bins[k] = (-bins[k][0], -bins[k][1])
    if disturb is not None:
        k = TMCC[disturb]
        bins[k] = (-bins[k][0], -bins[k][1])
    return bins


def saturate_pilots(bins, frame_symbol):
    """Sets every scattered pilot of the frame symbol whose reference bit is 0
    to (-2048, 100). Its product with the same value four symbols earlier is the
    largest that a pilot can give."""
    bins = list(bins)
    for k in range(3 * (frame_symbol % 4), CARRIERS, 12):
        if W[k] == 0:
            bins[k] = (-2048, 100)
    return bins


def turn(bins, quarters):
    """Multiplies every bin by j ** quarters, saturated to 12 bits."""
    for _ in range(quarters % 4):
        bins = [(sat(-im, 12), re) for re, im in bins]
    return bins


def tie_symbol(bins, model):
    """Gives the vote of a symbol exactly 26 decisions of each value: the TMCC
    carriers of even list index are a quarter turn from their stored value of
    the previous symbol, so that their dot product is zero (a 0 decision), and
    the others are negated (a 1 decision). The quarter turn is the one that
    leaves the real part positive."""
    bins = list(bins)
    for i, k in enumerate(TMCC):
        old_re, old_im = model.data[k][0]
        if i % 2 == 1:
            value = (-old_re, -old_im)
        elif old_im < 0:
            value = (-old_im, old_re)
        else:
            value = (old_im, -old_re)
        bins[k] = (sat(4 * value[0], 12), sat(4 * value[1], 12))
    return bins


# Bin programs: one 32-bit command a line, read by the testbench
#   1_000SSS  symbol: [3:0] bank index, [4] TMCC negated, [5] disturb, [11:6] TMCC carrier disturbed,
#             [12] TMCC vote tied (tie_symbol), [13] saturated pilots (saturate_pilots),
#             [14] symbol [1:0] of the QPSK bank instead, [16:15] quarter turns (turn)
#   2_VVVVVV  configuration word between symbols
#   3_VVVVVV  configuration word taken after carrier 100 of the next symbol
#   4_NNNNNN  idle for N cycles
#   5_NNNNNN  symbol period in cycles (0: as fast as ready allows)
#   6_000000  from here on, each symbol follows the next FFT window start
#   7_LLLCCC  core reset after carrier [12:0] of the next symbol (8191: between symbols),
#             held for [23:13] cycles (0: a 40 ns pulse)
#   8_000CCC  the next symbol is cut after carrier [12:0] by the carrier 0 of the one after it
#   0_000000  end

def symbol_command(index, negate=False, disturb=None, tie=False, saturated=False, qpsk=False, turns=0):
    command = (0x1000_0000 | index | int(negate) << 4 | int(tie) << 12 | int(saturated) << 13
               | int(qpsk) << 14 | turns << 15)
    if disturb is not None:
        command |= 1 << 5 | disturb << 6
    return command


def packet(writes):
    header = 0xA00000 | len(writes) << 16
    words = [header] + [address << 20 | value for address, value in writes]
    check = 0
    for word in words:
        check ^= word
    return words + [check]


def run_program(program, bank, qpsk, acquired=False):
    """Plays a bin program through the model.  Returns one status line per symbol,
    and for a cut symbol a line whose status, mask and alternative are zero.
    acquired tells that the correlator has acquired before the first symbol, as in
    the workload, whose bins follow the first FFT window."""
    model = CarrierPath()
    model.acquired = acquired
    lines = []
    inserted = []
    reset_next = None
    cut_next = None
    for command in program:
        kind = command >> 28
        value = command & 0xFFFFFF
        if kind == 0:
            break
        if kind == 1:
            if value & 0x4000:
                bins = list(qpsk[value & 0x3])
            else:
                bins = bank_symbol(bank, value & 0xF, bool(value & 0x10),
                                   (value >> 6) & 0x3F if value & 0x20 else None)
            if value & 0x2000:
                bins = saturate_pilots(bins, value & 0xF)
            bins = turn(bins, (value >> 15) & 0x3)
            if value & 0x1000:
                bins = tie_symbol(bins, model)
            stop = None
            if reset_next is not None and reset_next != 8191:
                stop = reset_next
            words, status = model.symbol(bins, inserted=inserted, stop=stop, cut=cut_next)
            inserted = []
            digest = DIGEST_START
            for word in words:
                digest = fnv(digest, word)
            if status is not None:
                lines.append((digest, len(words)) + status)
            elif cut_next is not None:
                lines.append((digest, len(words), 0, 0, 0))
            cut_next = None
            if reset_next is not None:
                model.reset()
                model.acquired = acquired
                reset_next = None
        elif kind == 2:
            model.tagged(value, True)
        elif kind == 3:
            inserted.append(value)
        elif kind == 6:
            model.acquired = True
        elif kind == 8:
            cut_next = value & 0x1FFF
        elif kind == 7:
            reset_next = value & 0x1FFF
            if reset_next == 8191:
                model.reset()
                model.acquired = acquired
                reset_next = None
    return lines


def tmcc_frames(rng, frames):
    """Bit sequence B0..B203 of consecutive frames, free of false sync words."""
    while True:
        bits = []
        for frame in range(frames):
            sync = SYNC_WORDS[frame % 2]
            info = rng.integers(0, 2, size=FRAME - 17).tolist()
            bits += [0] + [(sync >> (15 - i)) & 1 for i in range(16)] + info
        register = 0
        hits = []
        for position, bit in enumerate(bits[1:], start=1):
            register = ((register << 1) | bit) & 0xFFFF
            if register in SYNC_WORDS:
                hits.append(position)
        if hits == [16 + FRAME * f for f in range(frames)]:
            return bits


def tmcc_signs(bits):
    signs = []
    sign = 0
    for position, bit in enumerate(bits):
        if position and bit:
            sign ^= 1
        signs.append(sign)
    return signs


def program_workload(rng):
    """Symbol 9 is turned by a quarter, so that the updates of symbols 9 and 13
    lie outside while the loops are locked."""
    program = [0x2000_0000 | word for word in packet([(0, 0xE)])]
    program.append(0x6000_0000)
    signs = tmcc_signs(tmcc_frames(rng, 1))
    for n in range(15):
        program.append(symbol_command(n % 16, signs[n], turns=int(n == 9)))
    return program + [0]


def program_tmcc(rng):
    program = [0x2000_0000 | word for word in packet([(0, 0xB)])]
    bits = tmcc_frames(rng, 2)
    signs = tmcc_signs(bits)
    oneseg_tmcc = [TMCC.index(k) for k in TMCC if SEGMENT0[0] <= k <= SEGMENT0[1]]
    for n in range(224):
        disturb = oneseg_tmcc[(n // 7) % len(oneseg_tmcc)] if n % 7 == 3 else None
        program.append(symbol_command(n % 16, signs[n], disturb))
    return program + [0]


def program_config(rng):
    """Every malformed kind of packet, each aimed at a change that a good packet
    then makes, so that a wrongly taken packet shows in the words or the status."""
    program = []
    between = lambda words: [0x2000_0000 | word for word in words]
    during = lambda words: [0x3000_0000 | word for word in words]
    signs = tmcc_signs(tmcc_frames(rng, 1))
    n = 0

    def symbols(count):
        nonlocal n
        for _ in range(count):
            program.append(symbol_command(n % 16, signs[n]))
            n += 1

    loops_off = packet([(0, 0x2)])
    oneseg_on = packet([(0, 0x3)])
    loops_on = packet([(0, 0xA)])
    program += between(loops_off)
    symbols(2)
    bad_header = list(oneseg_on)
    bad_header[0] ^= 0x500000
    program += between(bad_header)
    low_bits = list(oneseg_on)
    low_bits[0] |= 0x0040
    low_bits[-1] |= 0x0040
    program += between(low_bits)
    zero = [0xA00000, 0xA00000]
    program += between(zero)
    nine = [0xA90000] + [0x000003] * 9
    check = 0
    for word in nine:
        check ^= word
    program += between(nine + [check])
    symbols(1)
    bad_check = list(oneseg_on)
    bad_check[-1] ^= 0x000100
    program += between(bad_check)
    program += between(oneseg_on[:2])
    symbols(1)
    program += between([0x000003, 0x123456])
    program += during(oneseg_on)
    symbols(1)
    program += between(oneseg_on[:1])
    program += during(oneseg_on[1:])
    symbols(1)
    program += during(oneseg_on[:2])
    program += between(oneseg_on[2:])
    symbols(1)
    program += between(packet([(0, 0x3), (5, 0x12345), (15, 0xFFFFF)]))
    symbols(5)
    program += between(packet([(0, 0x2)]))
    symbols(4)
    program += between(loops_on[:1] + [0x000003])
    symbols(1)
    program += between(loops_on)
    symbols(9)
    program.append(symbol_command(n % 16, tie=True))
    return program + [0]


def program_stalls(rng):
    program = [0x2000_0000 | word for word in packet([(0, 0x2)])]
    signs = tmcc_signs(tmcc_frames(rng, 1))
    for n in range(12):
        program.append(symbol_command(n % 16, signs[n]))
    return program + [0]


def program_phase(rng):
    program = []
    signs = tmcc_signs(tmcc_frames(rng, 1))
    for start, control in ((0, 0xA), (1, 0xA), (2, 0xB), (3, 0xA)):
        program.append(0x7000_0000 | 16 << 13 | 8191)
        program += [0x2000_0000 | word for word in packet([(0, control)])]
        for n in range(start, start + 11):
            program.append(symbol_command(n % 16, signs[n]))
    return program + [0]


def program_reset(rng):
    program = [0x2000_0000 | word for word in packet([(0, 0x2)])]
    signs = tmcc_signs(tmcc_frames(rng, 1))
    n = 0
    for _ in range(5):
        program.append(symbol_command(n % 16, signs[n]))
        n += 1
    program.append(0x7000_0000 | 40 << 13 | 2000)
    program.append(symbol_command(n % 16, signs[n]))
    program += [0x2000_0000 | word for word in packet([(0, 0x2)])]
    n = 1
    for _ in range(5):
        program.append(symbol_command(n % 16, signs[n]))
        n += 1
    program.append(0x7000_0000 | 0 << 13 | 4500)
    program.append(symbol_command(n % 16, signs[n]))
    program += [0x2000_0000 | word for word in packet([(0, 0x2)])]
    for _ in range(5):
        program.append(symbol_command(n % 16, signs[n]))
        n += 1
    return program + [0]


def program_cuts():
    """Each case after a core reset: saturated pilots, then symbols cut by the next
    carrier 0 after carrier 1299, after carrier 0 alone, after an SP-now carrier 9
    (followed by an SP-now carrier 0 two cycles later), after every TMCC carrier
    (twice, the second with all TMCC decisions 0 and then all 1), and right after
    the last TMCC carrier, which then reaches u_tmcc after the new sym_start and
    must be dropped: the symbol after that cut has no TMCC decision."""
    program = []
    reset = 0x7000_0000 | 16 << 13 | 8191
    control = [0x2000_0000 | word for word in packet([(0, 0xA)])]
    program += [reset] + control
    program += [symbol_command(n, saturated=True) for n in range(6)]
    cases = [(6, 1299, 9, False), (4, 0, 4, False), (7, 9, 5, False), (4, 5600, 2, False), (4, 5600, 2, True),
             (4, TMCC[-1], 2, False)]
    for before, cut, after, alternate in cases:
        program += [reset] + control
        for n in range(before + 1 + after):
            if n == before:
                program.append(0x8000_0000 | cut)
            program.append(symbol_command(n, negate=alternate and n % 2 == 1))
    return program + [0]


def program_qpsk():
    """Ten QPSK symbols at each channel phase of 0, 90, 180 and 270 degrees."""
    program = []
    for turns in range(4):
        program.append(0x7000_0000 | 16 << 13 | 8191)
        program += [0x2000_0000 | word for word in packet([(0, 0xA)])]
        program += [symbol_command(n % 4, qpsk=True, turns=turns) for n in range(10)]
    return program + [0]


def check_outcome(name, lines):
    """Holds the QPSK and cut programs to the outcome that their cases call for."""
    if name == "qpsk":
        for i, (_, count, value, _, _) in enumerate(lines):
            n = i % 10
            assert (value >> 52) & 3 == n % 4, f"qpsk symbol {i}: measured index {(value >> 52) & 3}"
            assert (value >> 54) & 1 == int(n >= 1), f"qpsk symbol {i}: idx_known"
            assert count == (CARRIERS if n >= 3 else 0), f"qpsk symbol {i}: {count} carrier words"
    if name == "cuts":
        cuts = [i for i, line in enumerate(lines) if line[3] == 0]
        assert len(cuts) == 6
        for i in cuts:
            assert all(line[1] == 0 for line in lines[i + 1:i + 4]), f"cuts: words within the fill after line {i}"
        for i in cuts[3:]:
            assert not (lines[i + 1][2] >> 48) & 1, f"cuts: a TMCC bit after the cut at line {i}"


# Time domain

def make_spectra(symbols, rng, oneseg=False):
    spectra = []
    for n in range(symbols):
        values = isdbt_symbol(n, rng)
        if oneseg:
            outside = np.ones(CARRIERS, dtype=bool)
            outside[SEGMENT0[0]:SEGMENT0[1] + 1] = False
            values[outside] = 0
        spectra.append(values)
    return spectra


def fft_rate_signal(spectra, guard, amplitude):
    """One period of the OFDM signal with guard at 512/63 MS/s."""
    period = FFT + guard
    out = np.zeros(len(spectra) * period, dtype=complex)
    for n, values in enumerate(spectra):
        spectrum = np.zeros(FFT, dtype=complex)
        spectrum[(np.arange(CARRIERS) - CENTER) % FFT] = values
        useful = np.fft.ifft(spectrum) * FFT
        out[n * period:(n + 1) * period] = np.concatenate([useful[-guard:], useful])
    return amplitude * out


def tuner_rate_signal(spectra, guard, amplitude):
    """One period of the same signal at 16.25 MS/s (4095/2048 samples per FFT
    sample), evaluated exactly through a 16380-point transform per symbol."""
    symbols = len(spectra)
    period = FFT + guard
    length = symbols * period * 4095 // 2048
    assert length * 2048 == symbols * period * 4095
    out = np.zeros(length, dtype=complex)
    m = np.arange(length)
    owner = np.minimum((m * 2048 // 4095) // period, symbols - 1)
    fine = 4 * 4095
    offsets = np.arange(CARRIERS) - CENTER
    for n, values in enumerate(spectra):
        shift = np.exp(-2j * math.pi * offsets * (n * period + guard) / FFT)
        spectrum = np.zeros(fine, dtype=complex)
        spectrum[offsets % fine] = values * shift
        samples = np.fft.ifft(spectrum) * fine
        where = owner == n
        out[where] = samples[m[where] % fine]
    return amplitude * out


def ideal_outputs(spectra, guard, count, amplitude):
    """4x the signal at the resampler positions q*4095/2048 + c (input samples),
    for c = 0..3 and q = 0..count-1, as FFT-rate times q + c*2048/4095."""
    period = FFT + guard
    offsets = np.arange(CARRIERS) - CENTER
    columns = []
    for c in range(4):
        delta = c * 2048 / 4095
        spectrum = np.zeros(FFT, dtype=complex)
        spectrum[offsets % FFT] = spectra[0] * np.exp(2j * math.pi * offsets * (delta - guard) / FFT)
        useful = np.fft.ifft(spectrum) * FFT
        assert count + 4 < period
        columns.append(4 * amplitude * useful[np.arange(count) % FFT])
    return columns


def sign_correlator(samples, guard, start=0):
    """Sign-bit guard correlator on FFT-rate samples, filling from `start`.
    Returns the first search's peak (index of a symbol's last sample) and acq_freq."""
    period = FFT + guard
    signs = np.where(samples.real >= 0, 1, -1) + 1j * np.where(samples.imag >= 0, 1, -1)
    signs = signs[start:]
    products = np.zeros(len(signs), dtype=complex)
    products[FFT:] = signs[FFT:] * np.conj(signs[:-FFT])
    running = np.concatenate([[0], np.cumsum(products)])
    window = running[guard:] - running[:-guard]
    first = FFT + guard - 1
    search = window[first - guard + 1:first - guard + 1 + period]
    magnitude = np.abs(search.real) + np.abs(search.imag)
    peak = int(np.argmax(magnitude))
    total = search[peak]
    angle = cordic_angle(int(total.real), int(total.imag))
    return start + first + peak, int(angle / 32)


def acquisition(spectra, guard, offset, noise=0.0, rng=None):
    """acq_freq and window error of every first search that starts in one period."""
    period = FFT + guard
    signal = np.tile(fft_rate_signal(spectra, guard, FULL_AMPLITUDE), 4 * FFT // (len(spectra) * period) + 4)
    signal = rotate(signal, offset, 1.0)
    if noise:
        signal = signal + noise * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))
    results = []
    for start in range(0, len(spectra) * period, 997):
        peak, acq_freq = sign_correlator(signal, guard, start)
        error = (peak - (period - 1) + period // 2) % period - period // 2
        results.append((acq_freq, error))
    return results


def rotate(samples, offset_spacings, rate):
    """Applies a frequency offset in carrier spacings to samples at `rate` samples
    per FFT sample."""
    index = np.arange(len(samples))
    return samples * np.exp(2j * math.pi * offset_spacings * index / (rate * FFT))


# Case files

def hex_lines(values, digits):
    return "".join(f"{value & ((1 << 4 * digits) - 1):0{digits}x}\n" for value in values)


def write(path, header, body):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        handle.write(body)


ACQ_OFFSETS = [-0.37, 0.21, 0.43, -0.12]
ACQ_ORDER = [1, 0, 2, 3]
TABLE_SYMBOLS = {2048: 1, 1024: 2, 512: 4, 256: 8}


def case_tables():
    rng = np.random.default_rng(3)
    return [make_spectra(TABLE_SYMBOLS[guard], rng) for guard in GUARDS]


def make_cases(directory):
    os.makedirs(directory, exist_ok=True)
    origin = "made by model/isdbt_model.py cases"

    bank = make_bank()
    body = []
    for symbol in bank:
        body += [pack(re, 12) << 12 | pack(im, 12) for re, im in symbol]
    write(os.path.join(directory, "bank.hex"), f"{origin}: 16 symbols of 5617 bins {{re, im}}",
          hex_lines(body, 6))

    qpsk = make_qpsk()
    body = []
    for symbol in qpsk:
        body += [pack(re, 12) << 12 | pack(im, 12) for re, im in symbol]
    write(os.path.join(directory, "qpsk.hex"),
          f"{origin}: 4 noiseless QPSK symbols of 5617 bins {{re, im}} at {QPSK_SCALE:.0f} LSB per unit",
          hex_lines(body, 6))

    seeded = {
        "workload": program_workload,
        "tmcc": program_tmcc,
        "config": program_config,
        "stalls": program_stalls,
        "phase": program_phase,
        "reset": program_reset,
    }
    programs = {name: builder(np.random.default_rng(seed))
                for seed, (name, builder) in enumerate(sorted(seeded.items()), start=10)}
    programs["cuts"] = program_cuts()
    programs["qpsk"] = program_qpsk()
    for name, program in sorted(programs.items()):
        write(os.path.join(directory, f"program_{name}.hex"), f"{origin}: bin program", hex_lines(program, 8))
        lines = run_program(program, bank, qpsk, acquired=name == "workload")
        check_outcome(name, lines)
        body = []
        for digest, count, value, mask, alternative in lines:
            body.append(f"{count:04x}{digest:016x}{value:016x}{mask:016x}{alternative:016x}\n")
        write(os.path.join(directory, f"expect_{name}.hex"),
              f"{origin}: per symbol {{words, digest, status, mask, alternative}}", "".join(body))

    tables = case_tables()
    expected = []
    for code, guard in enumerate(GUARDS):
        spectra = tables[code]
        re, im = quantize(tuner_rate_signal(spectra, guard, FULL_AMPLITUDE), 10)
        body = [pack(a, 10) << 10 | pack(b, 10) for a, b in zip(re.tolist(), im.tolist())]
        write(os.path.join(directory, f"tuner_g{code}.hex"),
              f"{origin}: {len(body)} tuner samples {{i, q}}, guard {guard}, one period", hex_lines(body, 5))

    # A reacquisition measures samples that the old freq_word still derotates,
    # and acq_valid adds the residual to freq_word, so each entry is the
    # correction applied after that step.
    freq_word = 0
    for code in ACQ_ORDER:
        residual = ACQ_OFFSETS[code] - freq_word / 2048
        results = acquisition(tables[code], GUARDS[code], residual)
        freq_word += int(np.median([acq_freq for acq_freq, _ in results]))
        expected.append(pack(freq_word, 20))
    results = acquisition(tables[3], 256, 0.0)
    expected.append(pack(int(np.median([acq_freq for acq_freq, _ in results])), 20))
    write(os.path.join(directory, "acquire.hex"),
          f"{origin}: freq_word after acquisition for guards 1/8, 1/4, 1/16, 1/32 in turn at offsets {ACQ_OFFSETS}"
          " (by guard 1/4 to 1/32) of a carrier spacing, then guard 1/32 without offset", hex_lines(expected, 5))

    columns = ideal_outputs(tables[3], 256, 4001, FULL_AMPLITUDE)
    body = []
    for q in range(4001):
        word = 0
        for c in range(4):
            re, im = quantize(columns[c][q:q + 1], 13)
            word |= (pack(int(re[0]), 12) << 12 | pack(int(im[0]), 12)) << (24 * c)
        body.append(word)
    write(os.path.join(directory, "ideal_g3.hex"),
          f"{origin}: 4x the guard 1/32 signal at input position q*4095/2048 + c, c = 3..0 from the left",
          hex_lines(body, 24))

    narrow = fft_rate_signal(make_spectra(4, np.random.default_rng(4), oneseg=True), 256, NARROW_AMPLITUDE)
    body = [pack(int(round(16 * v.real)), 16) << 16 | pack(int(round(16 * v.imag)), 16) for v in narrow]
    write(os.path.join(directory, "narrow.hex"),
          f"{origin}: segment 0 signal at 512/63 MS/s, guard 1/32, four symbols, {{i, q}} times 16",
          hex_lines(body, 8))


def lagrange(samples, positions, taps):
    base = np.floor(positions).astype(int)
    mu = positions - base
    nodes = FARROW_NODES[taps]
    out = np.zeros(len(positions), dtype=complex)
    for i, node in enumerate(nodes):
        weight = np.ones(len(positions))
        for j, other in enumerate(nodes):
            if j != i:
                weight *= (mu - other) / (node - other)
        out += weight * samples[base + node]
    return out


def tolerances():
    """Time-domain errors of a 4-tap Lagrange resampler with 12-bit mu and of the
    correlator, against the ideal values that the testbench uses."""
    tables = case_tables()
    spectra = tables[3]
    re, im = quantize(tuner_rate_signal(spectra, 256, FULL_AMPLITUDE), 10)
    tuner = re + 1j * im
    columns = ideal_outputs(spectra, 256, 4001, FULL_AMPLITUDE)
    for taps in FARROW_NODES:
        worst = 0.0
        for c in range(4):
            positions = np.arange(8, 4001) * 4095 / 2048 + c
            positions = np.floor(positions * 4096) / 4096
            error = 4 * lagrange(np.concatenate([tuner, tuner]), positions, taps) - columns[c][8:]
            worst = max(worst, np.max(np.abs(error.real)), np.max(np.abs(error.imag)))
        print(f"resampler, {taps} taps: worst error {worst:.1f} LSB (tolerance {RESAMPLER_TOLERANCE})")
    rng = np.random.default_rng(5)
    for code, guard in enumerate(GUARDS):
        clean = acquisition(tables[code], guard, ACQ_OFFSETS[code])
        noisy = acquisition(tables[code], guard, ACQ_OFFSETS[code], noise=4.0, rng=rng)
        freqs = [f for f, _ in clean]
        noisy_freqs = [f for f, _ in noisy]
        errors = [e for _, e in clean + noisy]
        median = int(np.median(freqs))
        spread = max(abs(f - median) for f in freqs + noisy_freqs)
        print(f"guard {guard}: acq_freq median {median} (offset {round(ACQ_OFFSETS[code] * 2048)}),"
              f" spread {spread} (tolerance {ACQ_FREQ_TOLERANCE}); window error {min(errors)}..{max(errors)}"
              f" (tolerance -{WINDOW_EARLY}..{WINDOW_LATE})")


USAGE = """usage:
    python3 model/isdbt_model.py cases [DIR]     rewrite tests/cases (or DIR)
    python3 model/isdbt_model.py tolerances      time-domain errors behind the bounds"""


def main(argv):
    if len(argv) >= 2 and argv[1] == "cases":
        make_cases(argv[2] if len(argv) > 2 else os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
        return 0
    if len(argv) >= 2 and argv[1] == "tolerances":
        tolerances()
        return 0
    print(USAGE)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
