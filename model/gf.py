"""GF(2^8) arithmetic on x^8+x^4+x^3+x^2+1 with alpha = 0x02."""

PRIMITIVE = 0x11D
ORDER = 255

EXP = [0] * (2 * ORDER)
LOG = [0] * 256

value = 1
for index in range(ORDER):
    EXP[index] = value
    LOG[value] = index
    value <<= 1
    if value & 0x100:
        value ^= PRIMITIVE
for index in range(ORDER, 2 * ORDER):
    EXP[index] = EXP[index - ORDER]

# full product table, indexed by (a << 8) | b
PRODUCT = [0] * 65536
for a in range(1, 256):
    for b in range(1, 256):
        PRODUCT[(a << 8) | b] = EXP[LOG[a] + LOG[b]]


def mul(a, b):
    return PRODUCT[(a << 8) | b]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def inv(a):
    return div(1, a)


def alpha_power(exponent):
    return EXP[exponent % ORDER]


def power(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % ORDER]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest coefficient first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = PRODUCT[(result << 8) | x] ^ coefficient
    return result


def poly_mul(left, right):
    result = [0] * (len(left) + len(right) - 1)
    for i, a in enumerate(left):
        if a == 0:
            continue
        for j, b in enumerate(right):
            result[i + j] ^= PRODUCT[(a << 8) | b]
    return result
