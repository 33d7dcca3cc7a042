#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

import ldpc
from basematrix import COLUMN_BLOCKS, USER_BLOCKS, Z
from ldpc import Config

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"

CYCLES_PER_ITERATION = 148
WEAK_FRACTION = 0.06
RELIABILITY_MARGIN = 0.5


class CaseError(Exception):
    pass


def thresholds(schedule):
    schedule = list(schedule) + [schedule[-1]] * (ldpc.MAX_ITERATIONS - len(schedule))
    return sum((value & 0xF) << (4 * position) for position, value in enumerate(schedule))


DEFAULT = Config()
FAIL_LIMIT = DEFAULT.limit
# random frames settle within one iteration at the reset thresholds, so the virus raises them all to +2
VIRUS = Config(limit=8, fallback=0, thresholds=thresholds([2]))
VIRUS4 = Config(limit=4, fallback=0, thresholds=thresholds([2]))
CONFIG_B = Config(limit=5, fallback=1, seed=0x0BADF00D, thresholds=thresholds([-2, -1, 0, 0, -1]))
# every energy from -5 to +5 meets a threshold equal to it and one above it, and -5 one below it. in this order
# each result of each case of the rule (see case_results) decides some flip of the fail frames
EXTREME = Config(limit=15, fallback=1, thresholds=thresholds([3, -6, 5, -4, -1, 6, 4, -2, -3, 0, 2, 1, -5, 6, 5]))


# channel words and hex files

def pack(bits):
    packed = np.packbits(np.asarray(bits, dtype=np.uint8), axis=-1, bitorder="little")
    return [int.from_bytes(row.tobytes(), "little") for row in packed]


def unpack(words):
    raw = np.array([list(word.to_bytes(Z // 8, "little")) for word in words], dtype=np.uint8)
    return np.unpackbits(raw, axis=-1, bitorder="little")


def status_word(outcome):
    return outcome.iterations | (int(outcome.failed) << 4) | (outcome.flips << 8)


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def read_lines(path):
    return [int(line, 16) for line in path.read_text().split()]


def write_case(directory, name, config, frames):
    outcomes = [ldpc.decode(signs, reliability, config) for signs, reliability in frames]
    channel = []
    decisions = []
    for (signs, reliability), outcome in zip(frames, outcomes):
        channel += [(high << Z) | low for low, high in zip(pack(signs), pack(reliability))]
        decisions += pack(outcome.decisions)

    directory.mkdir(parents=True, exist_ok=True)
    setup = [len(frames), config.limit, config.fallback]
    (directory / f"{name}.cfg.hex").write_text(
        "".join(f"{value:x}\n" for value in setup) + f"{config.seed:08x}\n{config.thresholds:015x}\n")
    write_lines(directory / f"{name}.in.hex", channel, 32)
    write_lines(directory / f"{name}.dec.hex", decisions, 16)
    write_lines(directory / f"{name}.status.hex", [status_word(outcome) for outcome in outcomes], 8)
    return outcomes


def read_case(directory, name):
    setup = read_lines(directory / f"{name}.cfg.hex")
    if len(setup) != 5:
        raise CaseError(f"{name}.cfg.hex has {len(setup)} lines, not 5")
    count, limit, fallback, seed, schedule = setup
    config = Config(limit=limit, fallback=fallback, seed=seed, thresholds=schedule)

    channel = read_lines(directory / f"{name}.in.hex")
    decisions = read_lines(directory / f"{name}.dec.hex")
    status = read_lines(directory / f"{name}.status.hex")
    sizes = (len(channel), len(decisions), len(status))
    if sizes != (count * COLUMN_BLOCKS, count * COLUMN_BLOCKS, count):
        raise CaseError(f"{name}: file lengths {sizes} do not match {count} frames")

    frames = []
    mask = (1 << Z) - 1
    for frame in range(count):
        words = channel[frame * COLUMN_BLOCKS:(frame + 1) * COLUMN_BLOCKS]
        frames.append((unpack([word & mask for word in words]), unpack([word >> Z for word in words])))
    return config, frames, decisions, status


def verify_case(directory, name):
    config, frames, decisions, status = read_case(directory, name)
    for frame, (signs, reliability) in enumerate(frames):
        outcome = ldpc.decode(signs, reliability, config)
        expected = decisions[frame * COLUMN_BLOCKS:(frame + 1) * COLUMN_BLOCKS]
        if pack(outcome.decisions) != expected:
            raise CaseError(f"{name} frame {frame}: decisions differ from the decoder")
        if status_word(outcome) != status[frame]:
            raise CaseError(f"{name} frame {frame}: status {status[frame]:08x}, "
                            f"decoder gives {status_word(outcome):08x}")
    return len(frames)


# channel models

def codeword(generator):
    return ldpc.encode(generator.integers(0, 2, (USER_BLOCKS, Z), dtype=np.uint8))


def marked_errors(generator, word, weak_errors, strong_errors):
    # weak errors are marked unreliable, strong ones reliable, and a few correct bits weak too
    size = COLUMN_BLOCKS * Z
    positions = generator.choice(size, weak_errors + strong_errors, replace=False)
    signs = word.copy().reshape(-1)
    signs[positions] ^= 1
    reliability = (generator.random(size) >= WEAK_FRACTION).astype(np.uint8)
    reliability[positions[:weak_errors]] = 0
    reliability[positions[weak_errors:]] = 1
    return signs.reshape(word.shape), reliability.reshape(word.shape)


def q_inverse(probability):
    low, high = 0.0, 40.0
    for _ in range(100):
        middle = (low + high) / 2
        if 0.5 * math.erfc(middle / math.sqrt(2)) > probability:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def gaussian_read(generator, word, error_rate):
    # a read of +1/-1 levels with Gaussian noise, marked unreliable within the margin of the read level
    sigma = 1 / q_inverse(error_rate)
    level = 1.0 - 2.0 * word + sigma * generator.standard_normal(word.shape)
    return (level < 0).astype(np.uint8), (np.abs(level) > RELIABILITY_MARGIN).astype(np.uint8)


def random_word(generator):
    return (generator.integers(0, 2, (COLUMN_BLOCKS, Z), dtype=np.uint8),
            generator.integers(0, 2, (COLUMN_BLOCKS, Z), dtype=np.uint8))


def converging_frame(generator, iterations, config=DEFAULT, attempts=400):
    for _ in range(attempts):
        word = codeword(generator)
        weak = int(generator.integers(2, 12))
        strong = 0 if iterations == 1 else int(generator.integers(1, max(2, iterations)))
        signs, reliability = marked_errors(generator, word, weak, strong)
        outcome = ldpc.decode(signs, reliability, config)
        if not outcome.failed and outcome.iterations == iterations and np.array_equal(outcome.decisions, word):
            return signs, reliability
    raise CaseError(f"no frame converging in {iterations} iterations after {attempts} attempts")


def failing_frame(generator, config=DEFAULT):
    signs, reliability = gaussian_read(generator, codeword(generator), 0.01)
    if not ldpc.decode(signs, reliability, config).failed:
        raise CaseError("heavy-error frame converged")
    return signs, reliability


# cases of the rule

def case_visits(signs, reliability, config):
    # lane visits of each case {disagree, reliable, unsatisfied count}, by iteration and perturbation bit
    rows, index = ldpc.code()
    signs = np.asarray(signs, dtype=np.uint8)
    reliable = np.asarray(reliability, dtype=np.intp)
    decisions = signs.copy()
    checks = ldpc.syndrome(signs)
    limit = config.iteration_limit()
    random_bits = ldpc.perturbation(config.seed, limit)
    visits = np.zeros((limit, 16, 2), dtype=np.int64)

    for iteration in range(1, limit + 1):
        below, equal = case_results(config.threshold(iteration))
        for column in range(COLUMN_BLOCKS):
            column_rows = rows[column][:, None]
            column_index = index[column]
            perturb = random_bits[COLUMN_BLOCKS * (iteration - 1) + column].astype(np.intp)
            unsatisfied = checks[column_rows, column_index].sum(axis=0, dtype=np.intp)
            disagree = (decisions[column] ^ signs[column]).astype(np.intp)
            case_index = 8 * disagree + 4 * reliable[column] + unsatisfied
            np.add.at(visits[iteration - 1], (case_index, perturb), 1)

            flip = (below[case_index] | (equal[case_index] & (perturb == 1))).astype(np.uint8)
            decisions[column] ^= flip
            checks[column_rows, column_index] ^= flip
        if not checks.any():
            return visits[:iteration], decisions
    return visits, decisions


# energy of each case below and equal to the threshold, as the core tabulates them
def case_results(threshold):
    energy = np.array([(-1 if index & 8 else 1) * (2 if index & 4 else 1) + 3 - 2 * (index & 3)
                       for index in range(16)])
    return energy < threshold, energy == threshold


def decisive_visits(frames, config, outcomes):
    # for each result (below, equal), case and forced value: visits whose flip the forced result would change
    counts = np.zeros((2, 16, 2), dtype=np.int64)
    for (signs, reliability), outcome in zip(frames, outcomes):
        visits, decisions = case_visits(signs, reliability, config)
        expect(np.array_equal(decisions, outcome.decisions), "case_visits departs from the decoder")
        for iteration in range(len(visits)):
            below, equal = case_results(config.threshold(iteration + 1))
            for entry in range(16):
                for perturb in (0, 1):
                    count = visits[iteration, entry, perturb]
                    if not (equal[entry] and perturb):
                        counts[0, entry, 1 - int(below[entry])] += count
                    if perturb and not below[entry]:
                        counts[1, entry, 1 - int(equal[entry])] += count
    return counts


# case sets

def converge_frames():
    generator = np.random.default_rng(0x4301)
    targets = [1, 2, 3, 1, 4, 2, 5, 3, 6, 1, 4, 2, 5, 3, 6, 2]
    return [converging_frame(generator, target) for target in targets]


def fail_frames():
    generator = np.random.default_rng(0x4302)
    frames = []
    for position in range(8):
        if position % 2 == 0:
            frames.append(failing_frame(generator))
        else:
            frames.append(converging_frame(generator, int(generator.integers(1, 7))))
    return frames


def mixed_frames():
    generator = np.random.default_rng(0x4303)
    frames = []
    for position in range(12):
        if position == 4:
            frames.append(converging_frame(generator, FAIL_LIMIT, attempts=2000))
        elif position % 4 == 0:
            frames.append(failing_frame(generator))
        else:
            frames.append(converging_frame(generator, 1))
    return frames


def virus_frames():
    generator = np.random.default_rng(0x4304)
    return [random_word(generator) for _ in range(24)]


def expect(condition, message):
    if not condition:
        raise CaseError(message)


def flip_rate(outcomes):
    iterations = sum(outcome.iterations for outcome in outcomes)
    flips = sum(outcome.flips for outcome in outcomes)
    return flips / (Z * CYCLES_PER_ITERATION * iterations), flips / (Z * COLUMN_BLOCKS * iterations)


def write_all(directory):
    results = {}

    converge = converge_frames()
    results["converge"] = write_case(directory, "converge", DEFAULT, converge)
    expect(not any(outcome.failed for outcome in results["converge"]), "converge: a frame failed")

    fail = fail_frames()
    results["fail"] = write_case(directory, "fail", DEFAULT, fail)
    expect([outcome.failed for outcome in results["fail"]] == [True, False] * 4,
           "fail: failed and converged frames do not alternate")

    results["mixed"] = write_case(directory, "mixed", DEFAULT, mixed_frames())
    expect([outcome.iterations for outcome in results["mixed"]] == ([FAIL_LIMIT] + [1] * 3) * 3,
           "mixed: iteration counts do not follow the pattern")

    virus = virus_frames()
    results["virus"] = write_case(directory, "virus", VIRUS, virus)
    results["virus4"] = write_case(directory, "virus4", VIRUS4, virus)
    for name in ("virus", "virus4"):
        expect(all(outcome.failed for outcome in results[name]), f"{name}: a frame converged")

    results["cfgb"] = write_case(directory, "cfgb", CONFIG_B, converge)
    changed = sum((first.iterations, first.failed) != (second.iterations, second.failed)
                  for first, second in zip(results["converge"], results["cfgb"]))
    expect(changed >= 4, f"cfgb: only {changed} frames differ from converge")

    results["extreme"] = write_case(directory, "extreme", EXTREME, fail)
    expect(all(outcome.failed for outcome in results["extreme"]), "extreme: a frame converged")
    decisive = decisive_visits(fail, EXTREME, results["extreme"])
    expect(decisive.min() > 0, f"extreme: {int((decisive == 0).sum())} forced results of the rule change no flip")

    for name in results:
        verify_case(directory, name)
    return results, int(decisive.min())


def convergence(error_rates, frames_per_rate):
    generator = np.random.default_rng(0x4305)
    rows = []
    for error_rate in error_rates:
        errors = 0
        weak = 0
        converged = []
        for _ in range(frames_per_rate):
            word = codeword(generator)
            signs, reliability = gaussian_read(generator, word, error_rate)
            errors += int((signs != word).sum())
            weak += int((reliability == 0).sum())
            outcome = ldpc.decode(signs, reliability, DEFAULT)
            if not outcome.failed and np.array_equal(outcome.decisions, word):
                converged.append(outcome.iterations)
        bits = frames_per_rate * COLUMN_BLOCKS * Z
        mean = sum(converged) / len(converged) if converged else float("nan")
        rows.append((error_rate, errors / bits, weak / bits, len(converged), mean))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=CASES)
    parser.add_argument("--frames-per-rate", type=int, default=100)
    arguments = parser.parse_args()

    try:
        results, decisive = write_all(arguments.output)
    except CaseError as error:
        print(f"ERROR: {error}")
        return 1

    for name, outcomes in results.items():
        iterations = [outcome.iterations for outcome in outcomes]
        failed = sum(outcome.failed for outcome in outcomes)
        print(f"{name:9s} {len(outcomes):2d} frames, {failed:2d} failed, iterations {iterations}, checked")
    print(f"extreme: each result of each case of the rule, forced to 0 or 1, changes at least {decisive} flips")

    for name in ("virus", "virus4"):
        per_cycle, per_visit = flip_rate(results[name])
        print(f"{name} flip rate: {100 * per_cycle:.1f}% of lanes per cycle at {CYCLES_PER_ITERATION} cycles "
              f"an iteration, {100 * per_visit:.1f}% per lane visit")

    reset = [ldpc.decode(signs, reliability, replace(VIRUS, thresholds=DEFAULT.thresholds))
             for signs, reliability in virus_frames()]
    per_cycle, per_visit = flip_rate(reset)
    print(f"virus frames at the reset thresholds: {100 * per_cycle:.2f}% of lanes per cycle, "
          f"{100 * per_visit:.2f}% per lane visit")

    print(f"convergence at the default configuration, {arguments.frames_per_rate} frames a point:")
    print("raw error rate  measured  unreliable  converged  mean iterations")
    for target, measured, weak, converged, mean in convergence(
            [0.0002, 0.0005, 0.001, 0.002, 0.003, 0.005], arguments.frames_per_rate):
        print(f"{100 * target:13.2f}%  {100 * measured:7.3f}%  {100 * weak:9.1f}%  "
              f"{converged:4d}/{arguments.frames_per_rate:<4d}  {mean:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
