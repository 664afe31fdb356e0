"""Frame words of the grant and configuration buses, and their CRC-8."""

NOUTPUT = 16
NBEAT = 15
BEAT_BITS = 6
WORD_BITS = NBEAT * BEAT_BITS
BODY_BITS = 82
CRC_POLY = 0x07


def crc8(body):
    crc = 0
    for k in range(BODY_BITS):
        bit = (body >> k) & 1
        feedback = ((crc >> 7) & 1) ^ bit
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def pack_vector(entries):
    """Pack 16 entries, each None (idle) or an input number, into 80 bits."""
    vector = 0
    for output, entry in enumerate(entries):
        if entry is not None:
            vector |= ((entry & 0xF) | 0x10) << (5 * output)
    return vector


def unpack_vector(vector):
    entries = []
    for output in range(NOUTPUT):
        field = (vector >> (5 * output)) & 0x1F
        entries.append(field & 0xF if field & 0x10 else None)
    return entries


def body(entries, flag0, flag1):
    return pack_vector(entries) | (int(flag0) << 80) | (int(flag1) << 81)


def word(entries, flag0, flag1):
    value = body(entries, flag0, flag1)
    return value | (crc8(value) << BODY_BITS)


def beats(frame_word):
    mask = (1 << BEAT_BITS) - 1
    return [(frame_word >> (BEAT_BITS * k)) & mask for k in range(NBEAT)]


def from_beats(beat_list):
    value = 0
    for k, beat in enumerate(beat_list):
        value |= (beat & 0x3F) << (BEAT_BITS * k)
    return value


def crc_good(frame_word):
    value = frame_word & ((1 << BODY_BITS) - 1)
    return crc8(value) == (frame_word >> BODY_BITS) & 0xFF
