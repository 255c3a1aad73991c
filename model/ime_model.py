import argparse
import random
from collections import deque, namedtuple

from model import aes128, gf64

ADDRESS_BITS = 34
WORD_MASK = (1 << 64) - 1
LINE_BYTES = 64
LINE_BEATS = 18
AXI_BEATS = 4

SB_VALID = 0x1
SB_FIRST = 0x2
SB_TAG = 0x4
SB_POISON = 0x8

OKAY = 0b00
SLVERR = 0b10

PASS = 0
TAG_FAIL = 1
POISON = 2
ABORT = 3
CODE_NAMES = {PASS: "pass", TAG_FAIL: "tag_fail", POISON: "poison", ABORT: "abort"}

Beat = namedtuple("Beat", "dq sb")
AxiBeat = namedtuple("AxiBeat", "data id response last")
Request = namedtuple("Request", "id lane")
Completion = namedtuple("Completion", "time code data")
Register = namedtuple("Register", "name access reset")

# None where the read value after reset is not fixed
REGISTERS = {
    0x00: Register("ID", "RO", 0x494D4501),
    0x01: Register("STATUS", "RO", 0),
    0x02: Register("STATUS_CLEAR", "W1C", None),
    0x03: Register("IRQ_ENABLE", "RW", 0x7),
    0x04: Register("LANE_OPEN", "RO", None),
    0x08: Register("KEY0", "WO", 0),
    0x09: Register("KEY1", "WO", 0),
    0x0A: Register("KEY2", "WO", 0),
    0x0B: Register("KEY3", "WO", 0),
    0x0C: Register("HKEY0", "WO", 0),
    0x0D: Register("HKEY1", "WO", 0),
    0x0E: Register("COMMIT", "WO", None),
}


def reset_read_value(address):
    if not 0 <= address < 64:
        raise ValueError("register addresses are 6 bits")
    if address in REGISTERS:
        return REGISTERS[address].reset
    return 0


# CRYPTOGRAPHY

def counter_block(address, index):
    if not 0 <= address < 1 << ADDRESS_BITS:
        raise ValueError("line address must fit in 34 bits")
    if not 0 <= index <= 4:
        raise ValueError("counter index is 0..4")
    return address << (128 - ADDRESS_BITS) | index


def keystream(key, address):
    return [aes128.encrypt(key, counter_block(address, index)) for index in range(5)]


def axi_data(line):
    if len(line) != LINE_BYTES:
        raise ValueError("a line is 64 bytes")
    return [int.from_bytes(line[16 * beat:16 * beat + 16], "little") for beat in range(AXI_BEATS)]


def encrypt_line(key, hash_key, address, plaintext, poison_beat=None):
    blocks = keystream(key, address)

    words = []
    for beat, data in enumerate(axi_data(plaintext)):
        cipher = data ^ blocks[beat]
        words += [cipher & WORD_MASK, cipher >> 64]
    tag = gf64.line_hash(words, hash_key) ^ (blocks[4] & WORD_MASK)
    words.append(tag)

    beats = []
    for number in range(LINE_BEATS):
        sideband = SB_VALID
        if number == 0:
            sideband |= SB_FIRST
        if number >= 16:
            sideband |= SB_TAG
        if number == poison_beat:
            sideband |= SB_POISON
        beats.append(Beat((words[number // 2] >> 32 * (number % 2)) & 0xFFFFFFFF, sideband))
    return beats, tag


def _line_words(beats):
    if len(beats) != LINE_BEATS:
        raise ValueError("a line is 18 beats")

    for number, (dq, sideband) in enumerate(beats):
        expected = SB_VALID | (SB_FIRST if number == 0 else 0) | (SB_TAG if number >= 16 else 0)
        if sideband & ~SB_POISON != expected:
            raise ValueError(f"beat {number}: side-band {sideband:#x} does not fit a line")
        if not 0 <= dq <= 0xFFFFFFFF:
            raise ValueError(f"beat {number}: dq must fit in 32 bits")

    return [beats[2 * word].dq | beats[2 * word + 1].dq << 32 for word in range(9)]


def line_result(key, hash_key, address, beats, slot_valid=True):
    words = _line_words(beats)
    zeros = [0] * AXI_BEATS

    if not slot_valid:
        return ABORT, zeros
    if any(beat.sb & SB_POISON for beat in beats):
        return POISON, zeros

    blocks = keystream(key, address)
    if gf64.line_hash(words[:8], hash_key) ^ (blocks[4] & WORD_MASK) != words[8]:
        return TAG_FAIL, zeros

    return PASS, [(words[2 * beat] | words[2 * beat + 1] << 64) ^ blocks[beat] for beat in range(AXI_BEATS)]


def decrypt_line(key, hash_key, address, beats, slot_valid=True):
    code, data = line_result(key, hash_key, address, beats, slot_valid)
    return data, OKAY if code == PASS else SLVERR


# RELEASE ORDER

def expected_burst(request, completion):
    if completion.code == PASS:
        data = completion.data
        response = OKAY
    else:
        data = [0] * AXI_BEATS
        response = SLVERR
    return [AxiBeat(data[beat], request.id, response, beat == AXI_BEATS - 1) for beat in range(AXI_BEATS)]


def _check_lane_order(requests, completions):
    if len(requests) != len(completions):
        raise ValueError("one completion per request")

    # a lane returns its lines in acceptance order
    last_time = {}
    for index, (request, completion) in enumerate(zip(requests, completions)):
        if request.lane in last_time and completion.time <= last_time[request.lane]:
            raise ValueError(f"request {index} completes before an earlier request of lane {request.lane}")
        last_time[request.lane] = completion.time


def _queues_by_id(requests):
    queues = {}
    for index, request in enumerate(requests):
        queues.setdefault(request.id, deque()).append(index)
    return queues


def legal_sequences(requests, completions):
    _check_lane_order(requests, completions)
    queues = {identifier: list(queue) for identifier, queue in _queues_by_id(requests).items()}

    def extend(taken, prefix):
        if all(taken[identifier] == len(queue) for identifier, queue in queues.items()):
            yield prefix
            return
        for identifier, queue in queues.items():
            if taken[identifier] < len(queue):
                index = queue[taken[identifier]]
                burst = expected_burst(requests[index], completions[index])
                yield from extend({**taken, identifier: taken[identifier] + 1}, prefix + burst)

    yield from extend({identifier: 0 for identifier in queues}, [])


def release_errors(requests, completions, observed, times=None):
    _check_lane_order(requests, completions)
    if times is not None and len(times) != len(observed):
        raise ValueError("one handshake time per observed beat")

    queues = _queues_by_id(requests)
    errors = []
    position = 0

    while position < len(observed):
        identifier = observed[position].id
        if not queues.get(identifier):
            errors.append(f"beat {position}: no outstanding request with ID {identifier}")
            break

        index = queues[identifier].popleft()
        burst = expected_burst(requests[index], completions[index])
        if observed[position:position + AXI_BEATS] != burst:
            errors.append(f"beat {position}: does not match the burst of request {index} (ID {identifier})")
            break

        if times is not None:
            if times[position] <= completions[index].time:
                errors.append(f"beat {position}: request {index} released before its line completed")
            if any(later <= earlier for earlier, later in zip(times[position:], times[position + 1:position + AXI_BEATS])):
                errors.append(f"beat {position}: handshake times of request {index} do not increase")
        position += AXI_BEATS

    if not errors:
        for queue in queues.values():
            errors += [f"request {index} (ID {requests[index].id}) never returned" for index in queue]
    return errors


# TEST VECTORS

def random_vector(generator, fault=PASS):
    key = generator.getrandbits(128)
    hash_key = generator.getrandbits(64)
    address = generator.getrandbits(ADDRESS_BITS)
    plaintext = generator.randbytes(LINE_BYTES)

    beats, tag = encrypt_line(key, hash_key, address, plaintext,
                              poison_beat=generator.randrange(LINE_BEATS) if fault == POISON else None)
    if fault == TAG_FAIL:
        number = generator.randrange(LINE_BEATS)
        beats[number] = beats[number]._replace(dq=beats[number].dq ^ 1 << generator.randrange(32))

    code, data = line_result(key, hash_key, address, beats)
    return dict(key=key, hash_key=hash_key, address=address, plaintext=plaintext,
                beats=beats, tag=tag, code=code, data=data)


def format_vector(number, vector):
    response = OKAY if vector["code"] == PASS else SLVERR
    lines = [
        f"vector {number} {CODE_NAMES[vector['code']]}",
        f"key {vector['key']:032x}",
        f"hash_key {vector['hash_key']:016x}",
        f"address {vector['address']:09x}",
    ]
    lines += [f"plaintext {beat} {data:032x}" for beat, data in enumerate(axi_data(vector["plaintext"]))]
    lines += [f"beat {index} {beat.dq:08x} {beat.sb:x}" for index, beat in enumerate(vector["beats"])]
    lines.append(f"tag {vector['tag']:016x}")
    lines += [f"axi {beat} {data:032x} {response:02b}" for beat, data in enumerate(vector["data"])]
    lines.append("end")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Pingo-IME line test vectors")
    parser.add_argument("--vectors", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--faults", action="store_true",
                        help="mix in tag failures and poisoned lines")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    for number in range(arguments.vectors):
        fault = generator.choice([PASS, TAG_FAIL, POISON]) if arguments.faults else PASS
        print(format_vector(number, random_vector(generator, fault)))


if __name__ == "__main__":
    main()
