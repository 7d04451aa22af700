"""One lane: block lock, frame lock and boundary classification, and the retimed frames."""

from dataclasses import dataclass, field

from . import framing, rs

LOCK_COUNT = 16
LOSS_COUNT = 8
ACQUIRE_DISTANCE = 8
RECOGNIZED_DISTANCE = 32
FS_DISTANCE_LIMIT = 64
MISS_LOW = 33
MISS_HIGH = 95
MISS_LIMIT = 4


@dataclass
class LockedBlock:
    start: int
    value: int


@dataclass
class LockSegment:
    """Blocks received under one period of block lock."""
    blocks: list = field(default_factory=list)
    lost: bool = False


def block_lock(bits):
    """Split a received bit stream into the block-lock segments that it gives.

    The block whose header completes 16 valid headers is the first block under lock.
    After a loss the hunt starts again one bit past the last invalid header.
    """
    segments = []
    position = 0
    count = 0
    segment = None
    invalid = 0
    while position + framing.BLOCK_BITS <= len(bits):
        block = framing.bits_to_block(bits[position:position + framing.BLOCK_BITS])
        valid = framing.is_valid_header(framing.block_header(block))

        # hunting
        if segment is None:
            if not valid:
                position += 1
                count = 0
                continue
            count += 1
            if count < LOCK_COUNT:
                position += framing.BLOCK_BITS
                continue
            segment = LockSegment()
            segments.append(segment)
            invalid = 0

        # locked
        invalid = 0 if valid else invalid + 1
        if invalid == LOSS_COUNT:
            segment.lost = True
            segment = None
            count = 0
            position += 1
            continue
        segment.blocks.append(LockedBlock(position, block))
        position += framing.BLOCK_BITS
    return segments


@dataclass
class Classified:
    value: int
    kind: str
    distance: int = 0
    miss: bool = False
    lock_loss: bool = False


def boundary_kind(distance):
    # a tie at 64 counts as a CB
    return "fs" if distance < FS_DISTANCE_LIMIT else "cb"


def is_miss(distance):
    return MISS_LOW <= distance <= MISS_HIGH


def frame_lock(blocks):
    """Classify the blocks of one block-lock segment.

    Kinds: hunt (no frame lock), fs and cb (boundary blocks), data (blocks 1 to 23 of a frame).
    A block that ends frame lock with its fourth miss is still classified, with lock_loss set, and hunting
    resumes with the block after it.

    Right after a frame start that was a miss, a control block is a boundary block, so that a CB corrupted into a
    weak frame start and followed by another CB keeps the lane's frame in step.
    """
    result = []
    locked = False
    slot = False
    position = 0
    misses = 0
    weak_start = False
    for block in blocks:
        distance = framing.fs_distance(block)
        header = framing.block_header(block)

        # acquisition
        if not locked:
            if header == framing.CONTROL_HEADER and distance <= ACQUIRE_DISTANCE:
                locked = True
                weak_start = False
                misses = 0
                position = 1
                slot = False
                result.append(Classified(block, "fs", distance))
            else:
                result.append(Classified(block, "hunt", distance))
            continue

        # a recognized frame start right after a frame start that was a miss takes over from it
        after_weak = weak_start and not slot and position == 1
        weak_start = False
        if after_weak and distance <= RECOGNIZED_DISTANCE:
            result.append(Classified(block, "fs", distance))
            misses = 0
            continue

        # data blocks
        if not slot and not (after_weak and header == framing.CONTROL_HEADER):
            result.append(Classified(block, "data", distance))
            position += 1
            slot = position == framing.BLOCKS_PER_FRAME
            continue

        # boundary slot
        kind = boundary_kind(distance)
        miss = is_miss(distance)
        misses = misses + 1 if miss else 0
        result.append(Classified(block, kind, distance, miss, misses == MISS_LIMIT))
        if misses == MISS_LIMIT:
            locked = False
        elif kind == "fs":
            slot = False
            position = 1
            weak_start = miss
        else:
            slot = True
    return result


@dataclass
class FrameEvent:
    corrected: int
    failed: int
    results: list


def fec_setting(fec_enable, frame_number):
    """The FEC setting for one frame: fec_enable is one setting for every frame, or one per frame in turn with the
    last one holding."""
    if isinstance(fec_enable, bool):
        return fec_enable
    return bool(fec_enable[min(frame_number, len(fec_enable) - 1)])


def retime(classified, fec_enable=True):
    """Blocks sent for a classified stream, from its first frame start, and the frame events.

    CBs are sent as the clean code. The output stops where frame lock ends or a frame is incomplete. Each frame is
    decoded or forwarded whole, by the setting in force as its frame-start block enters the decoder.
    """
    sent = []
    events = []
    frame_number = 0
    index = 0
    while index < len(classified) and classified[index].kind != "fs":
        index += 1
    while index < len(classified):
        kind = classified[index].kind
        if kind == "cb":
            sent.append(framing.CB_BLOCK)
            index += 1
            continue
        if kind != "fs":
            break
        frame_blocks = classified[index:index + framing.BLOCKS_PER_FRAME]
        if len(frame_blocks) < framing.BLOCKS_PER_FRAME or any(item.kind != "data" for item in frame_blocks[1:]):
            break
        frame = framing.blocks_to_frame([item.value for item in frame_blocks])
        output, results = rs.decode_frame(frame, fec_setting(fec_enable, frame_number))
        frame_number += 1
        sent.extend(framing.frame_to_blocks(output))
        events.append(FrameEvent(sum(result.corrected for result in results),
                                 sum(1 for result in results if result.failed), results))
        index += framing.BLOCKS_PER_FRAME
    return sent, events


def lane_model(bits, fec_enable=True):
    """Blocks sent and frame events for the first block-lock segment of a received bit stream."""
    segments = block_lock(bits)
    if not segments:
        return [], []
    return retime(frame_lock([block.value for block in segments[0].blocks]), fec_enable)
