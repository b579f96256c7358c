import argparse
import pathlib
import random
import sys

import pfp_model
from pfp_model import FRAME_BITS, LAYERS, QUBITS, ROWS, WORD_MASK

MAGIC = 0x50465031
CASES_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# TABLEAU SOURCES
def random_tableau(generator):
    return [[generator.getrandbits(FRAME_BITS) for _ in range(ROWS)] for _ in range(LAYERS)]


def clifford_layer(generator):
    # Gates act on disjoint qubits, so every row operation below commutes with the others.
    rows = pfp_model.identity_layer()
    qubits = list(range(QUBITS))
    generator.shuffle(qubits)

    for control, target in zip(qubits[0::4], qubits[1::4]):
        rows[2 * target] ^= rows[2 * control]
        rows[2 * control + 1] ^= rows[2 * target + 1]

    for q in qubits[2::4] + qubits[3::4]:
        gate = generator.choice(("I", "H", "S", "HS"))
        if "S" in gate:
            rows[2 * q + 1] ^= rows[2 * q]
        if gate.startswith("H"):
            rows[2 * q], rows[2 * q + 1] = rows[2 * q + 1], rows[2 * q]

    return rows


def clifford_tableau(generator):
    return [pfp_model.identity_layer()] + [clifford_layer(generator) for _ in range(LAYERS - 1)]


# CASE LIST
def case_list():
    cases = []

    generator = random.Random(0x5046_0001)
    cases.append({
        "name": "s8_random",
        "shots_per_tile": 8,
        "seed": generator.getrandbits(32),
        "layers": [5, 12, 5],
        "tableau": random_tableau(generator),
    })

    generator = random.Random(0x5046_0002)
    cases.append({
        "name": "s8_clifford",
        "shots_per_tile": 8,
        "seed": 0,
        "layers": [0, 3, 3, 15, 0],
        "tableau": clifford_tableau(generator),
    })

    generator = random.Random(0x5046_0003)
    cases.append({
        "name": "s7_random",
        "shots_per_tile": 7,
        "seed": generator.getrandbits(32),
        "layers": [1, 14, 1],
        "tableau": random_tableau(generator),
    })

    return cases


# VECTOR FILE
def case_words(shots_per_tile, seed, layers, tableau):
    corrections, snapshot = pfp_model.run_batch(shots_per_tile, seed, layers, tableau)

    words = [MAGIC, shots_per_tile, seed, len(layers)]
    words += layers

    for layer in range(LAYERS):
        for row in range(ROWS):
            words += split_words(tableau[layer][row], 4)

    for correction in corrections:
        words += split_words(correction, 8)

    for x, z in snapshot:
        words += split_words(x, 2) + split_words(z, 2)

    return words


def split_words(value, count):
    return [(value >> (32 * k)) & WORD_MASK for k in range(count)]


def join_words(words):
    value = 0
    for k, word in enumerate(words):
        value |= word << (32 * k)
    return value


def format_words(words):
    return "".join(f"{word:08x}\n" for word in words)


def read_words(path):
    words = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        text = line.strip()
        if len(text) != 8:
            raise ValueError(f"{path}:{number}: expected 8 hex digits, found {line!r}")
        try:
            words.append(int(text, 16))
        except ValueError:
            raise ValueError(f"{path}:{number}: not a hex word: {line!r}") from None
    return words


def parse_case(words):
    """Splits a vector file into its fields, failing on any inconsistency."""
    if len(words) < 4 or words[0] != MAGIC:
        raise ValueError("missing magic word")

    shots_per_tile, seed, count = words[1], words[2], words[3]
    if shots_per_tile not in (7, 8):
        raise ValueError(f"shots per tile {shots_per_tile} is not 7 or 8")

    shots = 8 * shots_per_tile
    words_per_layer = 4 * shots_per_tile
    expected_length = 4 + count + LAYERS * ROWS * 4 + count * words_per_layer * 8 + shots * 4
    if len(words) != expected_length:
        raise ValueError(f"{len(words)} words, expected {expected_length}")

    position = 4
    layers = words[position:position + count]
    if any(layer >= LAYERS for layer in layers):
        raise ValueError("layer index out of range")
    position += count

    tableau = []
    for layer in range(LAYERS):
        rows = []
        for row in range(ROWS):
            rows.append(join_words(words[position:position + 4]))
            position += 4
        tableau.append(rows)

    corrections = []
    for _ in range(count * words_per_layer):
        corrections.append(join_words(words[position:position + 8]))
        position += 8

    snapshot = []
    for _ in range(shots):
        x = join_words(words[position:position + 2])
        z = join_words(words[position + 2:position + 4])
        snapshot.append((x, z))
        position += 4

    return {
        "shots_per_tile": shots_per_tile,
        "seed": seed,
        "layers": layers,
        "tableau": tableau,
        "corrections": corrections,
        "snapshot": snapshot,
    }


def compare_case(path):
    """Runs the model on a file's inputs and lists every expected value that differs."""
    case = parse_case(read_words(path))
    corrections, snapshot = pfp_model.run_batch(
        case["shots_per_tile"], case["seed"], case["layers"], case["tableau"])

    words_per_layer = 4 * case["shots_per_tile"]
    mismatches = []
    if len(corrections) != len(case["corrections"]):
        mismatches.append(f"model gives {len(corrections)} correction words, file {len(case['corrections'])}")

    for index, (expected, model) in enumerate(zip(case["corrections"], corrections)):
        if expected != model:
            layer, word = divmod(index, words_per_layer)
            mismatches.append(f"layer command {layer} word {word}: file {expected:064x} model {model:064x}")

    for shot, (expected, model) in enumerate(zip(case["snapshot"], snapshot)):
        if expected != model:
            mismatches.append(f"snapshot shot {shot}: file x {expected[0]:016x} z {expected[1]:016x}, "
                              f"model x {model[0]:016x} z {model[1]:016x}")

    return mismatches


def write_cases(directory):
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    paths = []

    for case in case_list():
        words = case_words(case["shots_per_tile"], case["seed"], case["layers"], case["tableau"])
        path = directory / f"{case['name']}.hex"
        path.write_text(format_words(words))
        paths.append(path)

    return paths


def main():
    parser = argparse.ArgumentParser(description="Write or check the model's vector files.")
    parser.add_argument("--out", default=str(CASES_DIRECTORY), help="output directory")
    parser.add_argument("--check", action="store_true", help="compare the files in --out with the model")
    arguments = parser.parse_args()

    if not arguments.check:
        for path in write_cases(arguments.out):
            print(f"wrote {path}")
        return 0

    failures = 0
    for case in case_list():
        path = pathlib.Path(arguments.out) / f"{case['name']}.hex"
        mismatches = compare_case(path)
        for mismatch in mismatches:
            print(f"{path.name}: {mismatch}")
        failures += len(mismatches)
        print(f"{path.name}: {'FAIL' if mismatches else 'PASS'}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
