def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def usat(value, bits):
    high = (1 << bits) - 1
    return high if value > high else 0 if value < 0 else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(value):
    return (value > 0) - (value < 0)


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def gray_to_binary(gray):
    binary = gray
    shift = 1
    while shift < 32:
        binary ^= binary >> shift
        shift <<= 1
    return binary


def binary_to_gray(binary):
    return binary ^ (binary >> 1)
