import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from lttpr_model import framing, training


def serial_prbs(count):
    """Bit-serial x^31 + x^28 + 1 register loaded with ones, one output bit per shift."""
    register = [1] * 31
    bits = []
    for _ in range(count):
        bit = register[-28] ^ register[-31]
        bits.append(bit)
        register = register[1:] + [bit]
    return bits


def payload_bits(block):
    payload = framing.block_payload(block)
    return [(payload >> index) & 1 for index in range(framing.PAYLOAD_BITS)]


class GeneratorTest(unittest.TestCase):
    def test_payloads_match_serial_reference(self):
        blocks = training.Generator().blocks(35)
        data = [block for block in blocks if framing.block_header(block) == framing.DATA_HEADER]
        self.assertEqual(len(data), 35 * 23)
        reference = serial_prbs(len(data) * framing.PAYLOAD_BITS)
        for number, block in enumerate(data):
            expected = reference[number * framing.PAYLOAD_BITS:(number + 1) * framing.PAYLOAD_BITS]
            self.assertEqual(payload_bits(block), expected, number)

    def test_first_payload_bits(self):
        payload = training.Generator().data_payload()
        self.assertEqual(payload & ((1 << 31) - 1), 0x70000000)

    def test_framing(self):
        blocks = training.Generator().blocks(33)
        self.assertEqual(len(blocks), 33 * 24 + 2)
        control = [index for index, block in enumerate(blocks) if block in (framing.FS_BLOCK, framing.CB_BLOCK)]
        cb_positions = [index for index in control if blocks[index] == framing.CB_BLOCK]
        self.assertEqual(cb_positions, [16 * 24, 32 * 24 + 1])
        self.assertEqual(len(control), 35)
        self.assertTrue(all(framing.block_header(block) in (framing.DATA_HEADER, framing.CONTROL_HEADER)
                            for block in blocks))


class CheckerTest(unittest.TestCase):
    def setUp(self):
        self.blocks = training.Generator().blocks(20)

    def test_clean_stream(self):
        checker = training.Checker()
        outcomes = [checker.check(block) for block in self.blocks]
        self.assertEqual(outcomes.count(None), 20 + 1 + 1)
        self.assertNotIn(False, outcomes)
        self.assertEqual(checker.errors, 0)

    def test_self_synchronizes_midstream(self):
        checker = training.Checker()
        outcomes = [checker.check(block) for block in self.blocks[100:]]
        self.assertEqual(checker.errors, 0)
        self.assertIsNone(outcomes[0])

    def test_bit_errors(self):
        generator = random.Random(3)
        blocks = list(self.blocks)
        # a bit in the last 31 payload bits also spoils the next block's prediction
        blocks[30] ^= 1 << (4 + 10)
        blocks[60] ^= 1 << (4 + 127)
        blocks[24] ^= 1 << (4 + generator.randrange(128))
        checker = training.Checker()
        outcomes = [checker.check(block) for block in blocks]
        self.assertEqual([index for index, outcome in enumerate(outcomes) if outcome is False], [30, 60, 61])
        self.assertEqual(checker.errors, 3)

    def test_restart_skips_one_block(self):
        checker = training.Checker()
        for block in self.blocks[:50]:
            checker.check(block)
        checker.restart()
        outcomes = [checker.check(block) for block in self.blocks[80:90]]
        self.assertEqual(outcomes[:2], [None, True])
        self.assertEqual(checker.errors, 0)

    def test_idle_block_between_frames_is_passed_over(self):
        checker = training.Checker()
        blocks = self.blocks[:48] + [framing.IDLE_BLOCK] + self.blocks[48:72]
        outcomes = [checker.check(block) for block in blocks]
        self.assertIsNone(outcomes[48])
        self.assertEqual(checker.errors, 0)


if __name__ == "__main__":
    unittest.main()
