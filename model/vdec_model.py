"""Bit-exact reference decoder for vdec slice packets."""

SCAN_PROGRESSIVE = [
    0, 1, 8, 9, 2, 3, 10, 11, 16, 17, 24, 25, 18, 19, 26, 27,
    4, 5, 12, 20, 13, 6, 7, 14, 21, 28, 29, 22, 15, 23, 30, 31,
    32, 33, 40, 48, 41, 34, 35, 42, 49, 56, 57, 50, 43, 36, 37, 44,
    51, 58, 59, 52, 45, 38, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63,
]

SCAN_INTERLACED = [
    0, 8, 1, 9, 16, 24, 17, 25, 2, 10, 3, 11, 18, 26, 19, 27,
    32, 40, 33, 34, 41, 48, 56, 49, 42, 35, 43, 50, 57, 58, 51, 59,
    4, 12, 5, 6, 13, 20, 28, 21, 14, 7, 15, 22, 29, 36, 44, 37,
    30, 23, 31, 38, 45, 52, 60, 53, 46, 39, 47, 54, 61, 62, 55, 63,
]

IDCT_BASIS = [
    [2896, 2896, 2896, 2896, 2896, 2896, 2896, 2896],
    [4017, 3406, 2276, 799, -799, -2276, -3406, -4017],
    [3784, 1567, -1567, -3784, -3784, -1567, 1567, 3784],
    [3406, -799, -4017, -2276, 2276, 4017, 799, -3406],
    [2896, -2896, -2896, 2896, 2896, -2896, -2896, 2896],
    [2276, -4017, 799, 3406, -3406, -799, 4017, -2276],
    [1567, -3784, 3784, -1567, -1567, 3784, -3784, 1567],
    [799, -2276, 3406, -4017, 4017, -3406, 2276, -799],
]

# name: (kr, ke, s)
CODEBOOKS = {
    "DC0": (5, 6, 0),
    "C04": (0, 1, 0),
    "C05": (0, 1, 1),
    "C06": (0, 1, 2),
    "C0A": (0, 2, 2),
    "C28": (1, 2, 0),
    "C29": (1, 2, 1),
    "C4C": (2, 3, 0),
    "C4D": (2, 3, 1),
    "C70": (3, 4, 0),
    "E8": (2, 4, 0),
}
E8 = CODEBOOKS["E8"]

# codebook by previous value, index min(value, len - 1)
DC_BOOKS = [CODEBOOKS[name] for name in
            ("C04", "C28", "C28", "C4D", "C4D", "C70", "C70")]
RUN_BOOKS = [CODEBOOKS[name] for name in
             ("C06", "C06", "C05", "C05", "C04", "C29", "C29", "C29", "C29",
              "C28", "C28", "C28", "C28", "C28", "C28", "C4C")]
LEVEL_BOOKS = [CODEBOOKS[name] for name in
               ("C04", "C0A", "C05", "C06", "C04", "C28", "C28", "C28", "C28",
                "C4C")]

DC_START = 5
RUN_START = 4
LEVEL_START = 2

END_OF_DATA = "end_of_data"
INVALID_CODEWORD = "invalid_codeword"
POSITION_OVERFLOW = "position_overflow"

MAX_CODEWORD_BITS = 31


def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def sat16(value):
    return max(-32768, min(32767, value))


def dc_book(previous):
    return DC_BOOKS[min(previous, 6)]


def run_book(previous):
    return RUN_BOOKS[min(previous, 15)]


def level_book(previous, level_rule=False):
    if level_rule and previous >= 8:
        return E8
    return LEVEL_BOOKS[min(previous, 9)]


def scale_from_qindex(qindex):
    q = max(1, min(224, qindex))
    if q <= 128:
        return q
    return 4 * (q - 96)


# Packet parsing

def parse_packet(packet, tuser):
    """Split a packet into its header fields and three component byte strings."""
    packet = bytes(packet)

    def header_byte(index):
        return packet[index] if index < len(packet) else 0

    header_size = max(6, header_byte(0) >> 3)
    qindex = header_byte(1)
    luma_size = (header_byte(2) << 8) | header_byte(3)
    cb_size = (header_byte(4) << 8) | header_byte(5)

    luma_start = min(header_size, len(packet))
    cb_start = min(luma_start + luma_size, len(packet))
    cr_start = min(cb_start + cb_size, len(packet))
    components = [packet[luma_start:cb_start], packet[cb_start:cr_start],
                  packet[cr_start:]]

    return {
        "header_size": header_size,
        "qindex": qindex,
        "scale": scale_from_qindex(qindex),
        "mbs": 1 << (tuser & 3),
        "interlaced": (tuser >> 2) & 1,
        "components": components,
    }


def component_blocks(mbs):
    """Block counts of Y, Cb and Cr for a slice of `mbs` macroblocks."""
    return [4 * mbs, 2 * mbs, 2 * mbs]


# Entropy decoding

class BitReader:
    """MSB-first bit string of a component, zero beyond its last byte."""

    def __init__(self, data):
        self.data = bytes(data) + bytes(5)
        self.total = 8 * len(data)
        self.position = 0

    def peek32(self):
        byte = self.position >> 3
        if self.position >= self.total:
            return 0
        window = int.from_bytes(self.data[byte:byte + 5], "big")
        return (window >> (8 - (self.position & 7))) & 0xFFFFFFFF

    def remaining(self):
        return self.total - self.position

    def at_end(self):
        remaining = self.remaining()
        if remaining <= 0:
            return True
        return remaining < 32 and self.peek32() == 0

    def read_bit(self):
        bit = self.peek32() >> 31
        self.position += 1
        return bit

    def read_codeword(self, book):
        """Return the codeword's value, or None for an invalid codeword."""
        kr, ke, s = book
        window = self.peek32()
        if window == 0:
            return None
        zeros = 32 - window.bit_length()
        if zeros <= s:
            length = zeros + 1 + kr
            rest = (window >> (32 - length)) & ((1 << kr) - 1)
            self.position += length
            return (zeros << kr) + rest
        length = ke - s + 2 * zeros
        if length > MAX_CODEWORD_BITS:
            return None
        self.position += length
        return (window >> (32 - length)) - (1 << ke) + ((s + 1) << kr)


def decode_component_ex(data, blocks, level_rule=False, trace=None):
    """Decode one component.

    Returns (coefficients, reason, bits_used). coefficients holds `blocks`
    lists of 64 values indexed by scan index. reason is END_OF_DATA,
    INVALID_CODEWORD or POSITION_OVERFLOW. bits_used is the bit position
    after the last codeword read in full (an overflowing run counts, an
    invalid codeword does not). If `trace` is a list, the end position of
    every codeword (sign bits included with their level) is appended.
    """
    coefs = [[0] * 64 for _ in range(blocks)]
    reader = BitReader(data)

    def note():
        if trace is not None:
            trace.append(reader.position)

    # DC
    code = reader.read_codeword(CODEBOOKS["DC0"])
    if code is None:
        return coefs, INVALID_CODEWORD, reader.position
    note()
    dc = wrap16((code >> 1) ^ -(code & 1))
    coefs[0][0] = dc
    code = DC_START
    sign = 0
    for block in range(1, blocks):
        code = reader.read_codeword(dc_book(code))
        if code is None:
            return coefs, INVALID_CODEWORD, reader.position
        note()
        if code == 0:
            sign = 0
        elif code & 1:
            sign ^= 1
        step = (code + 1) >> 1
        dc = wrap16(dc - step if sign else dc + step)
        coefs[block][0] = dc

    # AC
    shift = blocks.bit_length() - 1
    limit = 64 * blocks
    position = blocks - 1
    run = RUN_START
    magnitude = LEVEL_START
    while True:
        if reader.at_end():
            return coefs, END_OF_DATA, reader.position
        run = reader.read_codeword(run_book(run))
        if run is None:
            return coefs, INVALID_CODEWORD, reader.position
        note()
        position += run + 1
        if position >= limit:
            return coefs, POSITION_OVERFLOW, reader.position
        level = reader.read_codeword(level_book(magnitude, level_rule))
        if level is None:
            return coefs, INVALID_CODEWORD, reader.position
        negative = reader.read_bit()
        note()
        magnitude = level + 1
        value = -magnitude if negative else magnitude
        coefs[position & (blocks - 1)][position >> shift] = wrap16(value)


def decode_component(data, blocks, level_rule=False):
    """Coefficients of one component, `blocks` lists indexed by scan index."""
    return decode_component_ex(data, blocks, level_rule)[0]


def to_raster(coefs, interlaced):
    """Reorder one block's 64 coefficients from scan index to raster order."""
    table = SCAN_INTERLACED if interlaced else SCAN_PROGRESSIVE
    raster = [0] * 64
    for index, value in enumerate(coefs):
        raster[table[index]] = value
    return raster


# Dequantization and IDCT

def dequantize(raster_coefs, matrix, scale):
    return [sat16(c * w * scale) for c, w in zip(raster_coefs, matrix)]


def column_pass(d):
    g = [0] * 64
    for y in range(8):
        for u in range(8):
            total = 0
            for v in range(8):
                total += IDCT_BASIS[v][y] * d[v * 8 + u]
            g[y * 8 + u] = sat16((total + 4096) >> 13)
    return g


def row_pass(g):
    samples = [0] * 64
    for y in range(8):
        for x in range(8):
            total = 0
            for u in range(8):
                total += IDCT_BASIS[u][x] * g[y * 8 + u]
            samples[y * 8 + x] = max(0, min(1023, ((total + 32768) >> 16) + 512))
    return samples


def idct_block(d):
    """Samples 0 to 1023 in raster order from 64 dequantized coefficients."""
    return row_pass(column_pass(d))


# Slice decoding

def decode_slice_blocks(packet, tuser, luma_qm, chroma_qm, level_rule=False):
    """Decoded samples of a slice as three lists (Y, Cb, Cr) of raster blocks."""
    fields = parse_packet(packet, tuser)
    matrices = [luma_qm, chroma_qm, chroma_qm]
    result = []
    for data, blocks, matrix in zip(fields["components"],
                                    component_blocks(fields["mbs"]), matrices):
        samples = []
        for coefs in decode_component(data, blocks, level_rule):
            raster = to_raster(coefs, fields["interlaced"])
            samples.append(idct_block(dequantize(raster, matrix, fields["scale"])))
        result.append(samples)
    return result


def decode_slice(packet, tuser, luma_qm, chroma_qm, level_rule=False):
    """Pixel beats (pix_data, pix_last) of one slice packet in output order."""
    beats = []
    for samples in decode_slice_blocks(packet, tuser, luma_qm, chroma_qm,
                                       level_rule):
        for pair in range(0, len(samples), 2):
            low = samples[pair]
            high = samples[pair + 1]
            for index in range(64):
                beats.append([low[index] | (high[index] << 10), 0])
    beats[-1][1] = 1
    return [tuple(beat) for beat in beats]


# Stream and register functions

def beats_from_packet(packet):
    """AXI4-Stream beats (tdata, tkeep, tlast) carrying one packet."""
    packet = bytes(packet)
    beats = []
    for start in range(0, max(len(packet), 1), 8):
        chunk = packet[start:start + 8]
        last = start + 8 >= len(packet)
        keep = (1 << len(chunk)) - 1 if last else 0xFF
        beats.append((int.from_bytes(chunk, "little"), keep, int(last)))
    return beats


def qm_registers(matrix):
    """The 16 register words holding a 64-entry matrix, entry 4a+j in byte j."""
    words = []
    for address in range(16):
        word = 0
        for lane in range(4):
            word |= (matrix[4 * address + lane] & 0xFF) << (8 * lane)
        words.append(word)
    return words
