# ------------------------------------------------------------------------------
# plrx_codes.py
# Bit-exact codes, interleaver and training sequence
# ------------------------------------------------------------------------------
import numpy as np

# ------------------------------------------------------------------------------
# GF(256)
# ------------------------------------------------------------------------------
FIELD_POLYNOMIAL = 0x11D
RS_N = 255
RS_K = 239
RS_PARITY = 16
RS_T = 8

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLYNOMIAL
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(256) division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def gf_pow(a, n):
    if a == 0:
        return 0
    return EXP[(LOG[a] * n) % 255]


def poly_eval(coefficients, x):
    # coefficients lowest degree first
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


# ------------------------------------------------------------------------------
# RS(255,239) encoder
# ------------------------------------------------------------------------------
def _generator():
    # highest degree first, roots alpha^0 .. alpha^15
    generator = [1]
    for root in range(RS_PARITY):
        factor = EXP[root]
        product = generator + [0]
        for index in range(len(generator)):
            product[index + 1] ^= gf_mul(generator[index], factor)
        generator = product
    return generator


RS_GENERATOR = _generator()


def rs_encode(data):
    data = [int(byte) for byte in data]
    if len(data) != RS_K:
        raise ValueError("RS encoder takes 239 bytes")
    remainder = [0] * RS_PARITY
    for byte in data:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for index in range(RS_PARITY):
                remainder[index] ^= gf_mul(feedback, RS_GENERATOR[index + 1])
    return data + remainder


# ------------------------------------------------------------------------------
# RS(255,239) decoder
# ------------------------------------------------------------------------------
def rs_syndromes(codeword):
    # byte 0 is the coefficient of x^254
    syndromes = []
    for root in range(RS_PARITY):
        value = 0
        alpha = EXP[root]
        for byte in codeword:
            value = gf_mul(value, alpha) ^ int(byte)
        syndromes.append(value)
    return syndromes


def berlekamp_massey(syndromes):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for step in range(len(syndromes)):
        discrepancy = syndromes[step]
        for index in range(1, length + 1):
            if index < len(locator):
                discrepancy ^= gf_mul(locator[index], syndromes[step - index])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_div(discrepancy, previous_discrepancy)
        candidate = locator + [0] * max(0, len(previous) + shift - len(locator))
        for index, coefficient in enumerate(previous):
            candidate[index + shift] ^= gf_mul(scale, coefficient)
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def rs_decode(codeword):
    """Return (corrected bytes, number of corrected bytes, uncorrectable flag)."""
    received = [int(byte) for byte in codeword]
    if len(received) != RS_N:
        raise ValueError("RS decoder takes 255 bytes")
    syndromes = rs_syndromes(received)
    if not any(syndromes):
        return received, 0, False

    locator, length = berlekamp_massey(syndromes)
    degree = len(locator) - 1
    if length > RS_T or degree != length:
        return received, 0, True

    # Chien search over the 255 positions
    positions = []
    for power in range(RS_N):
        if poly_eval(locator, EXP[(255 - power) % 255]) == 0:
            positions.append(power)
    if len(positions) != degree:
        return received, 0, True

    # Forney, first consecutive root alpha^0
    evaluator = [0] * RS_PARITY
    for i, syndrome in enumerate(syndromes):
        for j, coefficient in enumerate(locator):
            if i + j < RS_PARITY:
                evaluator[i + j] ^= gf_mul(syndrome, coefficient)
    derivative = [locator[index] if index % 2 == 1 else 0 for index in range(1, len(locator))]
    corrected = list(received)
    for power in positions:
        locator_root = EXP[power]
        inverse = EXP[(255 - power) % 255]
        numerator = gf_mul(locator_root, poly_eval(evaluator, inverse))
        denominator = poly_eval(derivative, inverse)
        if denominator == 0:
            return received, 0, True
        corrected[RS_N - 1 - power] ^= gf_div(numerator, denominator)

    if any(rs_syndromes(corrected)):
        return received, 0, True
    return corrected, degree, False


# ------------------------------------------------------------------------------
# Convolutional code, K = 7, generators 171 and 133 octal
# ------------------------------------------------------------------------------
GENERATOR_0 = 0o171
GENERATOR_1 = 0o133
STATES = 64
TAIL_BITS = 6
BLOCK_BITS = RS_N * 8 + TAIL_BITS
CODED_BITS = 2 * BLOCK_BITS


def parity(value):
    return bin(value).count("1") & 1


def conv_encode(bits):
    # register bit 6 is the new input, bit 5 the previous one
    state = 0
    coded = []
    for bit in bits:
        register = (int(bit) << 6) | state
        coded.append(parity(register & GENERATOR_0))
        coded.append(parity(register & GENERATOR_1))
        state = register >> 1
    return coded


_BRANCH_0 = np.zeros((STATES, 2), dtype=np.int64)
_BRANCH_1 = np.zeros((STATES, 2), dtype=np.int64)
for _next in range(STATES):
    for _choice in range(2):
        _register = ((_next >> 5) << 6) | ((_next & 0x1F) << 1) | _choice
        _BRANCH_0[_next, _choice] = parity(_register & GENERATOR_0)
        _BRANCH_1[_next, _choice] = parity(_register & GENERATOR_1)
_PREDECESSOR = np.array([[((state & 0x1F) << 1) | choice for choice in range(2)]
                         for state in range(STATES)], dtype=np.int64)


def viterbi_decode(soft, steps=BLOCK_BITS):
    """Hard decisions of the survivor path ending in state 0.

    soft holds 2 * steps values in -7..+7, positive meaning bit 0.
    Branch cost is 7 - s for an expected 0 and 7 + s for an expected 1.
    A tie keeps the predecessor whose oldest register bit is 0.
    """
    soft = np.asarray(soft, dtype=np.int64).reshape(steps, 2)
    metric = np.full(STATES, 1 << 40, dtype=np.int64)
    metric[0] = 0
    decisions = np.zeros((steps, STATES), dtype=np.uint8)
    for step in range(steps):
        cost_0 = np.where(_BRANCH_0 == 0, 7 - soft[step, 0], 7 + soft[step, 0])
        cost_1 = np.where(_BRANCH_1 == 0, 7 - soft[step, 1], 7 + soft[step, 1])
        candidate = metric[_PREDECESSOR] + cost_0 + cost_1
        choice = (candidate[:, 1] < candidate[:, 0]).astype(np.uint8)
        decisions[step] = choice
        metric = np.where(choice == 1, candidate[:, 1], candidate[:, 0])
        metric -= metric.min()

    bits = np.zeros(steps, dtype=np.uint8)
    state = 0
    for step in range(steps - 1, -1, -1):
        bits[step] = state >> 5
        state = ((state & 0x1F) << 1) | int(decisions[step, state])
    return bits


# ------------------------------------------------------------------------------
# Bytes and bits
# ------------------------------------------------------------------------------
def bytes_to_bits(data):
    bits = []
    for byte in data:
        for index in range(7, -1, -1):
            bits.append((int(byte) >> index) & 1)
    return bits


def bits_to_bytes(bits):
    data = []
    for start in range(0, len(bits) - 7, 8):
        value = 0
        for bit in bits[start:start + 8]:
            value = (value << 1) | int(bit)
        data.append(value)
    return data


def block_encode(data):
    """239 data bytes to the 4,092 coded bits of one block."""
    codeword = rs_encode(data)
    return conv_encode(bytes_to_bits(codeword) + [0] * TAIL_BITS)


# ------------------------------------------------------------------------------
# Interleaver and deinterleaver bank
# ------------------------------------------------------------------------------
INTERLEAVER_ROWS = 62
INTERLEAVER_COLUMNS = 66
BANK_WORDS = 256
NIBBLES_PER_WORD = 16


def arrival_position(coded_index):
    return (coded_index % INTERLEAVER_COLUMNS) * INTERLEAVER_ROWS + coded_index // INTERLEAVER_COLUMNS


def coded_index(arrival):
    return (arrival % INTERLEAVER_ROWS) * INTERLEAVER_COLUMNS + arrival // INTERLEAVER_ROWS


ARRIVAL_OF_CODED = np.array([arrival_position(c) for c in range(CODED_BITS)], dtype=np.int64)


def interleave(coded_bits):
    arrival = np.zeros(CODED_BITS, dtype=np.int64)
    arrival[ARRIVAL_OF_CODED] = np.asarray(coded_bits, dtype=np.int64)
    return arrival


def deinterleave(arrival_values):
    return np.asarray(arrival_values)[ARRIVAL_OF_CODED]


def bank_place(arrival):
    """(word, nibble) in a bank half for one arrival position."""
    return arrival // NIBBLES_PER_WORD, arrival % NIBBLES_PER_WORD


def bank_image(arrival_soft):
    """256 64-bit words of one bank half, unused nibbles zero."""
    words = [0] * BANK_WORDS
    for arrival, value in enumerate(arrival_soft):
        word, nibble = bank_place(arrival)
        words[word] |= (int(value) & 0xF) << (4 * nibble)
    return words


def bank_read(words, arrival):
    word, nibble = bank_place(arrival)
    value = (words[word] >> (4 * nibble)) & 0xF
    return value - 16 if value & 0x8 else value


# ------------------------------------------------------------------------------
# PRBS9, x^9 + x^5 + 1
# ------------------------------------------------------------------------------
def prbs9(count, seed=0x1FF):
    # new bit = r[8] xor r[4], shifted in at r[0] and sent
    register = seed
    bits = []
    for _ in range(count):
        bit = ((register >> 8) ^ (register >> 4)) & 1
        register = ((register << 1) | bit) & 0x1FF
        bits.append(bit)
    return bits
