"""Clock path summary"""

import csv
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Repair aims this far past the hold requirement (flow/config.tcl, hold_repair_margin)
REPAIR_MARGIN = 10.0


def read_table(path, columns, empty=False):
    if not path.exists():
        sys.exit(f"clock_paths: FAILED no table {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        with path.open() as handle:
            header = handle.readline().rstrip("\n").split("\t")
        if not empty or set(columns) - set(header):
            sys.exit(f"clock_paths: FAILED {path} has no rows")
        return rows
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        sys.exit(f"clock_paths: FAILED {path} lacks {missing}")
    for number, row in enumerate(rows, 2):
        if None in row.values() or None in row:
            sys.exit(f"clock_paths: FAILED {path} line {number} does not parse")
    return rows


def number(row, column):
    try:
        return float(row[column])
    except ValueError:
        sys.exit(f"clock_paths: FAILED '{row[column]}' in column {column} is not a number")


def registers(folder):
    rows = read_table(folder / "registers.tsv",
                      ["register", "clock", "slow_ps", "fast_ps", "levels", "gates", "pads", "feeds",
                       "tree_ps", "gate_ps", "pad_ps", "feed_ps", "sram_ps", "wire_ps", "top_gate"])
    print("Insertion delay at SS (mean over registers, ps)")
    for clock in sorted({row["clock"] for row in rows}):
        group = [row for row in rows if row["clock"] == clock]
        parts = {kind: statistics.mean(number(row, f"{kind}_ps") for row in group)
                 for kind in ["tree", "gate", "pad", "feed", "sram", "wire"]}
        print(f"  {clock}: {len(group)} registers, arrival {statistics.mean(number(row, 'slow_ps') for row in group):.1f} "
              f"(FF {statistics.mean(number(row, 'fast_ps') for row in group):.1f}), "
              f"{statistics.mean(number(row, 'levels') for row in group):.2f} levels; "
              + ", ".join(f"{kind} {value:.1f}" for kind, value in parts.items()))
    print("Branches behind the top clock gates (registers, SS mean and spread, FF mean, pad buffers)")
    branches = defaultdict(list)
    for row in rows:
        if row["clock"] == "clk":
            branches[row["top_gate"]].append(row)
    for gate, group in sorted(branches.items(), key=lambda item: -len(item[1])):
        if len(group) < 100:
            continue
        slow = [number(row, "slow_ps") for row in group]
        print(f"  {gate:40s} {len(group):6d}  {statistics.mean(slow):6.1f}  {min(slow):6.1f}..{max(slow):6.1f}  "
              f"{statistics.mean(number(row, 'fast_ps') for row in group):6.1f}  {max(int(number(row, 'pads')) for row in group)}")
    return rows


def hops(folder):
    rows = read_table(folder / "scan_hops.tsv",
                      ["chain", "launch", "capture", "hold_fast_ps", "common", "launch_levels", "capture_levels",
                       "split_fast_ps", "launch_fast_ps", "capture_fast_ps", "same_leaf", "same_gate", "same_top", "moved"])
    print(f"Scan hops: {len(rows)}")
    classes = [("same leaf net", lambda row: row["same_leaf"] == "1"),
               ("same clock gate, other leaf", lambda row: row["same_leaf"] == "0" and row["same_gate"] == "1"),
               ("other clock gate, same top branch", lambda row: row["same_gate"] == "0" and row["same_top"] == "1"),
               ("other top branch", lambda row: row["same_top"] == "0")]
    print("  class                                hops   slack<0  slack<10  mean slack  mean unshared FF ps")
    for name, test in classes:
        group = [row for row in rows if test(row)]
        if not group:
            print(f"  {name:36s} {0:6d}")
            continue
        slack = [number(row, "hold_fast_ps") for row in group]
        unshared = [number(row, "launch_fast_ps") + number(row, "capture_fast_ps") - 2 * number(row, "split_fast_ps")
                    for row in group]
        print(f"  {name:36s} {len(group):6d}  {sum(value < 0 for value in slack):7d}  "
              f"{sum(value < REPAIR_MARGIN for value in slack):8d}  {statistics.mean(slack):10.1f}  {statistics.mean(unshared):10.1f}")
    print("  hold slack at FF against common clock levels")
    by_common = defaultdict(list)
    for row in rows:
        by_common[int(number(row, "common"))].append(number(row, "hold_fast_ps"))
    for common in sorted(by_common):
        slack = sorted(by_common[common])
        print(f"    {common:2d} common levels: {len(slack):6d} hops, slack min {slack[0]:6.1f} "
              f"median {statistics.median(slack):6.1f}, {sum(value < REPAIR_MARGIN for value in slack)} under {REPAIR_MARGIN:.0f} ps")
    moved = [row for row in rows if row["moved"] == "1"]
    print(f"  hops with a padded branch at either end: {len(moved)}, "
          f"{sum(number(row, 'hold_fast_ps') < REPAIR_MARGIN for row in moved)} under {REPAIR_MARGIN:.0f} ps")


def misses(folder):
    path = folder / "hold_misses.tsv"
    rows = read_table(path, ["start", "end", "slack_ps", "common", "same_leaf", "same_gate", "same_top", "moved", "kind"], empty=True)
    print(f"Hold misses at FF: {len(rows)} endpoints, {sum(number(row, 'slack_ps') for row in rows):.0f} ps in total")
    kinds = Counter(row["kind"] for row in rows)
    for kind, count in kinds.most_common():
        group = [row for row in rows if row["kind"] == kind]
        timed = [row for row in group if row["same_top"] in ("0", "1")]
        print(f"  {kind:5s} {count:6d}, worst {min(number(row, 'slack_ps') for row in group):6.1f} ps; "
              f"same leaf {sum(row['same_leaf'] == '1' for row in timed)}, other top branch {sum(row['same_top'] == '0' for row in timed)}, "
              f"padded branch {sum(row['moved'] == '1' for row in timed)}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_paths.py FOLDER")
    folder = Path(sys.argv[1])
    registers(folder)
    hops(folder)
    misses(folder)


if __name__ == "__main__":
    main()
