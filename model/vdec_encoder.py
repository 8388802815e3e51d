"""Stream writer for vdec test slices, from synthetic pictures to packets."""

import math

import numpy as np

import vdec_model as model

SAMPLES_PER_MB = 512


# Codewords

def codeword(value, book):
    """Bits and length of `value` in codebook `book` (kr, ke, s)."""
    kr, ke, s = book
    if value < 0:
        raise ValueError(f"negative codeword value {value}")
    if value < (s + 1) << kr:
        return (1 << kr) | (value & ((1 << kr) - 1)), (value >> kr) + 1 + kr
    bits = value - ((s + 1) << kr) + (1 << ke)
    zeros = bits.bit_length() - ke + s
    length = ke - s + 2 * zeros
    if length > model.MAX_CODEWORD_BITS:
        raise ValueError(f"value {value} needs {length} bits in codebook {book}")
    return bits, length


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def write(self, bits, length):
        self.value = (self.value << length) | bits
        self.length += length

    def to_bytes(self):
        pad = -self.length % 8
        return (self.value << pad).to_bytes((self.length + pad) // 8, "big")


def dc_codeword(delta, sign, book):
    """DC code for a difference under the current sign state, or None."""
    if delta == 0:
        code = 0
    else:
        negative = int(delta < 0)
        code = 2 * abs(delta) - (negative != sign)
    try:
        return code, codeword(code, book)
    except ValueError:
        return None


def check_coefficient(value):
    if not -32768 <= value <= 32767:
        raise ValueError(f"coefficient {value} is outside 16 bits")


def encode_component_ex(coefs, level_rule=False):
    """Code one component given by scan index; returns (bytes, codeword ends).

    We keep the decoder's codebook state, so each value has exactly one
    codeword, and a value whose codeword would pass 31 bits raises
    ValueError. The ends are the bit positions after every codeword, as the
    decoder's trace gives them (a level and its sign bit count as one).
    """
    blocks = len(coefs)
    if blocks & (blocks - 1) or blocks == 0:
        raise ValueError(f"block count {blocks} is not a power of two")
    for block in coefs:
        for value in block:
            check_coefficient(value)
    writer = BitWriter()
    ends = []

    # DC
    dc = coefs[0][0]
    code = 2 * dc if dc >= 0 else -2 * dc - 1
    writer.write(*codeword(code, model.CODEBOOKS["DC0"]))
    ends.append(writer.length)
    code = model.DC_START
    sign = 0
    for block in range(1, blocks):
        wrapped = model.wrap16(coefs[block][0] - dc)
        alias = wrapped - 65536 if wrapped > 0 else wrapped + 65536
        book = model.dc_book(code)
        choices = [c for c in (dc_codeword(wrapped, sign, book),
                               dc_codeword(alias, sign, book)) if c]
        if not choices:
            raise ValueError(f"DC step {wrapped} of block {block} cannot be coded")
        code, (bits, length) = min(choices, key=lambda c: (c[1][1], c[0]))
        writer.write(bits, length)
        ends.append(writer.length)
        if code == 0:
            sign = 0
        elif code & 1:
            sign ^= 1
        dc = coefs[block][0]

    # AC
    position = blocks - 1
    run_previous = model.RUN_START
    magnitude = model.LEVEL_START
    for index in range(1, 64):
        for block in range(blocks):
            value = coefs[block][index]
            if value == 0:
                continue
            target = index * blocks + block
            run = target - position - 1
            writer.write(*codeword(run, model.run_book(run_previous)))
            ends.append(writer.length)
            level = abs(value) - 1
            bits, length = codeword(level, model.level_book(magnitude, level_rule))
            writer.write((bits << 1) | int(value < 0), length + 1)
            ends.append(writer.length)
            position = target
            run_previous = run
            magnitude = level + 1

    return writer.to_bytes(), ends


def encode_component(coefs, level_rule=False):
    return encode_component_ex(coefs, level_rule)[0]


def build_packet(components, qindex, header_size=6):
    """Slice packet from three component byte strings."""
    if not 6 <= header_size <= 31:
        raise ValueError(f"header size {header_size} is outside 6 to 31")
    luma_size = len(components[0])
    cb_size = len(components[1])
    if luma_size > 0xFFFF or cb_size > 0xFFFF:
        raise ValueError("component size does not fit in 16 bits")
    header = bytes([header_size << 3, qindex & 0xFF,
                    luma_size >> 8, luma_size & 0xFF,
                    cb_size >> 8, cb_size & 0xFF])
    header += bytes(header_size - 6)
    return header + b"".join(bytes(c) for c in components)


# Forward transform and quantizer

def _dct_matrix():
    matrix = np.zeros((8, 8))
    for k in range(8):
        weight = math.sqrt(0.5) if k == 0 else 1.0
        for n in range(8):
            matrix[k, n] = weight / 2 * math.cos((2 * n + 1) * k * math.pi / 16)
    return matrix


DCT = _dct_matrix()


def forward_dct(blocks):
    """Dequantized-domain coefficients (eight times the DCT) of sample blocks.

    blocks has shape (count, 8, 8) with samples 0 to 1023. The result has
    shape (count, 64) in raster order, row being the vertical frequency.
    """
    centred = np.asarray(blocks, dtype=float) - 512.0
    return (8.0 * DCT @ centred @ DCT.T).reshape(-1, 64)


def quantize(dequantized, matrix, scale, interlaced):
    """Coefficients by scan index, rounded to nearest, for each block."""
    step = np.asarray(matrix, dtype=float) * scale
    raster = np.clip(np.rint(dequantized / step), -32768, 32767).astype(int)
    table = model.SCAN_INTERLACED if interlaced else model.SCAN_PROGRESSIVE
    return raster[:, table].tolist()


# Synthetic pictures

def synthetic_area(rng, height, width, detail, amplitude=1.0):
    """Smooth gradient with edges, texture and noise whose size follows detail."""
    y, x = np.mgrid[0:height, 0:width].astype(float)
    level = 512 + amplitude * rng.uniform(-200, 200)
    slope = amplitude * rng.uniform(-3, 3, size=2)
    area = level + slope[0] * y + slope[1] * x

    for _ in range(rng.integers(1, 4)):
        angle = rng.uniform(0, math.pi)
        offset = rng.uniform(0, width)
        side = (x * math.cos(angle) + y * math.sin(angle)) > offset
        area += side * amplitude * detail * rng.uniform(-160, 160)

    period = rng.uniform(2.5, 8.0, size=2)
    phase = rng.uniform(0, 2 * math.pi, size=2)
    area += amplitude * detail * 40 * np.sin(2 * math.pi * x / period[0] + phase[0]) \
        * np.sin(2 * math.pi * y / period[1] + phase[1])
    area += rng.normal(0, amplitude * detail * 24, size=area.shape)
    return np.clip(np.rint(area), 0, 1023)


def luma_blocks(area, mbs):
    """Blocks 4m to 4m+3 are the TL, TR, BL and BR blocks of macroblock m."""
    blocks = []
    for mb in range(mbs):
        for row, column in ((0, 0), (0, 8), (8, 0), (8, 8)):
            left = 16 * mb + column
            blocks.append(area[row:row + 8, left:left + 8])
    return np.array(blocks)


def chroma_blocks(area, mbs):
    """Blocks 2m and 2m+1 are the upper and lower halves of an 8x16 area."""
    blocks = []
    for mb in range(mbs):
        for row in (0, 8):
            blocks.append(area[row:row + 8, 8 * mb:8 * mb + 8])
    return np.array(blocks)


class SliceSource:
    """Transformed picture area of one slice, ready to code at any qindex."""

    def __init__(self, rng, mbs_log2, interlaced, detail, luma_qm, chroma_qm,
                 chroma_detail=0.7):
        mbs = 1 << mbs_log2
        self.tuser = mbs_log2 | (int(interlaced) << 2)
        self.interlaced = interlaced
        self.samples = SAMPLES_PER_MB * mbs
        self.matrices = [luma_qm, chroma_qm, chroma_qm]
        luma = synthetic_area(rng, 16, 16 * mbs, detail)
        self.transformed = [forward_dct(luma_blocks(luma, mbs))]
        for _ in range(2):
            chroma = synthetic_area(rng, 16, 8 * mbs, detail * chroma_detail, 0.5)
            self.transformed.append(forward_dct(chroma_blocks(chroma, mbs)))

    def code(self, qindex, level_rule=False):
        """(packet, codeword ends of Y, Cb and Cr) at one quantizer index."""
        scale = model.scale_from_qindex(qindex)
        components = []
        ends = []
        for dequantized, matrix in zip(self.transformed, self.matrices):
            coefs = quantize(dequantized, matrix, scale, self.interlaced)
            data, component_ends = encode_component_ex(coefs, level_rule)
            components.append(data)
            ends.append(component_ends)
        return build_packet(components, qindex), ends

    def rate(self, packet):
        return 8 * len(packet) / self.samples


def default_matrix(matrix):
    return [4] * 64 if matrix is None else list(matrix)


def make_slice(rng, mbs_log2, interlaced, qindex, detail, luma_qm=None,
               chroma_qm=None):
    """(packet, tuser) of a synthetic slice; rng is a numpy Generator."""
    source = SliceSource(rng, mbs_log2, interlaced, detail,
                         default_matrix(luma_qm), default_matrix(chroma_qm))
    packet, _ = source.code(qindex)
    return packet, source.tuser


def code_at_rate(source, bits_per_sample):
    """Quantizer index whose coded size lies closest to the target rate.

    The size falls with qindex, so we bisect and then take the nearer of the
    two neighbours.
    """
    low, high = 1, 224
    while high - low > 1:
        middle = (low + high) // 2
        packet, _ = source.code(middle)
        if source.rate(packet) > bits_per_sample:
            low = middle
        else:
            high = middle
    coded = [source.code(q) for q in (low, high)]
    return min(coded, key=lambda c: abs(source.rate(c[0]) - bits_per_sample))


def make_slice_at_rate(rng, mbs_log2, interlaced, bits_per_sample, luma_qm=None,
                       chroma_qm=None, detail=None, with_codewords=False):
    """Slice coded near `bits_per_sample`, with detail following the rate."""
    if detail is None:
        detail = min(1.0, 0.12 + 0.3 * bits_per_sample)
    source = SliceSource(rng, mbs_log2, interlaced, detail,
                         default_matrix(luma_qm), default_matrix(chroma_qm))
    packet, ends = code_at_rate(source, bits_per_sample)
    if with_codewords:
        return packet, source.tuser, ends
    return packet, source.tuser


# Sustained workload

DETAILED_RATE = 3.0
FLAT_RATE = 1.1
DETAILED_RUN = 4
DETAILED_PERIOD = 10


def make_workload(rng, slices, mbs_log2=3, interlaced=False, luma_qm=None,
                  chroma_qm=None, with_codewords=False, report=True):
    """Frame-like mix of slices: four detailed slices in every ten.

    Returns a list of (packet, tuser), or (packet, tuser, codeword ends) with
    with_codewords. The detailed slices sit near 3.0 bits per sample and the
    flat ones near 1.1, so the mix averages about 1.86.
    """
    workload = []
    for index in range(slices):
        detailed = index % DETAILED_PERIOD < DETAILED_RUN
        rate = DETAILED_RATE if detailed else FLAT_RATE
        workload.append(make_slice_at_rate(rng, mbs_log2, interlaced, rate,
                                           luma_qm, chroma_qm,
                                           with_codewords=True))
    if report:
        print(workload_statistics(workload))
    if with_codewords:
        return workload
    return [(packet, tuser) for packet, tuser, _ in workload]


def workload_statistics(workload):
    """Summary line of a traced workload (packet, tuser, codeword ends)."""
    bits = sum(8 * len(packet) for packet, _, _ in workload)
    samples = sum(SAMPLES_PER_MB << (tuser & 3) for _, tuser, _ in workload)
    luma = sum(len(ends[0]) for _, _, ends in workload)
    total = sum(len(e) for _, _, ends in workload for e in ends)
    return (f"slices {len(workload)}  bits per sample {bits / samples:.3f}  "
            f"codewords per sample {total / samples:.3f}  "
            f"luma codeword share {luma / total:.3f}")


if __name__ == "__main__":
    make_workload(np.random.default_rng(1), 100)
