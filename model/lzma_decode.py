#!/usr/bin/env python3
import lzma
import random

LC = 2
PROB_INIT = 1024
TOP = 1 << 24


class DecodeError(Exception):
    pass


class RangeDecoder:
    def __init__(self, data):
        self.data = data
        self.pos = 0
        if len(data) < 5 or data[0] != 0:
            raise DecodeError("bad stream start")
        self.range = 0xFFFFFFFF
        self.code = int.from_bytes(data[1:5], "big")
        self.pos = 5
        if self.code == self.range:
            raise DecodeError("bad stream start")

    def next_byte(self):
        if self.pos >= len(self.data):
            raise DecodeError("stream too short")
        value = self.data[self.pos]
        self.pos += 1
        return value

    def normalize(self):
        if self.range < TOP:
            self.range = (self.range << 8) & 0xFFFFFFFF
            self.code = ((self.code << 8) | self.next_byte()) & 0xFFFFFFFF

    def bit(self, probs, index):
        p = probs[index]
        bound = (self.range >> 11) * p
        if self.code < bound:
            self.range = bound
            probs[index] = p + ((2048 - p) >> 5)
            result = 0
        else:
            self.code -= bound
            self.range -= bound
            probs[index] = p - (p >> 5)
            result = 1
        self.normalize()
        return result

    def direct(self, count):
        value = 0
        for _ in range(count):
            self.range >>= 1
            if self.code >= self.range:
                self.code -= self.range
                value = (value << 1) | 1
            else:
                value <<= 1
            self.normalize()
        return value

    def tree(self, probs, bits):
        m = 1
        for _ in range(bits):
            m = (m << 1) | self.bit(probs, m)
        return m - (1 << bits)

    def reverse_tree(self, probs, bits, base=0):
        m = 1
        value = 0
        for i in range(bits):
            bit = self.bit(probs, base + m)
            m = (m << 1) | bit
            value |= bit << i
        return value


class LengthDecoder:
    def __init__(self):
        self.choice = [PROB_INIT] * 2
        self.low = [PROB_INIT] * 8
        self.mid = [PROB_INIT] * 8
        self.high = [PROB_INIT] * 256

    def decode(self, rc):
        if rc.bit(self.choice, 0) == 0:
            return 2 + rc.tree(self.low, 3)
        if rc.bit(self.choice, 1) == 0:
            return 10 + rc.tree(self.mid, 3)
        return 18 + rc.tree(self.high, 8)


def decode(data, size, strict=True):
    rc = RangeDecoder(data)
    is_match = [PROB_INIT] * 12
    is_rep = [PROB_INIT] * 12
    is_rep_g0 = [PROB_INIT] * 12
    is_rep_g1 = [PROB_INIT] * 12
    is_rep_g2 = [PROB_INIT] * 12
    is_rep0_long = [PROB_INIT] * 12
    slots = [[PROB_INIT] * 64 for _ in range(4)]
    special = [PROB_INIT] * 114
    align = [PROB_INIT] * 16
    literals = [[PROB_INIT] * 0x300 for _ in range(1 << LC)]
    match_len = LengthDecoder()
    rep_len = LengthDecoder()
    out = bytearray()
    state = 0
    reps = [0, 0, 0, 0]

    while len(out) < size:
        if rc.bit(is_match, state) == 0:
            probs = literals[(out[-1] if out else 0) >> (8 - LC)]
            symbol = 1
            if state >= 7:
                mbyte = out[-reps[0] - 1]
                while symbol < 0x100:
                    mbit = (mbyte >> 7) & 1
                    mbyte <<= 1
                    bit = rc.bit(probs, 0x100 + (mbit << 8) + symbol)
                    symbol = (symbol << 1) | bit
                    if bit != mbit:
                        break
            while symbol < 0x100:
                symbol = (symbol << 1) | rc.bit(probs, symbol)
            out.append(symbol & 0xFF)
            state = 0 if state < 4 else (state - 3 if state < 10 else state - 6)
            continue

        if rc.bit(is_rep, state):
            if len(out) == 0:
                raise DecodeError("rep at the stream start")
            if rc.bit(is_rep_g0, state) == 0:
                if rc.bit(is_rep0_long, state) == 0:
                    state = 9 if state < 7 else 11
                    out.append(out[-reps[0] - 1])
                    continue
            else:
                if rc.bit(is_rep_g1, state) == 0:
                    k = 1
                else:
                    k = 3 if rc.bit(is_rep_g2, state) else 2
                reps = [reps[k]] + reps[:k] + reps[k + 1:]
            length = rep_len.decode(rc)
            state = 8 if state < 7 else 11
        else:
            length = match_len.decode(rc)
            state = 7 if state < 7 else 10
            slot = rc.tree(slots[min(length - 2, 3)], 6)
            if slot < 4:
                dist = slot
            else:
                footer_bits = (slot >> 1) - 1
                dist = (2 | (slot & 1)) << footer_bits
                if slot < 14:
                    dist += rc.reverse_tree(special, footer_bits, dist - slot - 1)
                else:
                    dist += rc.direct(footer_bits - 4) << 4
                    dist += rc.reverse_tree(align, 4)
            if dist == 0xFFFFFFFF:
                raise DecodeError("end marker in a stream of known size")
            reps = [dist] + reps[:3]

        if reps[0] >= len(out):
            raise DecodeError("distance beyond the data")
        if len(out) + length > size:
            raise DecodeError("match runs past the end")
        for _ in range(length):
            out.append(out[-reps[0] - 1])

    if not strict:
        return bytes(out)
    if rc.pos != len(data):
        raise DecodeError(f"{len(data) - rc.pos} bytes left over")
    if rc.code != 0:
        raise DecodeError("range decoder not finished")
    return bytes(out)


def decode_with_lzma(data, size):
    # .lzma header with properties (lc=2, lp=0, pb=0), dictionary size and data size
    dict_size = max(1 << 12, 1 << max(size - 1, 1).bit_length())
    header = bytes([2]) + dict_size.to_bytes(4, "little") + size.to_bytes(8, "little")
    decoder = lzma.LZMADecompressor(format=lzma.FORMAT_ALONE)
    out = decoder.decompress(header + data)
    if not decoder.eof or decoder.unused_data or len(out) != size:
        raise DecodeError("lzma module did not end the stream cleanly")
    return out


def self_test():
    rng = random.Random(7)
    for trial in range(40):
        size = rng.randrange(1, 3000)
        alphabet = bytes(rng.sample(range(256), rng.randrange(1, 20)))
        data = bytes(rng.choice(alphabet) for _ in range(size))
        filters = [{"id": lzma.FILTER_LZMA1, "lc": 2, "lp": 0, "pb": 0, "dict_size": 1 << 16}]
        packed = lzma.compress(data, format=lzma.FORMAT_ALONE, filters=filters)
        raw = packed[13:]
        # the lzma module ends the stream with an end marker, which is not decoded
        out = decode(raw, size, strict=False)
        if out != data:
            raise SystemExit(f"self-test mismatch in trial {trial}")
    print("lzma_decode self-test passed")


if __name__ == "__main__":
    self_test()
