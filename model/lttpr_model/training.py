"""PRBS-31 training pattern, its framed stream and the self-synchronizing checker."""

from . import framing

PRBS_LENGTH = 31
PRBS_TAP = 28
HISTORY_MASK = (1 << PRBS_LENGTH) - 1


def prbs_extend(history, count):
    """The count bits that follow history (31 bits, bit 0 the oldest), as an integer with bit 0 first.

    Works 28 bits at a time, since b[n] depends on nothing newer than b[n - 28].
    """
    sequence = history & HISTORY_MASK
    length = PRBS_LENGTH
    while length < PRBS_LENGTH + count:
        step = min(PRBS_TAP, PRBS_LENGTH + count - length)
        fresh = (sequence >> (length - PRBS_TAP)) ^ (sequence >> (length - PRBS_LENGTH))
        sequence |= (fresh & ((1 << step) - 1)) << length
        length += step
    return sequence >> PRBS_LENGTH


def last_history(payload):
    return payload >> (framing.PAYLOAD_BITS - PRBS_LENGTH)


class Generator:
    """Framed training stream: FS, 23 PRBS data blocks, and a CB after every 16th frame."""

    def __init__(self):
        # the generator state is the 31 bits ahead of the first payload bit
        self.history = HISTORY_MASK
        self.frames_sent = 0

    def data_payload(self):
        payload = prbs_extend(self.history, framing.PAYLOAD_BITS)
        self.history = last_history(payload)
        return payload

    def frame(self):
        blocks = [framing.FS_BLOCK]
        for _ in range(framing.BLOCKS_PER_FRAME - 1):
            blocks.append(framing.make_block(framing.DATA_HEADER, self.data_payload()))
        self.frames_sent += 1
        if self.frames_sent % framing.FRAMES_PER_CB == 0:
            blocks.append(framing.CB_BLOCK)
        return blocks

    def blocks(self, frame_count):
        blocks = []
        for _ in range(frame_count):
            blocks.extend(self.frame())
        return blocks


class Checker:
    """Counts one pattern error per data block that its predecessor does not predict."""

    def __init__(self):
        self.history = None
        self.errors = 0

    def restart(self):
        """Lock, or a disable: the next data block only primes the checker."""
        self.history = None

    def check(self, block):
        """None for a block that is not checked, else True when it matched."""
        if framing.block_header(block) != framing.DATA_HEADER:
            return None
        payload = framing.block_payload(block)
        outcome = None
        if self.history is not None:
            outcome = prbs_extend(self.history, framing.PAYLOAD_BITS) == payload
            if not outcome:
                self.errors += 1
        self.history = last_history(payload)
        return outcome
