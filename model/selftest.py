#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# selftest.py
# Unit tests of the reference model
# ------------------------------------------------------------------------------
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import plrx_codes as codes
import plrx_formats as formats
import plrx_modem as modem

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.environ.get("PLRX_CASES", os.path.join(REPOSITORY, "tests", "cases"))


# ------------------------------------------------------------------------------
# Reed-Solomon
# ------------------------------------------------------------------------------
def test_rs_generator_roots():
    assert len(codes.RS_GENERATOR) == 17
    for root in range(16):
        value = 0
        for coefficient in codes.RS_GENERATOR:
            value = codes.gf_mul(value, codes.EXP[root]) ^ coefficient
        assert value == 0


def test_rs_corrects_up_to_eight():
    rng = random.Random(5)
    for errors in range(9):
        data = [rng.randrange(256) for _ in range(codes.RS_K)]
        codeword = codes.rs_encode(data)
        assert codeword[:codes.RS_K] == data
        assert not any(codes.rs_syndromes(codeword))
        received = list(codeword)
        for position in rng.sample(range(codes.RS_N), errors):
            received[position] ^= rng.randrange(1, 256)
        corrected, count, uncorrectable = codes.rs_decode(received)
        assert not uncorrectable
        assert count == errors
        assert corrected == codeword


def test_rs_reports_nine_check_bytes_uncorrectable():
    # deliberately bad input: nine flipped check bytes exceed t = 8
    data = list(range(codes.RS_K))
    received = codes.rs_encode(data)
    for position in range(codes.RS_K, codes.RS_K + 9):
        received[position] ^= 0xFF
    corrected, count, uncorrectable = codes.rs_decode(received)
    assert uncorrectable
    assert count == 0
    assert corrected == received


# ------------------------------------------------------------------------------
# Convolutional code and Viterbi decoder
# ------------------------------------------------------------------------------
def test_conv_impulse_response():
    coded = codes.conv_encode([1, 0, 0, 0, 0, 0, 0])
    assert coded[0::2] == [1, 1, 1, 1, 0, 0, 1]
    assert coded[1::2] == [1, 0, 1, 1, 0, 1, 1]


def test_viterbi_clean_and_noisy():
    rng = random.Random(9)
    bits = [rng.randrange(2) for _ in range(codes.RS_N * 8)] + [0] * codes.TAIL_BITS
    coded = codes.conv_encode(bits)
    soft = [7 if bit == 0 else -7 for bit in coded]
    assert codes.viterbi_decode(soft).tolist() == bits
    for index in rng.sample(range(codes.CODED_BITS), 120):
        soft[index] = -soft[index] // 2
    assert codes.viterbi_decode(soft).tolist() == bits


def test_viterbi_zero_soft_prefers_zero_path():
    assert not codes.viterbi_decode([0] * codes.CODED_BITS).any()


# ------------------------------------------------------------------------------
# Interleaver, bank and PRBS9
# ------------------------------------------------------------------------------
def test_interleaver_permutation():
    positions = codes.ARRIVAL_OF_CODED
    assert sorted(positions.tolist()) == list(range(codes.CODED_BITS))
    assert codes.arrival_position(0) == 0
    assert codes.arrival_position(1) == 62
    assert codes.arrival_position(66) == 1
    assert codes.arrival_position(4091) == 4091
    for coded in range(codes.CODED_BITS):
        assert codes.coded_index(codes.arrival_position(coded)) == coded


def test_bank_placement():
    assert codes.bank_place(0) == (0, 0)
    assert codes.bank_place(17) == (1, 1)
    assert codes.bank_place(4091) == (255, 11)
    rng = random.Random(3)
    soft = [rng.randrange(-7, 8) for _ in range(codes.CODED_BITS)]
    image = codes.bank_image(soft)
    assert image[255] >> 48 == 0
    assert all(codes.bank_read(image, arrival) == soft[arrival] for arrival in range(codes.CODED_BITS))


def test_prbs9():
    bits = codes.prbs9(1022)
    assert "".join(str(bit) for bit in bits[:16]) == "0000011110111110"
    assert bits[:511] == bits[511:]
    assert sum(bits[:511]) == 256


# ------------------------------------------------------------------------------
# Constellations and demapper
# ------------------------------------------------------------------------------
def test_gray_8psk_neighbours_differ_in_one_bit():
    labels = {position: label for label, position in modem.GRAY_8PSK.items()}
    for position in range(8):
        difference = labels[position] ^ labels[(position + 1) % 8]
        assert bin(difference).count("1") == 1


def test_demapper_signs():
    for modulation, width in modem.BITS_PER_TONE.items():
        for value in range(1 << width):
            bits = [(value >> (width - 1 - index)) & 1 for index in range(width)]
            point = modem.map_bits(modulation, bits)
            soft = modem.soft_values(modulation, point, 16)
            assert [1 if level < 0 else 0 for level in soft] == bits
            assert all(abs(level) == 7 for level in soft)
            assert modem.soft_values(modulation, point, 0) == [0] * width


# ------------------------------------------------------------------------------
# Formats
# ------------------------------------------------------------------------------
def test_stream_packing():
    data = list(range(codes.RS_K))
    words = formats.stream_words(data, 2, False)
    assert len(words) == 60
    assert words[0][0] == 0x03020100
    assert words[59] == (0x00EEEDEC, 0b0111, 2, 1, 0)
    assert all(word[1] == 0xF and word[3] == 0 for word in words[:59])
    assert formats.stream_unpack(words) == data
    assert formats.stream_hex(words[59]) == 0x67_00EEEDEC


def test_channel_word():
    word = formats.channel_word(0xC5, -1, -65536)
    assert word == 0xC5_F0000_FFFFF
    assert formats.channel_fields(word) == (0xC5, -1, -65536)


# ------------------------------------------------------------------------------
# Generated cases
# ------------------------------------------------------------------------------
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def test_generated_drift_case_decodes_from_files():
    folder = os.path.join(CASES, "drift")
    assert os.path.isdir(folder), "tests/cases/drift is missing"
    params = read_hex(os.path.join(folder, "params_p0.hex"))
    enable, start_offset, prefix, blocks, words, stream_count, symbols = params[:7]
    assert enable == 1 and blocks == 1
    afe = read_hex(os.path.join(folder, "afe_p0.hex"))
    assert len(afe) == words
    channel = [formats.channel_fields(word) for word in read_hex(os.path.join(folder, "channel_p0.hex"))]
    stream = read_hex(os.path.join(folder, "stream_p0.hex"))
    assert len(stream) == stream_count == 60

    tones = modem.fft_symbols(modem.decimate(np.array(afe)), start_offset, symbols, prefix)
    tone_map = [fields[0] for fields in channel]
    w_initial = [modem.word_to_w(fields[1], fields[2]) for fields in channel]
    settings = {"kp_shift": params[7], "ki_shift": params[8], "lms_train_shift": params[9],
                "lms_data_shift": params[10]}
    soft, _, _ = modem.equalize(tones, tone_map, w_initial, settings)
    (data, count, uncorrectable), = modem.decode_blocks(soft, 1)
    expected = [(value, (value >> 32) & 0xF, (value >> 36) & 3, (value >> 38) & 1, value >> 39)
                for value in stream]
    assert not uncorrectable
    assert data == formats.stream_unpack(expected)


# ------------------------------------------------------------------------------
# Runner without pytest
# ------------------------------------------------------------------------------
def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
