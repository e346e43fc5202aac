#!/usr/bin/env python3
# ============================================================================
# summary.py : cycle accounting table from probed workload logs
# ============================================================================

import re
import sys

LOSSES = [
    ("conflict", "bank conflict, second cycle"),
    ("forced", "update read forced into a lane"),
    ("queue_other", "queue empty, another tile without credit"),
    ("queue_credit", "queue empty, own credits in the loop"),
    ("queue_settle", "queue empty, broadcast settle or window"),
    ("queue_input", "queue empty, top input empty"),
    ("step_update", "step change, update longer than stream"),
    ("step_other", "step change, control and marker"),
    ("start_sweep", "start-up, stamp sweep"),
    ("start_fill", "start-up, fill"),
    ("tail", "drain, waiting for the last tile"),
    ("end", "drain, last word to the end bound"),
    ("unexplained", "unexplained"),
]


def parse(path):
    seed = re.search(r"seed(\d+)", path).group(1)
    figure = None
    cycles = None
    tiles = {}
    failed = False
    with open(path) as log:
        for line in log:
            if line.startswith("FIGURE syn_per_cycle_per_tile"):
                figure = float(line.split()[2])
            elif line.startswith("FIGURE cycles"):
                cycles = int(line.split()[2])
            elif line.startswith("BENCH FAIL"):
                failed = True
            elif line.startswith("PROBE tile"):
                words = line.split()
                fields = dict(zip(words[3::2], (int(w) for w in words[4::2])))
                tiles[int(words[2])] = fields
    if figure is None or cycles is None or len(tiles) != 4 or failed:
        sys.exit(f"summary.py: {path} has no complete workload result")
    last = max(fields["last_word"] for fields in tiles.values())
    if last > cycles:
        sys.exit(f"summary.py: {path} retires a word at cycle {last}, after the end bound at {cycles}")
    for fields in tiles.values():
        counted = sum(fields[name] for name, _ in LOSSES if name in fields) + fields["word"]
        if counted != fields["last_word"]:
            sys.exit(f"summary.py: {path} counts {counted} cycles up to the last word at {fields['last_word']}")
        fields["tail"] = last - fields["last_word"]
        fields["end"] = cycles - last
    return seed, figure, cycles, tiles


def main():
    runs = [parse(path) for path in sys.argv[1:]]

    # The ideal counts only word and conflict cycles, and the balanced
    # bound also holds every tile to the busiest tile's own such cycles
    print("Figure by seed, with the ideal for its own words and the bound set by the busiest tile")
    print(f"{'seed':>5} {'figure':>8} {'cycles':>7} {'ideal':>7} {'bound':>7} {'loss %':>7}   per tile")
    for seed, figure, cycles, tiles in runs:
        synapses = sum(t["syn"] for t in tiles.values())
        ideal = synapses / sum(t["word"] + t["conflict"] for t in tiles.values())
        bound = synapses / (4 * max(t["word"] + t["conflict"] for t in tiles.values()))
        per_tile = " ".join(f"{tiles[k]['syn'] / cycles:.4f}" for k in range(4))
        print(f"{seed:>5} {figure:8.5f} {cycles:7d} {ideal:7.4f} {bound:7.4f} {100 * (1 - figure / ideal):7.2f}   {per_tile}")

    print()
    print("Cycles by category, mean of the four tiles, in percent of the window")
    header = f"{'category':<44}" + "".join(f"{'s' + seed:>8}" for seed, *_ in runs)
    print(header)
    for name, text in [("word", "word retired")] + LOSSES:
        row = f"{text:<44}"
        for _, _, cycles, tiles in runs:
            row += f"{100 * sum(t[name] for t in tiles.values()) / (4 * cycles):8.2f}"
        print(row)

    # The busiest tile sets the figure, so its own losses are what a change
    # of the design can win back
    print()
    print("Cycles by category on the busiest tile, in percent of the window")
    print(header)
    for name, text in [("word", "word retired")] + LOSSES:
        row = f"{text:<44}"
        for _, _, cycles, tiles in runs:
            busiest = max(tiles.values(), key=lambda t: t["word"] + t["conflict"])
            row += f"{100 * busiest[name] / cycles:8.2f}"
        print(row)

    print()
    print("Cycles by category and tile")
    for seed, _, cycles, tiles in runs:
        print(f"seed {seed}, {cycles} cycles")
        for name, text in [("word", "word retired")] + LOSSES:
            print(f"  {text:<44}" + "".join(f"{tiles[k][name]:8d}" for k in range(4)))
        print(f"  {'update reads, forced':<44}" +
              "".join(f"{str(tiles[k]['update_reads']) + '/' + str(tiles[k]['update_forced']):>10}" for k in range(4)))


if __name__ == "__main__":
    main()
