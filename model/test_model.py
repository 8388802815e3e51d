"""Tests of the reference decoder and the stream writer."""

import math
import random

import numpy as np
import pytest

import vdec_encoder as encoder
import vdec_model as model

FLAT = [4] * 64


def bits_to_bytes(bits):
    bits = bits.replace(" ", "")
    bits += "0" * (-len(bits) % 8)
    return int(bits, 2).to_bytes(len(bits) // 8, "big") if bits else b""


def random_component(rng, blocks, density, large):
    coefs = [[0] * 64 for _ in range(blocks)]
    for block in coefs:
        for index in range(64):
            if rng.random() < density:
                if rng.random() < large:
                    block[index] = rng.randint(-32768, 32767)
                else:
                    block[index] = rng.choice([-1, 1]) * rng.randint(1, 40)
    return coefs


def component_with(blocks, entries):
    coefs = [[0] * 64 for _ in range(blocks)]
    for block, index, value in entries:
        coefs[block][index] = value
    return coefs


# Tables

def test_basis_follows_its_formula():
    for k in range(8):
        weight = 1 / math.sqrt(2) if k == 0 else 1
        row = [round(8192 * weight / 2 * math.cos((2 * n + 1) * k * math.pi / 16))
               for n in range(8)]
        assert row == model.IDCT_BASIS[k]


def test_scan_tables_are_permutations():
    assert sorted(model.SCAN_PROGRESSIVE) == list(range(64))
    assert sorted(model.SCAN_INTERLACED) == list(range(64))


def test_scale_from_qindex():
    assert [model.scale_from_qindex(q) for q in (0, 1, 128, 129, 224, 255)] == \
        [1, 1, 128, 132, 512, 512]


# Entropy code

@pytest.mark.parametrize("level_rule", [False, True])
def test_round_trip_random_blocks(level_rule):
    rng = random.Random(7 + level_rule)
    for _ in range(120):
        blocks = rng.choice([2, 4, 8, 16, 32])
        coefs = random_component(rng, blocks, rng.choice([0.02, 0.2, 0.9]),
                                 rng.choice([0.0, 0.1, 1.0]))
        data, ends = encoder.encode_component_ex(coefs, level_rule)
        trace = []
        decoded, reason, used = model.decode_component_ex(data, blocks,
                                                          level_rule, trace)
        assert decoded == coefs
        assert reason == model.END_OF_DATA
        assert trace == ends
        assert used == ends[-1]
        assert len(data) == (used + 7) // 8


def test_every_value_has_its_shortest_codeword():
    for book in model.CODEBOOKS.values():
        for value in range(600):
            bits, length = encoder.codeword(value, book)
            reader = model.BitReader(bits_to_bytes(format(bits, f"0{length}b")))
            assert reader.read_codeword(book) == value
            assert reader.position == length


def test_codeword_length_limit():
    # C04 at 15 leading zeros is 31 bits long, at 16 it would be 33
    c04 = model.CODEBOOKS["C04"]
    assert encoder.codeword(65534, c04)[1] == 31
    with pytest.raises(ValueError):
        encoder.codeword(65535, c04)
    reader = model.BitReader(bits_to_bytes("0" * 15 + "1" * 16 + "1"))
    assert reader.read_codeword(c04) == 65534
    reader = model.BitReader(bits_to_bytes("0" * 16 + "1" * 17))
    assert reader.read_codeword(c04) is None


def test_uncodable_values_raise():
    # after a zero DC code the C04 book cannot reach a step of 32768, and
    # every coefficient must fit in 16 bits
    with pytest.raises(ValueError):
        encoder.encode_component(component_with(3, [(0, 0, 0), (1, 0, 0), (2, 0, -32768)]))
    with pytest.raises(ValueError):
        encoder.encode_component(component_with(2, [(0, 1, 40000)]))


def test_hand_worked_codewords():
    # blocks 2: DC 3 and 3, then -5 at scan index 1 of block 1
    first_dc = "1" + "00110"   # DC0, value 6, Rice n 0 and r 6
    second_dc = "1" + "000"    # C70 from start value 5, value 0
    run = "010"                # C04 from start value 4, run 1 is exp-Golomb b 2
    level = "000100" + "1"     # C05 from start value 2, level 4 is b 4, then sign
    stream = first_dc + second_dc + run + level
    assert bits_to_bytes(stream) == bytes([0x9A, 0x10, 0x90])

    expected = component_with(2, [(0, 0, 3), (1, 0, 3), (1, 1, -5)])
    assert encoder.encode_component(expected) == bytes([0x9A, 0x10, 0x90])
    decoded, reason, used = model.decode_component_ex(bytes([0x9A, 0x10, 0x90]), 2)
    assert decoded == expected
    assert reason == model.END_OF_DATA
    assert used == 20
    assert model.to_raster(decoded[1], False)[1] == -5


def test_dc_sign_state():
    # odd codes flip the sign, code 0 clears it; codes 0, then 3 0 1 2 5 4 1
    # in C70 C4D C04 C28 C28 C70 C4D
    codes = ["100000", "1011", "100", "010", "0100", "0111", "1100", "101"]
    data = bits_to_bytes("".join(codes))
    expected = [0, -2, -2, -3, -4, -1, 1, 0]
    decoded = model.decode_component(data, 8)
    assert [block[0] for block in decoded] == expected
    assert encoder.encode_component(component_with(
        8, [(block, 0, dc) for block, dc in enumerate(expected)])) == data


def test_dc_and_level_wrap_at_16_bits():
    code = 2 * 40000
    bits, length = encoder.codeword(code, model.CODEBOOKS["DC0"])
    stream = format(bits, f"0{length}b") + "1000"
    decoded = model.decode_component(bits_to_bytes(stream), 2)
    assert decoded[0][0] == 40000 - 65536
    assert decoded[1][0] == 40000 - 65536

    # a plus sign on level 32767 gives magnitude 32768, kept as -32768
    bits, length = encoder.codeword(32767, model.CODEBOOKS["C05"])
    stream = "100000" + "1000" + "1" + format(bits, f"0{length}b") + "0"
    decoded = model.decode_component(bits_to_bytes(stream), 2)
    assert decoded[0][1] == -32768


# End of component

def test_trailing_zero_bits_end_the_component():
    rng = random.Random(11)
    coefs = random_component(rng, 8, 0.3, 0.0)
    data = encoder.encode_component(coefs)
    for extra in range(4):
        decoded, reason, _ = model.decode_component_ex(data + bytes(extra), 8)
        assert decoded == coefs
        assert reason == model.END_OF_DATA
    # from 32 zero bits on the run codeword itself is invalid
    decoded, reason, _ = model.decode_component_ex(data + bytes(4), 8)
    assert decoded == coefs
    assert reason == model.INVALID_CODEWORD


def test_trailing_bits_with_a_one_are_decoded():
    coefs = component_with(2, [(0, 0, 3), (1, 0, 3), (1, 1, -5)])
    data = encoder.encode_component(coefs)
    # padding 0b1110 reads as run 0 in C06, level 1 in C28 and a plus sign
    padded = data[:-1] + bytes([data[-1] | 0x0E])
    decoded, reason, _ = model.decode_component_ex(padded, 2)
    assert reason == model.END_OF_DATA
    assert decoded[0][2] == 2


def test_empty_component_is_all_zero():
    decoded, reason, used = model.decode_component_ex(b"", 16)
    assert decoded == [[0] * 64 for _ in range(16)]
    assert reason == model.INVALID_CODEWORD
    assert used == 0


def test_invalid_run_codeword_stops_without_writing():
    dc = "1" + "00110" + "1" + "000"
    stream = dc + "0" * 16 + "1" + "1" * 20
    decoded, reason, used = model.decode_component_ex(bits_to_bytes(stream), 2)
    assert reason == model.INVALID_CODEWORD
    assert used == len(dc)
    assert decoded == component_with(2, [(0, 0, 3), (1, 0, 3)])


def test_invalid_level_codeword_stops_without_writing():
    dc = "1" + "00110" + "1" + "000"
    # C05 allows 15 leading zeros (30 bits), 16 would need 32
    stream = dc + "010" + "0" * 16 + "1" * 20
    decoded, reason, _ = model.decode_component_ex(bits_to_bytes(stream), 2)
    assert reason == model.INVALID_CODEWORD
    assert decoded == component_with(2, [(0, 0, 3), (1, 0, 3)])


def test_position_overflow_drops_the_rest():
    coefs = component_with(2, [(1, 63, 9)])
    data = encoder.encode_component(coefs)
    # the one coefficient sits at the last position, so any run overflows
    stream = "".join(format(byte, "08b") for byte in data)
    _, _, used = model.decode_component_ex(data, 2)
    # run 3 in C4C passes position 127, and the bits after it are dropped
    tail = "111" + "0" * 8 + "1111"
    decoded, reason, _ = model.decode_component_ex(
        bits_to_bytes(stream[:used] + tail), 2)
    assert reason == model.POSITION_OVERFLOW
    assert decoded == coefs


# Dequantization and IDCT

def test_dequantization_saturates():
    raster = [0] * 64
    raster[0] = 1000
    raster[1] = -1000
    d = model.dequantize(raster, [255] * 64, 512)
    assert d[:3] == [32767, -32768, 0]
    assert model.dequantize([-3] + [0] * 63, [2] * 64, 5)[0] == -30
    assert model.dequantize([-1] + [0] * 63, [64] * 64, 512)[0] == -32768


def test_column_pass_saturates():
    d = [0] * 64
    for v in range(8):
        d[v * 8] = 32767 if model.IDCT_BASIS[v][0] > 0 else -32768
    exact = sum(model.IDCT_BASIS[v][0] * d[v * 8] for v in range(8))
    assert (exact + 4096) >> 13 > 32767
    g = model.column_pass(d)
    assert g[0] == 32767
    assert model.column_pass([-value for value in d])[0] == -32768


def test_row_pass_clips():
    high = [0] * 64
    high[0] = 32767
    assert model.row_pass(high)[:8] == [1023] * 8
    low = [0] * 64
    low[0] = -32768
    assert model.row_pass(low)[:8] == [0] * 8
    # a dequantized DC of 6400 is a flat block of 612
    d = [0] * 64
    d[0] = 6400
    assert model.idct_block(d) == [612] * 64


def test_synthetic_slice_reconstructs():
    rng = np.random.default_rng(5)
    source = encoder.SliceSource(rng, 1, False, 0.5, FLAT, FLAT)
    packet, _ = source.code(1)
    luma = model.decode_slice_blocks(packet, source.tuser, FLAT, FLAT)[0]
    inverse = np.linalg.inv(encoder.DCT)
    original = inverse @ (source.transformed[0].reshape(-1, 8, 8) / 8) @ inverse.T
    error = np.array(luma).reshape(-1, 8, 8) - np.clip(original + 512, 0, 1023)
    assert np.abs(error).max() <= 1.5


# Packets

def build(luma, cb, cr, qindex=4, header_size=6):
    return encoder.build_packet([luma, cb, cr], qindex, header_size)


def test_parse_regular_packet():
    packet = build(b"\x11" * 5, b"\x22" * 3, b"\x33" * 4, qindex=130, header_size=9)
    fields = model.parse_packet(packet, 0b110)
    assert fields["header_size"] == 9
    assert fields["scale"] == 136
    assert fields["mbs"] == 4
    assert fields["interlaced"] == 1
    assert fields["components"] == [b"\x11" * 5, b"\x22" * 3, b"\x33" * 4]


def test_small_header_size_reads_as_six():
    packet = bytearray(build(b"\x11", b"\x22", b"\x33"))
    packet[0] = 2 << 3 | 0x7
    assert model.parse_packet(bytes(packet), 0)["components"] == \
        [b"\x11", b"\x22", b"\x33"]


def test_short_packet_cuts_components():
    packet = build(b"\x11" * 20, b"\x22" * 20, b"\x33" * 20)
    fields = model.parse_packet(packet[:-50], 0)
    assert fields["components"] == [b"\x11" * 10, b"", b""]


def test_oversized_luma_swallows_the_packet():
    packet = bytearray(build(b"\x11" * 300, b"\x22" * 300, b"\x33" * 294))
    packet[2:4] = b"\xf0\x00"
    fields = model.parse_packet(bytes(packet), 3)
    assert len(packet) == 900
    assert fields["components"] == [bytes(packet[6:]), b"", b""]


def test_header_longer_than_packet():
    packet = bytes([31 << 3, 200, 0, 4, 0, 4]) + bytes(10)
    fields = model.parse_packet(packet, 0)
    assert fields["header_size"] == 31
    assert fields["components"] == [b"", b"", b""]
    assert fields["qindex"] == 200


def test_missing_header_bytes_read_zero():
    fields = model.parse_packet(bytes([7 << 3, 9]), 0)
    assert fields["qindex"] == 9
    assert fields["components"] == [b"", b"", b""]
    assert model.parse_packet(b"", 0)["scale"] == 1


def test_extra_bytes_go_to_cr():
    packet = build(b"\x11" * 2, b"\x22" * 2, b"\x33" * 2) + b"\x44" * 3
    assert model.parse_packet(packet, 0)["components"][2] == b"\x33\x33\x44\x44\x44"


@pytest.mark.parametrize("mbs_log2", [0, 3])
def test_damaged_packets_give_one_full_slice(mbs_log2):
    rng = np.random.default_rng(mbs_log2)
    packet, tuser = encoder.make_slice(rng, mbs_log2, False, 8, 1.0)
    expected = 256 << mbs_log2
    for damaged in (packet[:-16], packet[:3], b"",
                    packet[:2] + b"\xf0\x00" + packet[4:],
                    bytes([31 << 3]) + packet[1:20]):
        beats = model.decode_slice(damaged, tuser, FLAT, FLAT)
        assert len(beats) == expected
        assert [last for _, last in beats] == [0] * (expected - 1) + [1]
    assert model.decode_slice(b"", tuser, FLAT, FLAT)[0] == (512 | 512 << 10, 0)


def test_beat_order():
    coefs_y = component_with(4, [(block, 0, 64 * (block + 1)) for block in range(4)])
    coefs_c = component_with(2, [(0, 0, 128), (1, 0, -128)])
    packet = build(encoder.encode_component(coefs_y),
                   encoder.encode_component(coefs_c),
                   encoder.encode_component(coefs_c), qindex=1)
    beats = model.decode_slice(packet, 0, FLAT, FLAT)
    # a DC code c is a flat block of 512 + c / 16 here
    pixels = [(beat & 0x3FF, beat >> 10) for beat, _ in beats]
    assert pixels[0] == (516, 520) and pixels[63] == (516, 520)
    assert pixels[64] == (524, 528)
    assert pixels[128] == (520, 504) and pixels[192] == (520, 504)


# Stream and registers

def test_beats_from_packet():
    packet = bytes(range(1, 20))
    beats = model.beats_from_packet(packet)
    assert beats[0] == (0x0807060504030201, 0xFF, 0)
    assert beats[2] == (0x131211, 0b111, 1)
    assert model.beats_from_packet(bytes(16))[-1] == (0, 0xFF, 1)
    assert model.beats_from_packet(b"") == [(0, 0, 1)]


def test_qm_registers():
    words = model.qm_registers(list(range(64)))
    assert len(words) == 16
    assert words[0] == 0x03020100
    assert words[15] == 0x3F3E3D3C
    assert model.qm_registers([4] * 64) == [0x04040404] * 16


# Revision B

def test_level_rule_books():
    assert model.level_book(8, True) == model.E8 == (2, 4, 0)
    assert model.level_book(40, True) == model.E8
    assert model.level_book(7, True) == model.CODEBOOKS["C28"]
    assert model.level_book(8, False) == model.CODEBOOKS["C28"]
    assert model.level_book(9, False) == model.CODEBOOKS["C4C"]


def test_level_rule_only_behind_the_flag():
    coefs = component_with(2, [(0, 1, 12), (1, 1, -9), (0, 2, 30), (1, 2, 8)])
    data = encoder.encode_component(coefs, level_rule=True)
    assert model.decode_component(data, 2, level_rule=True) == coefs
    assert model.decode_component(data, 2) != coefs
    assert encoder.encode_component(coefs) != data
