from dataclasses import dataclass


@dataclass
class Beat:
    literal: int
    rep0_byte: int = 0
    rep0_len: int = 0
    rep1_len: int = 0
    cand0_len: int = 0
    cand0_dist: int = 0
    cand1_len: int = 0
    cand1_dist: int = 0
    last: int = 0
    first: int = 0

    def pack(self):
        word = self.literal & 0xFF
        word |= (self.rep0_byte & 0xFF) << 8
        word |= (self.rep0_len & 0x7F) << 16
        word |= (self.rep1_len & 0x7F) << 23
        word |= (self.cand0_len & 0x7F) << 30
        word |= (self.cand0_dist & 0xFFFFFFFF) << 37
        word |= (self.cand1_len & 0x7F) << 69
        word |= (self.cand1_dist & 0xFFFFFFFF) << 76
        word |= (self.last & 1) << 108
        word |= (self.first & 1) << 109
        return word

    @classmethod
    def unpack(cls, word):
        if word >> 110:
            raise ValueError("reserved beat bits set")
        return cls(
            literal=word & 0xFF,
            rep0_byte=(word >> 8) & 0xFF,
            rep0_len=(word >> 16) & 0x7F,
            rep1_len=(word >> 23) & 0x7F,
            cand0_len=(word >> 30) & 0x7F,
            cand0_dist=(word >> 37) & 0xFFFFFFFF,
            cand1_len=(word >> 69) & 0x7F,
            cand1_dist=(word >> 76) & 0xFFFFFFFF,
            last=(word >> 108) & 1,
            first=(word >> 109) & 1,
        )


def track_reps(beats):
    # R0 and R1 before each beat, plus R0 after the last one
    r0 = 0
    r1 = 0
    before = []
    for beat in beats:
        if beat.first:
            r0 = 0
            r1 = 0
        before.append((r0, r1))
        if beat.cand0_len >= 2 and beat.cand0_dist != r0:
            r1 = r0
            r0 = beat.cand0_dist
    return before, r0


def split_streams(beats):
    streams = []
    for beat in beats:
        if beat.first:
            streams.append([])
        if not streams:
            raise ValueError("beat before the first stream start")
        streams[-1].append(beat)
    for stream in streams:
        if not stream[-1].last or any(b.last for b in stream[:-1]):
            raise ValueError("stream without a proper last flag")
    return streams
