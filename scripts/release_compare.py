#!/usr/bin/env python3
"""Clock trees and lane spreads of a release against the release it was built on."""

import argparse
import json
import re
import sys

CLOCKS = ("core_clk", "axi_clk", "ser_clk")


def read_clock_report(path):
    """Sinks, insertion (latest) and skew of each domain, in ps."""
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in CLOCKS and len(words) >= 9 and words[1].isdigit():
                figures[words[0]] = {"sinks": int(words[1]), "insertion": float(words[4]), "skew": float(words[5])}
    missing = [clock for clock in CLOCKS if clock not in figures]
    if missing:
        raise ValueError(f"{path} has no row for {', '.join(missing)}")
    return figures


def read_lanes(path):
    """Spread of each lane's data bits and fwd_clk, in ps."""
    spreads = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "layout":
                continue
            if len(fields) != 8 or not re.fullmatch(r"\d+", fields[0]):
                raise ValueError(f"{path}: unexpected line {line.strip()!r}")
            spreads[fields[0]] = float(fields[4])
    if len(spreads) != 4:
        raise ValueError(f"{path} holds {len(spreads)} lanes, not 4")
    return spreads


def read_release(report_dir, corners):
    return {corner: {"clocks": read_clock_report(f"{report_dir}/clock_report_{corner}.txt"),
                     "lanes": read_lanes(f"{report_dir}/lanes_{corner}.tsv")} for corner in corners}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="timing folder of the own checks of the new release")
    parser.add_argument("--reference", required=True, help="figures of the earlier release (JSON)")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clock-ps", type=float, default=2.0, help="largest change of insertion or skew")
    parser.add_argument("--lane-ps", type=float, default=1.0, help="largest change of a lane's spread")
    parser.add_argument("--write-reference", metavar="NOTE",
                        help="write the figures of --reports to --reference with this note, and compare nothing")
    args = parser.parse_args()

    try:
        figures = read_release(args.reports, args.corners)
    except (OSError, ValueError) as error:
        print(f"RELEASE COMPARE FAIL: cannot read the new figures: {error}")
        return 2
    if args.write_reference:
        with open(args.reference, "w") as handle:
            json.dump({"note": args.write_reference, "corners": figures}, handle, indent=2)
            handle.write("\n")
        print(f"release compare: wrote {args.reference}")
        return 0
    try:
        with open(args.reference) as handle:
            reference = json.load(handle)["corners"]
    except (OSError, ValueError, KeyError) as error:
        print(f"RELEASE COMPARE FAIL: cannot read {args.reference}: {error}")
        return 2

    misses = []
    for corner in args.corners:
        if corner not in reference:
            print(f"RELEASE COMPARE FAIL: {args.reference} has no corner {corner}")
            return 2
        for clock in CLOCKS:
            old = reference[corner]["clocks"][clock]
            new = figures[corner]["clocks"][clock]
            for key in ("insertion", "skew"):
                change = new[key] - old[key]
                state = "ok" if abs(change) <= args.clock_ps else "MISS"
                print(f"release compare: {corner} {clock} {key} {old[key]:.1f} -> {new[key]:.1f} ps "
                      f"({change:+.1f}, bar {args.clock_ps:g}), sinks {old['sinks']} -> {new['sinks']}: {state}")
                if state != "ok":
                    misses.append(f"{corner} {clock} {key} {change:+.1f} ps")
        for lane in sorted(reference[corner]["lanes"]):
            old = reference[corner]["lanes"][lane]
            new = figures[corner]["lanes"][lane]
            change = new - old
            state = "ok" if abs(change) <= args.lane_ps else "MISS"
            print(f"release compare: {corner} lane {lane} spread {old:.1f} -> {new:.1f} ps "
                  f"({change:+.1f}, bar {args.lane_ps:g}): {state}")
            if state != "ok":
                misses.append(f"{corner} lane {lane} spread {change:+.1f} ps")
    if misses:
        print(f"RELEASE COMPARE FAIL: {'; '.join(misses)}")
        return 1
    print(f"RELEASE COMPARE PASS: insertion and skew within {args.clock_ps:g} ps and lane spreads within "
          f"{args.lane_ps:g} ps at {', '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
