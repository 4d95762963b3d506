# ============================================================================
# frame_tx.py : BBRX frame builder and spreader
# ============================================================================

import zlib

import numpy as np

SFD_PATTERN = 0x0F59
LEN_MIN = 32
LEN_MAX = 512


def crc32_frame(length, payload):
    return zlib.crc32(bytes([length & 0xFF, (length >> 8) & 0xFF]) + bytes(payload)) & 0xFFFFFFFF


def int_bits(value, count):
    return [(value >> i) & 1 for i in range(count)]


def frame_bits(payload, length=None, crc_flip_bit=None):
    """Bits under the code: length, payload, CRC, tail.

    length overrides the length field (payload length by default).
    crc_flip_bit inverts one payload bit after the CRC was computed.
    """
    if length is None:
        length = len(payload)
    crc = crc32_frame(length, payload)
    bits = int_bits(length, 16)
    for byte in payload:
        bits += int_bits(byte, 8)
    if crc_flip_bit is not None:
        bits[16 + crc_flip_bit] ^= 1
    bits += int_bits(crc, 32)
    bits += [0] * 6
    return bits


def parity(value):
    return bin(value).count("1") & 1


def conv_encode(bits):
    state = 0
    coded = []
    for b in bits:
        r = (b << 6) | state
        coded.append(parity(r & 0o171))
        coded.append(parity(r & 0o133))
        state = (b << 5) | (state >> 1)
    return coded


def frame_symbol_bits(payload, preamble=512, length=None, crc_flip_bit=None):
    sfd = [(SFD_PATTERN >> (15 - i)) & 1 for i in range(16)]
    coded = conv_encode(frame_bits(payload, length, crc_flip_bit))
    return [0] * preamble + sfd + coded


def spread(symbol_bits, sf, code):
    """Complex chips of a frame: spreading and the pi/2 rotation."""
    chip_sign = np.array([1 - 2 * ((code >> i) & 1) for i in range(sf)], dtype=np.float64)
    symbols = 1.0 - 2.0 * np.asarray(symbol_bits, dtype=np.float64)
    chips = (symbols[:, None] * chip_sign[None, :]).reshape(-1)
    rotation = np.array([1, 1j, -1, -1j])[np.arange(chips.size) % 4]
    return chips * rotation
