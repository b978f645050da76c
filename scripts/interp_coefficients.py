#!/usr/bin/env python3
"""Print the frequency interpolator's coefficient sets (Q6, each phase sums to 64)."""
import math
import sys

BANDWIDTH = [0.55, 0.70, 0.85, 1.00]


def sinc(x):
    return 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)


def phase_set(taps, bandwidth, phase):
    half_width = (taps + 1) / 2
    weights = []
    for tap in range(taps):
        distance = tap - (taps - 3) - phase / 3
        window = 0.5 * (1 + math.cos(math.pi * distance / half_width)) if abs(distance) < half_width else 0.0
        weights.append(sinc(bandwidth * distance) * window)
    total = sum(weights)
    coefficients = [round(64 * weight / total) for weight in weights]
    largest = max(range(taps), key=lambda index: coefficients[index])
    coefficients[largest] += 64 - sum(coefficients)
    return coefficients


def main():
    for taps in (3, 4, 5):
        print(f"FREQ_TAPS = {taps}")
        for echo, bandwidth in enumerate(BANDWIDTH):
            rows = [phase_set(taps, bandwidth, phase) for phase in range(3)]
            print(f"  echo {echo}: " + "  ".join(" ".join(f"{c:4d}" for c in row) for row in rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
