import math
import random
import sys

import pfp_model
from pfp_model import FRAME_BITS, FRAME_MASK, QUBITS

EXPECTED_COMPLEXITY = 5 + 7 * 9 + 9 * 11 + 7 * 11
STREAM_BITS = 8192
DECIMATED_LAYERS = 1024
RANK_LAYERS = 1024
FREQUENCY_LAYERS = 512
QUBIT_P_LIMIT = 1e-4
TOTAL_P_LIMIT = 1e-3


# LINEAR COMPLEXITY
def linear_complexity(bits, length):
    """Berlekamp-Massey over GF(2); bit n of bits is sequence bit s_n."""
    connection = 1
    previous = 1
    complexity = 0
    last_change = -1
    reversed_bits = 0

    for n in range(length):
        reversed_bits = (reversed_bits << 1) | ((bits >> n) & 1)
        discrepancy = pfp_model.parity(connection & reversed_bits)
        if not discrepancy:
            continue

        saved = connection
        connection ^= previous << (n - last_change)
        if 2 * complexity <= n:
            complexity = n + 1 - complexity
            last_change = n
            previous = saved

    return complexity


def decimate(bits, start, step, count):
    result = 0
    for k in range(count):
        result |= ((bits >> (start + k * step)) & 1) << k
    return result


# RANK OVER GF(2)
def rank(vectors):
    basis = {}
    for vector in vectors:
        while vector:
            leading = vector.bit_length() - 1
            if leading not in basis:
                basis[leading] = vector
                break
            vector ^= basis[leading]
    return len(basis)


def layer_blocks(stream, count):
    return [(stream >> (FRAME_BITS * k)) & FRAME_MASK for k in range(count)]


# CHI-SQUARE
def upper_gamma_regularized(a, x):
    if x <= 0:
        return 1.0

    # Series below a + 1, continued fraction above (Numerical Recipes, section 6.2)
    if x < a + 1:
        term = 1.0 / a
        total = term
        for n in range(1, 1000):
            term *= x / (a + n)
            total += term
            if abs(term) < abs(total) * 1e-15:
                break
        return 1.0 - total * math.exp(-x + a * math.log(x) - math.lgamma(a))

    tiny = 1e-300
    b = x + 1 - a
    c = 1 / tiny
    d = 1 / b
    h = d
    for n in range(1, 1000):
        an = -n * (n - a)
        b += 2
        d = an * d + b
        d = tiny if abs(d) < tiny else d
        c = b + an / c
        c = tiny if abs(c) < tiny else c
        d = 1 / d
        delta = d * c
        h *= delta
        if abs(delta - 1) < 1e-15:
            break
    return math.exp(-x + a * math.log(x) - math.lgamma(a)) * h


def chi_square_p(statistic, degrees):
    return upper_gamma_regularized(degrees / 2, statistic / 2)


# MAIN
def main():
    failures = []
    generator = random.Random(0x5046_7157)
    samples = [(0, 0), (0x9E3779B9, 1)] + [(generator.getrandbits(32), generator.randrange(64)) for _ in range(4)]

    print(f"expected linear complexity {EXPECTED_COMPLEXITY}")

    for seed, shot in samples:
        stream = pfp_model.twirl_stream(seed, shot, STREAM_BITS)
        complexity = linear_complexity(stream, STREAM_BITS)
        print(f"stream seed {seed:08x} shot {shot:2d}: {STREAM_BITS} bits, linear complexity {complexity}")
        if complexity != EXPECTED_COMPLEXITY:
            failures.append(f"stream seed {seed:08x} shot {shot} has linear complexity {complexity}")

    for seed, shot in samples[:2]:
        stream = pfp_model.twirl_stream(seed, shot, FRAME_BITS * DECIMATED_LAYERS)
        complexities = [
            linear_complexity(decimate(stream, bit, FRAME_BITS, DECIMATED_LAYERS), DECIMATED_LAYERS)
            for bit in range(FRAME_BITS)
        ]
        print(f"layer-decimated streams seed {seed:08x} shot {shot:2d}: {FRAME_BITS} bit positions, "
              f"{DECIMATED_LAYERS} layers, linear complexity min {min(complexities)} max {max(complexities)}")
        if min(complexities) != EXPECTED_COMPLEXITY or max(complexities) != EXPECTED_COMPLEXITY:
            failures.append(f"decimated streams of seed {seed:08x} shot {shot} range "
                            f"{min(complexities)} to {max(complexities)}")

    # A rank of 128 leaves no linear relation among one layer's bits, and 129 with a constant column no affine one.
    for seed, shot in samples:
        blocks = layer_blocks(pfp_model.twirl_stream(seed, shot, FRAME_BITS * RANK_LAYERS), RANK_LAYERS)
        linear_rank = rank(blocks)
        affine_rank = rank([block | (1 << FRAME_BITS) for block in blocks])
        print(f"layer blocks seed {seed:08x} shot {shot:2d}: {RANK_LAYERS} layers, rank {linear_rank} of 128, "
              f"with constant column {affine_rank} of 129")
        if linear_rank != FRAME_BITS or affine_rank != FRAME_BITS + 1:
            failures.append(f"layer blocks of seed {seed:08x} shot {shot} have rank {linear_rank}, {affine_rank}")

    # Pauli index is x + 2z, so the columns are I, X, Z, Y.
    for seed in (0, samples[2][0]):
        counts = [[0] * 4 for _ in range(QUBITS)]
        for shot in range(64):
            stream = pfp_model.twirl_stream(seed, shot, FRAME_BITS * FREQUENCY_LAYERS)
            for block in layer_blocks(stream, FREQUENCY_LAYERS):
                for q in range(QUBITS):
                    counts[q][(block >> (2 * q)) & 3] += 1

        expected = 64 * FREQUENCY_LAYERS / 4
        statistics = [sum((count - expected) ** 2 / expected for count in row) for row in counts]
        worst = max(range(QUBITS), key=lambda q: statistics[q])
        worst_p = chi_square_p(statistics[worst], 3)
        total = sum(statistics)
        total_p = chi_square_p(total, 3 * QUBITS)
        pauli_totals = [sum(row[k] for row in counts) for k in range(4)]

        print(f"Pauli frequencies seed {seed:08x}: 64 shots, {FREQUENCY_LAYERS} layers, "
              f"I {pauli_totals[0]} X {pauli_totals[1]} Z {pauli_totals[2]} Y {pauli_totals[3]}")
        print(f"  worst qubit {worst}: counts {counts[worst]}, chi-square {statistics[worst]:.2f} "
              f"(3 dof, p {worst_p:.3g}, limit {QUBIT_P_LIMIT:g})")
        print(f"  all qubits: chi-square {total:.1f} (192 dof, p {total_p:.3g}, limit {TOTAL_P_LIMIT:g})")
        if worst_p < QUBIT_P_LIMIT:
            failures.append(f"qubit {worst} of seed {seed:08x} has chi-square p {worst_p:.3g}")
        if total_p < TOTAL_P_LIMIT:
            failures.append(f"qubits of seed {seed:08x} have total chi-square p {total_p:.3g}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("twirl statistics " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
