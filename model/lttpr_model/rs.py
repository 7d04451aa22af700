"""GF(256) arithmetic and the RS(198,194) code with its two-error decoder."""

from dataclasses import dataclass, field

FIELD_POLYNOMIAL = 0x11D
CODE_LENGTH = 198
DATA_LENGTH = 194
PARITY_LENGTH = 4


def _field_tables():
    exponents = []
    logarithms = [0] * 256
    value = 1
    for power in range(255):
        exponents.append(value)
        logarithms[value] = power
        value <<= 1
        if value & 0x100:
            value ^= FIELD_POLYNOMIAL
    # doubled so that a sum of two logarithms needs no reduction
    return exponents * 2, logarithms


EXP, LOG = _field_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inverse(a):
    """Inverse of a, with the inverse of 0 taken as 0, as an x^254 inverter gives."""
    if a == 0:
        return 0
    return EXP[255 - LOG[a]]


def gf_div(a, b):
    return gf_mul(a, gf_inverse(b))


def alpha_power(exponent):
    return EXP[exponent % 255]


def _generator():
    coefficients = [1]
    for root in range(PARITY_LENGTH):
        factor = alpha_power(root)
        product = coefficients + [0]
        for index, coefficient in enumerate(coefficients):
            product[index + 1] ^= gf_mul(coefficient, factor)
        coefficients = product
    return coefficients


# highest degree first, so GENERATOR[0] is the x^4 coefficient
GENERATOR = _generator()


def encode(data):
    """Parity bytes for 194 data bytes, both in frame order (highest degree first)."""
    if len(data) != DATA_LENGTH:
        raise ValueError("expected %d data bytes" % DATA_LENGTH)
    remainder = [0] * PARITY_LENGTH
    for byte in data:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        for index in range(PARITY_LENGTH):
            remainder[index] ^= gf_mul(feedback, GENERATOR[index + 1])
    return remainder


def syndromes(codeword):
    values = []
    for root in range(PARITY_LENGTH):
        point = alpha_power(root)
        total = 0
        for byte in codeword:
            total = gf_mul(total, point) ^ byte
        values.append(total)
    return values


def position_of_index(index):
    """Power i of the coefficient held by codeword byte index (0 to 197)."""
    return CODE_LENGTH - 1 - index


@dataclass
class DecodeResult:
    sent: list
    syndromes: list
    branch: str
    degree: int
    locator: tuple
    roots: list = field(default_factory=list)
    changes: dict = field(default_factory=dict)
    failed: bool = False
    fail_reason: str = ""

    @property
    def corrected(self):
        """Symbols counted as corrected: the roots of a codeword that does not fail."""
        return 0 if self.failed else len(self.roots)


def decode(received):
    """Bounded-distance decode of one received codeword, exactly as specified."""
    if len(received) != CODE_LENGTH:
        raise ValueError("expected %d bytes" % CODE_LENGTH)
    received = list(received)
    s0, s1, s2, s3 = syndromes(received)
    syndrome_list = [s0, s1, s2, s3]

    # locator
    determinant = gf_mul(s1, s1) ^ gf_mul(s0, s2)
    if determinant != 0:
        l1 = gf_div(gf_mul(s0, s3) ^ gf_mul(s1, s2), determinant)
        l2 = gf_div(gf_mul(s1, s3) ^ gf_mul(s2, s2), determinant)
        degree = 1 if l2 == 0 else 2
        branch = "determinant"
    elif s0 != 0:
        l1 = gf_div(s1, s0)
        l2 = 0
        degree = 1
        branch = "single"
    elif s1 == 0 and s2 == 0 and s3 == 0:
        return DecodeResult(received, syndrome_list, "clean", 0, (0, 0))
    else:
        return DecodeResult(received, syndrome_list, "syndrome_fail", 0, (0, 0),
                            failed=True, fail_reason="syndrome")

    # chien search and forney values
    roots = []
    changes = {}
    corrected = list(received)
    for position in range(CODE_LENGTH):
        inverse_locator = alpha_power(-position)
        value = 1 ^ gf_mul(l1, inverse_locator) ^ gf_mul(l2, gf_mul(inverse_locator, inverse_locator))
        if value != 0:
            continue
        locator = alpha_power(position)
        evaluator = s0 ^ gf_mul(s1 ^ gf_mul(s0, l1), inverse_locator)
        magnitude = gf_div(gf_mul(locator, evaluator), l1)
        index = position_of_index(position)
        roots.append(position)
        changes[index] = magnitude
        corrected[index] ^= magnitude

    # parity check over the corrected bytes
    regenerated = encode(corrected[:DATA_LENGTH])
    if len(roots) != degree:
        failed, reason = True, "roots"
    elif regenerated != corrected[DATA_LENGTH:]:
        failed, reason = True, "parity"
    else:
        failed, reason = False, ""
    if failed:
        sent = corrected[:DATA_LENGTH] + received[DATA_LENGTH:]
    else:
        sent = corrected
    return DecodeResult(sent, syndrome_list, branch, degree, (l1, l2), roots, changes, failed, reason)


def split_frame(frame):
    return list(frame[0::2]), list(frame[1::2])


def join_frame(codeword0, codeword1):
    frame = []
    for even, odd in zip(codeword0, codeword1):
        frame.append(even)
        frame.append(odd)
    return frame


def encode_frame(frame):
    """Frame with its eight parity bytes (388 to 395) filled in from bytes 0 to 387."""
    frame = list(frame[:2 * DATA_LENGTH]) + [0] * (2 * PARITY_LENGTH)
    codeword0, codeword1 = split_frame(frame)
    codeword0[DATA_LENGTH:] = encode(codeword0[:DATA_LENGTH])
    codeword1[DATA_LENGTH:] = encode(codeword1[:DATA_LENGTH])
    return join_frame(codeword0, codeword1)


def decode_frame(frame, fec_enable=True):
    """Bytes sent for one received frame, and the two codewords' results."""
    if not fec_enable:
        return list(frame), []
    codeword0, codeword1 = split_frame(frame)
    results = [decode(codeword0), decode(codeword1)]
    return join_frame(results[0].sent, results[1].sent), results
