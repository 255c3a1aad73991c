import random
import subprocess
import sys
from pathlib import Path

import pytest

from model import aes128, gen_bench_vectors, gf64, ime_model
from model.ime_model import (ABORT, OKAY, PASS, POISON, SLVERR, TAG_FAIL, AxiBeat, Completion, Request,
                             decrypt_line, encrypt_line, legal_sequences, line_result, release_errors)

REPOSITORY = Path(__file__).resolve().parent.parent
MASK64 = (1 << 64) - 1


def random_line(generator):
    # Bit 1 set keeps the hash key away from 0 and 1, where single flips can cancel in the tag.
    return (generator.getrandbits(128), generator.getrandbits(64) | 2,
            generator.getrandbits(34), generator.randbytes(64))


# AES-128, FIPS 197 Advanced Encryption Standard

def test_aes_appendix_c1():
    assert aes128.encrypt(0x000102030405060708090A0B0C0D0E0F,
                          0x00112233445566778899AABBCCDDEEFF) == 0x69C4E0D86A7B0430D8CDB78070B4C55A


def test_aes_appendix_b():
    assert aes128.encrypt(0x2B7E151628AED2A6ABF7158809CF4F3C,
                          0x3243F6A8885A308D313198A2E0370734) == 0x3925841D02DC09FBDC118597196A0B32


def test_key_expansion_appendix_a1():
    round_keys = aes128.expand_key(0x2B7E151628AED2A6ABF7158809CF4F3C)
    assert len(round_keys) == 11
    assert round_keys[1] == 0xA0FAFE1788542CB123A339392A6C7605
    assert round_keys[10] == 0xD014F9A8C9EE2589E13F0CC8B6630CA6


def test_sbox_section_5_1_1():
    assert aes128.SBOX[0x00] == 0x63
    assert aes128.SBOX[0x53] == 0xED
    assert sorted(aes128.SBOX) == list(range(256))


# GF(2^64), "FPGA Implementation of Elliptic Curve Cryptography Engine for Personal
# Communication Systems", section 2.1.1, C(x) = A(x) B(x) mod P(x)

def multiply_by_definition(left, right):
    modulus = (1 << 64) + (1 << 4) + (1 << 3) + (1 << 1) + 1

    product = 0
    for bit in range(64):
        if (right >> bit) & 1:
            product ^= left << bit

    for degree in range(126, 63, -1):
        if (product >> degree) & 1:
            product ^= modulus << (degree - 64)
    return product


def test_gf_reduction_of_x64():
    assert gf64.multiply(1 << 63, 1 << 1) == 0b11011


def test_gf_products_by_hand():
    assert gf64.multiply(0b111, 0b11) == 0b1001
    assert gf64.multiply((1 << 63) | 1, 0b11) == 0x8000000000000018
    assert gf64.multiply(1 << 63, 1 << 63) == 0xC00000000000005A


def test_gf_identity_and_zero():
    generator = random.Random(1)
    for _ in range(50):
        value = generator.getrandbits(64)
        assert gf64.multiply(value, 1) == value
        assert gf64.multiply(1, value) == value
        assert gf64.multiply(value, 0) == 0


def test_gf_commutative_and_distributive():
    generator = random.Random(2)
    for _ in range(200):
        a, b, c = (generator.getrandbits(64) for _ in range(3))
        assert gf64.multiply(a, b) == gf64.multiply(b, a)
        assert gf64.multiply(a, b ^ c) == gf64.multiply(a, b) ^ gf64.multiply(a, c)


def test_gf_against_definition():
    generator = random.Random(3)
    for _ in range(300):
        a, b = generator.getrandbits(64), generator.getrandbits(64)
        assert gf64.multiply(a, b) == multiply_by_definition(a, b)


def test_gf_rejects_wide_operand():
    with pytest.raises(ValueError):
        gf64.multiply(1 << 64, 1)


def test_hash_multiplies_last_word():
    hash_key = 0x0123456789ABCDEF
    assert gf64.line_hash([0] * 7 + [1], hash_key) == hash_key

    power = 1
    for _ in range(8):
        power = gf64.multiply(power, hash_key)
    assert gf64.line_hash([1] + [0] * 7, hash_key) == power


# LINE FORMAT AND CRYPTOGRAPHY

def test_counter_block_layout():
    assert ime_model.counter_block((1 << 34) - 1, 4) == 0xFFFFFFFF_C0000000_00000000_00000004
    assert ime_model.counter_block(1, 0) == 1 << 94
    with pytest.raises(ValueError):
        ime_model.counter_block(1 << 34, 0)


def test_beats_carry_ciphertext_bytes_in_order():
    generator = random.Random(4)
    key, hash_key, address, plaintext = random_line(generator)
    beats, tag = encrypt_line(key, hash_key, address, plaintext)

    blocks = ime_model.keystream(key, address)
    cipher = b"".join((int.from_bytes(plaintext[16 * b:16 * b + 16], "little") ^ blocks[b]).to_bytes(16, "little")
                      for b in range(4))
    assert [beat.dq for beat in beats[:16]] == [int.from_bytes(cipher[4 * k:4 * k + 4], "little") for k in range(16)]
    assert beats[16].dq | beats[17].dq << 32 == tag
    assert [beat.sb for beat in beats] == [0x3] + [0x1] * 15 + [0x5, 0x5]


def test_tag_is_hash_xor_mask():
    key, hash_key, address = 0x2B7E151628AED2A6ABF7158809CF4F3C, 0, 0x123456789
    beats, tag = encrypt_line(key, hash_key, address, bytes(range(64)))
    assert tag == ime_model.keystream(key, address)[4] & MASK64


def test_round_trip():
    generator = random.Random(5)
    for _ in range(20):
        key, hash_key, address, plaintext = random_line(generator)
        beats, _ = encrypt_line(key, hash_key, address, plaintext)
        data, response = decrypt_line(key, hash_key, address, beats)
        assert response == OKAY
        assert data == ime_model.axi_data(plaintext)


def test_wrong_key_or_address_fails():
    generator = random.Random(6)
    key, hash_key, address, plaintext = random_line(generator)
    beats, _ = encrypt_line(key, hash_key, address, plaintext)
    assert decrypt_line(key ^ 1, hash_key, address, beats) == ([0] * 4, SLVERR)
    assert decrypt_line(key, hash_key, address ^ 1, beats) == ([0] * 4, SLVERR)
    assert decrypt_line(key, hash_key ^ 4, address, beats) == ([0] * 4, SLVERR)


def test_flip_c7_and_tag_bit0_fails():
    generator = random.Random(7)
    key, hash_key, address, plaintext = random_line(generator)
    beats, _ = encrypt_line(key, hash_key, address, plaintext)

    beats[14] = beats[14]._replace(dq=beats[14].dq ^ 1)
    beats[16] = beats[16]._replace(dq=beats[16].dq ^ 1)
    assert line_result(key, hash_key, address, beats) == (TAG_FAIL, [0] * 4)
    assert decrypt_line(key, hash_key, address, beats) == ([0] * 4, SLVERR)


def test_flip_c7_bit0_moves_tag_by_hash_key():
    generator = random.Random(8)
    key, hash_key, address, plaintext = random_line(generator)
    beats, tag = encrypt_line(key, hash_key, address, plaintext)

    forged_tag = tag ^ hash_key
    beats[14] = beats[14]._replace(dq=beats[14].dq ^ 1)
    beats[16] = beats[16]._replace(dq=forged_tag & 0xFFFFFFFF)
    beats[17] = beats[17]._replace(dq=forged_tag >> 32)
    data, response = decrypt_line(key, hash_key, address, beats)
    assert response == OKAY
    assert data[3] == ime_model.axi_data(plaintext)[3] ^ 1 << 64


def test_every_single_bit_flip_fails():
    generator = random.Random(9)
    key, hash_key, address, plaintext = random_line(generator)
    beats, _ = encrypt_line(key, hash_key, address, plaintext)
    for number in range(18):
        for bit in range(32):
            corrupted = list(beats)
            corrupted[number] = beats[number]._replace(dq=beats[number].dq ^ 1 << bit)
            assert line_result(key, hash_key, address, corrupted)[0] == TAG_FAIL


def test_poisoned_line_gives_slverr_with_zeros():
    generator = random.Random(10)
    key, hash_key, address, plaintext = random_line(generator)
    for poison_beat in (0, 9, 17):
        beats, _ = encrypt_line(key, hash_key, address, plaintext, poison_beat=poison_beat)
        assert line_result(key, hash_key, address, beats) == (POISON, [0] * 4)
        assert decrypt_line(key, hash_key, address, beats) == ([0] * 4, SLVERR)


def test_invalid_slot_aborts():
    generator = random.Random(11)
    key, hash_key, address, plaintext = random_line(generator)
    beats, _ = encrypt_line(key, hash_key, address, plaintext)
    assert line_result(key, hash_key, address, beats, slot_valid=False) == (ABORT, [0] * 4)


def test_malformed_side_band_rejected():
    generator = random.Random(12)
    key, hash_key, address, plaintext = random_line(generator)
    beats, _ = encrypt_line(key, hash_key, address, plaintext)
    for number, sideband in ((0, 0x1), (3, 0x3), (8, 0x5), (17, 0x1), (5, 0x0)):
        corrupted = list(beats)
        corrupted[number] = beats[number]._replace(sb=sideband)
        with pytest.raises(ValueError):
            line_result(key, hash_key, address, corrupted)
    with pytest.raises(ValueError):
        line_result(key, hash_key, address, beats[:17])


# RELEASE ORDER

def completion(time, code=PASS, seed=0):
    return Completion(time, code, [seed * 16 + beat + 1 for beat in range(4)])


def burst(identifier, data, response=OKAY):
    return [AxiBeat(data[beat], identifier, response, beat == 3) for beat in range(4)]


def test_same_id_in_acceptance_order():
    requests = [Request(5, 0), Request(5, 1)]
    completions = [completion(100, seed=1), completion(40, seed=2)]
    in_order = burst(5, completions[0].data) + burst(5, completions[1].data)
    assert release_errors(requests, completions, in_order) == []
    assert list(legal_sequences(requests, completions)) == [in_order]


def test_reordered_same_id_rejected():
    requests = [Request(5, 0), Request(5, 1)]
    completions = [completion(100, seed=1), completion(40, seed=2)]
    reordered = burst(5, completions[1].data) + burst(5, completions[0].data)
    assert release_errors(requests, completions, reordered) != []
    assert reordered not in list(legal_sequences(requests, completions))


def test_different_ids_in_any_order():
    requests = [Request(1, 0), Request(2, 1)]
    completions = [completion(100, seed=1), completion(40, seed=2)]
    first_second = burst(1, completions[0].data) + burst(2, completions[1].data)
    second_first = burst(2, completions[1].data) + burst(1, completions[0].data)
    assert release_errors(requests, completions, first_second) == []
    assert release_errors(requests, completions, second_first) == []
    assert sorted(legal_sequences(requests, completions)) == sorted([first_second, second_first])


def test_legal_sequence_count():
    requests = [Request(1, 0), Request(1, 1), Request(2, 2), Request(3, 0), Request(2, 3)]
    completions = [completion(10 * index + 10, seed=index) for index in range(5)]
    sequences = list(legal_sequences(requests, completions))
    assert len(sequences) == 30
    assert all(release_errors(requests, completions, sequence) == [] for sequence in sequences)


def test_interleaved_bursts_rejected():
    requests = [Request(1, 0), Request(2, 1)]
    completions = [completion(10, seed=1), completion(20, seed=2)]
    first, second = burst(1, completions[0].data), burst(2, completions[1].data)
    assert release_errors(requests, completions, first[:2] + second + first[2:]) != []


def test_failed_line_carries_zeros():
    requests = [Request(3, 0)]
    for code in (TAG_FAIL, POISON, ABORT):
        completions = [completion(10, code, seed=1)]
        assert release_errors(requests, completions, burst(3, [0] * 4, SLVERR)) == []
        assert release_errors(requests, completions, burst(3, completions[0].data, SLVERR)) != []
        assert release_errors(requests, completions, burst(3, [0] * 4, OKAY)) != []


def test_missing_and_extra_bursts_rejected():
    requests = [Request(1, 0), Request(1, 1)]
    completions = [completion(10, seed=1), completion(20, seed=2)]
    assert release_errors(requests, completions, burst(1, completions[0].data)) != []
    extra = burst(1, completions[0].data) + burst(1, completions[1].data) + burst(1, completions[1].data)
    assert release_errors(requests, completions, extra) != []


def test_release_before_completion_rejected():
    requests = [Request(1, 0)]
    completions = [completion(50, seed=1)]
    assert release_errors(requests, completions, burst(1, completions[0].data), times=[51, 52, 53, 54]) == []
    assert release_errors(requests, completions, burst(1, completions[0].data), times=[50, 51, 52, 53]) != []


def test_lane_completing_out_of_order_is_bad_input():
    with pytest.raises(ValueError):
        list(legal_sequences([Request(1, 0), Request(2, 0)], [completion(50), completion(40)]))


# REGISTERS

def test_register_reset_values():
    assert ime_model.reset_read_value(0x00) == 0x494D4501
    assert ime_model.reset_read_value(0x01) == 0
    assert ime_model.reset_read_value(0x03) == 0x7
    assert [ime_model.reset_read_value(address) for address in range(0x08, 0x0E)] == [0] * 6
    assert ime_model.reset_read_value(0x3F) == 0


# GENERATED FILES AND COMMAND LINE

def test_bench_vectors_file_is_current():
    path = REPOSITORY / "tests" / "cases" / "bench_vectors.svh"
    assert path.read_text() == gen_bench_vectors.render()


def test_command_line_vectors():
    result = subprocess.run([sys.executable, "-m", "model.ime_model", "--vectors", "3", "--seed", "4", "--faults"],
                            cwd=REPOSITORY, capture_output=True, text=True, timeout=60, check=True)
    vectors = result.stdout.split("end\n")
    assert len(vectors) == 4 and vectors[-1] == ""

    for text in vectors[:-1]:
        fields = {}
        for line in text.splitlines():
            name, *values = line.split()
            fields.setdefault(name, []).append(values)

        key = int(fields["key"][0][0], 16)
        hash_key = int(fields["hash_key"][0][0], 16)
        address = int(fields["address"][0][0], 16)
        beats = [ime_model.Beat(int(dq, 16), int(sb, 16)) for _, dq, sb in fields["beat"]]
        code, data = line_result(key, hash_key, address, beats)
        assert fields["vector"][0][1] == ime_model.CODE_NAMES[code]
        assert [int(value, 16) for _, value, _ in fields["axi"]] == data
        assert {response for _, _, response in fields["axi"]} == {"00" if code == PASS else "10"}
