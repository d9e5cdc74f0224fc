import numpy as np

import gf
from params import P

LENGTH = gf.SIZE
COMPONENTS = P["TILES"] * P["COMPONENTS_PER_TILE"]
assert COMPONENTS == LENGTH
LOCATORS = np.arange(LENGTH, dtype=np.int64)
CUBES = np.array(gf.CUBE, dtype=np.int64)


def parity_check_matrix():
    rows = []
    for bit in range(gf.BITS):
        rows.append((LOCATORS >> bit) & 1)
    for bit in range(gf.BITS):
        rows.append((CUBES >> bit) & 1)
    rows.append(np.ones(LENGTH, dtype=np.int64))
    return np.array(rows, dtype=np.uint8)


def row_reduce(matrix):
    reduced = matrix.copy() % 2
    pivots = []
    row = 0
    for column in range(reduced.shape[1]):
        candidates = np.nonzero(reduced[row:, column])[0]
        if candidates.size == 0:
            continue
        pivot = row + candidates[0]
        reduced[[row, pivot]] = reduced[[pivot, row]]
        others = np.nonzero(reduced[:, column])[0]
        others = others[others != row]
        reduced[others] ^= reduced[row]
        pivots.append(column)
        row += 1
        if row == reduced.shape[0]:
            break
    return reduced[:row], pivots


def generator_matrix(check):
    reduced, pivots = row_reduce(check)
    free = [column for column in range(check.shape[1]) if column not in pivots]
    generator = np.zeros((len(free), check.shape[1]), dtype=np.uint8)
    for index, column in enumerate(free):
        generator[index, column] = 1
        for row, pivot in enumerate(pivots):
            generator[index, pivot] = reduced[row, column]
    return generator


def minimal_polynomial(element):
    conjugates = []
    value = element
    while value not in conjugates:
        conjugates.append(value)
        value = gf.mul(value, value)
    product = [1]
    for root in conjugates:
        product = gf.poly_mul(product, [root, 1])
    assert all(coefficient in (0, 1) for coefficient in product)
    return sum(coefficient << degree for degree, coefficient in enumerate(product))


def carryless_mul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        b >>= 1
    return result


H = parity_check_matrix()
G = generator_matrix(H)
N_CHECKS = row_reduce(H)[0].shape[0]
DIMENSION = LENGTH - N_CHECKS
K = DIMENSION * (DIMENSION - 1) // 2

M1 = minimal_polynomial(gf.alpha(1))
M3 = minimal_polynomial(gf.alpha(3))
GENERATOR_POLY = carryless_mul(M1, M3)

assert N_CHECKS == 17 and G.shape == (239, 256)
assert K == 28441
assert M1 == 0x11D and M3 == 0x177 and GENERATOR_POLY == 0x16F63
assert not ((H.astype(np.int64) @ G.T.astype(np.int64)) % 2).any()


def random_message(rng):
    upper = np.triu(rng.integers(0, 2, size=(DIMENSION, DIMENSION), dtype=np.int64), 1)
    return upper + upper.T


def encode(message):
    generator = G.astype(np.int64)
    return ((generator.T @ message @ generator) % 2).astype(np.uint8)


def random_codeword(rng):
    return encode(random_message(rng))


def row_syndrome(row, component):
    locators = LOCATORS[np.nonzero(row)[0]] ^ component
    s1 = int(np.bitwise_xor.reduce(locators)) if locators.size else 0
    s3 = int(np.bitwise_xor.reduce(CUBES[locators])) if locators.size else 0
    return s1, s3, int(locators.size & 1)


def frame_syndromes(array):
    return [row_syndrome(array[component], component) for component in range(COMPONENTS)]
