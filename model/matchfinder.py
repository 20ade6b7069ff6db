from beat import Beat

MAX_LEN = 64
CHAIN_DEPTH = 256
HISTORY = 1 << 16


def match_length(data, pos, dist):
    src = pos - dist - 1
    if src < 0:
        return 0
    limit = min(MAX_LEN, len(data) - pos)
    length = 0
    while length < limit and data[src + length] == data[pos + length]:
        length += 1
    return length


def find_candidates(data, pos, heads, chain):
    # longest match first, then the nearest other distance of 2 or more
    found = []
    if pos + 1 < len(data):
        key = data[pos] | (data[pos + 1] << 8)
        src = heads.get(key, -1)
        depth = 0
        while src >= 0 and depth < CHAIN_DEPTH and pos - src <= HISTORY:
            length = match_length(data, pos, pos - src - 1)
            if length >= 2:
                found.append((pos - src - 1, length))
            src = chain[src]
            depth += 1
    if not found:
        return (0, 0), (0, 0)
    best = max(found, key=lambda item: (item[1], -item[0]))
    others = [item for item in found if item[0] != best[0]]
    second = min(others, key=lambda item: item[0]) if others else (0, 0)
    return best, second


def beats_from_bytes(data):
    heads = {}
    chain = [-1] * len(data)
    r0 = 0
    r1 = 0
    beats = []
    for pos in range(len(data)):
        best, second = find_candidates(data, pos, heads, chain)
        src = pos - r0 - 1
        beat = Beat(
            literal=data[pos],
            rep0_byte=data[src] if src >= 0 else 0,
            rep0_len=match_length(data, pos, r0),
            rep1_len=match_length(data, pos, r1),
            cand0_len=best[1],
            cand0_dist=best[0],
            cand1_len=second[1],
            cand1_dist=second[0],
            last=int(pos == len(data) - 1),
            first=int(pos == 0),
        )
        beats.append(beat)
        if beat.cand0_len >= 2 and beat.cand0_dist != r0:
            r1 = r0
            r0 = beat.cand0_dist
        if pos + 1 < len(data):
            key = data[pos] | (data[pos + 1] << 8)
            chain[pos] = heads.get(key, -1)
            heads[key] = pos
    return beats
