#!/usr/bin/env python3
import argparse
import json
import random
import sys
from pathlib import Path

import numpy as np

Z = 64
ROW_BLOCKS = 16
COLUMN_BLOCKS = 144
USER_BLOCKS = 128
PORTS = 3
MIN_SPACING = 4
SHIFT_SEED = 0x6D757373

ROOT = Path(__file__).resolve().parents[1]
JSON_PATH = ROOT / "model" / "basematrix.json"
PACKAGE_PATH = ROOT / "rtl" / "core" / "mussel_code_pkg.sv"


class MatrixError(Exception):
    pass


def row_blocks(column):
    return [(3 * column + port) % ROW_BLOCKS for port in range(PORTS)]


def make_shifts():
    # random.random() is the one stream that Python keeps stable across versions
    generator = random.Random(SHIFT_SEED)
    used = {}
    shifts = []
    for column in range(COLUMN_BLOCKS):
        rows = row_blocks(column)
        while True:
            candidate = [int(generator.random() * Z) for _ in range(PORTS)]
            keys = []
            for first in range(PORTS):
                for second in range(first + 1, PORTS):
                    pair = (rows[first], rows[second])
                    difference = (candidate[first] - candidate[second]) % Z
                    if pair[0] > pair[1]:
                        pair = (pair[1], pair[0])
                        difference = (-difference) % Z
                    keys.append((pair, difference))
            if all(difference not in used.get(pair, ()) for pair, difference in keys):
                break
        for pair, difference in keys:
            used.setdefault(pair, set()).add(difference)
        shifts.append(candidate)
    return shifts


def default_matrix():
    rows = [row_blocks(column) for column in range(COLUMN_BLOCKS)]
    return rows, make_shifts()


def check_distinct_rows(rows):
    for column, entry in enumerate(rows):
        if len(set(entry)) != PORTS:
            raise MatrixError(f"column block {column} repeats a row block: {entry}")


def column_spacing(rows):
    # processing order wraps from block 143 to block 0
    count = len(rows)
    smallest = count
    for first in range(count):
        for second in range(first + 1, count):
            if set(rows[first]) & set(rows[second]):
                distance = min(second - first, count - (second - first))
                smallest = min(smallest, distance)
    return smallest


def check_spacing(rows):
    spacing = column_spacing(rows)
    if spacing < MIN_SPACING:
        raise MatrixError(f"column blocks sharing a row block are only {spacing} apart")
    return spacing


def lifted_checks(rows, shifts):
    lanes = np.arange(Z)
    columns = []
    for entry_rows, entry_shifts in zip(rows, shifts):
        block = [Z * row + (lanes + shift) % Z for row, shift in zip(entry_rows, entry_shifts)]
        columns.append(np.stack(block, axis=1))
    return np.concatenate(columns)


def check_no_four_cycle(rows, shifts):
    # a 4-cycle exists exactly when two code bits share two checks
    checks = np.sort(lifted_checks(rows, shifts), axis=1)
    pairs = []
    for first in range(PORTS):
        for second in range(first + 1, PORTS):
            pairs.append(checks[:, first] * (Z * ROW_BLOCKS) + checks[:, second])
    keys = np.concatenate(pairs)
    unique, counts = np.unique(keys, return_counts=True)
    if np.any(counts > 1):
        key = int(unique[np.argmax(counts > 1)])
        raise MatrixError(f"checks {key // (Z * ROW_BLOCKS)} and {key % (Z * ROW_BLOCKS)} "
                          "share more than one code bit")


def gf2_rank(matrix):
    work = np.array(matrix, dtype=np.uint8) & 1
    height, width = work.shape
    rank = 0
    for column in range(width):
        candidates = np.nonzero(work[rank:, column])[0]
        if candidates.size == 0:
            continue
        pivot = rank + candidates[0]
        if pivot != rank:
            work[[rank, pivot]] = work[[pivot, rank]]
        others = np.nonzero(work[:, column])[0]
        others = others[others != rank]
        work[others] ^= work[rank]
        rank += 1
        if rank == height:
            break
    return rank


def parity_part(rows, shifts):
    size = Z * ROW_BLOCKS
    matrix = np.zeros((size, size), dtype=np.uint8)
    checks = lifted_checks(rows[USER_BLOCKS:], shifts[USER_BLOCKS:])
    for port in range(PORTS):
        matrix[checks[:, port], np.arange(size)] = 1
    return matrix


def check_parity_invertible(rows, shifts):
    rank = gf2_rank(parity_part(rows, shifts))
    if rank != Z * ROW_BLOCKS:
        raise MatrixError(f"parity part has rank {rank} of {Z * ROW_BLOCKS} over GF(2)")


def check_matrix(rows, shifts):
    check_distinct_rows(rows)
    spacing = check_spacing(rows)
    check_no_four_cycle(rows, shifts)
    check_parity_invertible(rows, shifts)
    return spacing


def json_text(rows, shifts):
    table = {
        "generated_by": "model/basematrix.py, do not edit",
        "z": Z,
        "row_blocks": ROW_BLOCKS,
        "column_blocks": COLUMN_BLOCKS,
        "user_blocks": USER_BLOCKS,
        "columns": [{"rows": entry_rows, "shifts": entry_shifts}
                    for entry_rows, entry_shifts in zip(rows, shifts)],
    }
    return json.dumps(table, indent=1) + "\n"


def load_json(path=JSON_PATH):
    table = json.loads(Path(path).read_text())
    rows = [entry["rows"] for entry in table["columns"]]
    shifts = [entry["shifts"] for entry in table["columns"]]
    return rows, shifts


def package_text(rows, shifts):
    lines = [
        "// generated by model/basematrix.py, do not edit",
        "package mussel_code_pkg;",
        "",
        f"  localparam int Z = {Z};",
        f"  localparam int ROW_BLOCKS = {ROW_BLOCKS};",
        f"  localparam int COLUMN_BLOCKS = {COLUMN_BLOCKS};",
        f"  localparam int USER_BLOCKS = {USER_BLOCKS};",
        f"  localparam int PORTS = {PORTS};",
        "",
        "  typedef struct packed {",
        "    logic [PORTS-1:0][3:0] row;",
        "    logic [PORTS-1:0][5:0] shift;",
        "  } column_entry_t;",
        "",
        "  // port 2 in the most significant field of row and of shift",
        "  function automatic column_entry_t column_entry(input logic [7:0] column);",
        "    column_entry_t entry;",
        "    case (column)",
    ]
    for column, (entry_rows, entry_shifts) in enumerate(zip(rows, shifts)):
        row_fields = ", ".join(f"4'd{row}" for row in reversed(entry_rows))
        shift_fields = ", ".join(f"6'd{shift}" for shift in reversed(entry_shifts))
        lines.append(f"      8'd{column}: entry = {{{row_fields}, {shift_fields}}};")
    lines += [
        "      default: entry = '0;",
        "    endcase",
        "    return entry;",
        "  endfunction",
        "",
        "endpackage",
    ]
    return "\n".join(lines) + "\n"


def bad_matrices():
    rows, shifts = default_matrix()

    repeated = [list(entry) for entry in rows]
    repeated[7][2] = repeated[7][1]

    # column 3 takes row block 2, used by columns 0 and 6
    spaced = [list(entry) for entry in rows]
    spaced[3][0] = 2

    # columns 0 and 11 share row blocks 1 and 2
    cycled = [list(entry) for entry in shifts]
    cycled[11][0] = (cycled[11][1] + cycled[0][1] - cycled[0][2]) % Z

    singular_rows = [list(entry) for entry in rows]
    singular_shifts = [list(entry) for entry in shifts]
    singular_rows[USER_BLOCKS + 1] = list(rows[USER_BLOCKS])
    singular_shifts[USER_BLOCKS + 1] = list(shifts[USER_BLOCKS])

    return [
        ("repeated row block", check_distinct_rows, (repeated,)),
        ("spacing 3", check_spacing, (spaced,)),
        ("4-cycle", check_no_four_cycle, (rows, cycled)),
        ("singular parity part", check_parity_invertible, (singular_rows, singular_shifts)),
    ]


def selftest():
    failures = 0
    for name, check, arguments in bad_matrices():
        try:
            check(*arguments)
        except MatrixError as error:
            print(f"rejected {name}: {error}")
        else:
            print(f"ERROR: {name} was accepted")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true",
                        help="feed bad matrices and expect every check to reject one")
    parser.add_argument("--output", type=Path,
                        help="write both tables into this folder instead of their places")
    arguments = parser.parse_args()

    if arguments.selftest:
        return 1 if selftest() else 0

    rows, shifts = default_matrix()
    try:
        spacing = check_matrix(rows, shifts)
    except MatrixError as error:
        print(f"ERROR: {error}")
        return 1
    print("three distinct row blocks per column block: pass")
    print(f"minimum spacing of column blocks sharing a row block: {spacing} (limit {MIN_SPACING}): pass")
    print("no 4-cycle in the lifted graph: pass")
    print("parity part invertible over GF(2): pass")

    json_path = JSON_PATH
    package_path = PACKAGE_PATH
    if arguments.output:
        json_path = arguments.output / JSON_PATH.name
        package_path = arguments.output / PACKAGE_PATH.name
    json_path.write_text(json_text(rows, shifts))
    package_path.write_text(package_text(rows, shifts))
    print(f"wrote {json_path} and {package_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
