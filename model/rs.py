"""RS(255,239) over GF(2^8): encoder, syndromes, riBM solver, Chien and Forney.

A codeword is a list of 255 bytes. Index w holds the coefficient of x^(254-w),
so index 0 is sent first.
"""

from dataclasses import dataclass

import gf

LENGTH = 255
MESSAGE_LENGTH = 239
PARITY = 16
T = 8


def generator():
    polynomial = [1]
    for i in range(PARITY):
        polynomial = gf.poly_mul(polynomial, [gf.alpha_power(i), 1])
    return polynomial


GENERATOR = generator()


def encode(message):
    """Systematic encoding of 239 bytes (first byte is the coefficient of x^254)."""
    if len(message) != MESSAGE_LENGTH:
        raise ValueError("message must hold 239 bytes")

    # long division of m(x) x^16 by the monic generator, highest term first
    remainder = [0] * PARITY
    high_first = GENERATOR[PARITY - 1::-1]
    for byte in message:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(PARITY):
                remainder[i] ^= gf.mul(feedback, high_first[i])
    return list(message) + remainder


def syndromes(received):
    """S_i = r(alpha^i) for i = 0..15, accumulated word by word as Horner steps."""
    result = []
    for i in range(PARITY):
        x = gf.alpha_power(i)
        accumulator = 0
        for byte in received:
            accumulator = gf.PRODUCT[(accumulator << 8) | x] ^ byte
        result.append(accumulator)
    return result


@dataclass
class Solution:
    lambda_coefficients: list
    omega_coefficients: list
    k: int
    delta: list

    @property
    def length(self):
        return (2 * T - self.k) // 2


def ribm(syndrome_values):
    """Reformulated inversionless Berlekamp-Massey with 3t+1 = 25 elements."""
    size = 3 * T + 1
    delta = [0] * (size + 1)
    theta = [0] * size
    for i in range(2 * T):
        delta[i] = syndrome_values[i]
        theta[i] = syndrome_values[i]
    delta[3 * T] = 1
    theta[3 * T] = 1
    k = 0
    gamma = 1

    for _ in range(2 * T):
        discrepancy = delta[0]
        updated = [gf.mul(gamma, delta[i + 1]) ^ gf.mul(discrepancy, theta[i]) for i in range(size)]
        updated.append(0)
        if discrepancy != 0 and k >= 0:
            theta = delta[1:size + 1]
            gamma = discrepancy
            k = -k - 1
        else:
            k += 1
        delta = updated

    return Solution(delta[T:2 * T + 1], delta[0:T], k, delta)


def position_point(word):
    """Evaluation point alpha^-(254-w) = alpha^(w+1) of word index w."""
    return gf.alpha_power(word + 1)


def lambda_odd(lambda_coefficients, x):
    total = 0
    for i in range(1, len(lambda_coefficients), 2):
        total ^= gf.mul(lambda_coefficients[i], gf.power(x, i))
    return total


@dataclass
class Decoded:
    data: list
    corrected: list
    flagged: bool
    k: int
    length: int
    roots: int
    solution: Solution


def decode(received):
    """Decode one codeword under the flag rule of the specification."""
    solution = ribm(syndromes(received))
    lambda_coefficients = solution.lambda_coefficients
    root_words = [w for w in range(LENGTH) if gf.poly_eval(lambda_coefficients, position_point(w)) == 0]
    length = solution.length
    flagged = solution.k < 0 or len(root_words) != length

    data = list(received)
    corrected = [False] * LENGTH
    if not flagged:
        for w in root_words:
            x = position_point(w)
            numerator = gf.mul(gf.power(x, 2 * T), gf.poly_eval(solution.omega_coefficients, x))
            data[w] ^= gf.div(numerator, lambda_odd(lambda_coefficients, x))
            corrected[w] = True
    return Decoded(data, corrected, flagged, solution.k, length, len(root_words), solution)


def decode_reference(received):
    """Textbook Berlekamp-Massey, Chien search and Forney; None when it fails."""
    syndrome_values = syndromes(received)
    if not any(syndrome_values):
        return list(received)

    connection = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(2 * T):
        discrepancy = syndrome_values[n]
        for i in range(1, length + 1):
            if i < len(connection):
                discrepancy ^= gf.mul(connection[i], syndrome_values[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf.div(discrepancy, previous_discrepancy)
        candidate = connection + [0] * max(0, len(previous) + shift - len(connection))
        for i, coefficient in enumerate(previous):
            candidate[i + shift] ^= gf.mul(scale, coefficient)
        if 2 * length <= n:
            previous = connection
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        connection = candidate

    while len(connection) > 1 and connection[-1] == 0:
        connection.pop()
    if len(connection) - 1 != length:
        return None

    error_evaluator = gf.poly_mul(syndrome_values, connection)[:2 * T]
    derivative = [connection[i] if i % 2 == 1 else 0 for i in range(1, len(connection))]

    data = list(received)
    found = 0
    for position in range(LENGTH):
        locator = gf.alpha_power(position)
        x = gf.inv(locator)
        if gf.poly_eval(connection, x) != 0:
            continue
        found += 1
        denominator = gf.poly_eval(derivative, x)
        if denominator == 0:
            return None
        value = gf.mul(locator, gf.div(gf.poly_eval(error_evaluator, x), denominator))
        data[LENGTH - 1 - position] ^= value
    if found != length or any(syndromes(data)):
        return None
    return data
