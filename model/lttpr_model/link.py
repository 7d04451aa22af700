"""Link control: deskew, compensation and the lane-remap crossbar."""

from dataclasses import dataclass, field

from . import framing

LANES_PER_LINK = 4
DESKEW_HOLD_LIMIT = 75
MINIMUM_FILL = 2
MAXIMUM_ADDS_IN_A_ROW = 16
REMAP_RESET = 0xE4E4
OVERFLOW_FILL = 16
RESTART_DELAY = 3

PASS = "pass"
PASS_CB = "pass_cb"
DROP = "drop"
ADD = "add"

KEEP = "keep"
DESKEW = "deskew"
RESTART = "restart"


# compensation

def slot_is_cb(cb_bits):
    """Majority of the four comp_slot_cb bits, with two of four counted as a CB."""
    return sum(1 for bit in cb_bits if bit) >= 2


def compensation_command(cb_bits, fill_levels, minimum_fill, after_cb=False, next_cb_bits=(0, 0, 0, 0)):
    """Command for one boundary slot. after_cb is true when the lanes sent a CB in the block time before the slot,
    and next_cb_bits are the lanes' comp_next_cb bits, which tell whether the block after the slot's block is a CB.

    Only the last CB of a run is dropped, so the block sent in its place is a frame start on every lane.
    An add is made only at a frame start that does not follow a CB, so that the retimed stream never holds two CBs
    in a row. A low fill at a CB slot passes the CB, and the add waits for the next slot that allows it.
    A lane that reports fill 0 had not received its slot block when it announced the slot, so the slot's content is
    not known. DESKEW is returned then, and the link deskews again with no add.
    """
    lowest = min(fill_levels)
    if lowest == 0:
        return DESKEW
    cb = slot_is_cb(cb_bits)
    if cb and not slot_is_cb(next_cb_bits) and lowest > minimum_fill + 1:
        return DROP
    if not cb and not after_cb and lowest < minimum_fill:
        return ADD
    if cb:
        return PASS_CB
    return PASS


def compensate(lanes, commands=(), lowest_fills=None, minimum_fill=MINIMUM_FILL):
    """Blocks that the four lanes send after release, for one command per boundary slot.

    lanes holds each lane's classified blocks (lane.Classified) from its held frame start, and
    commands the command for each boundary slot in turn (a pass by the majority once they run out). A pass sends
    the slot block as the command says (PASS as a frame start, PASS_CB as a clean CB). A block dropped
    at a slot is replaced in the same block time by the lane's next block, sent as a frame start whatever the
    lane's own copy holds.

    With lowest_fills, the link control chooses each command instead, from the lowest fill at each slot in turn
    (the last one holds once they run out) and from whether the lanes sent a CB just before the slot. A slot with
    a lowest fill of 0 ends the output there, since the link deskews again.
    """
    heads = [0] * len(lanes)
    sent = [[] for _ in lanes]
    commands = iter(commands)
    fills = None if lowest_fills is None else list(lowest_fills)
    slot_number = 0
    after_cb = False
    adds_in_a_row = 0
    slot = True
    position = 0

    def available(count=1):
        return all(head + count <= len(blocks) for head, blocks in zip(heads, lanes))

    while available():
        if not slot:
            for number, blocks in enumerate(lanes):
                sent[number].append(blocks[heads[number]].value)
                heads[number] += 1
            position += 1
            slot = position == framing.BLOCKS_PER_FRAME
            continue

        # command for the slot, a pass by the majority past the given ones
        cb_bits = [blocks[head].kind == "cb" for head, blocks in zip(heads, lanes)]
        next_cb_bits = [head + 1 < len(blocks) and blocks[head + 1].kind == "cb" for head, blocks in zip(heads, lanes)]
        if fills is not None:
            lowest = fills[min(slot_number, len(fills) - 1)]
            command = compensation_command(cb_bits, [lowest], minimum_fill, after_cb, next_cb_bits)
            if command == DESKEW:
                break
        else:
            command = next(commands, PASS_CB if slot_is_cb(cb_bits) else PASS)
        slot_number += 1
        if command == ADD:
            adds_in_a_row += 1
            if adds_in_a_row > MAXIMUM_ADDS_IN_A_ROW:
                raise ValueError("the commands add CBs without end")
            for number in range(len(lanes)):
                sent[number].append(framing.CB_BLOCK)
            after_cb = True
            continue
        adds_in_a_row = 0
        if command == DROP:
            if not available(2):
                break
            heads = [head + 1 for head in heads]
            cb = False
        else:
            cb = command == PASS_CB

        # slot block as the command says
        for number, blocks in enumerate(lanes):
            sent[number].append(framing.CB_BLOCK if cb else blocks[heads[number]].value)
            heads[number] += 1
        after_cb = cb
        if not cb:
            slot = False
            position = 1
    return sent


# deskew

def hold_points(classified):
    """Indexes of the frame starts at which a lane holds. A frame start followed directly by another boundary block
    (a frame start or a CB) is a CB corrupted into a weak frame start, since a true frame start is followed by a data
    block, so the lane does not hold there.
    """
    points = []
    for index, item in enumerate(classified):
        if item.kind != "fs":
            continue
        if index + 1 < len(classified) and classified[index + 1].kind in ("fs", "cb"):
            continue
        points.append(index)
    return points


@dataclass
class DeskewResult:
    release_cycle: int
    frame_index: list
    timeouts: list = field(default_factory=list)


def deskew(held_cycles, limit=DESKEW_HOLD_LIMIT):
    """Release of one link from the cycles at which each lane would assert deskew_held.

    held_cycles[lane] lists the cycles for the lane's successive frame starts. A lane that has
    held for more than limit cycles without release is skipped to its next frame start and one
    time-out is counted. The link is released in the cycle after the last lane asserts.
    None is returned when a lane runs out of frame starts.
    """
    index = [0] * len(held_cycles)
    timeouts = []
    while all(position < len(cycles) for cycles, position in zip(held_cycles, index)):
        held = [cycles[position] for cycles, position in zip(held_cycles, index)]
        earliest = min(held)
        if max(held) - earliest <= limit:
            return DeskewResult(max(held) + 1, index, timeouts)
        lane = held.index(earliest)
        timeouts.append(lane)
        index[lane] += 1
    return None


# recovery after a lock loss, an underflow or an overflow

def link_reaction(fill_levels, fill_alarms, lock_losses, link_up, out_of_step=False, running=True):
    """What the link does with the four lanes' fill_level, event_fill_alarm and event_lock_loss of one cycle.

    An overflow, which is a fill alarm from a lane that reports more than OVERFLOW_FILL blocks, restarts the link
    through its enable sequence, whether the link is up or already down after a lock loss or an underflow. Otherwise
    a link that is up deskews again after a lock loss, an underflow or lanes out of step, and a link that is down goes
    on with its deskew. running is false while the link is disabled or in its enable, disable or restart sequence,
    and the sequencer then takes no restart.
    """
    if any(alarm and fill > OVERFLOW_FILL for fill, alarm in zip(fill_levels, fill_alarms)):
        return RESTART if running else KEEP
    if link_up and (any(fill_alarms) or any(lock_losses) or out_of_step):
        return DESKEW
    return KEEP


@dataclass
class RecoveryEvents:
    link_down: int
    link_up: int
    fill_alarm_bit: bool
    fill_alarms: list
    lock_losses: list


def recovery_events(alarm_cycles, link_up=True):
    """Events of a recovery, from the cycles in which each lane raises event_fill_alarm.

    alarm_cycles[lane] lists the lane's alarm cycles, the first overflow among them. The lanes are reset
    RESTART_DELAY cycles after the first alarm, so a lane counts one alarm if it raises one in that cycle or the
    RESTART_DELAY after it, and none later. The link goes down once, unless it was already down at the overflow, and
    comes up once. The reset itself counts no lock loss.
    """
    first = min(cycle for cycles in alarm_cycles for cycle in cycles)
    counted = [int(any(first <= cycle <= first + RESTART_DELAY for cycle in cycles)) for cycles in alarm_cycles]
    return RecoveryEvents(int(link_up), 1, True, counted, [0] * len(alarm_cycles))


# crossbar

def remap_select(remap, link):
    """Input lane for each output lane of a link, from the REMAP register."""
    field_value = (remap >> (8 * link)) & 0xFF
    return [(field_value >> (2 * output)) & 0x3 for output in range(LANES_PER_LINK)]


def crossbar(remap, link, partition_outputs):
    return [partition_outputs[select] for select in remap_select(remap, link)]
