from dataclasses import dataclass
from functools import lru_cache

import numpy as np

import gf

SYNDROMES = 4
MAX_ACTIONS = SYNDROMES
_EXP = np.array(gf.EXP[:gf.ORDER], dtype=np.int64)
_POSITIONS = np.arange(gf.ORDER, dtype=np.int64)


@dataclass(frozen=True)
class Result:
    ok: bool
    reason: str
    actions: tuple
    flips: tuple
    locator: tuple
    length: int

    def describe(self):
        if not self.ok:
            return f"veto {self.reason}"
        return " ".join(f"{round_:02x}:{'flip' if flip else 'keep'}" for round_, flip in self.actions) or "none"


def syndrome_vector(s1, s3):
    s2 = gf.SQUARE[s1]
    return [s1, s2, s3, gf.SQUARE[s2]]


def berlekamp_massey(syndromes, erasures):
    size = SYNDROMES + len(erasures) + 2
    erasure_locator = [1]
    for round_ in erasures:
        erasure_locator = gf.poly_mul(erasure_locator, [1, round_])
    locator = erasure_locator + [0] * (size - len(erasure_locator))
    previous = list(locator)
    length = len(erasures)
    scale = 1

    for r in range(len(erasures), SYNDROMES):
        delta = 0
        for j in range(min(length, r) + 1):
            delta ^= gf.mul(locator[j], syndromes[r - j])
        shifted = [0] + previous[:-1]
        updated = [gf.mul(scale, locator[j]) ^ gf.mul(delta, shifted[j]) for j in range(size)]
        if delta != 0 and 2 * length <= r + len(erasures):
            previous = locator
            length = r + 1 + len(erasures) - length
            scale = delta
        else:
            previous = shifted
        locator = updated

    return locator, length


def degree(polynomial):
    for index in range(len(polynomial) - 1, -1, -1):
        if polynomial[index]:
            return index
    return -1


def chien_roots(locator):
    values = np.zeros(gf.ORDER, dtype=np.int64)
    for j, coefficient in enumerate(locator):
        if coefficient:
            values ^= _EXP[(gf.LOG[coefficient] - j * _POSITIONS) % gf.ORDER]
    return [gf.alpha(int(i)) for i in np.nonzero(values == 0)[0]]


def derivative(polynomial):
    return [polynomial[j] if j % 2 else 0 for j in range(1, len(polynomial))]


def _failure(reason, locator, length):
    return Result(False, reason, (), (), tuple(locator), length)


@lru_cache(maxsize=1 << 16)
def decode(s1, s3, parity, erasures):
    erasures = tuple(erasures)
    syndromes = syndrome_vector(s1, s3)
    locator, length = berlekamp_massey(syndromes, erasures)
    evaluator = gf.poly_mul(locator, syndromes)[:SYNDROMES]
    slope = derivative(locator)

    if degree(locator) != length:
        return _failure("degree", locator, length)
    roots = chien_roots(locator)
    if len(roots) != length:
        return _failure("roots", locator, length)

    actions = []
    for round_ in erasures:
        point = gf.inverse(round_)
        numerator = gf.poly_eval(evaluator, point)
        denominator = gf.poly_eval(slope, point)
        if numerator == 0:
            actions.append((round_, 0))
        elif numerator == denominator:
            actions.append((round_, 1))
        else:
            return _failure("forney", locator, length)

    errors = [root for root in roots if root not in erasures]
    if 2 * len(errors) + len(erasures) > SYNDROMES:
        return _failure("capacity", locator, length)
    actions.extend((root, 1) for root in errors)
    flips = tuple(round_ for round_, flip in actions if flip)
    if len(flips) % 2 != parity:
        return _failure("parity", locator, length)
    return Result(True, "", tuple(actions), flips, tuple(locator), length)
