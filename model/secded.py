"""(39,32) SEC-DED code of the line buffer."""

DATA_BITS = 32
CHECK_BITS = 7
WORD_BITS = DATA_BITS + CHECK_BITS

# Column of data bit i: the i-th weight-3 vector in ascending order
DATA_VECTORS = [v for v in range(1 << CHECK_BITS) if bin(v).count("1") == 3][:DATA_BITS]
DATA_BIT_OF_SYNDROME = {vector: i for i, vector in enumerate(DATA_VECTORS)}

CLEAN = "clean"
CORRECTED_DATA = "corrected data bit"
CORRECTED_CHECK = "corrected check bit"
UNCORRECTABLE = "uncorrectable"


def check_bits(data):
    check = 0
    for i, vector in enumerate(DATA_VECTORS):
        if data >> i & 1:
            check ^= vector
    return check


def encode(data):
    """32-bit data to the 39-bit code word, check bits in 38:32."""
    data &= (1 << DATA_BITS) - 1
    return check_bits(data) << DATA_BITS | data


def encode_pixel(pixel):
    """30-bit pixel with the spare bits 31:30 at 0."""
    return encode(pixel & 0x3FFFFFFF)


def decode(word):
    """Code word to (data, status)."""
    data = word & ((1 << DATA_BITS) - 1)
    syndrome = (word >> DATA_BITS) ^ check_bits(data)
    if syndrome == 0:
        return data, CLEAN
    if syndrome in DATA_BIT_OF_SYNDROME:
        return data ^ 1 << DATA_BIT_OF_SYNDROME[syndrome], CORRECTED_DATA
    if bin(syndrome).count("1") == 1:
        return data, CORRECTED_CHECK
    return data, UNCORRECTABLE
