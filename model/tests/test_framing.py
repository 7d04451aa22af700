import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from lttpr_model import framing


class CodeTest(unittest.TestCase):
    def test_headers(self):
        self.assertEqual(framing.block_to_bits(framing.make_block(framing.DATA_HEADER, 0))[:4], [0, 0, 1, 1])
        self.assertEqual(framing.block_to_bits(framing.CB_BLOCK)[:4], [1, 1, 0, 0])

    def test_codes_are_complements(self):
        self.assertEqual(framing.fs_distance(framing.CB_BLOCK), 128)
        self.assertEqual(framing.fs_distance(framing.FS_BLOCK), 0)
        self.assertEqual(framing.block_to_bits(framing.FS_BLOCK)[4:12], [0, 0, 0, 0, 1, 1, 1, 1])


class FrameTest(unittest.TestCase):
    def test_byte_and_bit_order(self):
        blocks = [framing.FS_BLOCK] + [framing.make_block(framing.DATA_HEADER, 0)] * 23
        blocks[1] = framing.make_block(framing.DATA_HEADER, 1 << 1)
        frame = framing.blocks_to_frame(blocks)
        self.assertEqual(frame[0], 0x03)
        self.assertEqual(frame[16], 0xC0)
        self.assertEqual(frame[17], 0x02)
        bits = framing.blocks_to_bits(blocks)
        for number in (0, 16, 17, 395):
            self.assertEqual(frame[number], sum(bits[8 * number + bit] << bit for bit in range(8)))

    def test_parity_in_last_payload_half(self):
        generator = random.Random(1)
        payloads = [generator.getrandbits(128) for _ in range(23)]
        frame = framing.data_frame(payloads)
        last = framing.block_payload(framing.frame_to_blocks(frame)[23])
        mask = (1 << 64) - 1
        self.assertEqual(last & mask, payloads[22] & mask)
        self.assertEqual(last >> 64, framing.frame_to_int(frame[388:]))

    def test_round_trips(self):
        generator = random.Random(2)
        frame = [generator.randrange(256) for _ in range(framing.FRAME_BYTES)]
        self.assertEqual(framing.blocks_to_frame(framing.frame_to_blocks(frame)), frame)
        self.assertEqual(framing.int_to_frame(framing.frame_to_int(frame)), frame)
        bits = framing.blocks_to_bits(framing.frame_to_blocks(frame))
        words = framing.bits_to_words(bits)
        self.assertEqual(len(words), len(bits) // 20)
        self.assertEqual(sum(word << (20 * index) for index, word in enumerate(words)),
                         framing.frame_to_int(frame) & ((1 << (20 * len(words))) - 1))
        self.assertEqual("".join(map(str, framing.words_to_bits(words))), "".join(map(str, bits[:20 * len(words)])))

    def test_stream_has_a_cb_after_every_sixteenth_frame(self):
        frames = [[0] * framing.FRAME_BYTES] * 33
        blocks = framing.stream_blocks(frames)
        self.assertEqual(len(blocks), 33 * 24 + 2)
        self.assertEqual([index for index, block in enumerate(blocks) if block == framing.CB_BLOCK],
                         [16 * 24, 32 * 24 + 1])


class WordTest(unittest.TestCase):
    def test_block_start_offsets(self):
        events = framing.block_start_events(66)
        starts = [(index, offset) for index, offset in enumerate(events) if offset is not None]
        self.assertEqual(starts[:6], [(0, 0), (6, 3), (13, 1), (19, 4), (26, 2), (33, 0)])
        self.assertEqual(len(starts), 10)

    def test_first_bit_is_bit_zero(self):
        self.assertEqual(framing.bits_to_words([1] + [0] * 19 + [0] * 19 + [1]), [1, 1 << 19])


if __name__ == "__main__":
    unittest.main()
