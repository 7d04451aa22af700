"""Link control: deskew, compensation and the lane-remap crossbar."""

from dataclasses import dataclass, field

from . import framing

LANES_PER_LINK = 4
DESKEW_HOLD_LIMIT = 73
MINIMUM_FILL = 1
MAXIMUM_ADDS_IN_A_ROW = 16
REMAP_RESET = 0xE4E4

PASS = "pass"
PASS_CB = "pass_cb"
DROP = "drop"
ADD = "add"


# compensation

def slot_is_cb(cb_bits):
    """Majority of the four comp_slot_cb bits, with two of four counted as a CB."""
    return sum(1 for bit in cb_bits if bit) >= 2


def compensation_command(cb_bits, fill_levels, minimum_fill, after_cb=False):
    """Command for one boundary slot. after_cb is true when the lanes sent a CB in the block time before the slot.

    An add is made only at a frame start that does not follow a CB, so that the retimed stream never holds two CBs
    in a row. A low fill at a CB slot passes the CB, and the add waits for the next slot that allows it.
    """
    lowest = min(fill_levels)
    cb = slot_is_cb(cb_bits)
    if cb and lowest > minimum_fill + 1:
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
    at a slot is replaced in the same block time by the lane's next block, classified by the lane's
    own copy.

    With lowest_fills, the link control chooses each command instead, from the lowest fill at each slot in turn
    (the last one holds once they run out) and from whether the lanes sent a CB just before the slot.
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
        if fills is not None:
            lowest = fills[min(slot_number, len(fills) - 1)]
            command = compensation_command(cb_bits, [lowest], minimum_fill, after_cb)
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
            kinds = {blocks[head].kind == "cb" for head, blocks in zip(heads, lanes)}
            if len(kinds) != 1:
                raise ValueError("the lanes' own copies disagree after a drop")
            cb = kinds.pop()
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


# crossbar

def remap_select(remap, link):
    """Input lane for each output lane of a link, from the REMAP register."""
    field_value = (remap >> (8 * link)) & 0xFF
    return [(field_value >> (2 * output)) & 0x3 for output in range(LANES_PER_LINK)]


def crossbar(remap, link, partition_outputs):
    return [partition_outputs[select] for select in remap_select(remap, link)]
