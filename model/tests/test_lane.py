import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from lttpr_model import framing, lane, rs


def random_frames(generator, count):
    return [framing.data_frame([generator.getrandbits(128) for _ in range(23)]) for _ in range(count)]


def with_distance(payload, distance, generator):
    """payload with distance more bits flipped, chosen at random."""
    for bit in generator.sample(range(framing.PAYLOAD_BITS), distance):
        payload ^= 1 << bit
    return payload


def control_block(distance, generator):
    return framing.make_block(framing.CONTROL_HEADER, with_distance(framing.FS_PAYLOAD, distance, generator))


class BlockLockTest(unittest.TestCase):
    def setUp(self):
        self.generator = random.Random(1)
        self.blocks = framing.stream_blocks(random_frames(self.generator, 3))

    def test_locks_at_any_offset(self):
        for offset in (0, 1, 57, 131, 300):
            prefix = [self.generator.randrange(2) for _ in range(offset)]
            segments = lane.block_lock(prefix + framing.blocks_to_bits(self.blocks))
            self.assertEqual(len(segments), 1)
            first = segments[0].blocks[0]
            self.assertEqual((first.start - offset) % framing.BLOCK_BITS, 0)
            skipped = (first.start - offset) // framing.BLOCK_BITS
            self.assertGreaterEqual(skipped, lane.LOCK_COUNT - 1)
            self.assertEqual([block.value for block in segments[0].blocks], self.blocks[skipped:])

    def test_sixteen_headers_needed(self):
        segments = lane.block_lock(framing.blocks_to_bits(self.blocks[:16]))
        self.assertEqual([block.start for block in segments[0].blocks], [15 * framing.BLOCK_BITS])
        self.assertEqual(lane.block_lock(framing.blocks_to_bits(self.blocks[:15])), [])

    def test_invalid_header_restarts_hunt(self):
        # false candidates after the bad header can carry the hunt past block 11
        blocks = list(self.blocks[:60])
        blocks[10] ^= 0b0001
        start = lane.block_lock(framing.blocks_to_bits(blocks))[0].blocks[0].start
        self.assertEqual(start % framing.BLOCK_BITS, 0)
        self.assertGreaterEqual(start, 26 * framing.BLOCK_BITS)

    def test_loss_after_eight_invalid_headers(self):
        for run, lost in ((7, False), (8, True)):
            blocks = list(self.blocks)
            for index in range(30, 30 + run):
                blocks[index] ^= 0b0100
            segments = lane.block_lock(framing.blocks_to_bits(blocks))
            self.assertEqual(segments[0].lost, lost)
            if lost:
                self.assertEqual(segments[0].blocks[-1].start, 36 * framing.BLOCK_BITS)
                self.assertEqual(len(segments), 2)
            else:
                self.assertEqual(len(segments[0].blocks), len(blocks) - 15)


class FrameLockTest(unittest.TestCase):
    def setUp(self):
        self.generator = random.Random(2)
        self.frames = random_frames(self.generator, 40)
        self.blocks = framing.stream_blocks(self.frames)

    def kinds(self, blocks):
        return [item.kind for item in lane.frame_lock(blocks)]

    def test_clean_stream(self):
        kinds = self.kinds(self.blocks[5:])
        self.assertEqual(kinds[:19], ["hunt"] * 19)
        self.assertEqual(kinds[19], "fs")
        self.assertEqual(kinds.count("cb"), 2)
        self.assertEqual(kinds.count("fs"), 39)
        self.assertEqual(kinds[19 + 24 * 15], "cb")

    def test_acquisition_distance(self):
        for distance, acquired in ((8, True), (9, False)):
            blocks = list(self.blocks)
            blocks[0] = control_block(distance, self.generator)
            self.assertEqual(self.kinds(blocks)[0], "fs" if acquired else "hunt")

    def test_acquisition_needs_control_header(self):
        blocks = list(self.blocks)
        blocks[0] = framing.make_block(framing.DATA_HEADER, framing.FS_PAYLOAD)
        kinds = self.kinds(blocks)
        self.assertEqual(kinds[:25], ["hunt"] * 24 + ["fs"])

    def test_a_cb_is_never_acquired(self):
        kinds = self.kinds(self.blocks[16 * 24:])
        self.assertEqual(kinds[0], "hunt")
        self.assertEqual(kinds[1], "fs")

    def test_boundary_classification(self):
        cases = [(0, "fs", False), (32, "fs", False), (33, "fs", True), (63, "fs", True),
                 (64, "cb", True), (65, "cb", True), (95, "cb", True), (96, "cb", False),
                 (128, "cb", False)]
        for distance, kind, miss in cases:
            blocks = list(self.blocks)
            blocks[48] = control_block(distance, self.generator)
            item = lane.frame_lock(blocks)[48]
            self.assertEqual((item.kind, item.distance, item.miss), (kind, distance, miss), distance)

    def test_cb_is_followed_by_a_slot(self):
        blocks = self.blocks[:48] + [control_block(120, self.generator)] * 2 + self.blocks[48:]
        kinds = self.kinds(blocks)
        self.assertEqual(kinds[47:52], ["data", "cb", "cb", "fs", "data"])

    def test_frame_start_takes_over_from_a_corrupted_cb(self):
        corrupted_fs = control_block(32, self.generator)
        blocks = self.blocks[:48] + [control_block(56, self.generator), corrupted_fs] + self.blocks[49:]
        kinds = self.kinds(blocks)
        self.assertEqual(kinds[47:51], ["data", "fs", "fs", "data"])
        self.assertEqual(kinds[73], "fs")

    def test_cb_after_a_weak_start_is_a_boundary_block(self):
        # a CB of a run of two corrupted into a weak frame start, then the second CB and the frame start
        weak = framing.make_block(framing.CONTROL_HEADER, with_distance(framing.CB_PAYLOAD, 70, self.generator))
        self.assertEqual(framing.fs_distance(weak), 58)
        blocks = self.blocks[:48] + [weak, framing.CB_BLOCK] + self.blocks[48:]
        kinds = self.kinds(blocks)
        self.assertEqual(kinds[47:52], ["data", "fs", "cb", "fs", "data"])
        self.assertEqual(kinds[74], "fs")

    def test_weak_start_after_a_weak_start(self):
        blocks = self.blocks[:48] + [control_block(50, self.generator), control_block(40, self.generator)]
        blocks += self.blocks[48:]
        kinds = self.kinds(blocks)
        self.assertEqual(kinds[47:51], ["data", "fs", "fs", "fs"])
        self.assertEqual(kinds[51], "data")

    def test_frame_start_with_a_data_header_after_a_cb(self):
        # a correctable symbol error in byte 0 can turn the frame start's sync header into a data header
        fs = framing.make_block(framing.DATA_HEADER, with_distance(framing.FS_PAYLOAD, 4, self.generator))
        blocks = self.blocks[:48] + [framing.CB_BLOCK, fs] + self.blocks[49:]
        kinds = self.kinds(blocks)
        self.assertEqual(kinds[47:51], ["data", "cb", "fs", "data"])
        self.assertEqual(kinds[73], "fs")

    def test_control_block_after_a_cb_is_still_classified(self):
        blocks = self.blocks[:48] + [framing.CB_BLOCK] + self.blocks[48:]
        kinds = self.kinds(blocks)
        self.assertEqual(kinds[47:51], ["data", "cb", "fs", "data"])

    def test_only_a_missed_frame_start_is_taken_over(self):
        blocks = list(self.blocks)
        blocks[49] = control_block(32, self.generator)
        kinds = self.kinds(blocks)
        self.assertEqual(kinds[48:50], ["fs", "data"])
        self.assertEqual(kinds[72], "fs")

    def test_blocks_outside_slots_not_classified(self):
        blocks = list(self.blocks)
        blocks[30] = framing.CB_BLOCK
        blocks[31] = framing.FS_BLOCK
        kinds = self.kinds(blocks)
        self.assertEqual(kinds[30:32], ["data", "data"])
        self.assertEqual(kinds[48], "fs")

    def test_four_misses_end_frame_lock(self):
        for misses, kept in ((3, True), (4, False)):
            blocks = list(self.blocks)
            for frame in range(1, 1 + misses):
                blocks[24 * frame] = control_block(40, self.generator)
            classified = lane.frame_lock(blocks)
            kinds = [item.kind for item in classified]
            after = 24 * (1 + misses)
            self.assertEqual(kinds[after - 23], "data" if kept else "hunt")
            self.assertEqual(kinds[after], "fs")
            self.assertEqual([index for index, item in enumerate(classified) if item.lock_loss],
                             [] if kept else [24 * misses])

    def test_weak_cbs_before_clean_frame_starts_keep_frame_lock(self):
        # each weak CB is a miss, and the clean frame start taken behind it is not
        blocks = list(self.blocks[:24])
        for frame in range(1, 12):
            weak = framing.make_block(framing.CONTROL_HEADER,
                                      with_distance(framing.CB_PAYLOAD, 95 - 2 * frame, self.generator))
            blocks += [weak] + self.blocks[24 * frame:24 * frame + 24]
        classified = lane.frame_lock(blocks)
        self.assertFalse(any(item.lock_loss for item in classified))
        kinds = [item.kind for item in classified]
        self.assertNotIn("hunt", kinds)
        self.assertEqual([kinds[25 * frame - 1:25 * frame + 1] for frame in range(1, 12)], [["fs", "fs"]] * 11)

    def test_miss_count_restarts_on_a_clean_slot(self):
        blocks = list(self.blocks)
        for frame in (1, 2, 3, 5, 6, 7):
            blocks[24 * frame] = control_block(50, self.generator)
        self.assertNotIn("hunt", self.kinds(blocks))


class RetimeTest(unittest.TestCase):
    def setUp(self):
        self.generator = random.Random(3)
        self.frames = random_frames(self.generator, 20)
        self.blocks = framing.stream_blocks(self.frames)

    def test_corrected_stream_from_bits(self):
        received = [list(frame) for frame in self.frames]
        received[2][5] ^= 0x21
        received[2][388] ^= 0x80
        received[3][0] ^= 0xFF
        received[3][1] ^= 0x01
        received[3][17] ^= 0x10
        blocks = framing.stream_blocks(received)
        blocks[16 * 24] = framing.make_block(framing.CONTROL_HEADER, framing.CB_PAYLOAD ^ 0xFFFF)
        bits = [1, 0, 1] + framing.blocks_to_bits(blocks)
        sent, events = lane.lane_model(bits)
        expected = self.blocks[24:]
        self.assertEqual(sent, expected)
        self.assertEqual([(event.corrected, event.failed) for event in events[:3]], [(0, 0), (2, 0), (3, 0)])

    def test_failed_codeword_keeps_received_parity(self):
        received = [list(frame) for frame in self.frames]
        for index in (10, 50, 90):
            received[1][index] ^= 0x3C
        sent, events = lane.retime(lane.frame_lock(framing.stream_blocks(received)))
        frame = framing.blocks_to_frame(sent[24:48])
        result = events[1].results[0]
        self.assertTrue(result.failed)
        self.assertEqual(events[1].failed, 1)
        self.assertEqual(frame[388::2], received[1][388::2])
        self.assertEqual(frame, rs.join_frame(result.sent, rs.split_frame(self.frames[1])[1]))

    def test_fec_enabled_at_a_frame(self):
        received = [list(frame) for frame in self.frames]
        for number in range(8):
            received[number][40 + 7 * number] ^= 0x5A
            received[number][391] ^= 0x01
        blocks = framing.stream_blocks(received)
        sent, events = lane.retime(lane.frame_lock(blocks), fec_enable=[False] * 3 + [True])
        self.assertEqual(sent[:72], blocks[:72])
        self.assertEqual(sent[72:192], framing.stream_blocks(self.frames)[72:192])
        self.assertEqual([(event.corrected, event.failed) for event in events[:8]], [(0, 0)] * 3 + [(2, 0)] * 5)

    def test_fec_disabled_forwards_frames(self):
        received = [list(frame) for frame in self.frames]
        received[4][100] ^= 0x01
        blocks = framing.stream_blocks(received)
        sent, events = lane.retime(lane.frame_lock(blocks), fec_enable=False)
        self.assertEqual(sent, blocks)
        self.assertEqual(sum(event.corrected for event in events), 0)


if __name__ == "__main__":
    unittest.main()
