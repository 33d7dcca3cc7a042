import shutil
from dataclasses import replace

import numpy as np
import pytest

import basematrix
import gen_cases
import ldpc
from basematrix import COLUMN_BLOCKS, PORTS, USER_BLOCKS, Z
from ldpc import Config

SEEDS = [ldpc.DEFAULT_SEED, 0x0BADF00D, 0, 0xFFFFFFFF, 0x80000001]


def random_codeword(seed):
    generator = np.random.default_rng(seed)
    return ldpc.encode(generator.integers(0, 2, (USER_BLOCKS, Z), dtype=np.uint8))


def serial_lfsr(seed, count):
    register = list(ldpc.lfsr_load(seed))
    output = []
    for _ in range(count):
        output.append(register[0])
        register = register[1:] + [register[0] ^ register[1]]
    return output


def reference_decode(signs, reliability, config):
    # one bit at a time, straight from the table and the rule
    rows, shifts = basematrix.load_json()
    signs = signs.reshape(-1).tolist()
    reliability = reliability.reshape(-1).tolist()
    decisions = list(signs)
    limit = max(1, config.limit)
    random_bits = serial_lfsr(config.seed, Z * COLUMN_BLOCKS * limit)

    def checks_of(column, lane):
        return [64 * rows[column][port] + (lane + shifts[column][port]) % Z for port in range(PORTS)]

    syndrome = [0] * 1024
    for bit in range(COLUMN_BLOCKS * Z):
        for check in checks_of(bit // Z, bit % Z):
            syndrome[check] ^= signs[bit]

    flips = 0
    for iteration in range(1, limit + 1):
        threshold = config.threshold(iteration)
        for column in range(COLUMN_BLOCKS):
            for lane in range(Z):
                bit = Z * column + lane
                checks = checks_of(column, lane)
                agreement = 1 if decisions[bit] == signs[bit] else -1
                energy = agreement * (2 if reliability[bit] else 1)
                energy += sum(-1 if syndrome[check] else 1 for check in checks)
                perturbation = random_bits[Z * (COLUMN_BLOCKS * (iteration - 1) + column) + lane]
                if energy < threshold or (energy == threshold and perturbation):
                    decisions[bit] ^= 1
                    flips += 1
                    for check in checks:
                        syndrome[check] ^= 1
        if not any(syndrome):
            return decisions, iteration, False, flips
    return decisions, limit, True, flips


def test_encoder_gives_zero_syndrome():
    matrix = ldpc.parity_check_matrix().astype(np.int64)
    for seed in range(4):
        generator = np.random.default_rng(seed)
        user = generator.integers(0, 2, (USER_BLOCKS, Z), dtype=np.uint8)
        word = ldpc.encode(user)
        assert np.array_equal(word[:USER_BLOCKS], user)
        assert not ldpc.syndrome(word).any()
        assert not ((matrix @ word.reshape(-1)) & 1).any()


def test_syndrome_sees_a_single_error():
    word = random_codeword(7)
    word[5, 9] ^= 1
    assert ldpc.syndrome(word).sum() == PORTS


def test_lfsr_load_table():
    seed = ldpc.DEFAULT_SEED
    bits = ldpc.lfsr_load(seed)
    seed_bits = [(seed >> position) & 1 for position in range(32)]
    assert len(bits) == 127
    assert list(bits[0:32]) == seed_bits
    assert list(bits[32:64]) == [1 - bit for bit in seed_bits]
    assert list(bits[64:96]) == seed_bits
    assert list(bits[96:127]) == [1 - bit for bit in seed_bits[:31]]


@pytest.mark.parametrize("seed", SEEDS)
def test_lfsr_matches_bit_serial_recurrence(seed):
    count = 20000
    assert list(ldpc.lfsr_sequence(seed, count)) == serial_lfsr(seed, count)


@pytest.mark.parametrize("seed", SEEDS)
def test_lfsr_matches_state_update_rule(seed):
    limit = 3
    expected = ldpc.perturbation(seed, limit)
    state = list(ldpc.lfsr_load(seed))
    for visit in range(COLUMN_BLOCKS * limit):
        assert state[:Z] == list(expected[visit])
        state = [state[k + 64] for k in range(63)] + [state[k - 62] ^ state[k - 63] for k in range(63, 127)]
        assert any(state)


def test_threshold_fields():
    config = Config(thresholds=(0x7 << 56) | (0xE << 8) | (0x1 << 4) | 0x8)
    assert [config.threshold(iteration) for iteration in (1, 2, 3, 4, 15)] == [-8, 1, -2, 0, 7]
    assert [Config().threshold(iteration) for iteration in range(1, 16)] == [-1] + [0] * 14


def test_codeword_takes_one_iteration():
    word = random_codeword(11)
    generator = np.random.default_rng(11)
    for limit in (0, 1, 8, 15):
        reliability = generator.integers(0, 2, word.shape, dtype=np.uint8)
        outcome = ldpc.decode(word, reliability, Config(limit=limit))
        assert (outcome.iterations, outcome.failed, outcome.flips) == (1, False, 0)
        assert np.array_equal(outcome.decisions, word)


@pytest.mark.parametrize("position", [0, 63, 64 * 77 + 31, 64 * 128, 64 * 144 - 1])
def test_decoder_corrects_one_error(position):
    word = random_codeword(position)
    signs = word.copy()
    signs.reshape(-1)[position] ^= 1
    reliability = np.ones_like(word)
    reliability.reshape(-1)[position] = 0
    outcome = ldpc.decode(signs, reliability)
    assert (outcome.iterations, outcome.failed, outcome.flips) == (1, False, 1)
    assert np.array_equal(outcome.decisions, word)


def test_limit_zero_runs_one_iteration():
    signs, reliability = gen_cases.random_word(np.random.default_rng(3))
    outcome = ldpc.decode(signs, reliability, Config(limit=0))
    assert (outcome.iterations, outcome.failed) == (1, True)


@pytest.mark.parametrize("case", ["noisy", "random"])
def test_decoder_matches_bit_serial_reference(case):
    generator = np.random.default_rng(21)
    if case == "noisy":
        word = random_codeword(21)
        signs, reliability = gen_cases.marked_errors(generator, word, 30, 6)
        config = Config(limit=4)
    else:
        signs, reliability = gen_cases.random_word(generator)
        config = replace(gen_cases.VIRUS, limit=2, seed=0x12345678)
    outcome = ldpc.decode(signs, reliability, config)
    decisions, iterations, failed, flips = reference_decode(signs, reliability, config)
    assert outcome.flips > 0
    assert outcome.decisions.reshape(-1).tolist() == decisions
    assert (outcome.iterations, outcome.failed, outcome.flips) == (iterations, failed, flips)


def test_generated_files_are_current():
    rows, shifts = basematrix.default_matrix()
    assert basematrix.check_matrix(rows, shifts) == 5
    assert basematrix.JSON_PATH.read_text() == basematrix.json_text(rows, shifts)
    assert basematrix.PACKAGE_PATH.read_text() == basematrix.package_text(rows, shifts)


BAD_MATRICES = basematrix.bad_matrices()


@pytest.mark.parametrize("name, check, arguments", BAD_MATRICES, ids=[entry[0] for entry in BAD_MATRICES])
def test_basematrix_checks_reject_bad_matrices(name, check, arguments):
    with pytest.raises(basematrix.MatrixError):
        check(*arguments)


def test_basematrix_selftest_passes():
    assert basematrix.selftest() == 0


@pytest.mark.parametrize("name", ["converge", "fail", "mixed", "virus", "virus4", "cfgb", "extreme"])
def test_case_files_match_decoder(name):
    assert gen_cases.verify_case(gen_cases.CASES, name) > 0


@pytest.mark.parametrize("target", ["dec", "status"])
def test_case_check_rejects_a_wrong_file(tmp_path, target):
    for suffix in ("cfg", "in", "dec", "status"):
        shutil.copy(gen_cases.CASES / f"mixed.{suffix}.hex", tmp_path)
    path = tmp_path / f"mixed.{target}.hex"
    lines = path.read_text().split("\n")
    lines[1] = f"{int(lines[1], 16) ^ 0x100:0{len(lines[1])}x}"
    path.write_text("\n".join(lines))
    with pytest.raises(gen_cases.CaseError):
        gen_cases.verify_case(tmp_path, "mixed")
