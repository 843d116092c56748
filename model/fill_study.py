#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from make_cases import Case, simulate
from stimulus import FAST, NOMINAL, SLOW

CYCLES = 600000
RATES = [("-100 ppm", SLOW), ("0 ppm", NOMINAL), ("+100 ppm", FAST)]


def study(rate, acc0):
    case = Case("fill_study", 53125, [100], rate, acc0, 0, 100, 4096, 1, CYCLES, readings=0)
    return simulate(case, extra=0)


def main():
    parser = argparse.ArgumentParser(description="Fill and latency of one lane at target 1 at -100, 0 and +100 ppm.")
    parser.add_argument("--phases", type=int, default=8, help="valid-pattern phases per rate (acc0 = k * den / phases)")
    arguments = parser.parse_args()

    print(f"{'rate':>9} {'acc0':>10} {'worst fill':>10} {'latency':>8} {'inserts':>8} {'deletes':>8}")
    worst = {}
    for name, rate in RATES:
        for phase in range(arguments.phases):
            acc0 = rate[1] * phase // arguments.phases
            result = study(rate, acc0)
            print(f"{name:>9} {acc0:>10} {result.worst_fill:>10} "
                  f"{result.best_latency:>4}-{result.worst_latency:<3} {result.inserts:>8} {result.deletes:>8}")

            assert result.worst_latency <= 15
            if rate == NOMINAL and acc0 == 0:
                assert 9 <= result.best_latency and result.worst_latency <= 11
            fill, latency = worst.get(name, (0, 0))
            worst[name] = (max(fill, result.worst_fill), max(latency, result.worst_latency))

    print()
    for name, (fill, latency) in worst.items():
        print(f"{name}: worst fill at a tick {fill}, worst latency {latency} cycles over {arguments.phases} phases")


if __name__ == "__main__":
    main()
