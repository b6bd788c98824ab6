#!/usr/bin/env python3
"""Robust soliton degree table"""

import argparse
import math

MAX_DEGREE = 40
TABLE_ENTRIES = MAX_DEGREE - 1


def robust_soliton(k, c, delta):
    ripple = c * math.log(k / delta) * math.sqrt(k)
    spike = math.floor(k / ripple)
    weights = [0.0] * (k + 1)
    weights[1] = 1.0 / k
    for d in range(2, k + 1):
        weights[d] = 1.0 / (d * (d - 1))
    for d in range(1, k + 1):
        if d < spike:
            weights[d] += ripple / (d * k)
        elif d == spike:
            weights[d] += ripple * math.log(ripple / delta) / k
    total = sum(weights)
    return [w / total for w in weights], spike


def thresholds(k, c, delta):
    # Truncate at degree 40 by folding the tail into the top degree
    probability, _ = robust_soliton(k, c, delta)
    table = []
    cumulative = 0.0
    for d in range(1, MAX_DEGREE):
        cumulative += probability[d]
        table.append(min(65535, round(65536 * cumulative)))
    return table


def degree_probabilities(table):
    edges = [0] + list(table) + [65536]
    return [(edges[d] - edges[d - 1]) / 65536 for d in range(1, MAX_DEGREE + 1)]


def mean_degree(table):
    return sum(d * p for d, p in enumerate(degree_probabilities(table), start=1))


DEFAULT_TABLE = thresholds(128, 0.1, 0.5)
HIGH_TABLE = thresholds(128, 0.03, 0.01)


def format_table(table):
    rows = []
    for start in range(0, len(table), 10):
        rows.append(" ".join("%5d" % t for t in table[start:start + 10]))
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description="print robust soliton degree tables")
    parser.add_argument("--k", type=int, default=128)
    args = parser.parse_args()

    for label, c, delta in (("default", 0.1, 0.5), ("high degree", 0.03, 0.01)):
        table = thresholds(args.k, c, delta)
        _, spike = robust_soliton(args.k, c, delta)
        print("%s (K %d, c %g, delta %g), spike at degree %d, mean degree %.2f"
              % (label, args.k, c, delta, spike, mean_degree(table)))
        print(format_table(table))
        print()


if __name__ == "__main__":
    main()
