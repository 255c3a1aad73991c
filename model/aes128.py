ROUNDS = 10


def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _byte_multiply(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        left = _xtime(left)
        right >>= 1
    return product


def _rotate_byte(value, shift):
    return ((value << shift) | (value >> (8 - shift))) & 0xFF


def _build_sbox():
    table = []
    for value in range(256):
        inverse = 0
        if value:
            inverse = next(candidate for candidate in range(1, 256) if _byte_multiply(value, candidate) == 1)

        result = inverse ^ 0x63
        for shift in range(1, 5):
            result ^= _rotate_byte(inverse, shift)
        table.append(result)
    return table


SBOX = _build_sbox()


def _round_constants():
    constants = [0x01]
    while len(constants) < ROUNDS:
        constants.append(_xtime(constants[-1]))
    return constants


RCON = _round_constants()


def _check_width(name, value):
    if not 0 <= value < 1 << 128:
        raise ValueError(f"{name} must fit in 128 bits")


def expand_key(key):
    _check_width("key", key)
    words = [list(key.to_bytes(16, "big")[4 * index:4 * index + 4]) for index in range(4)]

    for index in range(4, 4 * (ROUNDS + 1)):
        temp = list(words[index - 1])
        if index % 4 == 0:
            temp = [SBOX[byte] for byte in temp[1:] + temp[:1]]
            temp[0] ^= RCON[index // 4 - 1]
        words.append([previous ^ new for previous, new in zip(words[index - 4], temp)])

    round_keys = []
    for round_number in range(ROUNDS + 1):
        key_bytes = bytes(sum(words[4 * round_number:4 * round_number + 4], []))
        round_keys.append(int.from_bytes(key_bytes, "big"))
    return round_keys


def _add_round_key(state, round_key):
    return [byte ^ key_byte for byte, key_byte in zip(state, round_key.to_bytes(16, "big"))]


def _shift_rows(state):
    return [state[row + 4 * ((column + row) % 4)] for column in range(4) for row in range(4)]


def _mix_columns(state):
    mixed = []
    for column in range(4):
        a0, a1, a2, a3 = state[4 * column:4 * column + 4]
        mixed += [
            _xtime(a0) ^ _xtime(a1) ^ a1 ^ a2 ^ a3,
            a0 ^ _xtime(a1) ^ _xtime(a2) ^ a2 ^ a3,
            a0 ^ a1 ^ _xtime(a2) ^ _xtime(a3) ^ a3,
            _xtime(a0) ^ a0 ^ a1 ^ a2 ^ _xtime(a3),
        ]
    return mixed


def encrypt(key, block):
    _check_width("block", block)
    round_keys = expand_key(key)
    state = _add_round_key(list(block.to_bytes(16, "big")), round_keys[0])

    for round_number in range(1, ROUNDS + 1):
        state = _shift_rows([SBOX[byte] for byte in state])
        if round_number < ROUNDS:
            state = _mix_columns(state)
        state = _add_round_key(state, round_keys[round_number])

    return int.from_bytes(bytes(state), "big")
