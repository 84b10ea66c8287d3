#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_agree.py : two extractions of one layout agree
# ----------------------------------------------------------------------------
# The report sessions of the two corners extract the same layout with the
# same rules, and their values differ in the last digits only. Every line
# must match word for word, numbers within a relative tolerance.

import argparse
import sys


def number(word):
    try:
        return float(word)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tolerance", type=float, default=1e-2)
    args = parser.parse_args()

    worst = 0.0
    with open(args.first) as first, open(args.second) as second:
        for line_number, (line_a, line_b) in enumerate(zip(first, second), 1):
            if line_a == line_b:
                continue
            words_a, words_b = line_a.split(), line_b.split()
            if len(words_a) != len(words_b):
                sys.exit(f"spef_agree: line {line_number} differs in form")
            for word_a, word_b in zip(words_a, words_b):
                value_a, value_b = number(word_a), number(word_b)
                if value_a is None or value_b is None:
                    if word_a != word_b:
                        sys.exit(f"spef_agree: line {line_number}: {word_a} against {word_b}")
                    continue
                scale = max(abs(value_a), abs(value_b))
                if scale > 0.0:
                    worst = max(worst, abs(value_a - value_b) / scale)
        if first.readline() or second.readline():
            sys.exit("spef_agree: the files differ in length")
    if worst > args.tolerance:
        sys.exit(f"spef_agree: values differ by up to {worst:.2e}, over {args.tolerance:.0e}")
    print(f"spef_agree: {args.first} and {args.second} agree, values within {worst:.1e}")


if __name__ == "__main__":
    main()
