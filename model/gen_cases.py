#!/usr/bin/env python3
# Writes tests/cases/arith_vectors.hex for the lane arithmetic.
#
# Every value is a 4-digit hex word (16 bits), and every line after the
# comment lines is one case:
#
#   LLLL AAAA BBBB AAAA BBBB ... RRRR
#
# LLLL is LEN (0001 to 0100), then LEN pairs of BF16 operands a[s] b[s] in
# order of s, then the expected BF16 result.  A case therefore holds
# 2 * LEN + 2 words.  Lines starting with // are comments, and one group
# comment precedes each group of cases.  A final LEN of 0000 ends the file.
# The file loads with $readmemh into a 16-bit memory, which sees one flat
# sequence of words.

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import mti_model as model

COMMAND = "python3 model/gen_cases.py"
REPOSITORY = pathlib.Path(__file__).resolve().parents[1]

ONE = 0x3F80
SPECIALS = (
    0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x8080, 0x3F80, 0xBF80,
    0x3FFF, 0xC0A5, 0x7F7F, 0xFF7F, 0x7F80, 0xFF80, 0x7FC0, 0xFF81,
)


# VALUES

def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def normal(generator, low=1, high=254):
    return bf16(generator.getrandbits(1), generator.randint(low, high), generator.getrandbits(7))


def clustered(generator, centre, spread=6):
    exponent = max(1, min(254, centre + generator.randint(-spread, spread)))
    return bf16(generator.getrandbits(1), exponent, generator.getrandbits(7))


def negate(value):
    return value ^ 0x8000


def random_pairs(generator, length, centre, spread=6):
    return [(clustered(generator, centre, spread), clustered(generator, 127, 2))
            for _ in range(length)]


# GROUPS

def special_pairs(generator):
    return [[(a, b)] for a in SPECIALS for b in SPECIALS]


def specials_in_sums(generator):
    cases = []
    for _ in range(120):
        pairs = random_pairs(generator, generator.randint(2, 16), generator.randint(100, 150))
        for _ in range(generator.randint(1, 2)):
            where = generator.randrange(len(pairs))
            pairs[where] = (generator.choice(SPECIALS), generator.choice(SPECIALS))
        cases.append(pairs)
    return cases


def random_products(generator):
    return [[(generator.getrandbits(16), generator.getrandbits(16))] for _ in range(250)]


def range_limit(generator, single, summed, same_sign):
    """Forty single products and forty short sums with exponents drawn from the given ranges."""
    cases = [[(normal(generator, *single[0]), normal(generator, *single[1]))] for _ in range(40)]
    for _ in range(40):
        sign = generator.getrandbits(1)
        pairs = []
        for _ in range(generator.randint(2, 8)):
            a = normal(generator, *summed[0])
            pairs.append(((a & 0x7FFF) | (sign << 15) if same_sign else a, normal(generator, *summed[1])))
        cases.append(pairs)
    return cases


def overflow(generator):
    return range_limit(generator, ((200, 254), (60, 130)), ((240, 254), (120, 130)), True)


def underflow(generator):
    return range_limit(generator, ((1, 40), (60, 130)), ((1, 12), (110, 127)), False)


def cancellation(generator):
    cases = []
    for _ in range(150):
        a = normal(generator, 60, 190)
        b = normal(generator, 100, 150)
        pairs = [(a, b), (negate(a), b)]
        if generator.getrandbits(1):
            near = (a & ~0x7F) | generator.getrandbits(7)
            pairs[1] = (negate(near), b)
        extra = generator.randint(0, 3)
        pairs += random_pairs(generator, extra, ((a >> 7) & 0xFF) - generator.randint(0, 40))
        if generator.getrandbits(1):
            pairs.reverse()
        cases.append(pairs)
    return cases


def exponent_gaps(generator):
    cases = []
    for gap in range(0, 70):
        for order in range(3):
            high = generator.randint(100 + gap // 2, 150)
            large = bf16(generator.getrandbits(1), high, generator.getrandbits(7))
            small = bf16(generator.getrandbits(1), max(1, high - gap), generator.getrandbits(7))
            scale = bf16(0, 127, generator.getrandbits(7))
            pairs = [(large, scale), (small, scale)]
            if order == 1:
                pairs.reverse()
            elif order == 2:
                pairs = [(small, scale), (large, scale), (negate(large), scale)]
            cases.append(pairs)
    return cases


def ties(generator):
    cases = []
    for index in range(150):
        exponent = generator.randint(20, 230)
        sign = generator.getrandbits(1)
        base = bf16(sign, exponent, generator.getrandbits(7))
        half = bf16(sign, exponent - 8, 0)
        pairs = [(base, ONE), (half, ONE)]
        nudge = index % 3
        if nudge:
            tiny = bf16(sign ^ (nudge == 2), exponent - generator.randint(12, 20), 0)
            pairs.append((tiny, ONE))
        if generator.getrandbits(1):
            pairs.reverse()
        cases.append(pairs)
    return cases


def rounding_carries(generator):
    """Products just below a power of two, so that rounding carries into the exponent."""
    near_top = [(fa, fb) for fa in range(128) for fb in range(128)
                if 32704 <= (128 + fa) * (128 + fb) < 32768]
    cases = []
    for _ in range(30):
        fa, fb = generator.choice(near_top)
        sign = generator.getrandbits(1)
        low_a = generator.randint(1, 126)
        high_a = generator.randint(127, 254)
        cases.append([(bf16(sign, low_a, fa), bf16(0, 127 - low_a, fb))])
        cases.append([(bf16(sign, high_a, fa), bf16(0, 381 - high_a, fb))])
    for sign in (0, 1):
        cases.append([(bf16(sign, 254, 127), ONE), (bf16(sign, 246, 0), ONE)])
        cases.append([(bf16(sign, 254, 126), ONE), (bf16(sign, 246, 0), ONE)])
        cases.append([(bf16(sign, 1, 127), ONE), (bf16(sign, 1, 0), 0x3B80)])
    return cases


def length_sweep(generator):
    lengths = list(range(1, 41)) + [48, 63, 64, 65, 96, 127, 128, 129, 192, 255, 256, 256]
    return [random_pairs(generator, length, generator.randint(90, 160)) for length in lengths]


def long_extremes(generator):
    largest = bf16(0, 254, 127)
    return [
        [(largest, 0x3FFF)] * 256,
        [(0x7EFF, 0x3F00)] * 256,
        [(0x3FFF, 0x3FFF)] * 256,
        [(0xBFFF, 0x3FFF)] * 256,
        [(0x3FFF if step % 2 else 0xBFFF, 0x3FFF) for step in range(256)],
        [(bf16(step % 2, 127 - step % 40, 127), 0x3FFF) for step in range(256)],
    ]


def random_dots(generator, count):
    cases = []
    for _ in range(count):
        length = min(256, int(2 ** generator.uniform(0, 7)))
        spread = generator.choice((2, 6, 12, 30))
        cases.append(random_pairs(generator, length, generator.randint(80, 170), spread))
    return cases


GROUPS = (
    ("single products of special values", special_pairs),
    ("special values inside sums", specials_in_sums),
    ("single products of random words", random_products),
    ("overflow to infinity", overflow),
    ("underflow to zero", underflow),
    ("cancellation", cancellation),
    ("exponent gaps from 0 to 69", exponent_gaps),
    ("ties to even", ties),
    ("rounding carries at the range limits", rounding_carries),
    ("LEN from 1 to 256", length_sweep),
    ("long sums at the range limits", long_extremes),
)
TOTAL_CASES = 2000


# OUTPUT

def case_line(pairs):
    a_list = [a for a, _ in pairs]
    b_list = [b for _, b in pairs]
    words = [len(pairs)] + [word for pair in pairs for word in pair]
    words.append(model.bf16_dot(a_list, b_list))
    return " ".join(f"{word:04x}" for word in words)


def build_groups():
    groups = [(title, make(random.Random(title))) for title, make in GROUPS]
    remaining = TOTAL_CASES - sum(len(cases) for _, cases in groups)
    groups.append(("random dot products", random_dots(random.Random("random dot products"), remaining)))
    return groups


def vector_file_text():
    groups = build_groups()
    cases = sum(len(cases) for _, cases in groups)
    words = sum(2 * len(pairs) + 2 for _, group in groups for pairs in group) + 1
    lines = [
        f"// Generated by {COMMAND}: per line LEN, LEN pairs a b, expected result "
        "(16-bit hex words); LEN 0000 ends the file",
        f"// {cases} cases, {words} words",
    ]
    for title, group in groups:
        lines.append(f"// {title}")
        lines.extend(case_line(pairs) for pairs in group)
    lines.append("0000")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the arithmetic test vectors.")
    parser.add_argument("--output-dir", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    arguments = parser.parse_args()
    arguments.output_dir.mkdir(parents=True, exist_ok=True)
    path = arguments.output_dir / "arith_vectors.hex"
    path.write_text(vector_file_text())
    print(f"wrote {path}")


if __name__ == "__main__":
    main()
