import lzma_paths as lp
from gen_logp import bit_price

COST_MAX = 0xFFFFF
MAX_LEN = 64


def path_price(probs, path):
    return sum(bit_price(probs[index], bit) for index, bit in path)


class PriceTables:
    def __init__(self, models):
        other = models.other
        self.lit_probs = list(models.lit)
        self.lit_bits = [path_price(other, lp.state_path("lit", s)) for s in range(12)]
        self.match_bits = [path_price(other, lp.state_path("match", s)) for s in range(12)]
        self.shortrep_bits = [path_price(other, lp.state_path("shortrep", s)) for s in range(12)]
        self.rep_bits = [[path_price(other, lp.state_path("rep", s, k)) for s in range(12)] for k in range(4)]
        self.match_len = {l: path_price(other, lp.length_path(lp.OM_LEN, l)) for l in range(2, MAX_LEN + 1)}
        self.rep_len = {l: path_price(other, lp.length_path(lp.OM_REP_LEN, l)) for l in range(2, MAX_LEN + 1)}

        # slot prices carry 16 per direct bit for slots 14 and up
        self.slot_price = []
        for c in range(4):
            row = []
            for slot in range(64):
                price = path_price(other, lp.slot_path(c, slot))
                if slot >= lp.END_POS_MODEL_INDEX:
                    price += 16 * ((slot >> 1) - 1 - lp.ALIGN_BITS)
                row.append(price)
            self.slot_price.append(row)
        self.special = {d: path_price(other, lp.special_path(d)) for d in range(4, 128)}
        self.align = [path_price(other, lp.align_path(v)) for v in range(16)]
        self.check_widths()

    def check_widths(self):
        for table in [self.lit_bits, self.match_bits, self.shortrep_bits] + self.rep_bits:
            assert max(table) < 1 << 10
        assert max(self.match_len.values()) < 1 << 12
        assert max(self.rep_len.values()) < 1 << 12
        assert max(max(row) for row in self.slot_price) < 1 << 16
        assert max(self.special.values()) < 1 << 10
        assert max(self.align) < 1 << 10

    def plain_lit(self, literal, prev):
        return path_price(self.lit_probs, lp.literal_path(literal, prev))

    def matched_lit(self, literal, prev, mbyte):
        return path_price(self.lit_probs, lp.literal_path(literal, prev, mbyte))

    def footer(self, d):
        slot = lp.dist_slot(d)
        if slot < 4:
            return 0
        if slot < lp.END_POS_MODEL_INDEX:
            return self.special[d]
        return self.align[d & 15]

    def match_price(self, s, d, length):
        c = min(length - 2, 3)
        return self.match_bits[s] + self.match_len[length] + self.slot_price[c][lp.dist_slot(d)] + self.footer(d)

    def rep_price(self, s, k, length):
        return self.rep_bits[k][s] + self.rep_len[length]
