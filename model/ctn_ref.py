#!/usr/bin/env python3
# =============================================================================
# ctn_ref.py
# Bit-exact reference model of the node reduction
# =============================================================================

import argparse
import random
import struct
import sys

# -----------------------------------------------------------------------------
# Field codes and widths
# -----------------------------------------------------------------------------

OP_ADD = 0
OP_MIN = 1
OP_MAX = 2
OP_AND = 3
OP_OR = 4
OP_XOR = 5

FMT_INT32 = 0
FMT_INT64 = 1
FMT_FP32 = 2
FMT_RESERVED = 3

CHILDREN = 16
LANES = 8
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
PARENT_FLIT_BITS = 544
FIXED_LIMIT = 1 << 55

KEY_POS_INF = 0x7F800000
KEY_NEG_INF = -0x7F800001       # 0x807FFFFF read as a signed 32-bit number


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def popcount(value):
    return bin(value).count("1")


# -----------------------------------------------------------------------------
# Child flit fields
# -----------------------------------------------------------------------------

def make_flit(group, op, fmt, bp, elements, reserved=0):
    """Elements are 8 INT32/FP32 words or 4 INT64 words, signed or raw."""
    payload = 0
    width = 64 if fmt == FMT_INT64 else 32
    for index, element in enumerate(elements):
        payload |= (element & ((1 << width) - 1)) << (width * index)
    header = (group & 0x3F) | (op & 7) << 6 | (fmt & 3) << 9 | (bp & 0x7F) << 11
    header |= (reserved & 0x3FFF) << 18
    return header << 256 | payload


def flit_header(flit):
    return flit >> 256 & MASK32


def flit_group(flit):
    return flit_header(flit) & 0x3F


def flit_op(flit):
    return flit_header(flit) >> 6 & 7


def flit_fmt(flit):
    return flit_header(flit) >> 9 & 3


def flit_bp(flit):
    return flit_header(flit) >> 11 & 0x7F


def flit_words(flit, width):
    return [flit >> (width * index) & ((1 << width) - 1) for index in range(256 // width)]


# -----------------------------------------------------------------------------
# FP32 conversion
# -----------------------------------------------------------------------------

def shift_round_half_even(mantissa, shift):
    if shift >= 0:
        return mantissa << shift
    distance = -shift
    quotient = mantissa >> distance
    remainder = mantissa - (quotient << distance)
    half = 1 << (distance - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def fp32_fields(bits):
    return bits >> 31 & 1, bits >> 23 & 0xFF, bits & 0x7FFFFF


def fp32_is_nan(bits):
    _, exponent, fraction = fp32_fields(bits)
    return exponent == 0xFF and fraction != 0


def fp32_to_fixed(bits, bp):
    """Return (value, invalid, overflow) for one FP32 element at binary point bp."""
    sign, exponent, fraction = fp32_fields(bits)
    if exponent == 0xFF:
        return 0, True, False
    if exponent == 0:
        mantissa = fraction
        exponent = 1
    else:
        mantissa = fraction | 1 << 23
    magnitude = shift_round_half_even(mantissa, exponent - 150 + bp)
    if magnitude >= FIXED_LIMIT:
        return 0, False, True
    return (-magnitude if sign else magnitude), False, False


def fp32_key(bits):
    return signed(bits ^ (0x7FFFFFFF if bits >> 31 & 1 else 0), 32)


def fp32_from_key(key):
    bits = key & MASK32
    return bits ^ (0x7FFFFFFF if bits >> 31 else 0)


# -----------------------------------------------------------------------------
# Contribution conversion (tile_convert)
# -----------------------------------------------------------------------------

class Head:
    """A converted contribution: exact element values and its conversion flags.

    INT64 elements are kept whole (4 values), every other format as 8 lanes.
    The conversion follows the contribution's own op and fmt, so the flags of
    a mismatched contribution are those of its own operation.
    """

    def __init__(self, child, flit):
        self.child = child
        self.group = flit_group(flit)
        self.op = flit_op(flit)
        self.fmt = flit_fmt(flit)
        self.bp = flit_bp(flit)
        self.invalid = False
        self.overflow = False
        self.values = [0] * LANES

        if self.fmt == FMT_INT32:
            self.values = [signed(word, 32) for word in flit_words(flit, 32)]
        elif self.fmt == FMT_INT64:
            self.values = [signed(word, 64) for word in flit_words(flit, 64)]
        elif self.fmt == FMT_FP32:
            self.values = [self.convert_fp32(word) for word in flit_words(flit, 32)]

    def convert_fp32(self, bits):
        if self.op == OP_ADD:
            value, invalid, overflow = fp32_to_fixed(bits, self.bp)
            self.invalid |= invalid
            self.overflow |= overflow
            return value
        if self.op in (OP_MIN, OP_MAX):
            if fp32_is_nan(bits):
                self.invalid = True
                return KEY_POS_INF if self.op == OP_MIN else KEY_NEG_INF
            return fp32_key(bits)
        return signed(bits, 32)


# -----------------------------------------------------------------------------
# Inward vector and its fold
# -----------------------------------------------------------------------------

def apply_op(op, left, right):
    if op == OP_ADD:
        return left + right
    if op == OP_MIN:
        return min(left, right)
    if op == OP_MAX:
        return max(left, right)
    if op == OP_AND:
        return left & right
    if op == OP_OR:
        return left | right
    return left ^ right


class Vector:
    """Partial reduction as it travels inward or sits in the stored partial."""

    def __init__(self, op):
        self.op = op
        self.has = False
        self.fmt = 0
        self.bp = 0
        self.mask = 0
        self.mismatch = False
        self.invalid = False
        self.overflow = False
        self.values = [0] * LANES

    def disagrees(self, fmt, bp):
        return self.has and (fmt != self.fmt or (fmt == FMT_FP32 and bp != self.bp))

    def fold(self, head):
        """One tile stage: fold the head into the vector, or flag it and pass."""
        assert not self.mask >> head.child & 1, "child folded twice"
        self.mask |= 1 << head.child
        self.invalid |= head.invalid
        self.overflow |= head.overflow
        if head.op != self.op or head.fmt == FMT_RESERVED or self.disagrees(head.fmt, head.bp):
            self.mismatch = True
            return
        if self.has:
            self.values = [apply_op(self.op, a, b) for a, b in zip(self.values, head.values)]
        else:
            self.values = list(head.values)
            self.has = True
            self.fmt = head.fmt
            self.bp = head.bp

    def combine(self, other):
        """Top stages A and B: merge two vectors of the same group."""
        assert not self.mask & other.mask, "child folded twice"
        self.mask |= other.mask
        self.mismatch |= other.mismatch
        self.invalid |= other.invalid
        self.overflow |= other.overflow
        if not other.has:
            return
        if self.disagrees(other.fmt, other.bp):
            self.mismatch = True
            return
        if self.has:
            self.values = [apply_op(self.op, a, b) for a, b in zip(self.values, other.values)]
        else:
            self.values = list(other.values)
            self.has = True
            self.fmt = other.fmt
            self.bp = other.bp


# -----------------------------------------------------------------------------
# Parent flit (stage C)
# -----------------------------------------------------------------------------

class Context:
    def __init__(self, op, expected, parent_group, enable=True):
        self.op = op
        self.expected = expected
        self.parent_group = parent_group
        self.enable = enable


def lane_word(vector, lane):
    values = vector.values
    if vector.fmt == FMT_INT64:
        pair = values[lane // 2]
        return (pair if lane % 2 == 0 else pair >> 64) & MASK64
    if vector.fmt == FMT_FP32 and vector.op in (OP_MIN, OP_MAX):
        return fp32_from_key(values[lane])
    return values[lane] & MASK64


def finish(context, vector):
    """Turn the final vector into the 544-bit parent flit."""
    mismatch = vector.mismatch or bool(vector.mask & ~context.expected)
    overflow = vector.overflow

    # INT sums are judged on the exact result only without a mismatch, because
    # with one the folded subset depends on the arrival order.
    if not mismatch and vector.op == OP_ADD:
        if vector.fmt == FMT_INT32:
            overflow |= any(not -(1 << 31) <= value < 1 << 31 for value in vector.values)
        elif vector.fmt == FMT_INT64:
            overflow |= any(not -(1 << 63) <= value < 1 << 63 for value in vector.values[:4])

    lanes = 0
    fmt = 0
    bp = 0
    if not mismatch:
        for lane in range(LANES):
            lanes |= lane_word(vector, lane) << (64 * lane)
        fmt = vector.fmt
        bp = vector.bp if fmt == FMT_FP32 else 0

    header = context.parent_group & 0x3F
    header |= (context.op & 7) << 6
    header |= fmt << 9
    header |= bp << 11
    header |= int(overflow) << 18
    header |= int(vector.invalid) << 19
    header |= int(mismatch) << 20
    header |= popcount(vector.mask) << 21
    return header << 512 | lanes


def reduce(context, contributions):
    """Fold (child, flit) pairs in the order given and return the parent flit."""
    vector = Vector(context.op)
    for child, flit in contributions:
        vector.fold(Head(child, flit))
    return finish(context, vector)


def reduce_split(context, west, east, stored):
    """Fold as the node does: two inward chains and a stored partial."""
    chains = []
    for part in (west, east, stored):
        vector = Vector(context.op)
        for child, flit in part:
            vector.fold(Head(child, flit))
        chains.append(vector)
    chains[0].combine(chains[1])
    chains[0].combine(chains[2])
    return finish(context, chains[0])


# -----------------------------------------------------------------------------
# Parent flit fields
# -----------------------------------------------------------------------------

def parent_header(flit):
    header = flit >> 512 & MASK32
    return {
        "group": header & 0x3F,
        "op": header >> 6 & 7,
        "fmt": header >> 9 & 3,
        "bp": header >> 11 & 0x7F,
        "overflow": header >> 18 & 1,
        "invalid": header >> 19 & 1,
        "mismatch": header >> 20 & 1,
        "count": header >> 21 & 0x1F,
        "zero": header >> 26,
    }


def parent_lane(flit, lane):
    return flit >> (64 * lane) & MASK64


# -----------------------------------------------------------------------------
# Release rewrite
# -----------------------------------------------------------------------------

def release_map(contexts):
    """Parent group -> own group for every enabled context (dict by own group)."""
    table = {}
    for group, context in contexts.items():
        if context.enable:
            assert context.parent_group not in table, "parent group used twice"
            table[context.parent_group] = group
    return table


def release_rewrite(flit, table):
    """Return the flit sent to every child, or None when the release is dropped."""
    parent_group = flit >> 256 & 0x3F
    if parent_group not in table:
        return None
    return flit & ~(0x3F << 256) | table[parent_group] << 256


# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------

def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


EDGE_INT32 = [0, 1, -1, 2, -2, 5, 20, (1 << 31) - 1, -(1 << 31), (1 << 30), -(1 << 30) - 1]
EDGE_INT64 = [0, 1, -1, (1 << 63) - 1, -(1 << 63), (1 << 62), -(1 << 32), (1 << 32) - 1]
EDGE_FP32 = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001,
    0x00000001, 0x807FFFFF, 0x00400000, 0x3F000000, 0xBFC00000, 0x40200000, 0x3F800000,
    0x5AFFFFFF, 0x5B000000, 0x4BFFFFFF, 0x4C000000, 0x1B7FFFFF, 0x1B800000, 0x7F7FFFFF,
    0x34FFFFFF, 0x35000000,
]
EDGE_BP = [0, 1, 20, 30, 31, 127]


def random_element(rng, fmt):
    if fmt == FMT_INT64:
        return rng.choice(EDGE_INT64 + [rng.getrandbits(64)])
    if fmt == FMT_FP32:
        return rng.choice(EDGE_FP32 + [rng.getrandbits(32)])
    return rng.choice(EDGE_INT32 + [rng.getrandbits(32)])


def random_case(rng):
    """Random context and contributions with edge values and rare mismatches."""
    op = rng.randrange(6)
    fmt = rng.choice([FMT_INT32, FMT_INT64, FMT_FP32])
    bp = rng.choice(EDGE_BP + [rng.randrange(128)])
    group = rng.randrange(64)
    count = rng.randint(1, CHILDREN)
    children = sorted(rng.sample(range(CHILDREN), count))
    expected = 0
    for child in children:
        expected |= 1 << child
    if rng.random() < 0.1:
        expected &= ~(1 << rng.choice(children))
    context = Context(op, expected or 1 << children[0], rng.randrange(64))

    contributions = []
    for child in children:
        child_op, child_fmt, child_bp = op, fmt, bp
        if rng.random() < 0.05:
            child_op = rng.randrange(8)
        if rng.random() < 0.05:
            child_fmt = rng.randrange(4)
        if rng.random() < 0.05:
            child_bp = rng.randrange(128)
        elements = [random_element(rng, child_fmt) for _ in range(4 if child_fmt == FMT_INT64 else 8)]
        reserved = rng.getrandbits(14) if rng.random() < 0.2 else 0
        contributions.append((child, make_flit(group, child_op, child_fmt, child_bp, elements, reserved)))
    return context, contributions


def split_three(rng, items):
    west, east, stored = [], [], []
    for item in items:
        rng.choice((west, east, stored)).append(item)
    return west, east, stored


def check_orders(rng, context, contributions, shuffles):
    reference = reduce(context, contributions)
    for _ in range(shuffles):
        order = list(contributions)
        rng.shuffle(order)
        if reduce(context, order) != reference:
            return "arrival order", order
        if reduce_split(context, *split_three(rng, order)) != reference:
            return "chain split", order
    return None


def hand_cases():
    """(name, context, contributions, expected lanes dict, expected header dict)."""
    cases = []

    # INT32 sum just past the top of the range
    flits = [(0, make_flit(3, OP_ADD, FMT_INT32, 0, [0x7FFFFFFF] + [0] * 7)),
             (9, make_flit(3, OP_ADD, FMT_INT32, 0, [1] + [0] * 7))]
    cases.append(("int32 add overflow", Context(OP_ADD, 0x0201, 17), flits,
                  {0: 0x0000000080000000},
                  {"group": 17, "op": OP_ADD, "fmt": FMT_INT32, "overflow": 1, "count": 2}))

    # INT64 pairs across the lane boundary
    flits = [(0, make_flit(1, OP_ADD, FMT_INT64, 5, [-1, (1 << 63) - 1, -(1 << 63), 7])),
             (1, make_flit(1, OP_ADD, FMT_INT64, 9, [-1, 1, (1 << 63) - 1, -8]))]
    cases.append(("int64 add pairs", Context(OP_ADD, 0x3, 2), flits,
                  {0: 0xFFFFFFFFFFFFFFFE, 1: MASK64, 2: 0x8000000000000000, 3: 0,
                   4: MASK64, 5: MASK64, 6: MASK64, 7: MASK64},
                  {"fmt": FMT_INT64, "bp": 0, "overflow": 1, "count": 2}))

    # INT32 MIN of 5 to 20 over 16 children
    flits = [(child, make_flit(8, OP_MIN, FMT_INT32, 0, [5 + child] * 8)) for child in range(16)]
    cases.append(("int32 min", Context(OP_MIN, 0xFFFF, 8), flits,
                  {lane: 5 for lane in range(8)}, {"count": 16, "overflow": 0}))

    # FP32 round half to even at bp 0, cut-off at 2^55 with bp 20
    elements = [fp32_bits(v) for v in (0.5, 1.5, 2.5, -2.5, 3.5)] + [0x50FFFFFF, 0x51000000, 0x00400000]
    flits = [(4, make_flit(6, OP_ADD, FMT_FP32, 0, elements[:5] + [0, 0, 0])),
             (5, make_flit(6, OP_ADD, FMT_FP32, 0, [0] * 5 + [0xFF800000, 0x7FC00000, 0]))]
    cases.append(("fp32 add ties and invalid", Context(OP_ADD, 0x30, 40), flits,
                  {0: 0, 1: 2, 2: 2, 3: (-2) & MASK64, 4: 4, 5: 0, 6: 0, 7: 0},
                  {"fmt": FMT_FP32, "bp": 0, "invalid": 1, "overflow": 0}))
    flits = [(2, make_flit(6, OP_ADD, FMT_FP32, 20, [0x50FFFFFF, 0x51000000, 0x3F800000] + [0] * 5))]
    cases.append(("fp32 add cut-off", Context(OP_ADD, 0x4, 40), flits,
                  {0: 0x007FFFFF80000000, 1: 0, 2: 1 << 20},
                  {"bp": 20, "overflow": 1, "invalid": 0, "count": 1}))
    flits = [(7, make_flit(6, OP_ADD, FMT_FP32, 127, [0x00400000, 0x00000001, 0x80400000] + [0] * 5))]
    cases.append(("fp32 add subnormal", Context(OP_ADD, 0x80, 40), flits,
                  {0: 1, 1: 0, 2: MASK64}, {"bp": 127, "overflow": 0}))

    # FP32 MIN and MAX with signed zeros and NaN
    flits = [(0, make_flit(2, OP_MIN, FMT_FP32, 0, [0x80000000, 0x7FC00000, 0xFF800000] + [0] * 5)),
             (1, make_flit(2, OP_MIN, FMT_FP32, 0, [0x00000000, 0x7FC00000, 0x3F800000] + [0] * 5))]
    cases.append(("fp32 min", Context(OP_MIN, 0x3, 5), flits,
                  {0: 0x80000000, 1: 0x7F800000, 2: 0xFF800000, 3: 0},
                  {"invalid": 1, "mismatch": 0}))
    flits = [(0, make_flit(2, OP_MAX, FMT_FP32, 0, [0x80000000, 0x7FC00000] + [0] * 6)),
             (1, make_flit(2, OP_MAX, FMT_FP32, 0, [0x00000000, 0xFFC00000] + [0] * 6))]
    cases.append(("fp32 max", Context(OP_MAX, 0x3, 5), flits,
                  {0: 0, 1: 0xFF800000}, {"invalid": 1}))

    # Mismatches force zero and keep the conversion flags
    flits = [(0, make_flit(2, OP_ADD, FMT_FP32, 20, [0x7F800000] + [1] * 7)),
             (1, make_flit(2, OP_ADD, FMT_FP32, 30, [2] * 8))]
    cases.append(("fp32 bp mismatch", Context(OP_ADD, 0x3, 9), flits,
                  {lane: 0 for lane in range(8)},
                  {"mismatch": 1, "invalid": 1, "fmt": 0, "bp": 0, "count": 2}))
    flits = [(0, make_flit(2, OP_ADD, FMT_INT32, 3, [1] * 8)), (1, make_flit(2, OP_ADD, FMT_INT32, 4, [2] * 8))]
    cases.append(("int32 bp ignored", Context(OP_ADD, 0x3, 9), flits,
                  {lane: 3 for lane in range(8)}, {"mismatch": 0, "bp": 0, "fmt": FMT_INT32}))
    flits = [(0, make_flit(2, OP_AND, FMT_INT32, 0, [-1] * 8)), (3, make_flit(2, OP_AND, FMT_INT32, 0, [6] * 8))]
    cases.append(("unexpected child", Context(OP_AND, 0x1, 9), flits,
                  {lane: 0 for lane in range(8)}, {"mismatch": 1, "count": 2}))
    flits = [(0, make_flit(2, 7, FMT_INT32, 0, [1] * 8))]
    cases.append(("reserved op", Context(OP_XOR, 0x1, 9), flits,
                  {0: 0}, {"mismatch": 1, "op": OP_XOR, "count": 1}))
    return cases


def selftest(seed, rounds):
    failures = 0

    for name, context, contributions, lanes, fields in hand_cases():
        result = reduce(context, contributions)
        header = parent_header(result)
        for lane, value in lanes.items():
            if parent_lane(result, lane) != value:
                print(f"FAIL {name}: lane {lane} = {parent_lane(result, lane):#018x}, expected {value:#018x}")
                failures += 1
        for field, value in fields.items():
            if header[field] != value:
                print(f"FAIL {name}: {field} = {header[field]}, expected {value}")
                failures += 1
        if header["zero"] != 0 or result >> PARENT_FLIT_BITS:
            print(f"FAIL {name}: bits outside the parent flit fields are set")
            failures += 1

    # Cut-off at 2^55 against the shift rule
    for bp in range(128):
        for exponent in range(1, 255):
            for fraction in (0, 0x7FFFFF):
                _, _, overflow = fp32_to_fixed(exponent << 23 | fraction, bp)
                if overflow != (exponent - 150 + bp >= 32):
                    print(f"FAIL cut-off: exponent {exponent} bp {bp}")
                    failures += 1

    # INT64 MIN, MAX and bitwise: whole elements against both 64-bit lanes
    rng = random.Random(seed)
    for _ in range(2000):
        op = rng.choice((OP_MIN, OP_MAX, OP_AND, OP_OR, OP_XOR))
        elements = [rng.choice(EDGE_INT64 + [signed(rng.getrandbits(64), 64)]) for _ in range(rng.randint(1, 16))]
        whole = elements[0]
        lanes = [elements[0] & MASK64, (elements[0] >> 64) & MASK64]
        for element in elements[1:]:
            whole = apply_op(op, whole, element)
            lanes = [apply_op(op, signed(lane, 64), signed(word, 64)) & MASK64
                     for lane, word in zip(lanes, (element & MASK64, (element >> 64) & MASK64))]
        if lanes != [whole & MASK64, (whole >> 64) & MASK64]:
            print(f"FAIL int64 lanes: op {op} elements {elements}")
            failures += 1

    # Release rewrite
    table = release_map({5: Context(OP_ADD, 1, 40), 6: Context(OP_ADD, 1, 41, enable=False)})
    release = 0xABCD << 262 | 40 << 256 | 0x1234
    if release_rewrite(release, table) != (0xABCD << 262 | 5 << 256 | 0x1234):
        print("FAIL release rewrite of a mapped group")
        failures += 1
    if release_rewrite(41 << 256, table) is not None:
        print("FAIL release of a disabled group is not dropped")
        failures += 1

    # Order independence
    for round_index in range(rounds):
        context, contributions = random_case(rng)
        problem = check_orders(rng, context, contributions, 6)
        if problem:
            kind, order = problem
            print(f"FAIL round {round_index}: result depends on the {kind} {[c for c, _ in order]}")
            failures += 1

    print(f"selftest: {len(hand_cases())} hand cases, {rounds} random cases, {failures} failures")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Reference model of the node reduction")
    parser.add_argument("--selftest", action="store_true", help="run the self-check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=3000)
    args = parser.parse_args()
    if not args.selftest:
        parser.print_help()
        return 2
    return 1 if selftest(args.seed, args.rounds) else 0


if __name__ == "__main__":
    sys.exit(main())
