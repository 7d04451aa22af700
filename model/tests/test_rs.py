import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from lttpr_model import framing, rs


def carryless_multiply(a, b):
    product = 0
    for bit in range(8):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(15, 7, -1):
        if (product >> bit) & 1:
            product ^= rs.FIELD_POLYNOMIAL << (bit - 8)
    return product


def random_codeword(generator):
    data = [generator.randrange(256) for _ in range(rs.DATA_LENGTH)]
    return data + rs.encode(data)


def with_errors(codeword, errors):
    received = list(codeword)
    for index, value in errors.items():
        received[index] ^= value
    return received


def random_errors(generator, indices):
    return {index: generator.randrange(1, 256) for index in indices}


def error_syndromes(errors):
    values = []
    for root in range(rs.PARITY_LENGTH):
        total = 0
        for index, value in errors.items():
            total ^= rs.gf_mul(value, rs.alpha_power(root * rs.position_of_index(index)))
        values.append(total)
    return values


def polynomial_remainder(power, value):
    """Coefficients of value x^power mod g(x), highest degree first."""
    remainder = [0] * rs.PARITY_LENGTH
    for coefficient in [value] + [0] * (power - rs.PARITY_LENGTH):
        feedback = coefficient ^ remainder[0]
        remainder = remainder[1:] + [0]
        for index in range(rs.PARITY_LENGTH):
            remainder[index] ^= rs.gf_mul(feedback, rs.GENERATOR[index + 1])
    return remainder


def three_error_search(generator, accept, limit=200000):
    """Random codeword with the first three-error pattern whose syndromes satisfy accept."""
    codeword = random_codeword(generator)
    for _ in range(limit):
        errors = random_errors(generator, generator.sample(range(rs.CODE_LENGTH), 3))
        if accept(error_syndromes(errors)):
            return codeword, with_errors(codeword, errors)
    raise AssertionError("no pattern found")


class FieldTest(unittest.TestCase):
    def test_multiply_matches_carryless_reference(self):
        for a in range(256):
            for b in range(0, 256, 7):
                self.assertEqual(rs.gf_mul(a, b), carryless_multiply(a, b))

    def test_alpha_is_primitive(self):
        powers = {rs.alpha_power(exponent) for exponent in range(255)}
        self.assertEqual(len(powers), 255)
        self.assertEqual(rs.alpha_power(255), 1)

    def test_inverse(self):
        for value in range(1, 256):
            self.assertEqual(rs.gf_mul(value, rs.gf_inverse(value)), 1)


class EncodeTest(unittest.TestCase):
    def test_generator_coefficients(self):
        self.assertEqual(rs.GENERATOR, [0x01, 0x0F, 0x36, 0x78, 0x40])

    def test_codeword_has_zero_syndromes(self):
        generator = random.Random(1)
        for _ in range(20):
            self.assertEqual(rs.syndromes(random_codeword(generator)), [0, 0, 0, 0])

    def test_single_data_byte_parity(self):
        # x^4 mod g(x) for the last data byte set to 1 gives g's lower coefficients
        data = [0] * (rs.DATA_LENGTH - 1) + [1]
        self.assertEqual(rs.encode(data), [0x0F, 0x36, 0x78, 0x40])

    def test_frame_layout(self):
        generator = random.Random(2)
        frame = framing.data_frame([generator.getrandbits(128) for _ in range(23)])
        codeword0, codeword1 = rs.split_frame(frame)
        self.assertEqual(rs.syndromes(codeword0), [0, 0, 0, 0])
        self.assertEqual(rs.syndromes(codeword1), [0, 0, 0, 0])
        self.assertEqual(codeword0[rs.DATA_LENGTH:], frame[388:396:2])
        self.assertEqual(codeword1[rs.DATA_LENGTH:], frame[389:396:2])
        blocks = framing.frame_to_blocks(frame)
        self.assertEqual(blocks[0], framing.FS_BLOCK)
        self.assertTrue(all(framing.block_header(block) == framing.DATA_HEADER for block in blocks[1:]))


class CorrectableTest(unittest.TestCase):
    def assert_corrects(self, codeword, errors):
        result = rs.decode(with_errors(codeword, errors))
        self.assertFalse(result.failed, errors)
        self.assertEqual(result.sent, codeword, errors)
        self.assertEqual(sorted(result.changes), sorted(errors))
        self.assertEqual(result.corrected, len(errors))

    def test_no_error(self):
        codeword = random_codeword(random.Random(3))
        result = rs.decode(codeword)
        self.assertEqual((result.branch, result.degree, result.failed), ("clean", 0, False))
        self.assertEqual(result.sent, codeword)

    def test_one_error_every_position(self):
        generator = random.Random(4)
        codeword = random_codeword(generator)
        for index in range(rs.CODE_LENGTH):
            self.assert_corrects(codeword, random_errors(generator, [index]))

    def test_one_error_every_value(self):
        generator = random.Random(5)
        codeword = random_codeword(generator)
        for value in range(1, 256):
            self.assert_corrects(codeword, {generator.randrange(rs.CODE_LENGTH): value})

    def test_two_errors_by_kind(self):
        generator = random.Random(6)
        codeword = random_codeword(generator)
        data = range(0, rs.DATA_LENGTH)
        parity = range(rs.DATA_LENGTH, rs.CODE_LENGTH)
        frame_start = range(0, 9)
        for first_kind, second_kind in [(data, data), (data, parity), (parity, parity),
                                        (frame_start, frame_start), (frame_start, parity)]:
            for _ in range(40):
                first = generator.choice(first_kind)
                second = generator.choice([index for index in second_kind if index != first])
                self.assert_corrects(codeword, random_errors(generator, [first, second]))

    def test_two_errors_at_the_ends(self):
        generator = random.Random(7)
        codeword = random_codeword(generator)
        for pair in [(0, 197), (0, 1), (196, 197), (193, 194)]:
            self.assert_corrects(codeword, random_errors(generator, pair))

    def test_frame_round_trip_with_frame_start_errors(self):
        generator = random.Random(8)
        frame = framing.data_frame([generator.getrandbits(128) for _ in range(23)])
        received = list(frame)
        for index in (0, 3, 16, 395):
            received[index] ^= generator.randrange(1, 256)
        self.assertNotEqual(framing.frame_to_blocks(received)[0], framing.FS_BLOCK)
        sent, results = rs.decode_frame(received)
        self.assertEqual(sent, frame)
        self.assertEqual([result.corrected for result in results], [2, 2])

    def test_fec_disabled_forwards(self):
        received = random_codeword(random.Random(9)) * 2
        sent, results = rs.decode_frame(received, fec_enable=False)
        self.assertEqual((sent, results), (received, []))


class UncorrectableTest(unittest.TestCase):
    def assert_failure_rules(self, received, result):
        changed = {index for index in range(rs.DATA_LENGTH) if result.sent[index] != received[index]}
        self.assertTrue(changed <= set(result.changes))
        for index, value in result.changes.items():
            if index < rs.DATA_LENGTH:
                self.assertEqual(result.sent[index], received[index] ^ value)
        self.assertEqual(result.sent[rs.DATA_LENGTH:], received[rs.DATA_LENGTH:])

    def test_three_and_four_errors(self):
        generator = random.Random(10)
        outcomes = {"roots": 0, "parity": 0, "syndrome": 0, "miscorrected": 0}
        for trial in range(600):
            codeword = random_codeword(generator)
            count = 3 + trial % 2
            errors = random_errors(generator, generator.sample(range(rs.CODE_LENGTH), count))
            received = with_errors(codeword, errors)
            result = rs.decode(received)
            if result.failed:
                outcomes[result.fail_reason] += 1
                self.assert_failure_rules(received, result)
            else:
                outcomes["miscorrected"] += 1
                self.assertNotEqual(result.sent, codeword)
                self.assertEqual(rs.syndromes(result.sent), [0, 0, 0, 0])
                distance = sum(1 for a, b in zip(result.sent, received) if a != b)
                self.assertLessEqual(distance, 2)
        self.assertGreater(outcomes["roots"], 0)
        self.assertGreater(outcomes["miscorrected"], 0)

    def test_zero_first_syndromes_fail_unchanged(self):
        # Y1 + Y2 + Y3 = 0 and Y1 X1 + Y2 X2 + Y3 X3 = 0 give S0 = S1 = 0
        generator = random.Random(11)
        codeword = random_codeword(generator)
        indices = [20, 77, 195]
        x1, x2, x3 = (rs.alpha_power(rs.position_of_index(index)) for index in indices)
        y3 = 0x9D
        y1 = rs.gf_div(rs.gf_mul(y3, x2 ^ x3), x1 ^ x2)
        y2 = y1 ^ y3
        received = with_errors(codeword, dict(zip(indices, (y1, y2, y3))))
        self.assertEqual(rs.syndromes(received)[:2], [0, 0])
        result = rs.decode(received)
        self.assertEqual((result.branch, result.failed, result.fail_reason), ("syndrome_fail", True, "syndrome"))
        self.assertEqual(result.sent, received)
        self.assertEqual(result.corrected, 0)

    def test_zero_determinant_with_nonzero_first_syndrome(self):
        generator = random.Random(12)

        def degenerate(s):
            return s[0] != 0 and rs.gf_mul(s[1], s[1]) == rs.gf_mul(s[0], s[2])

        _, received = three_error_search(generator, degenerate)
        result = rs.decode(received)
        self.assertEqual((result.branch, result.degree), ("single", 1))
        self.assertTrue(result.failed)
        self.assert_failure_rules(received, result)

    def test_determinant_with_zero_second_coefficient(self):
        generator = random.Random(13)

        def second_zero(s):
            determinant = rs.gf_mul(s[1], s[1]) ^ rs.gf_mul(s[0], s[2])
            return determinant != 0 and rs.gf_mul(s[1], s[3]) == rs.gf_mul(s[2], s[2])

        _, received = three_error_search(generator, second_zero)
        result = rs.decode(received)
        self.assertEqual((result.branch, result.degree, result.locator[1]), ("determinant", 1, 0))
        self.assertTrue(result.failed)
        self.assert_failure_rules(received, result)

    def test_root_outside_the_codeword_fails(self):
        # an error at x^244 lies outside the shortened code, so it is folded into the
        # parity bytes as x^244 mod g(x), which gives the same syndromes
        generator = random.Random(14)
        codeword = random_codeword(generator)
        received = with_errors(codeword, {43: 0xC3})
        remainder = polynomial_remainder(244, 0x5A)
        for offset, value in enumerate(remainder):
            received[rs.DATA_LENGTH + offset] ^= value
        result = rs.decode(received)
        self.assertEqual((result.degree, len(result.roots), result.fail_reason), (2, 1, "roots"))
        self.assertEqual(result.sent[rs.DATA_LENGTH:], received[rs.DATA_LENGTH:])
        self.assertEqual(result.sent[:rs.DATA_LENGTH], codeword[:rs.DATA_LENGTH])


if __name__ == "__main__":
    unittest.main()
