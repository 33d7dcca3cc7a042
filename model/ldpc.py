from dataclasses import dataclass
from functools import lru_cache

import numpy as np

import basematrix
from basematrix import COLUMN_BLOCKS, PORTS, ROW_BLOCKS, USER_BLOCKS, Z

LFSR_LENGTH = 127
MAX_ITERATIONS = 15
DEFAULT_SEED = 0x1D0C5EED
DEFAULT_THRESHOLDS = 0xF  # iteration 1 at -1, later iterations at 0

LANES = np.arange(Z)


@dataclass(frozen=True)
class Config:
    limit: int = 8
    fallback: int = 1
    seed: int = DEFAULT_SEED
    thresholds: int = DEFAULT_THRESHOLDS

    def threshold(self, iteration):
        nibble = (self.thresholds >> (4 * (iteration - 1))) & 0xF
        return nibble - 16 if nibble & 0x8 else nibble

    def iteration_limit(self):
        return max(1, self.limit & 0xF)


@dataclass
class Outcome:
    decisions: np.ndarray
    iterations: int
    failed: bool
    flips: int


@lru_cache(maxsize=1)
def code():
    rows, shifts = basematrix.load_json()
    rows = np.array(rows, dtype=np.intp)
    shifts = np.array(shifts, dtype=np.intp)
    # lane l of port k sits in check (l + s) mod 64 of its row block
    index = (LANES[None, None, :] + shifts[:, :, None]) % Z
    return rows, index


def syndrome(bits):
    rows, index = code()
    result = np.zeros((ROW_BLOCKS, Z), dtype=np.uint8)
    for column in range(len(bits)):
        for port in range(PORTS):
            result[rows[column, port], index[column, port]] ^= bits[column]
    return result


def parity_check_matrix():
    rows, index = code()
    matrix = np.zeros((ROW_BLOCKS * Z, COLUMN_BLOCKS * Z), dtype=np.uint8)
    for column in range(COLUMN_BLOCKS):
        for port in range(PORTS):
            matrix[Z * rows[column, port] + index[column, port], Z * column + LANES] = 1
    return matrix


@lru_cache(maxsize=1)
def parity_inverse():
    size = ROW_BLOCKS * Z
    parity = parity_check_matrix()[:, USER_BLOCKS * Z:]
    work = np.concatenate([parity, np.eye(size, dtype=np.uint8)], axis=1)
    for column in range(size):
        candidates = np.nonzero(work[column:, column])[0]
        if candidates.size == 0:
            raise ValueError("parity part is singular")
        pivot = column + candidates[0]
        if pivot != column:
            work[[column, pivot]] = work[[pivot, column]]
        others = np.nonzero(work[:, column])[0]
        others = others[others != column]
        work[others] ^= work[column]
    return work[:, size:].astype(np.int32)


def encode(user):
    user = np.asarray(user, dtype=np.uint8).reshape(USER_BLOCKS, Z)
    target = syndrome(user).reshape(-1).astype(np.int32)
    parity = (parity_inverse() @ target) & 1
    return np.concatenate([user, parity.astype(np.uint8).reshape(-1, Z)])


def lfsr_load(seed):
    seed_bits = [(seed >> position) & 1 for position in range(32)]
    inverse = [bit ^ 1 for bit in seed_bits]
    return np.array(seed_bits + inverse + seed_bits + inverse[:31], dtype=np.uint8)


@lru_cache(maxsize=8)
def lfsr_sequence(seed, length):
    # b[t+127] = b[t+1] ^ b[t], filled 126 bits at a time
    bits = np.zeros(length + 2 * LFSR_LENGTH, dtype=np.uint8)
    bits[:LFSR_LENGTH] = lfsr_load(seed)
    filled = LFSR_LENGTH
    while filled < length:
        start = filled - LFSR_LENGTH
        bits[filled:filled + 126] = bits[start:start + 126] ^ bits[start + 1:start + 127]
        filled += 126
    bits = bits[:length]
    bits.setflags(write=False)
    return bits


def perturbation(seed, limit):
    visits = COLUMN_BLOCKS * limit
    return lfsr_sequence(seed, Z * visits).reshape(visits, Z)


def decode(signs, reliability, config=Config()):
    rows, index = code()
    signs = np.asarray(signs, dtype=np.uint8)
    weight = 1 + np.asarray(reliability, dtype=np.int8)
    decisions = signs.copy()
    checks = syndrome(signs)
    limit = config.iteration_limit()
    random_bits = perturbation(config.seed, limit)
    flips = 0

    for iteration in range(1, limit + 1):
        threshold = config.threshold(iteration)
        for column in range(COLUMN_BLOCKS):
            column_rows = rows[column][:, None]
            column_index = index[column]
            visit = COLUMN_BLOCKS * (iteration - 1) + column

            unsatisfied = checks[column_rows, column_index].sum(axis=0, dtype=np.int8)
            agree = 1 - 2 * (decisions[column] ^ signs[column]).astype(np.int8)
            energy = agree * weight[column] + 3 - 2 * unsatisfied
            flip = (energy < threshold) | ((energy == threshold) & (random_bits[visit] == 1))

            if flip.any():
                flip = flip.astype(np.uint8)
                decisions[column] ^= flip
                checks[column_rows, column_index] ^= flip
                flips += int(flip.sum())
        if not checks.any():
            return Outcome(decisions, iteration, False, flips)

    return Outcome(decisions, limit, True, flips)
