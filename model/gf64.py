WORD_MASK = (1 << 64) - 1
MODULUS = (1 << 64) | 0x1B  # x^64 + x^4 + x^3 + x + 1


def _check_word(name, value):
    if not 0 <= value <= WORD_MASK:
        raise ValueError(f"{name} must fit in 64 bits")


def multiply(left, right):
    _check_word("left", left)
    _check_word("right", right)

    product = 0
    for bit in range(64):
        if (right >> bit) & 1:
            product ^= left
        left <<= 1
        if left >> 64:
            left ^= MODULUS
    return product


def line_hash(words, hash_key):
    if len(words) != 8:
        raise ValueError("a line hash takes exactly 8 words")

    value = 0
    for word in words:
        _check_word("word", word)
        value = multiply(value ^ word, hash_key)
    return value
