"""Frame synchronous scrambler of ITU-T G.709, clause 11.2 (1 + x + x^3 + x^12 + x^16)."""

FRAME_BYTES = 16320
FAS_BYTES = 6


def keystream_bits(count):
    """Bits a_0, a_1, ...: sixteen ones, then a_n = a_(n-1) ^ a_(n-3) ^ a_(n-12) ^ a_(n-16)."""
    bits = [1] * 16
    for n in range(16, count):
        bits.append(bits[n - 1] ^ bits[n - 3] ^ bits[n - 12] ^ bits[n - 16])
    return bits[:count]


def keystream_bytes(count):
    """Bytes built from the bit sequence, first bit into bit 7."""
    bits = keystream_bits(8 * count)
    result = bytearray(count)
    for index in range(count):
        byte = 0
        for bit in bits[8 * index:8 * index + 8]:
            byte = (byte << 1) | bit
        result[index] = byte
    return bytes(result)


# key by frame byte, zero on the six FAS bytes
FRAME_KEY = bytes(FAS_BYTES) + keystream_bytes(FRAME_BYTES - FAS_BYTES)


def scramble(frame):
    """XOR the key into a whole frame (the same operation descrambles)."""
    if len(frame) != FRAME_BYTES:
        raise ValueError("a frame holds 16320 bytes")
    return bytes(a ^ b for a, b in zip(frame, FRAME_KEY))


def frame_key(byte_index):
    return FRAME_KEY[byte_index]
