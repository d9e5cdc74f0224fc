import numpy as np

from params import P

WORDS = P["WORDS"]
LANES = P["LANES"]
TILES = P["TILES"]
PER_TILE = P["COMPONENTS_PER_TILE"]
COMPONENTS = TILES * PER_TILE
GROUP = LANES // TILES


def msb(value):
    return value.bit_length() - 1


def lane_ends(round_):
    high = round_ // PER_TILE
    low = round_ % PER_TILE
    ends = [None] * LANES
    for tile in range(TILES):
        if high == 0:
            top = msb(low)
            lower_half = [x for x in range(PER_TILE) if not (x >> top) & 1]
            for j, x in enumerate(lower_half):
                ends[GROUP * tile + j] = (PER_TILE * tile + x, PER_TILE * tile + (x ^ low))
            continue
        partner = tile ^ high
        if (tile >> msb(high)) & 1:
            lower, upper, offset = partner, tile, GROUP
        else:
            lower, upper, offset = tile, partner, 0
        for j in range(GROUP):
            x = offset + j
            ends[GROUP * tile + j] = (PER_TILE * lower + x, PER_TILE * upper + (x ^ low))
    return ends


# END_A[r, k] and END_B[r, k] are the two components of lane k in word r
END_A = np.zeros((WORDS, LANES), dtype=np.int64)
END_B = np.zeros((WORDS, LANES), dtype=np.int64)
for _word in range(WORDS):
    for _lane, (_a, _b) in enumerate(lane_ends(_word + 1)):
        END_A[_word, _lane] = _a
        END_B[_word, _lane] = _b

ROUNDS = np.arange(1, WORDS + 1, dtype=np.int64)[:, None]
WORD_OF_PAIR = np.full((COMPONENTS, COMPONENTS), -1, dtype=np.int64)
LANE_OF_PAIR = np.full((COMPONENTS, COMPONENTS), -1, dtype=np.int64)
WORD_OF_PAIR[END_A, END_B] = np.broadcast_to(np.arange(WORDS)[:, None], END_A.shape)
WORD_OF_PAIR[END_B, END_A] = WORD_OF_PAIR[END_A, END_B]
LANE_OF_PAIR[END_A, END_B] = np.broadcast_to(np.arange(LANES)[None, :], END_A.shape)
LANE_OF_PAIR[END_B, END_A] = LANE_OF_PAIR[END_A, END_B]


def check_lane_map():
    assert ((END_A ^ END_B) == ROUNDS).all(), "lane round differs from its ends"
    low = np.minimum(END_A, END_B)
    high = np.maximum(END_A, END_B)
    keys = np.unique(low * COMPONENTS + high)
    assert keys.size == WORDS * LANES == COMPONENTS * (COMPONENTS - 1) // 2
    assert (low < high).all()
    for word in range(WORDS):
        seen = np.concatenate([END_A[word], END_B[word]])
        assert np.array_equal(np.sort(seen), np.arange(COMPONENTS)), f"word {word}"
    # one end of every lane lies in the tile that owns the lane
    owner = np.arange(LANES)[None, :] // GROUP
    assert ((END_A // PER_TILE == owner) | (END_B // PER_TILE == owner)).all()


check_lane_map()


def bits_to_word(bits):
    value = 0
    for lane in np.nonzero(bits)[0]:
        value |= 1 << int(lane)
    return value


def word_to_bits(value):
    return np.array([(value >> lane) & 1 for lane in range(LANES)], dtype=np.uint8)


def array_to_bits(array):
    return np.asarray(array, dtype=np.uint8)[END_A, END_B]


def bits_to_array(bits):
    array = np.zeros((COMPONENTS, COMPONENTS), dtype=np.uint8)
    array[END_A, END_B] = bits
    array[END_B, END_A] = bits
    return array


def array_to_words(array):
    bits = array_to_bits(array)
    return [bits_to_word(bits[word]) for word in range(WORDS)]


def words_to_bits(words):
    return np.array([word_to_bits(word) for word in words], dtype=np.uint8)


def words_to_array(words):
    return bits_to_array(words_to_bits(words))
