"""Blocks, frames and words of the line format.

A block is held as a 132-bit integer whose bit k is block bit k, and a frame as a list of
396 byte values. Bit streams are lists of 0 and 1, first bit in time first.
"""

from . import rs

BLOCK_BITS = 132
HEADER_BITS = 4
PAYLOAD_BITS = 128
BLOCKS_PER_FRAME = 24
FRAME_BITS = BLOCK_BITS * BLOCKS_PER_FRAME
FRAME_BYTES = FRAME_BITS // 8
PARITY_START = 2 * rs.DATA_LENGTH
WORD_BITS = 20
FRAMES_PER_CB = 16

DATA_HEADER = 0b1100
CONTROL_HEADER = 0b0011
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1
FS_PAYLOAD = 0x0F1E2D3C4B5A69788796A5B4C3D2E1F0
CB_PAYLOAD = FS_PAYLOAD ^ PAYLOAD_MASK


def make_block(header, payload):
    return (header & 0xF) | ((payload & PAYLOAD_MASK) << HEADER_BITS)


def block_header(block):
    return block & 0xF


def block_payload(block):
    return block >> HEADER_BITS


def is_valid_header(header):
    return header in (DATA_HEADER, CONTROL_HEADER)


FS_BLOCK = make_block(CONTROL_HEADER, FS_PAYLOAD)
CB_BLOCK = make_block(CONTROL_HEADER, CB_PAYLOAD)
IDLE_BLOCK = 0


def fs_distance(block):
    """Payload bits in which a block differs from the FS code."""
    return bin(block_payload(block) ^ FS_PAYLOAD).count("1")


# frames

def blocks_to_frame(blocks):
    if len(blocks) != BLOCKS_PER_FRAME:
        raise ValueError("a frame has %d blocks" % BLOCKS_PER_FRAME)
    value = 0
    for index, block in enumerate(blocks):
        value |= block << (BLOCK_BITS * index)
    return [(value >> (8 * index)) & 0xFF for index in range(FRAME_BYTES)]


def frame_to_blocks(frame):
    value = frame_to_int(frame)
    mask = (1 << BLOCK_BITS) - 1
    return [(value >> (BLOCK_BITS * index)) & mask for index in range(BLOCKS_PER_FRAME)]


def frame_to_int(frame):
    value = 0
    for index, byte in enumerate(frame):
        value |= byte << (8 * index)
    return value


def int_to_frame(value):
    return [(value >> (8 * index)) & 0xFF for index in range(FRAME_BYTES)]


def data_frame(payloads):
    """Encoded frame from 23 data payloads. Bits 64 to 127 of the last payload are replaced by parity."""
    if len(payloads) != BLOCKS_PER_FRAME - 1:
        raise ValueError("a frame carries %d data blocks" % (BLOCKS_PER_FRAME - 1))
    blocks = [FS_BLOCK] + [make_block(DATA_HEADER, payload) for payload in payloads]
    return rs.encode_frame(blocks_to_frame(blocks))


# bit streams and words

def block_to_bits(block):
    return [(block >> index) & 1 for index in range(BLOCK_BITS)]


def bits_to_block(bits):
    value = 0
    for index, bit in enumerate(bits[:BLOCK_BITS]):
        value |= bit << index
    return value


def blocks_to_bits(blocks):
    bits = []
    for block in blocks:
        bits.extend(block_to_bits(block))
    return bits


def bits_to_words(bits):
    """20-bit words, bit 0 first in time. A short last word is dropped."""
    words = []
    for start in range(0, len(bits) - WORD_BITS + 1, WORD_BITS):
        word = 0
        for index in range(WORD_BITS):
            word |= bits[start + index] << index
        words.append(word)
    return words


def words_to_bits(words):
    bits = []
    for word in words:
        bits.extend((word >> index) & 1 for index in range(WORD_BITS))
    return bits


def block_start_events(word_count, first_block_bit=0):
    """Per word, None or the event_block_offset of the block that starts in it.

    first_block_bit is the stream bit at which the first block starts.
    """
    events = [None] * word_count
    start = first_block_bit
    while start < word_count * WORD_BITS:
        events[start // WORD_BITS] = (start % WORD_BITS) // 4
        start += BLOCK_BITS
    return events


def stream_blocks(frames, cb_every=FRAMES_PER_CB):
    """Blocks of a stream of frames with one CB after every cb_every-th frame."""
    blocks = []
    for count, frame in enumerate(frames, start=1):
        blocks.extend(frame_to_blocks(frame))
        if cb_every and count % cb_every == 0:
            blocks.append(CB_BLOCK)
    return blocks
