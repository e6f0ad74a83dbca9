#!/usr/bin/env python3
# ============================================================================
# kernel_content.py - picked peaks for two kernel table contents
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import cfr_model as model  # noqa: E402
import gen_cases as cases  # noqa: E402


def raised_cosine_sinc(width=2.6, span=25.0):
    t = np.arange(model.TAPS) - 24
    pulse = np.sinc(t / width) * (0.5 + 0.5 * np.cos(np.pi * t / span))
    return pulse / pulse[24]


def pulse_shape_kernel(taps):
    g = [complex(i, q) for i, q in taps]
    kernel = []
    for d in range(model.KERNEL_SIZE):
        value = g[24 + d] / g[24] if d < 24 else 0
        kernel.append((int(round(16384 * value.real)), int(round(16384 * value.imag))))
    return kernel


def main():
    parser = argparse.ArgumentParser(description="Magnitude of each picked peak after "
                                     "correction, with the kernel table as the pulse "
                                     "normalized to its centre tap and as its autocorrelation.")
    parser.add_argument("--windows", type=int, default=300)
    parser.add_argument("--threshold", type=int, default=8000)
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()

    taps = cases.pulse_taps(raised_cosine_sinc())
    kernels = {"pulse shape": pulse_shape_kernel(taps),
               "autocorrelation": cases.kernel_of(taps)}
    picked = {name: [] for name in kernels}

    # two peaks 2 to 12 samples apart over low noise
    rng = np.random.default_rng(args.seed)
    for _ in range(args.windows):
        samples = cases.noise(rng, model.WINDOW, 300)
        first = int(rng.integers(40, 200))
        for position in (first, first + int(rng.integers(2, 13))):
            magnitude = rng.uniform(9000, 20000)
            angle = rng.uniform(0, 2 * np.pi)
            samples[position] = (int(magnitude * np.cos(angle)), int(magnitude * np.sin(angle)))
        for name, kernel in kernels.items():
            result = model.process_window(samples, args.threshold, 8, kernel, taps)
            picked[name] += [float(np.hypot(*result["samples"][pick[0]]))
                             for pick in result["picks"]]

    for name, values in picked.items():
        if not values:
            print("%s: no picks" % name)
            return 1
        print("%-16s %5d picks, corrected magnitude %.0f to %.0f (threshold %d)"
              % (name, len(values), min(values), max(values), args.threshold))
    return 0


if __name__ == "__main__":
    sys.exit(main())
