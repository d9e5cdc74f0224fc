from params import P

POLY = P["FIELD_POLY"]
BITS = POLY.bit_length() - 1
SIZE = 1 << BITS
ORDER = SIZE - 1

# exp is doubled so that a sum of two logs needs no reduction
EXP = [0] * (2 * ORDER)
LOG = [-1] * SIZE

_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    EXP[_power + ORDER] = _value
    if LOG[_value] != -1:
        raise ValueError(f"polynomial {POLY:#x} is not primitive")
    LOG[_value] = _power
    _value <<= 1
    if _value & SIZE:
        _value ^= POLY


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("inverse of 0 in GF(2^8)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    return mul(a, inverse(b))


def power(a, n):
    if a == 0:
        return 1 if n == 0 else 0
    return EXP[(LOG[a] * n) % ORDER]


def alpha(i):
    return EXP[i % ORDER]


SQUARE = [mul(x, x) for x in range(SIZE)]
CUBE = [mul(SQUARE[x], x) for x in range(SIZE)]


def poly_eval(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    result = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai:
            for j, bj in enumerate(b):
                result[i + j] ^= mul(ai, bj)
    return result
