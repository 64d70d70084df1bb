#!/usr/bin/env python3
"""Slack change by endpoint class between two stages, from scripts/hold_correlation.tcl tables."""

import argparse
import csv
import math
import sys

CLASSES = ("functional", "scan_shift", "port", "sram")
ENDPOINT_HEADER = ["pin", "class", "hold_fast_ps", "setup_slow_ps"]
BUFFER_HEADER = ["buffer", "master", "area_um2", "class", "endpoints"]


def fail(message):
    print(f"HOLD CORRELATION FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path, header):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != header:
        fail(f"{path}: first line is not the header {','.join(header)}")
    return rows[1:]


def slack_value(path, number, text):
    if text == "":
        return None
    try:
        value = float(text)
    except ValueError:
        fail(f"{path} line {number}: slack '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path} line {number}: slack '{text}' is not finite")
    return value


def read_endpoints(path):
    endpoints = {}
    for number, row in enumerate(read_rows(path, ENDPOINT_HEADER), start=2):
        if len(row) != len(ENDPOINT_HEADER) or not row[0]:
            fail(f"{path} line {number}: cannot parse {','.join(row)!r}")
        pin, kind, hold, setup = row
        if kind not in CLASSES:
            fail(f"{path} line {number}: unknown class '{kind}'")
        if pin in endpoints:
            fail(f"{path} line {number}: pin {pin} appears twice")
        endpoints[pin] = (kind, slack_value(path, number, hold), slack_value(path, number, setup))
    if not endpoints:
        fail(f"{path}: no endpoints")
    return endpoints


def read_buffers(path, required):
    buffers = {}
    for number, row in enumerate(read_rows(path, BUFFER_HEADER), start=2):
        if len(row) != len(BUFFER_HEADER) or not (row[3] == "none" or set(row[3].split("+")) <= set(CLASSES)):
            fail(f"{path} line {number}: cannot parse {','.join(row)!r}")
        try:
            buffers[row[0]] = (row[3], float(row[2]))
        except ValueError:
            fail(f"{path} line {number}: area '{row[2]}' is not a number")
    if required and not buffers:
        fail(f"{path}: no hold buffers")
    return buffers


def percentile(ordered, fraction):
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def change_row(kind, changes):
    if not changes:
        return f"{kind:<11} {0:>7} {'-':>7} {'-':>8} {'-':>7} {'-':>7} {'-':>6} {'-':>6}"
    ordered = sorted(changes)
    mean = sum(ordered) / len(ordered)
    lost_5 = sum(1 for change in ordered if change < -5.0)
    lost_10 = sum(1 for change in ordered if change < -10.0)
    return (f"{kind:<11} {len(ordered):>7} {mean:>7.2f} {ordered[0]:>8.2f} {percentile(ordered, 0.01):>7.2f} "
            f"{percentile(ordered, 0.05):>7.2f} {lost_5:>6} {lost_10:>6}")


def print_changes(title, joined, index, under=None):
    if under is not None:
        joined = {pin: pair for pin, pair in joined.items()
                  if pair[0][index] is not None and pair[0][index] < under}
        title += f", endpoints under {under:g} ps in the earlier stage"
    print(f"\n{title} (ps, later stage minus earlier stage)")
    print(f"{'class':<11} {'count':>7} {'mean':>7} {'worst':>8} {'p1':>7} {'p5':>7} {'<-5':>6} {'<-10':>6}")
    for kind in CLASSES:
        changes = [after[index] - before[index] for pin, (before, after) in joined.items()
                   if before[0] == kind and before[index] is not None and after[index] is not None]
        print(change_row(kind, changes))


def print_buffers(buffers, earlier, cell_area):
    added = {name: entry for name, entry in buffers.items() if earlier is not None and name not in earlier}
    print("\nHold buffers by the class of the endpoints they drive")
    header = f"{'class':<28} {'count':>7} {'area_um2':>10}"
    if cell_area:
        header += f" {'share_%':>8}"
    if earlier is not None:
        header += f" {'added':>7} {'added_um2':>10}"
    print(header)
    # A buffer that serves several classes is listed under their joined names (a+b).
    shared = sorted({found for found, area in buffers.values() if found not in CLASSES})
    for kind in CLASSES + tuple(shared) + ("all",):
        chosen = [area for found, area in buffers.values() if kind in (found, "all")]
        line = f"{kind:<28} {len(chosen):>7} {sum(chosen):>10.2f}"
        if cell_area:
            line += f" {100.0 * sum(chosen) / cell_area:>8.3f}"
        if earlier is not None:
            new = [area for found, area in added.values() if kind in (found, "all")]
            line += f" {len(new):>7} {sum(new):>10.2f}"
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("earlier", help="endpoint table of the earlier stage (global route)")
    parser.add_argument("later", help="endpoint table of the later stage (routed extraction)")
    parser.add_argument("--missing", type=float, default=0.1,
                        help="percent of endpoints that may be in one table only (default 0.1)")
    parser.add_argument("--hold-under", type=float,
                        help="also tabulate hold for endpoints whose earlier hold slack is below this (ps)")
    parser.add_argument("--buffers", help="hold-buffer table of the stage under study")
    parser.add_argument("--earlier-buffers", help="hold-buffer table of a stage before it, to count what was added")
    parser.add_argument("--cell-area", type=float, help="standard-cell area in um2, for the buffers' share")
    args = parser.parse_args()

    earlier = read_endpoints(args.earlier)
    later = read_endpoints(args.later)

    # Endpoints are instance pins and ports, so the net renaming after routing keeps them.
    only_earlier = sorted(set(earlier) - set(later))
    only_later = sorted(set(later) - set(earlier))
    allowed = args.missing / 100.0 * max(len(earlier), len(later))
    print(f"endpoints: {len(earlier)} earlier, {len(later)} later, {len(only_earlier)} only earlier, "
          f"{len(only_later)} only later (up to {allowed:.0f} allowed)")
    for pin in (only_earlier + only_later)[:10]:
        print(f"  in one table only: {pin}")
    if len(only_earlier) + len(only_later) > allowed:
        fail(f"{len(only_earlier) + len(only_later)} endpoints in one table only, over the "
             f"{args.missing}% tolerance")

    joined = {pin: (earlier[pin], later[pin]) for pin in earlier if pin in later}
    empty = [kind for kind in CLASSES if not any(before[0] == kind for before, after in joined.values())]
    if empty:
        fail(f"no joined endpoints of class {', '.join(empty)}")
    moved = sum(1 for before, after in joined.values() if before[0] != after[0])
    print(f"joined: {len(joined)}, classed by the earlier table ({moved} change class in the later one)")

    print_changes("Hold slack change at fast", joined, 1)
    if args.hold_under is not None:
        print_changes("Hold slack change at fast", joined, 1, args.hold_under)
    print_changes("Setup slack change at slow", joined, 2)

    if args.buffers:
        buffers = read_buffers(args.buffers, True)
        previous = read_buffers(args.earlier_buffers, False) if args.earlier_buffers else None
        print_buffers(buffers, previous, args.cell_area)


if __name__ == "__main__":
    main()
