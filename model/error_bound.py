#!/usr/bin/env python3
# FFT error bound

import argparse
import os
import sys

import ha_model as model


def main(arguments=None):
    parser = argparse.ArgumentParser(
        description="Measure the largest FFT error against a double-precision DFT divided by 2,048.")
    parser.add_argument("--transforms", type=int, default=400, help="random full-scale transforms")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--run", default="workload", help="run whose windows are measured too")
    options = parser.parse_args(arguments)

    def progress(text):
        print(text, flush=True)

    # Take the run's windows from its stimulus
    path = os.path.join(model.CASES, options.run + ".stimulus.hex")
    if not os.path.exists(path):
        print("error: %s is missing, run make_cases.py first" % path)
        return 1
    progress("running the %s stimulus" % options.run)
    windows, _ = model.run_windows(model.Stimulus.read(path))

    worst = model.error_bound(options.transforms, options.seed, windows, progress)
    largest = max(worst.values())
    print("largest error: %.3f on random noise, %.3f on random tones, %.3f on %d %s windows" % (
        worst["noise"], worst["tones"], worst["windows"], len(windows), options.run))
    print("error bound: %.3f (model states %d)" % (largest, model.ERROR_BOUND))
    if largest > model.ERROR_BOUND:
        print("error: the measured error exceeds the stated bound")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
