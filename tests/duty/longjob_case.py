#!/usr/bin/env python3

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))

import gen_cases  # noqa: E402

# Each job has a full set of 16 RBs and one pass of its 192 subcarriers, so the next set
# loads while the current one is solved.
JOBS = 4
RBS = 16
SUBCARRIERS = 192


def longjob():
    case = gen_cases.Case("longjob", 21)
    for _ in range(JOBS):
        gen_cases.add_job(case, RBS, SUBCARRIERS)
    case.checkpoint()
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    case = longjob()
    case.write(args.folder)
    print("%s: %d rows, %d subcarriers" % (case.name, len(case.gram), len(case.mf)))


if __name__ == "__main__":
    main()
