import fractions
import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import mti_model as model

ONE = 0x3F80
TWO = 0x4000
THREE = 0x4040


def bf16_value(bits):
    """Exact value of a finite BF16 word, with subnormals flushed."""
    sign = -1 if bits >> 15 else 1
    exponent = (bits >> 7) & 0xFF
    if exponent == 0:
        return fractions.Fraction(0)
    return sign * fractions.Fraction(128 + (bits & 0x7F), 128) * fractions.Fraction(2) ** (exponent - 127)


def round_exact(value):
    """Nearest-even BF16 of an exact value, flushing results below the normal range."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while fractions.Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while fractions.Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / fractions.Fraction(2) ** (exponent - 7)
    kept = int(scaled)
    remainder = scaled - kept
    if remainder > fractions.Fraction(1, 2) or (remainder == fractions.Fraction(1, 2) and kept & 1):
        kept += 1
    if kept == 256:
        kept = 128
        exponent += 1
    biased = exponent + 127
    if biased >= 255:
        return 0x7F80 | (sign << 15)
    if biased <= 0:
        return 0
    return (sign << 15) | (biased << 7) | (kept & 0x7F)


class Arithmetic(unittest.TestCase):

    def test_products(self):
        self.assertEqual(model.bf16_dot([ONE], [ONE]), ONE)
        self.assertEqual(model.bf16_dot([0x3FC0], [0x3FC0]), 0x4010)
        self.assertEqual(model.bf16_dot([0xC000], [0x3FC0]), 0xC040)

    def test_sum_of_products(self):
        self.assertEqual(model.bf16_dot([ONE, ONE], [ONE, TWO]), THREE)

    def test_subnormal_flush(self):
        self.assertEqual(model.bf16_dot([0x0001], [ONE]), 0x0000)
        self.assertEqual(model.bf16_dot([0x807F, ONE], [0x7F7F, ONE]), ONE)

    def test_special_values(self):
        self.assertEqual(model.bf16_dot([0x7F80], [0x0000]), model.BF16_NAN)
        self.assertEqual(model.bf16_dot([0x7F80], [0x0001]), model.BF16_NAN)
        self.assertEqual(model.bf16_dot([0x7F80], [0xBF80]), 0xFF80)
        self.assertEqual(model.bf16_dot([0x7F80, 0xFF80], [ONE, ONE]), model.BF16_NAN)
        self.assertEqual(model.bf16_dot([0x7F81, ONE], [0x0000, ONE]), model.BF16_NAN)
        self.assertEqual(model.bf16_dot([0x7F80, 0x7F7F], [ONE, 0xFF7F]), 0x7F80)

    def test_overflow_and_underflow(self):
        self.assertEqual(model.bf16_dot([0x7F7F], [TWO]), 0x7F80)
        self.assertEqual(model.bf16_dot([0xFF7F], [TWO]), 0xFF80)
        self.assertEqual(model.bf16_dot([0x0080], [0x3F00]), 0x0000)
        self.assertEqual(model.bf16_dot([0x8080], [0x3F00]), 0x0000)

    def test_rounding_carry_into_normal_range(self):
        # 131 * 250 * 2^-141 is 2^-127 times 1.9989, which rounds up to 2^-126
        self.assertEqual(model.bf16_dot([0x0083], [0x3F7A]), 0x0080)
        self.assertEqual(model.bf16_dot([0x3FFF], [0x3FFF]), 0x407E)

    def test_ties_to_even(self):
        self.assertEqual(model.bf16_dot([ONE, 0x3B80], [ONE, ONE]), ONE)
        self.assertEqual(model.bf16_dot([0x3F81, 0x3B80], [ONE, ONE]), 0x3F82)

    def test_cancellation_keeps_exponent(self):
        # After 1 - 1 the sum keeps E = 254, so 2^-30 is shifted out entirely.
        self.assertEqual(model.bf16_dot([ONE, 0xBF80], [ONE, ONE]), 0x0000)
        self.assertEqual(model.bf16_dot([ONE, 0xBF80, 0x3080], [ONE, ONE, ONE]), 0x0000)
        self.assertEqual(model.bf16_dot([0x3080, ONE, 0xBF80], [ONE, ONE, ONE]), 0x0000)

    def test_floor_of_negative_sum(self):
        # -2^-40 shifted by 40 leaves -1, which breaks the tie downward.
        self.assertEqual(model.bf16_dot([0xAB80, 0x3F81, 0x3B80], [ONE] * 3), 0x3F81)

    def test_product_magnitude_shifted_before_sign(self):
        # -(1 + 2^-7) * 2^-20 aligns to -4 units, not -5, and restores the tie.
        self.assertEqual(model.bf16_dot([0x3F81, 0x3B80, 0x3580, 0xB581], [ONE] * 4), 0x3F82)

    def test_long_sum_does_not_overflow(self):
        self.assertEqual(model.bf16_dot([0x7F7F] * 256, [0x3FFF] * 256), 0x7F80)
        self.assertEqual(model.bf16_dot([0x3FFF] * 256, [0x3FFF] * 256), 0x447E)

    def test_single_products_round_as_exact(self):
        generator = random.Random(7)
        for _ in range(2000):
            a = generator.getrandbits(16)
            b = generator.getrandbits(16)
            if (a >> 7) & 0xFF == 255 or (b >> 7) & 0xFF == 255:
                continue
            self.assertEqual(model.bf16_dot([a], [b]), round_exact(bf16_value(a) * bf16_value(b)),
                             f"{a:04x} * {b:04x}")

    def test_vector_form(self):
        self.assertEqual(model.bf16_dot_vectors([[ONE, TWO], [ONE, ONE]], [[ONE, ONE], [TWO, ONE]]),
                         [THREE, THREE])


class Packing(unittest.TestCase):

    def test_descriptor_words(self):
        descriptor = model.Descriptor(a_bank=1, b_src=1, b_queue=2, dst=1, tag=5, chan=1,
                                      a_addr=0x10, len_m1=3, count_m1=1, a_stride=1)
        self.assertEqual(descriptor.to_words(), [0x04A18210, 0x00000010, 0x00010003, 0x00000001])
        self.assertEqual(model.Descriptor.from_words(descriptor.to_words()), descriptor)

    def test_vector_words(self):
        bits = model.pack_vector([0x1111, 0x2222, 0x3333, 0x4444], 4)
        self.assertEqual(model.vector_to_words(bits, 4), [0x22221111, 0x44443333])
        self.assertEqual(model.pack_vector([1, 2, 3], 3), 0x0000_0003_0002_0001)
        self.assertEqual(model.vector_to_words(model.pack_vector([1, 2], 2), 2), [0x00020001])

    def test_route_register(self):
        route = model.Route.from_register(0x80 | (2 << 5) | (6 << 2) | 3)
        self.assertEqual(route, model.Route(3, 6, 2, 1))


class Operations(unittest.TestCase):

    def test_bank_to_bank_four_lanes(self):
        core = model.Core(lanes=4)
        core.banks[0][4] = model.pack_vector([ONE, ONE, TWO, 0], 4)
        core.banks[0][6] = model.pack_vector([TWO, ONE, ONE, 0], 4)
        descriptor = model.Descriptor(a_src=0, a_bank=0, a_addr=4, a_stride=2, b_src=3,
                                      dst=0, d_bank=2, d_addr=9, len_m1=1)
        outcome = core.execute(descriptor)
        word = model.pack_vector([THREE, TWO, THREE, 0], 4)
        self.assertEqual(outcome.bank_writes, [(2, 9, word)])
        self.assertEqual(core.banks[2][9], word)

    def test_two_lanes_share_bank_words(self):
        core = model.Core(lanes=2)
        core.banks[1][0] = model.pack_vector([ONE, TWO, 0, 0], 4) | (model.pack_vector([TWO, TWO], 2) << 32)
        core.banks[1][1] = model.pack_vector([THREE, ONE], 2)
        descriptor = model.Descriptor(a_src=0, a_bank=1, a_stride=1, b_src=3, dst=0,
                                      d_bank=3, d_addr=20, d_stride=5, count_m1=2)
        outcome = core.execute(descriptor)
        self.assertEqual(outcome.bank_writes, [
            (3, 20, 0x4000_4000_4000_3F80),
            (3, 25, 0x0000_0000_3F80_4040),
        ])

    def test_queue_operands_to_fabric(self):
        core = model.Core(lanes=4)
        core.queues[2].words += [0x40003F80, 0x00003F80, 0x3F803F80, 0x3F803F80]
        descriptor = model.Descriptor(a_src=1, a_queue=2, b_src=3, dst=1, tag=9, chan=1, len_m1=1)
        outcome = core.execute(descriptor)
        self.assertEqual(outcome.fabric_words, [(9, 1, 0x40404000), (9, 1, 0x3F804000)])
        self.assertTrue(outcome.complete)

    def test_queue_runs_dry(self):
        core = model.Core(lanes=4)
        core.queues[0].words += [0x3F803F80] * 3
        descriptor = model.Descriptor(a_src=1, b_src=3, dst=1, count_m1=1)
        outcome = core.execute(descriptor)
        self.assertEqual(len(outcome.results), 1)
        self.assertFalse(outcome.complete)


class LoadChecks(unittest.TestCase):

    def test_verdicts(self):
        good = model.Descriptor(a_src=1, a_queue=0, b_src=0, b_bank=1, dst=2)
        self.assertEqual(model.load_check(good, False, []), model.Verdict.ACCEPTED)
        self.assertEqual(model.load_check(good, True, []), model.Verdict.REFUSED_BUSY)
        self.assertEqual(model.load_check(model.Descriptor(dst=3), False, []), model.Verdict.REFUSED_BAD)
        same_bank = model.Descriptor(a_src=0, a_bank=4, b_src=0, b_bank=4)
        self.assertEqual(model.load_check(same_bank, False, []), model.Verdict.REFUSED_BAD)
        other = model.Descriptor(a_src=3, b_src=1, b_queue=0, dst=1)
        self.assertEqual(model.load_check(other, False, [good]), model.Verdict.REFUSED_BAD)
        cascade_out = model.Descriptor(a_src=3, b_src=3, dst=2)
        self.assertEqual(model.load_check(cascade_out, False, [good]), model.Verdict.REFUSED_BAD)
        self.assertEqual(model.load_check(model.flush_descriptor(2), True, []), model.Verdict.COMMAND)

    def test_station(self):
        cascade_in = model.Descriptor(a_src=2, b_src=3, dst=1)
        self.assertTrue(model.station_refuses(4, cascade_in))
        self.assertFalse(model.station_refuses(5, cascade_in))
        self.assertEqual(model.lowest_free_slot(0b1011), 2)
        self.assertIsNone(model.lowest_free_slot(0xFF))


class ClusterRun(unittest.TestCase):

    def test_queue_control_pass_and_cascade(self):
        cluster = model.Cluster(lanes=4)
        cluster.set_route(0, 1, model.RouteKind.CONTROL, core=2)
        cluster.set_route(0, 2, model.RouteKind.QUEUE, core=2, queue=1)
        cluster.set_route(1, 3, model.RouteKind.PASS, out=0)
        cluster.set_route(1, 4, model.RouteKind.CONTROL, core=3)
        cluster.write_register(0x020, 0x100 | 17)

        producer = model.Descriptor(a_src=1, a_queue=1, b_src=3, dst=2)
        consumer = model.Descriptor(a_src=2, b_src=3, dst=2)
        items = [model.InboundWord(0, 1, word) for word in producer.to_words()]
        items += [model.InboundWord(1, 4, word) for word in consumer.to_words()]
        items += [model.InboundWord(0, 2, 0x40003F80), model.InboundWord(1, 3, 0xABCD),
                  model.InboundWord(0, 2, 0x3F804040), model.InboundWord(0, 5, 0)]
        outcome = cluster.run(items)

        self.assertEqual(outcome.drops, 1)
        self.assertEqual(outcome.error, model.ERROR_DROPPED)
        self.assertEqual([stream.source for stream in outcome.outbound[0]], [("pass", 1)])
        cascade = outcome.outbound[1][0]
        self.assertEqual(cascade.source, ("cascade", 0))
        self.assertEqual(cascade.words, [(17, 0x40003F80), (17, 0x3F804040)])
        observed = [(17, 0x40003F80), (3, 0xABCD), (17, 0x3F804040)]
        self.assertEqual(model.check_outbound(observed, outcome.outbound[0] + outcome.outbound[1]), [])
        reordered = [observed[2], observed[1], observed[0]]
        self.assertNotEqual(model.check_outbound(reordered, outcome.outbound[0] + outcome.outbound[1]), [])

    def test_cascade_source_refused_on_core_zero(self):
        cluster = model.Cluster()
        cluster.set_route(0, 0, model.RouteKind.CONTROL, core=0)
        words = model.Descriptor(a_src=2, b_src=3, dst=1).to_words()
        outcome = cluster.run([model.InboundWord(0, 0, word) for word in words])
        self.assertEqual(outcome.error, model.ERROR_CASCADE)
        self.assertEqual(outcome.descriptors[0].verdict, model.Verdict.REFUSED_BY_STATION)


class Registers(unittest.TestCase):

    def test_identification(self):
        self.assertEqual(model.ID_VALUE, 0x4D544902)
        self.assertEqual(model.ID_VALUE & 0xFF, 2)

    def test_wait_of_63_cycles(self):
        waiting = [True] * 63 + [False] * 8
        self.assertFalse(any(model.blocked_flags(waiting)))
        error = model.ErrorRegister()
        for events in model.long_wait_events([waiting, [False] * len(waiting)]):
            error.cycle(events)
        self.assertEqual(error.value, 0)

    def test_wait_of_64_cycles(self):
        waiting = [True] * 64 + [False] * 8
        flags = model.blocked_flags(waiting)
        self.assertEqual([cycle for cycle, flag in enumerate(flags) if flag], [64])
        error = model.ErrorRegister()
        values = [error.cycle(events) for events in model.long_wait_events([[False] * len(waiting), waiting])]
        self.assertEqual(values[63], 0)
        self.assertTrue(all(value == model.ERROR_LONG_WAIT for value in values[64:]))

    def test_flag_holds_while_the_head_waits(self):
        flags = model.blocked_flags([True] * 100)
        self.assertFalse(any(flags[:64]))
        self.assertTrue(all(flags[64:]))

    def test_write_one_to_clear(self):
        error = model.ErrorRegister()
        error.cycle(model.ERROR_LONG_WAIT | model.ERROR_DROPPED)
        self.assertEqual(error.cycle(write=0), model.ERROR_LONG_WAIT | model.ERROR_DROPPED)
        self.assertEqual(error.cycle(write=model.ERROR_LONG_WAIT), model.ERROR_DROPPED)
        error.cycle(model.ERROR_LONG_WAIT)
        self.assertEqual(error.cycle(model.ERROR_LONG_WAIT, write=0xFFFFFFFF), model.ERROR_LONG_WAIT)
        self.assertEqual(error.cycle(write=0xFFFFFFFF), 0)

    def test_reset_clears(self):
        error = model.ErrorRegister()
        error.cycle(model.ERROR_LONG_WAIT)
        error.reset()
        self.assertEqual(error.value, 0)


if __name__ == "__main__":
    unittest.main()
