import copy
from dataclasses import dataclass

import lzma_paths as lp

TOP = 1 << 24
MOVE_BITS = 5
PROB_BITS = 11


@dataclass
class Decision:
    kind: str
    length: int = 1
    dist: int = 0
    rep_index: int = 0
    literal: int = 0
    mbyte: int = 0
    prev: int = 0
    q: int = -1


class Models:
    def __init__(self):
        self.lit = [lp.PROB_INIT] * (4 * lp.LIT_SIZE)
        self.other = [lp.PROB_INIT] * lp.OM_TOTAL

    def copy(self):
        return copy.deepcopy(self)


class RangeEncoder:
    def __init__(self):
        self.low = 0
        self.range = 0xFFFFFFFF
        self.cache = 0
        self.cache_size = 1
        self.out = bytearray()
        self.cycles = 0

    def shift_low(self):
        if self.low < 0xFF000000 or self.low >= 1 << 32:
            carry = self.low >> 32
            temp = self.cache
            while True:
                self.out.append((temp + carry) & 0xFF)
                temp = 0xFF
                self.cache_size -= 1
                if self.cache_size == 0:
                    break
            self.cache = (self.low >> 24) & 0xFF
        self.cache_size += 1
        self.low = (self.low & 0x00FFFFFF) << 8

    def encode_bit(self, probs, index, bit):
        p = probs[index]
        bound = (self.range >> PROB_BITS) * p
        if bit == 0:
            self.range = bound
            probs[index] = p + (((1 << PROB_BITS) - p) >> MOVE_BITS)
        else:
            self.low += bound
            self.range -= bound
            probs[index] = p - (p >> MOVE_BITS)
        while self.range < TOP:
            self.range = (self.range << 8) & 0xFFFFFFFF
            self.shift_low()
        self.cycles += 2

    def encode_path(self, probs, path):
        for index, bit in path:
            self.encode_bit(probs, index, bit)

    def encode_direct(self, value, count):
        for i in range(count - 1, -1, -1):
            self.range >>= 1
            if (value >> i) & 1:
                self.low += self.range
            while self.range < TOP:
                self.range = (self.range << 8) & 0xFFFFFFFF
                self.shift_low()
            self.cycles += 1

    def flush(self):
        for _ in range(5):
            self.shift_low()


class StreamCoder:
    def __init__(self, data):
        self.data = data
        self.models = Models()
        self.rc = RangeEncoder()
        self.pos = 0
        self.state = 0
        self.reps = [0, 0, 0, 0]

    def true_match_byte(self):
        return self.data[self.pos - self.reps[0] - 1]

    def code(self, decision):
        other = self.models.other
        rc = self.rc
        s = self.state
        prev = self.data[self.pos - 1] if self.pos else 0
        if decision.kind == "lit":
            assert decision.literal == self.data[self.pos]
            assert decision.prev == prev
            rc.encode_path(other, lp.state_path("lit", s))
            if s < 7:
                rc.encode_path(self.models.lit, lp.literal_path(decision.literal, prev))
            else:
                mbyte = self.true_match_byte()
                assert decision.mbyte == mbyte, "match byte from the node flag is wrong"
                rc.encode_path(self.models.lit, lp.literal_path(decision.literal, prev, mbyte))
            self.state = lp.next_state_literal(s)
            self.pos += 1
            return
        if decision.kind == "shortrep":
            assert self.reps[0] < self.pos
            assert self.data[self.pos] == self.true_match_byte()
            rc.encode_path(other, lp.state_path("shortrep", s))
            self.state = lp.next_state_shortrep(s)
            self.pos += 1
            return
        length = decision.length
        if decision.kind == "match":
            d = decision.dist
            rc.encode_path(other, lp.state_path("match", s))
            rc.encode_path(other, lp.length_path(lp.OM_LEN, length))
            slot = lp.dist_slot(d)
            rc.encode_path(other, lp.slot_path(min(length - 2, 3), slot))
            if 4 <= slot < lp.END_POS_MODEL_INDEX:
                rc.encode_path(other, lp.special_path(d))
            elif slot >= lp.END_POS_MODEL_INDEX:
                value, count = lp.direct_bits(d)
                rc.encode_direct(value, count)
                rc.encode_path(other, lp.align_path(d & 15))
            self.reps = [d] + self.reps[:3]
            self.state = lp.next_state_match(s)
        else:
            k = decision.rep_index
            d = self.reps[k]
            rc.encode_path(other, lp.state_path("rep", s, k))
            rc.encode_path(other, lp.length_path(lp.OM_REP_LEN, length))
            self.reps = [d] + self.reps[:k] + self.reps[k + 1:]
            self.state = lp.next_state_rep(s)
        assert d < self.pos
        for offset in range(length):
            assert self.data[self.pos + offset] == self.data[self.pos + offset - d - 1]
        self.pos += length

    def finish(self):
        assert self.pos == len(self.data)
        self.rc.flush()
        return bytes(self.rc.out)
