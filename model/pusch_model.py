"""Bit-exact reference model of pusch_rx, on plain integers with complex values as (I, Q)."""

from tables import COSINE

# Rounding and saturation


def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return min(max(x, low), high)


def satu(x, n):
    return min(max(x, 0), (1 << n) - 1)


def crnd(z, s):
    return (rnd(z[0], s), rnd(z[1], s))


def csat(z, n):
    return (sat(z[0], n), sat(z[1], n))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """conj(a) x b"""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


# Allocation


def position(subcarrier, nprb, start):
    """Allocation position p of a subcarrier, or None outside the allocation."""
    p = subcarrier - 12 * start
    if 0 <= p < 12 * nprb:
        return p
    return None


def numerator_shift(repetitions):
    return min(max(repetitions - 1, 0).bit_length(), 12)


# Channel estimate


def least_squares(y, g):
    return csat(crnd(cmul(y, g), 15), 16)


def filter_first(h0, ls0, k, fresh):
    if fresh:
        return csat(crnd(ls0, 1), 16)
    return tuple(sat(h0[i] - rnd(h0[i], k) + rnd(ls0[i], k + 1), 16) for i in range(2))


def filter_second(h1, ls1, k, fresh):
    if fresh:
        k = 0
    return tuple(sat(h1[i] + rnd(ls1[i], k + 1), 16) for i in range(2))


# Combining


def combine(estimates, samples):
    """S and D of one element over the four antennas."""
    s_i = 0
    s_q = 0
    d = 0
    for h, y in zip(estimates, samples):
        product = cmul_conj(h, y)
        s_i += product[0]
        s_q += product[1]
        d += h[0] * h[0] + h[1] * h[1]
    return (s_i, s_q), d


def numerator_contribution(s, nshift):
    return csat(crnd(s, 16 + nshift), 16)


def denominator_contribution(d, nshift):
    return satu(rnd(d, 1 + nshift), 32)


def accumulate_numerator(old, c, fresh):
    if fresh:
        return c
    return csat((old[0] + c[0], old[1] + c[1]), 16)


def accumulate_denominator(old, q, fresh):
    if fresh:
        return q
    return satu(old + q, 32)


# Normalization


def reciprocal(v):
    """Exponent e and reciprocal r of a nonzero 32-bit v, r about 2^(16+e) / v."""
    e = v.bit_length() - 1
    if e >= 15:
        m = v >> (e - 15)
    else:
        m = v << (15 - e)
    return e, ((1 << 31) - 1) // m


def normalize(numerator, denominator, noise):
    """X = numerator / (denominator + noise) x 2^28, that is S / D x 2^13.

    The numerator is stored at 2^-15 of the denominator's scale (rounded by 16
    against 1), so the product is taken up by 2^12 before the rounding by e.
    """
    v = satu(denominator + noise, 32)
    if v == 0:
        v = 1
    e, r = reciprocal(v)
    return tuple(sat(rnd(numerator[i] * r << 12, e), 16) for i in range(2))


# IDFT


def cosw(i):
    j = i % 720
    if j > 360:
        j = 720 - j
    if j <= 180:
        return COSINE[j]
    return -COSINE[360 - j]


def twiddle(i):
    """W(i), 32767 x exp(j 2 pi i / 720) rounded"""
    return (cosw(i), cosw(i - 180))


def first_stage_shift(columns):
    return 0 if columns <= 2 else 1


def idft(values):
    """Two-stage M-point inverse DFT, result in natural order z[0..M-1]."""
    size = len(values)
    columns = size // 12
    shift = 15 + first_stage_shift(columns)

    stage = []
    for n1 in range(columns):
        row = []
        for k2 in range(12):
            a_i = 0
            a_q = 0
            for k1 in range(columns):
                k = 12 * k1 + k2
                product = cmul(values[k], twiddle((n1 * k % size) * 60 // columns))
                a_i += product[0]
                a_q += product[1]
            row.append(csat(crnd((a_i, a_q), shift), 16))
        stage.append(row)

    result = [None] * size
    for n1 in range(columns):
        for n2 in range(12):
            b_i = 0
            b_q = 0
            for k2 in range(12):
                product = cmul(stage[n1][k2], twiddle(60 * (n2 * k2 % 12)))
                b_i += product[0]
                b_q += product[1]
            result[n1 + columns * n2] = csat(crnd((b_i, b_q), 17), 16)
    return result


def output_order(size):
    """IDFT output indices in emission order: n1 outer, n2 inner."""
    columns = size // 12
    return [n1 + columns * n2 for n1 in range(columns) for n2 in range(12)]


# Demapping


def demap_qpsk(z, shift):
    return [sat(rnd(z[0], shift), 6), sat(rnd(z[1], shift), 6), 0, 0]


def sign_metric(u, threshold):
    if abs(u) < threshold:
        return u
    if u >= threshold:
        return 2 * u - threshold
    return 2 * u + threshold


def demap_qam16(z, threshold, shift):
    return [
        sat(rnd(sign_metric(z[0], threshold), shift), 6),
        sat(rnd(sign_metric(z[1], threshold), shift), 6),
        sat(rnd(threshold - abs(z[0]), shift), 6),
        sat(rnd(threshold - abs(z[1]), shift), 6),
    ]


def pack_llr(first, last, qam16, slot, symbol, index, llrs):
    beat = (first << 39) | (last << 38) | (qam16 << 37) | (slot << 35) | (symbol << 31) | (index << 24)
    for lane, value in enumerate(llrs):
        beat |= (value & 0x3F) << (6 * lane)
    return beat


def unpack_llr(beat):
    llrs = []
    for lane in range(4):
        value = (beat >> (6 * lane)) & 0x3F
        llrs.append(value - 64 if value & 0x20 else value)
    return {
        "first": (beat >> 39) & 1,
        "last": (beat >> 38) & 1,
        "qam16": (beat >> 37) & 1,
        "slot": (beat >> 35) & 3,
        "symbol": (beat >> 31) & 15,
        "index": (beat >> 24) & 127,
        "llrs": llrs,
    }


# Memory words


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def word_lane(word, lane):
    return (word >> (32 * lane)) & 0xFFFFFFFF


def set_lane(word, lane, value):
    mask = 0xFFFFFFFF << (32 * lane)
    return (word & ~mask) | ((value & 0xFFFFFFFF) << (32 * lane))


def complex_from_lane(value):
    return (to_signed(value, 16), to_signed(value >> 16, 16))


def lane_from_complex(z):
    return (z[0] & 0xFFFF) | ((z[1] & 0xFFFF) << 16)


def word_from_complex(values):
    word = 0
    for lane, z in enumerate(values):
        word = set_lane(word, lane, lane_from_complex(z))
    return word


def complex_from_word(word):
    return [complex_from_lane(word_lane(word, lane)) for lane in range(4)]


# Element tags


def element_tag(slot, hop, symbol, subcarrier, reserved=0):
    return (reserved << 14) | (hop << 13) | (slot << 11) | (symbol << 7) | subcarrier


# Memory map and context image

NUMERATOR_WORDS = 234
ESTIMATE_WORDS = 180
IMAGE_BEATS = 1 + NUMERATOR_WORDS + ESTIMATE_WORDS
DENOMINATOR_BASE = 216
DMRS_BASE = 144
SYMBOL_BEATS = 72
SUBFRAME_BEATS = 14 * SYMBOL_BEATS


def numerator_address(symbol, p):
    return 18 * symbol + p // 4


def denominator_address(p):
    return DENOMINATOR_BASE + p // 4


def estimate_address(hop, p):
    return 72 * hop + p


def dmrs_address(symbol, p):
    return DMRS_BASE + 18 * symbol + p // 4


def pack_header(repetitions_done, accumulators_fresh, hop_fresh, damaged=0):
    return ((repetitions_done & 0xFFF) | (accumulators_fresh << 12) | (hop_fresh[0] << 13) | (hop_fresh[1] << 14)
            | (damaged << 15))


class Config:
    """Per-slot configuration registers."""

    def __init__(self, nprb, start, qam16, k, llr_shift, repetitions, noise, threshold):
        self.nprb = nprb
        self.start = tuple(start)
        self.qam16 = qam16
        self.k = k
        self.llr_shift = llr_shift
        self.repetitions = repetitions
        self.noise = noise
        self.threshold = threshold

    @property
    def size(self):
        return 12 * self.nprb

    def register(self):
        return (self.nprb | (self.start[0] << 3) | (self.start[1] << 6) | (self.qam16 << 9)
                | (self.k << 10) | (self.llr_shift << 13))

    def valid(self):
        return (1 <= self.nprb <= 6 and all(s + self.nprb <= 6 for s in self.start)
                and self.repetitions >= 1)


IDLE = 0
ACTIVE = 1


class Slot:
    """One context slot: its two memories, progress and status."""

    def __init__(self, number, config, image):
        self.number = number
        self.config = config
        self.numerator = list(image[1:1 + NUMERATOR_WORDS])
        self.estimate = list(image[1 + NUMERATOR_WORDS:IMAGE_BEATS])
        header = image[0]
        self.repetitions_done = header & 0xFFF
        self.accumulators_fresh = (header >> 12) & 1
        self.hop_fresh = [(header >> 13) & 1, (header >> 14) & 1]
        self.damaged = (header >> 15) & 1
        self.state = IDLE
        self.valid = 1
        self.broken = 0
        self.stop_pending = 0
        # ERRORS.damaged, set with the slot's own bit
        self.damage_reported = 0

    def image(self):
        header = pack_header(self.repetitions_done, self.accumulators_fresh, self.hop_fresh, self.damaged)
        return [header] + self.numerator + self.estimate

    def status(self):
        return (self.state | (self.valid << 3) | (self.broken << 4) | (self.accumulators_fresh << 5)
                | (self.hop_fresh[0] << 6) | (self.hop_fresh[1] << 7) | (self.stop_pending << 8)
                | (self.damaged << 9) | (self.repetitions_done << 16))

    def arm_allowed(self, fresh):
        if self.state != IDLE or not self.valid or not self.config.valid():
            return False
        if fresh:
            return True
        return self.repetitions_done < self.config.repetitions and not self.damaged

    def drain_allowed(self):
        return (self.state == IDLE and self.valid and self.config.valid() and not self.accumulators_fresh
                and not self.damaged)

    def arm(self, fresh):
        if not self.arm_allowed(fresh):
            raise ValueError("ARM refused")
        if fresh:
            self.repetitions_done = 0
            self.accumulators_fresh = 1
            self.hop_fresh = [1, 1]
            self.broken = 0
            self.damaged = 0
        self.state = ACTIVE

    def subframe_done(self, hop):
        self.repetitions_done += 1
        self.accumulators_fresh = 0
        self.hop_fresh[hop] = 0
        if self.repetitions_done >= self.config.repetitions or self.stop_pending:
            self.state = IDLE
            self.stop_pending = 0

    def subframe_broken(self, damaging):
        """A broken subframe that wrote into an accumulation ends the slot's run."""
        self.broken = 1
        if damaging:
            self.damaged = 1
            self.damage_reported = 1
        if self.stop_pending or damaging:
            self.state = IDLE
            self.stop_pending = 0


class Subframe:
    """A subframe taken by a slot, with the fresh bits it opened with."""

    def __init__(self, slot, hop):
        self.slot = slot
        self.hop = hop
        self.accumulators_fresh = slot.accumulators_fresh
        self.hop_fresh = slot.hop_fresh[hop]
        self.numerator_shift = numerator_shift(slot.config.repetitions)
        self.numerator_group = {}
        self.denominator_group = {}
        # a word written that holds an accumulation
        self.damaging = False

    def take(self, symbol, subcarrier, data):
        config = self.slot.config
        p = position(subcarrier, config.nprb, config.start[self.hop])
        if p is None:
            return
        samples = complex_from_word(data)
        estimate = self.slot.estimate
        address = estimate_address(self.hop, p)
        k = 0 if self.hop_fresh else config.k

        if symbol < 2:
            dmrs_word = estimate[dmrs_address(symbol, p)]
            g = complex_from_lane(word_lane(dmrs_word, p % 4))
            old = complex_from_word(estimate[address])
            updated = []
            for a in range(4):
                ls = least_squares(samples[a], g)
                if symbol == 0:
                    updated.append(filter_first(old[a], ls, k, self.hop_fresh))
                else:
                    updated.append(filter_second(old[a], ls, k, self.hop_fresh))
            estimate[address] = word_from_complex(updated)
            if not self.hop_fresh:
                self.damaging = True
            return

        data_symbol = symbol - 2
        s, d = combine(complex_from_word(estimate[address]), samples)
        self.numerator_group[p % 4] = numerator_contribution(s, self.numerator_shift)
        if data_symbol == 0:
            self.denominator_group[p % 4] = denominator_contribution(d, self.numerator_shift)
        if p % 4 != 3:
            return

        # a word is written only once its four positions were taken
        numerator = self.slot.numerator
        if len(self.numerator_group) == 4:
            word_address = numerator_address(data_symbol, p)
            word = numerator[word_address]
            for lane, c in self.numerator_group.items():
                old = complex_from_lane(word_lane(word, lane))
                word = set_lane(word, lane, lane_from_complex(
                    accumulate_numerator(old, c, self.accumulators_fresh)))
            numerator[word_address] = word
            if not self.accumulators_fresh:
                self.damaging = True
        if data_symbol == 0 and len(self.denominator_group) == 4:
            word_address = denominator_address(p)
            word = numerator[word_address]
            for lane, q in self.denominator_group.items():
                word = set_lane(word, lane, accumulate_denominator(
                    word_lane(word, lane), q, self.accumulators_fresh))
            numerator[word_address] = word
            if not self.accumulators_fresh:
                self.damaging = True
        self.numerator_group = {}
        self.denominator_group = {}


class InputPath:
    """Tag checks and subframe framing of the element stream for four slots."""

    def __init__(self, slots):
        self.slots = slots
        self.stream_errors = 0
        self.dropped = 0
        self.open = None
        self.open_slot = None
        self.open_hop = None
        self.next_index = None

    def close_broken(self):
        if self.open is not None:
            self.open.slot.subframe_broken(self.open.damaging)
        self.open = None
        self.next_index = None

    def beat(self, tag, data):
        reserved = tag >> 14
        hop = (tag >> 13) & 1
        slot_number = (tag >> 11) & 3
        symbol = (tag >> 7) & 15
        subcarrier = tag & 127

        if reserved or subcarrier > 71 or symbol > 13:
            self.error()
            return

        if symbol == 0 and subcarrier == 0:
            self.close_broken()
            slot = self.slots.get(slot_number)
            self.open_slot = slot_number
            self.open_hop = hop
            self.next_index = 0
            if slot is not None and slot.state == ACTIVE:
                self.open = Subframe(slot, hop)
            else:
                self.open = None
        elif self.next_index is None:
            return
        elif (symbol * SYMBOL_BEATS + subcarrier != self.next_index or slot_number != self.open_slot
              or hop != self.open_hop):
            self.error()
            return

        if self.open is None:
            self.dropped += 1
        else:
            self.open.take(symbol, subcarrier, data)
        self.next_index += 1
        if self.next_index == SUBFRAME_BEATS:
            if self.open is not None:
                self.open.slot.subframe_done(self.open.hop)
            self.open = None
            self.next_index = None

    def error(self):
        self.stream_errors += 1
        if self.next_index is not None:
            self.close_broken()


def drain(slot, slot_number=None):
    """LLR beats of a DRAIN of the slot, in emission order."""
    config = slot.config
    if slot_number is None:
        slot_number = slot.number
    size = config.size
    order = output_order(size)
    beats = []
    for symbol in range(12):
        values = []
        for p in range(size):
            numerator = complex_from_lane(word_lane(slot.numerator[numerator_address(symbol, p)], p % 4))
            denominator = word_lane(slot.numerator[denominator_address(p)], p % 4)
            values.append(normalize(numerator, denominator, config.noise))
        result = idft(values)
        for index in order:
            if config.qam16:
                llrs = demap_qam16(result[index], config.threshold, config.llr_shift)
            else:
                llrs = demap_qpsk(result[index], config.llr_shift)
            beats.append([symbol, index, llrs])
    packed = []
    for count, (symbol, index, llrs) in enumerate(beats):
        first = 1 if count == 0 else 0
        last = 1 if count == len(beats) - 1 else 0
        packed.append(pack_llr(first, last, config.qam16, slot_number, symbol, index, llrs))
    return packed
