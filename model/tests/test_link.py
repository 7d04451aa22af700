import math
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from lttpr_model import framing, lane, link


def classified_stream(generator, frame_count, cb_after=()):
    blocks = []
    for number in range(frame_count):
        blocks.append(lane.Classified(framing.FS_BLOCK, "fs"))
        for _ in range(framing.BLOCKS_PER_FRAME - 1):
            blocks.append(lane.Classified(generator.getrandbits(132), "data"))
        if number in cb_after:
            blocks.append(lane.Classified(framing.CB_BLOCK, "cb"))
    return blocks


class CommandTest(unittest.TestCase):
    def test_majority(self):
        self.assertTrue(link.slot_is_cb([1, 1, 0, 0]))
        self.assertTrue(link.slot_is_cb([0, 1, 0, 1]))
        self.assertFalse(link.slot_is_cb([0, 0, 1, 0]))

    def test_commands(self):
        minimum = 6
        cases = [
            ([1, 1, 1, 1], [8, 9, 9, 10], link.DROP),
            ([1, 1, 1, 1], [7, 9, 9, 10], link.PASS_CB),
            ([1, 1, 0, 0], [8, 8, 8, 8], link.DROP),
            ([1, 0, 0, 0], [8, 8, 8, 8], link.PASS),
            ([0, 0, 0, 0], [5, 9, 9, 9], link.ADD),
            ([1, 1, 1, 1], [5, 9, 9, 9], link.PASS_CB),
            ([1, 1, 0, 0], [5, 5, 5, 5], link.PASS_CB),
            ([0, 0, 0, 0], [6, 6, 6, 6], link.PASS),
            ([0, 0, 0, 0], [12, 12, 12, 12], link.PASS),
        ]
        for bits, fills, command in cases:
            self.assertEqual(link.compensation_command(bits, fills, minimum), command, (bits, fills))

    def test_only_the_last_cb_of_a_run_is_dropped(self):
        cases = [
            ([1, 1, 1, 1], [1, 1, 1, 1], link.PASS_CB),
            ([1, 1, 1, 1], [0, 0, 1, 1], link.PASS_CB),
            ([1, 1, 1, 1], [1, 0, 0, 0], link.DROP),
            ([1, 1, 0, 1], [0, 0, 0, 0], link.DROP),
        ]
        for bits, next_bits, command in cases:
            self.assertEqual(link.compensation_command(bits, [4, 6, 6, 6], link.MINIMUM_FILL, False, next_bits),
                             command, (bits, next_bits))

    def test_no_add_after_a_cb(self):
        minimum = 6
        self.assertEqual(link.compensation_command([0, 0, 0, 0], [5, 9, 9, 9], minimum, after_cb=True), link.PASS)
        self.assertEqual(link.compensation_command([0, 1, 0, 0], [2, 2, 2, 2], minimum, after_cb=True), link.PASS)
        self.assertEqual(link.compensation_command([0, 0, 0, 0], [5, 9, 9, 9], minimum, after_cb=False), link.ADD)


class CompensateTest(unittest.TestCase):
    def setUp(self):
        generator = random.Random(1)
        self.lanes = [classified_stream(generator, 3, cb_after=(0,)) for _ in range(4)]

    def data_of(self, number, frame):
        start = 0 if frame == 0 else 24 * frame + 1
        return [item.value for item in self.lanes[number][start:start + 24]]

    def test_pass(self):
        sent = link.compensate(self.lanes, [])
        for number in range(4):
            self.assertEqual(sent[number], [item.value for item in self.lanes[number]])

    def test_drop(self):
        sent = link.compensate(self.lanes, [link.PASS, link.DROP])
        for number in range(4):
            self.assertEqual(sent[number][:24], self.data_of(number, 0))
            self.assertEqual(sent[number][24:48], self.data_of(number, 1))
            self.assertEqual(len(sent[number]), 72)

    def test_add(self):
        sent = link.compensate(self.lanes, [link.PASS, link.ADD, link.ADD, link.PASS_CB])
        for number in range(4):
            self.assertEqual(sent[number][24:27], [framing.CB_BLOCK] * 3)
            self.assertEqual(sent[number][27:51], self.data_of(number, 1))

    def test_low_fill_at_a_cb_slot_adds_one_frame_later(self):
        # the fill runs low after the held frame start, so the add falls due at the CB slot after frame 0 and is made
        # at the slot after frame 1
        sent = link.compensate(self.lanes, lowest_fills=[link.MINIMUM_FILL, link.MINIMUM_FILL - 1])
        for number in range(4):
            self.assertEqual(sent[number][:24], self.data_of(number, 0))
            self.assertEqual(sent[number][24], framing.CB_BLOCK)
            self.assertEqual(sent[number][25:49], self.data_of(number, 1))
            self.assertEqual(sent[number][49], framing.CB_BLOCK)
            self.assertEqual(sent[number][50:74], self.data_of(number, 2))
            self.assertEqual(len(sent[number]), 74)

    def test_band_is_two_to_three_blocks(self):
        self.assertEqual(link.MINIMUM_FILL, 2)
        cases = [
            ([0, 0, 0, 0], [1, 5, 5, 5], False, link.ADD),
            ([0, 0, 0, 0], [2, 5, 5, 5], False, link.PASS),
            ([1, 1, 1, 1], [3, 5, 5, 5], False, link.PASS_CB),
            ([1, 1, 1, 1], [4, 5, 5, 5], False, link.DROP),
            ([0, 0, 0, 0], [1, 5, 5, 5], True, link.PASS),
        ]
        for bits, fills, after_cb, command in cases:
            self.assertEqual(link.compensation_command(bits, fills, link.MINIMUM_FILL, after_cb), command,
                             (bits, fills))

    def test_slot_block_not_arrived_deskews_without_an_add(self):
        for bits in ([0, 0, 0, 0], [1, 1, 1, 1], [0, 1, 1, 1]):
            for after_cb in (False, True):
                self.assertEqual(link.compensation_command(bits, [0, 3, 4, 4], link.MINIMUM_FILL, after_cb),
                                 link.DESKEW)

    def test_empty_buffer_ends_the_output(self):
        # a link whose rx clocks stopped reports fill 0 at every slot and must not send CBs and zero blocks in turn
        sent = link.compensate(self.lanes, lowest_fills=[2, 0])
        for number in range(4):
            self.assertEqual(sent[number], self.data_of(number, 0))

    def test_never_two_cbs_in_a_row(self):
        generator = random.Random(5)
        for trial in range(40):
            cb_after = set(generator.sample(range(6), generator.randrange(4)))
            lanes = [classified_stream(random.Random(trial), 7, cb_after) for _ in range(4)]
            fills = [generator.choice([0, 1, 1, 2, 3]) for _ in range(12)]
            sent = link.compensate(lanes, lowest_fills=fills)
            for blocks in sent:
                pairs = zip(blocks, blocks[1:])
                self.assertFalse(any(first == second == framing.CB_BLOCK for first, second in pairs),
                                 (cb_after, fills))

    def test_majority_cb_sent_clean_by_every_lane(self):
        lanes = [list(blocks) for blocks in self.lanes]
        lanes[1][24] = lane.Classified(framing.FS_BLOCK, "fs")
        lanes[2][24] = lane.Classified(framing.CB_BLOCK ^ (1 << 40), "cb")
        sent = link.compensate(lanes, [])
        self.assertEqual([blocks[24] for blocks in sent], [framing.CB_BLOCK] * 4)

    def test_drop_skips_own_frame_start(self):
        lanes = [list(blocks) for blocks in self.lanes]
        lanes[3][24] = lane.Classified(framing.FS_BLOCK, "fs")
        sent = link.compensate(lanes, [link.PASS, link.DROP])
        self.assertEqual(sent[3][24], lanes[3][25].value)

    def test_run_of_two_cbs_with_a_weak_copy(self):
        # lane 2's copy of the second CB reads as a weak frame start, with the true frame start tagged behind it
        generator = random.Random(7)
        lanes = [classified_stream(random.Random(11), 3, cb_after=(0,)) for _ in range(4)]
        for number, blocks in enumerate(lanes):
            kind = "fs" if number == 2 else "cb"
            blocks.insert(25, lane.Classified(framing.CB_BLOCK ^ generator.getrandbits(128) << 4, kind))
        sent = link.compensate(lanes, lowest_fills=[2, 4])
        for number, blocks in enumerate(sent):
            self.assertEqual(blocks[24], framing.CB_BLOCK)
            self.assertEqual(blocks[25], lanes[number][26].value)
            self.assertEqual(blocks[26:49], [item.value for item in lanes[number][27:50]])

    def test_drop_sends_a_frame_start_read_as_a_cb(self):
        lanes = [list(blocks) for blocks in self.lanes]
        lanes[1][25] = lane.Classified(framing.FS_BLOCK ^ (0xFFFF << 20), "cb")
        sent = link.compensate(lanes, lowest_fills=[2, 4])
        for number in range(4):
            self.assertEqual(sent[number][24], lanes[number][25].value)
            self.assertEqual(sent[number][25:48], [item.value for item in lanes[number][26:49]])
            self.assertEqual(len(sent[number]), 72)


class HoldTest(unittest.TestCase):
    def test_no_hold_at_a_weak_start(self):
        generator = random.Random(9)
        blocks = classified_stream(generator, 3, cb_after=(0,))
        blocks[24] = lane.Classified(framing.CB_BLOCK ^ (0xFF << 40), "fs")
        self.assertEqual(link.hold_points(blocks), [0, 25, 49])

    def test_no_hold_at_a_weak_first_cb_of_a_run(self):
        generator = random.Random(9)
        blocks = classified_stream(generator, 3, cb_after=(0,))
        blocks[24] = lane.Classified(framing.CB_BLOCK ^ (0xFF << 40), "fs")
        blocks.insert(25, lane.Classified(framing.CB_BLOCK, "cb"))
        self.assertEqual(link.hold_points(blocks), [0, 26, 50])


class DeskewTest(unittest.TestCase):
    def frame_starts(self, first, count=4):
        return [first + round(framing.BLOCKS_PER_FRAME * 6.6 * number) for number in range(count)]

    def test_release_within_window(self):
        result = link.deskew([self.frame_starts(100), self.frame_starts(120),
                              self.frame_starts(173), self.frame_starts(150)])
        self.assertEqual((result.release_cycle, result.frame_index, result.timeouts), (174, [0, 0, 0, 0], []))

    def test_late_lane_makes_the_others_skip(self):
        # lane 1 locked too late for the frame start that the others hold
        result = link.deskew([self.frame_starts(100), self.frame_starts(308),
                              self.frame_starts(130), self.frame_starts(110)])
        self.assertEqual(result.timeouts, [0, 3, 2])
        self.assertEqual(result.frame_index, [1, 0, 1, 1])
        self.assertEqual(result.release_cycle, 309)

    def test_fixed_skew_beyond_the_window_never_releases(self):
        self.assertIsNone(link.deskew([self.frame_starts(100), self.frame_starts(176),
                                       self.frame_starts(120), self.frame_starts(100)]))

    def test_hold_starts_75_cycles_apart_are_released(self):
        # 11 blocks of skew (72.6 cycles), the rx word boundary, the rx phase and the pointer synchronizer
        result = link.deskew([self.frame_starts(100), self.frame_starts(175),
                              self.frame_starts(140), self.frame_starts(160)])
        self.assertEqual((result.release_cycle, result.frame_index, result.timeouts), (176, [0, 0, 0, 0], []))

    def test_same_frame_at_the_skew_limit(self):
        # every lock phase over a whole frame, lane 3 up to 11 blocks behind lane 0
        period = framing.BLOCKS_PER_FRAME * 6.6
        for skew in (0, 20, 50, 72):
            offsets = [0, skew // 3, skew // 2, skew]
            for first in range(16):
                first_frame = [(first >> lane_number) & 1 for lane_number in range(4)]
                starts = [[round(offset + period * (frame + start)) for frame in range(4)]
                          for offset, start in zip(offsets, first_frame)]
                result = link.deskew(starts)
                frames = {start + index for start, index in zip(first_frame, result.frame_index)}
                self.assertEqual(len(frames), 1, (skew, first_frame))

    def test_same_frame_with_jitter_at_the_skew_limit(self):
        # Up to 11 blocks (72.6 cycles) of skew. Each hold start adds up to a cycle of rx word boundary and rx phase,
        # and a cycle of synchronizer, so hold starts of one frame are up to 75 cycles apart.
        generator = random.Random(7)
        period = framing.BLOCKS_PER_FRAME * 6.6
        for trial in range(2000):
            skew = generator.choice([0.0, 30.0, 60.0, 72.6, 72.6, 72.6])
            offsets = [0.0, generator.uniform(0.0, skew), generator.uniform(0.0, skew), skew]
            generator.shuffle(offsets)
            first_frame = [generator.randrange(2) for _ in range(4)]
            starts = []
            for offset, start in zip(offsets, first_frame):
                phase = generator.random()
                starts.append([math.ceil(offset + phase + period * frame) + generator.randrange(2)
                               for frame in range(start, 5)])
            result = link.deskew(starts)
            self.assertIsNotNone(result, (offsets, first_frame))
            frames = {start + index for start, index in zip(first_frame, result.frame_index)}
            self.assertEqual(len(frames), 1, (offsets, first_frame))


class RecoveryTest(unittest.TestCase):
    def test_overflow_restarts_a_link_that_is_up(self):
        self.assertEqual(link.link_reaction([31, 5, 5, 5], [1, 0, 0, 0], [0] * 4, True), link.RESTART)
        self.assertEqual(link.link_reaction([17, 16, 16, 16], [1, 1, 1, 1], [0] * 4, True), link.RESTART)

    def test_alarm_at_the_threshold_is_not_an_overflow(self):
        self.assertEqual(link.link_reaction([16, 16, 16, 16], [1, 0, 0, 0], [0] * 4, True), link.DESKEW)

    def test_underflow_deskews_as_before(self):
        self.assertEqual(link.link_reaction([0, 3, 2, 4], [1, 0, 0, 0], [0] * 4, True), link.DESKEW)
        self.assertEqual(link.link_reaction([0, 0, 0, 0], [1, 1, 1, 1], [0] * 4, True), link.DESKEW)

    def test_lock_loss_and_out_of_step_deskew(self):
        self.assertEqual(link.link_reaction([5] * 4, [0] * 4, [0, 0, 1, 0], True), link.DESKEW)
        self.assertEqual(link.link_reaction([5] * 4, [0] * 4, [0] * 4, True, out_of_step=True), link.DESKEW)
        self.assertEqual(link.link_reaction([5] * 4, [0] * 4, [0] * 4, True), link.KEEP)

    def test_lock_loss_and_overflow_in_one_cycle_restart_once(self):
        self.assertEqual(link.link_reaction([32, 5, 5, 5], [1, 0, 0, 0], [1, 0, 0, 0], True), link.RESTART)

    def test_link_not_up_restarts_on_an_overflow_alone(self):
        self.assertEqual(link.link_reaction([32, 32, 32, 32], [1, 1, 1, 1], [0] * 4, False), link.RESTART)
        self.assertEqual(link.link_reaction([31, 0, 0, 0], [1, 0, 0, 0], [0] * 4, False), link.RESTART)
        self.assertEqual(link.link_reaction([16, 5, 5, 5], [1, 0, 0, 0], [0] * 4, False), link.KEEP)
        self.assertEqual(link.link_reaction([0, 5, 5, 5], [1, 0, 0, 0], [1, 0, 0, 0], False), link.KEEP)
        self.assertEqual(link.link_reaction([5] * 4, [0] * 4, [0] * 4, False, out_of_step=True), link.KEEP)

    def test_overflow_and_lock_loss_of_a_link_down_restart_once(self):
        self.assertEqual(link.link_reaction([32, 5, 5, 5], [1, 0, 0, 0], [0, 1, 0, 0], False), link.RESTART)

    def test_restart_only_from_a_running_link(self):
        self.assertEqual(link.link_reaction([32, 32, 5, 5], [1, 1, 0, 0], [0] * 4, False, running=False), link.KEEP)
        self.assertEqual(link.link_reaction([5, 32, 5, 5], [0, 1, 0, 0], [0] * 4, False, running=False), link.KEEP)

    def test_events_of_a_recovery(self):
        events = link.recovery_events([[100], [100], [101], [106]])
        self.assertEqual((events.link_down, events.link_up, events.fill_alarm_bit), (1, 1, True))
        self.assertEqual(events.fill_alarms, [1, 1, 1, 0])
        self.assertEqual(events.lock_losses, [0, 0, 0, 0])

    def test_overflow_while_down_sets_no_second_link_down_bit(self):
        events = link.recovery_events([[40], [], [42], []], link_up=False)
        self.assertEqual((events.link_down, events.link_up, events.fill_alarm_bit), (0, 1, True))
        self.assertEqual(events.fill_alarms, [1, 0, 1, 0])

    def test_alarms_counted_up_to_the_reset(self):
        self.assertEqual(link.recovery_events([[50], [53], [54], []]).fill_alarms, [1, 1, 0, 0])
        self.assertEqual(link.recovery_events([[50, 56], [], [], []]).fill_alarms, [1, 0, 0, 0])


class CrossbarTest(unittest.TestCase):
    def test_reset_value_is_identity(self):
        self.assertEqual(link.remap_select(link.REMAP_RESET, 0), [0, 1, 2, 3])
        self.assertEqual(link.remap_select(link.REMAP_RESET, 1), [0, 1, 2, 3])

    def test_maps(self):
        outputs = ["a", "b", "c", "d"]
        self.assertEqual(link.crossbar(0x1B00, 1, outputs), ["d", "c", "b", "a"])
        self.assertEqual(link.crossbar(0x1B00, 0, outputs), ["a", "a", "a", "a"])
        self.assertEqual(link.crossbar(0x0093, 0, outputs), ["d", "a", "b", "c"])


if __name__ == "__main__":
    unittest.main()
