"""The GLDPC code: component map, syndromes, component decoder, fold and encoder."""

import os
import pathlib

import numpy as np

from . import gf

SIZE = 128
COMPONENTS = 128
POSITIONS = 256
WINDOW_BITS = SIZE * SIZE
CHECKS = 17 * COMPONENTS

CLEAN = 0
CORRECT = 1
UNCORRECTABLE = 2


# Position map

def position_bit(k, p):
    """Bit (r, c) of A held by position p of component k."""
    if p < SIZE:
        return k, p
    r = p - SIZE
    if r != k:
        return r, k
    d = (k - 1) % SIZE
    return d, d


def bit_positions(r, c):
    """The two (component, position) pairs that hold bit A[r][c]."""
    if r != c:
        return (r, c), (c, SIZE + r)
    return (r, r), ((r + 1) % SIZE, SIZE + (r + 1) % SIZE)


def crossing(k, p):
    """Crossing component and its position for a flip at position p of k."""
    if p < SIZE:
        if p != k:
            return p, SIZE + k
        return (k + 1) % SIZE, SIZE + (k + 1) % SIZE
    q = p - SIZE
    if q != k:
        return q, k
    return (k - 1) % SIZE, (k - 1) % SIZE


def delta(p):
    """Change of a 17-bit entry when position p flips."""
    if p == 255:
        return 1 << 16
    return gf.EXP[p] | gf.EXP[(3 * p) % gf.ORDER] << 8 | 1 << 16


DELTA = [delta(p) for p in range(POSITIONS)]

# COMPONENT_BITS[k][p] is the flat index 128 r + c of position p of k
COMPONENT_BITS = np.array(
    [[r * SIZE + c for r, c in (position_bit(k, p) for p in range(POSITIONS))]
     for k in range(COMPONENTS)],
    dtype=np.int64,
)
DELTA_ARRAY = np.array(DELTA, dtype=np.int64)


def unpack_entry(entry):
    return entry & 0xFF, entry >> 8 & 0xFF, entry >> 16 & 1


def syndromes(bits):
    """Entries of all 128 components of a window given as a 128 x 128 array."""
    flat = np.asarray(bits, dtype=np.uint8).reshape(-1)
    selected = flat[COMPONENT_BITS].astype(bool)
    return np.bitwise_xor.reduce(np.where(selected, DELTA_ARRAY[None, :], 0), axis=1)


# Component decoder

def decode(entry):
    """Bounded-distance decode of one entry: (outcome, positions to flip)."""
    s1, s3, parity = unpack_entry(entry)
    if s1 == 0 and s3 == 0:
        if parity == 0:
            return CLEAN, ()
        return CORRECT, (255,)
    if s1 == 0:
        return UNCORRECTABLE, ()
    s1_cubed = gf.power(s1, 3)
    if s3 == s1_cubed:
        if parity == 1:
            return CORRECT, (gf.LOG[s1],)
        return CORRECT, (gf.LOG[s1], 255)
    if parity == 1:
        return UNCORRECTABLE, ()
    z = gf.div(s3, s1_cubed) ^ 1
    if gf.trace(z) != 0:
        return UNCORRECTABLE, ()
    y = gf.quadratic_root(z)
    x1 = gf.mul(s1, y)
    x2 = x1 ^ s1
    return CORRECT, (gf.LOG[x1], gf.LOG[x2])


_DECODE_TABLE = None


def decode_table():
    """decode() for every 17-bit entry, indexed by the entry."""
    global _DECODE_TABLE
    if _DECODE_TABLE is None:
        _DECODE_TABLE = [decode(entry) for entry in range(1 << 17)]
    return _DECODE_TABLE


# Fold

FOLD_COLUMN_DELTA = np.array([DELTA[SIZE + r] for r in range(SIZE)], dtype=np.int64)
FOLD_DIAGONAL_DELTA = np.array([DELTA[SIZE + (r + 1) % SIZE] for r in range(SIZE)], dtype=np.int64)
ROW_DELTA = np.array(DELTA[:SIZE], dtype=np.int64)


class Fold:
    """Accumulators of one tile: slice t of every word of a window."""

    def __init__(self, tile):
        self.tile = tile
        self.accumulators = np.zeros(SIZE, dtype=np.int64)
        self.shadow = np.zeros(SIZE, dtype=np.int64)

    def add(self, word, slice_bits, restart=False):
        if restart:
            self.accumulators[:] = 0
        r = 4 * word + self.tile
        d = np.asarray(slice_bits, dtype=np.uint8).astype(bool)
        column = np.where(d, FOLD_COLUMN_DELTA[r], 0)
        column[r] = 0
        self.accumulators ^= column
        if d[r]:
            self.accumulators[(r + 1) % SIZE] ^= FOLD_DIAGONAL_DELTA[r]
        self.accumulators[r] ^= int(np.bitwise_xor.reduce(np.where(d, ROW_DELTA, 0)))

    def load_shadow(self):
        self.shadow = self.accumulators.copy()

    def ship(self, q):
        return self.shadow[32 * q:32 * q + 32].copy()


def fold_window(bits):
    """Entries of a window as the four folds and the combine produce them."""
    bits = np.asarray(bits, dtype=np.uint8)
    combined = np.zeros(SIZE, dtype=np.int64)
    for tile in range(4):
        fold = Fold(tile)
        for word in range(32):
            fold.add(word, bits[4 * word + tile])
        fold.load_shadow()
        for q in range(4):
            combined[32 * q:32 * q + 32] ^= fold.ship(q)
    return combined


# Parity-check matrix and encoder

def parity_check_rows():
    """The 2,176 checks as a dense 0/1 matrix over the 16,384 window bits."""
    matrix = np.zeros((CHECKS, WINDOW_BITS), dtype=np.uint8)
    for k in range(COMPONENTS):
        for p in range(POSITIONS):
            flat = COMPONENT_BITS[k, p]
            value = DELTA[p]
            for bit in range(17):
                if value >> bit & 1:
                    matrix[17 * k + bit, flat] ^= 1
    return matrix


def _cache_directory():
    root = pathlib.Path(__file__).resolve().parent.parent
    return pathlib.Path(os.environ.get("PICHINCHA_MODEL_CACHE", root / "build" / "model"))


def _eliminate(matrix):
    """Reduced row echelon form over GF(2) of a packed matrix."""
    rows = matrix.shape[0]
    packed = np.packbits(matrix, axis=1, bitorder="little").view(np.uint64).copy()
    pivots = []
    row = 0
    for column in range(matrix.shape[1]):
        if row == rows:
            break
        word, bit = divmod(column, 64)
        mask = np.uint64(1) << np.uint64(bit)
        hits = np.nonzero(packed[row:, word] & mask)[0]
        if hits.size == 0:
            continue
        pivot = row + hits[0]
        if pivot != row:
            packed[[row, pivot]] = packed[[pivot, row]]
        others = np.nonzero(packed[:, word] & mask)[0]
        others = others[others != row]
        packed[others] ^= packed[row]
        pivots.append(column)
        row += 1
    return packed[:row], np.array(pivots, dtype=np.int64)


class Encoder:
    """Systematic encoder from the reduced check matrix."""

    def __init__(self, use_cache=True):
        cache = _cache_directory() / "code_elimination.npz"
        loaded = False
        if use_cache and cache.exists():
            data = np.load(cache)
            self.reduced, self.pivots = data["reduced"], data["pivots"]
            loaded = True
        if not loaded:
            self.reduced, self.pivots = _eliminate(parity_check_rows())
            if use_cache:
                self._store(cache)
        self.rank = len(self.pivots)
        is_pivot = np.zeros(WINDOW_BITS, dtype=bool)
        is_pivot[self.pivots] = True
        self.information = np.nonzero(~is_pivot)[0]

    def _store(self, cache):
        # a missing or read-only build folder only costs the elimination next time
        try:
            cache.parent.mkdir(parents=True, exist_ok=True)
            temporary = cache.with_name(f"{cache.stem}.{os.getpid()}.tmp.npz")
            np.savez(temporary, reduced=self.reduced, pivots=self.pivots)
            os.replace(temporary, cache)
        except OSError:
            pass

    @property
    def dimension(self):
        return WINDOW_BITS - self.rank

    def encode(self, information_bits):
        """Codeword (128 x 128) with the given bits on the information positions."""
        codeword = np.zeros(WINDOW_BITS, dtype=np.uint8)
        codeword[self.information] = np.asarray(information_bits, dtype=np.uint8)
        packed = np.packbits(codeword, bitorder="little").view(np.uint64)
        parity = np.bitwise_count(self.reduced & packed[None, :]).sum(axis=1) & 1
        codeword[self.pivots] = parity.astype(np.uint8)
        return codeword.reshape(SIZE, SIZE)

    def random_codeword(self, generator):
        return self.encode(generator.integers(0, 2, self.dimension, dtype=np.uint8))


_ENCODER = None


def encoder():
    global _ENCODER
    if _ENCODER is None:
        _ENCODER = Encoder()
    return _ENCODER


# Words and windows

def window_words(bits):
    """32 words of 512 bits (Python ints) from a 128 x 128 array."""
    bits = np.asarray(bits, dtype=np.uint8)
    words = []
    for w in range(32):
        row_bits = bits[4 * w:4 * w + 4].reshape(-1)
        words.append(int.from_bytes(np.packbits(row_bits, bitorder="little").tobytes(), "little"))
    return words


def words_bits(words):
    """128 x 128 array from 32 words of 512 bits."""
    rows = []
    for word in words:
        raw = np.frombuffer(word.to_bytes(64, "little"), dtype=np.uint8)
        rows.append(np.unpackbits(raw, bitorder="little").reshape(4, SIZE))
    return np.concatenate(rows)


def word_bits(word):
    raw = np.frombuffer(word.to_bytes(64, "little"), dtype=np.uint8)
    return np.unpackbits(raw, bitorder="little")
