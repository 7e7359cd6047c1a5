#!/usr/bin/env python3
"""Scan timing of the chains, lockup latches and clock gates in shift."""

import argparse
import concurrent.futures
import csv
import json
import os
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SESSION = os.path.join(ROOT, "scripts", "scan_timing.tcl")
DOMAINS = ["core_clk", "axi_clk", "ser_clk"]
CHECKED_PINS = {"flop": ["SI", "SE", "D"], "latch": ["D"], "register": ["D"], "gate": ["ENA", "SE"]}
# Pins that must carry a setup and a hold check, by kind
REQUIRED_PINS = {"flop": ["SI", "SE"], "latch": ["D"], "gate": ["ENA", "SE"]}
HOLD_TARGET_PS = 10.0


class CannotRun(Exception):
    pass


def run_session(corner, args):
    out_file = os.path.join(args.out, f"scan_timing_{corner}.txt")
    log_file = os.path.join(args.out, f"scan_timing_{corner}.log")
    environment = dict(os.environ, CORNER=corner, LAYOUT=args.layout, PARASITICS_DIR=args.parasitics_dir,
                       SDC=args.sdc, REPORT_DIR=args.out, SCAN_TIMING_OUT=out_file, QT_QPA_PLATFORM="offscreen")
    if os.path.exists(out_file):
        os.remove(out_file)
    print(f"scan_timing: {corner} session on {args.sdc}", flush=True)
    started = time.time()
    with open(log_file, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit", SESSION], env=environment,
                                stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    with open(log_file) as log:
        text = log.read()
    if result.returncode != 0 or "SCAN TIMING FAIL" in text or not os.path.exists(out_file):
        reason = [line for line in text.splitlines() if "FAIL" in line or "Error" in line][-3:]
        raise CannotRun(f"{corner} session failed (exit {result.returncode}): {' | '.join(reason) or 'see ' + log_file}")
    print(f"scan_timing: {corner} session done in {time.time() - started:.0f} s", flush=True)
    return out_file


def slack_value(text, where):
    if text == "INF":
        return None
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: slack {text!r} is not a number")


def read_session(path):
    cells = {}
    paths = {"setup": [], "hold": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words:
                continue
            if words[0] == "path":
                if len(words) != 5 or words[1] not in paths:
                    raise CannotRun(f"{where}: path line not understood: {line.strip()}")
                paths[words[1]].append((words[2], words[3], slack_value(words[4], where)))
                continue
            kind = words[0]
            if kind not in CHECKED_PINS:
                raise CannotRun(f"{where}: line not understood: {line.strip()}")
            pins = CHECKED_PINS[kind]
            if len(words) != 6 + 3 * len(pins):
                raise CannotRun(f"{where}: {kind} line has {len(words)} fields: {line.strip()}")
            _, name, domain, gate, early, late = words[:6]
            entry = {"kind": kind, "domain": domain, "gate": None if gate == "-" else gate,
                     "clock": None if early == "-" else (float(early), float(late)), "pins": {}}
            for index, pin in enumerate(pins):
                pin_name, setup, hold = words[6 + 3 * index:9 + 3 * index]
                if pin_name != pin:
                    raise CannotRun(f"{where}: expected pin {pin}, found {pin_name}")
                entry["pins"][pin] = (slack_value(setup, where), slack_value(hold, where))
            cells[name] = entry
    if not cells:
        raise CannotRun(f"{path} lists no cells")
    return cells, paths


def read_chains(path):
    members = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                members[row["instance"]] = row["domain"]
    except (OSError, KeyError) as error:
        raise CannotRun(f"cannot read the chain table {path}: {error}")
    if not members:
        raise CannotRun(f"the chain table {path} lists no flop")
    return members


def count_corner(corner, cells, members):
    """Ends without a rising scan clock or without a setup and hold check, by kind."""
    faults = []
    counts = defaultdict(lambda: defaultdict(int))
    for name in members:
        if name not in cells:
            faults.append(f"{corner}: chain member {name} is no scan flop of the layout")
        elif cells[name]["kind"] != "flop":
            faults.append(f"{corner}: chain member {name} is a {cells[name]['kind']}, not a scan flop")
    for name, entry in sorted(cells.items()):
        kind = entry["kind"]
        if kind == "flop" and name not in members:
            group = "scan flops outside the chain table"
        elif kind == "flop":
            group = "chain members"
        elif kind == "latch":
            group = "lockup latches"
        elif kind == "gate":
            group = "clock gates"
        else:
            group = "other registers"
        counts[group]["cells"] += 1
        if entry["clock"] is not None:
            counts[group]["rising scan clock"] += 1
        for pin, (setup, hold) in entry["pins"].items():
            if setup is not None and hold is not None:
                counts[group][f"{pin} setup and hold"] += 1
        if group not in ("chain members", "lockup latches", "clock gates"):
            continue
        missing = []
        if entry["clock"] is None:
            missing.append("no rising scan_clk at CLK")
        for pin in REQUIRED_PINS[kind]:
            setup, hold = entry["pins"][pin]
            if setup is None:
                missing.append(f"no setup check at {pin}")
            if hold is None:
                missing.append(f"no hold check at {pin}")
        if missing:
            faults.append(f"{corner}: {kind} {name}: {', '.join(missing)}")
    return counts, faults


def arrivals(cells):
    """Rising scan clock arrival at the clock pins of each domain, gated and ungated."""
    table = defaultdict(list)
    for entry in cells.values():
        if entry["kind"] not in ("flop", "latch", "register") or entry["clock"] is None:
            continue
        table[(entry["domain"], "gated" if entry["gate"] else "ungated")].append(entry["clock"])
    rows = []
    for domain in DOMAINS + sorted({key[0] for key in table} - set(DOMAINS)):
        for branch in ("ungated", "gated"):
            values = table.get((domain, branch))
            if not values:
                continue
            rows.append({"domain": domain, "branch": branch, "pins": len(values),
                         "earliest": min(value[0] for value in values),
                         "latest": max(value[1] for value in values),
                         "mean_late": sum(value[1] for value in values) / len(values)})
    return rows


def split_pin(name):
    if "/" not in name:
        return None, name
    instance, pin = name.rsplit("/", 1)
    return instance, pin


def end_class(start, end, cells):
    end_instance, end_pin = split_pin(end)
    if end_instance is None:
        return "output ports"
    entry = cells.get(end_instance)
    if entry is None:
        return "SRAM inputs and other ends"
    if entry["kind"] == "gate":
        return f"clock gate {end_pin}"
    if entry["kind"] == "latch":
        return "lockup latch D"
    if end_pin == "SE":
        return "scan_en at flop SE"
    start_instance, _ = split_pin(start)
    if start_instance is None:
        return f"input port to {entry['domain']}"
    start_entry = cells.get(start_instance)
    start_domain = start_entry["domain"] if start_entry else "SRAM"
    if start_entry and start_entry["kind"] == "latch":
        return f"lockup latch to {entry['domain']}"
    if start_domain == entry["domain"]:
        return f"within {entry['domain']}, {'gated' if entry['gate'] else 'ungated'} end"
    return f"{start_domain} to {entry['domain']}"


def classes(cells, paths):
    table = defaultdict(lambda: {"ends": 0, "setup_misses": 0, "worst_setup": None, "hold_misses": 0,
                                 "hold_under_target": 0, "worst_hold": None})
    for check in ("setup", "hold"):
        for start, end, slack in paths[check]:
            row = table[end_class(start, end, cells)]
            if check == "setup":
                row["ends"] += 1
                row["setup_misses"] += slack < 0
                row["worst_setup"] = slack if row["worst_setup"] is None else min(row["worst_setup"], slack)
            else:
                row["hold_misses"] += slack < 0
                row["hold_under_target"] += slack < HOLD_TARGET_PS
                row["worst_hold"] = slack if row["worst_hold"] is None else min(row["worst_hold"], slack)
    return dict(sorted(table.items()))


def fmt(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="final DEF")
    parser.add_argument("--parasitics-dir", required=True, help="folder with SS.spef and FF.spef")
    parser.add_argument("--chains", required=True, help="chain table (chain, position, instance, domain)")
    parser.add_argument("--sdc", required=True, help="shift constraints")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "own_checks", "scan_timing"))
    args = parser.parse_args()
    for name in ("layout", "parasitics_dir", "chains", "sdc", "out"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
    os.makedirs(args.out, exist_ok=True)

    try:
        for path in (args.layout, args.chains, args.sdc):
            if not os.path.isfile(path):
                raise CannotRun(f"{path} not found")
        members = read_chains(args.chains)
        print(f"scan_timing: {len(members)} chain members in {args.chains}", flush=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {corner: pool.submit(run_session, corner, args) for corner in args.corners}
            outputs = {corner: future.result() for corner, future in futures.items()}
        summary = {"constraints": args.sdc, "layout": args.layout, "corners": {}}
        faults = []
        lines = []
        for corner in args.corners:
            cells, paths = read_session(outputs[corner])
            if not paths["setup"] or not paths["hold"]:
                raise CannotRun(f"{corner}: the session reported no setup or no hold path")
            counts, corner_faults = count_corner(corner, cells, members)
            faults += corner_faults
            arrival_rows = arrivals(cells)
            class_rows = classes(cells, paths)
            summary["corners"][corner] = {"counts": {group: dict(values) for group, values in counts.items()},
                                          "arrivals": arrival_rows, "classes": class_rows,
                                          "faults": len(corner_faults)}
            lines.append(f"{corner}: cells and checked pins")
            for group, values in counts.items():
                lines.append(f"  {group}: " + ", ".join(f"{key} {value}" for key, value in values.items()))
            lines.append(f"{corner}: rising scan_clk at the clock pins, ps (earliest, mean of late, latest)")
            for row in arrival_rows:
                lines.append(f"  {row['domain']} {row['branch']}: {row['pins']} pins, {row['earliest']:.1f}, "
                             f"{row['mean_late']:.1f}, {row['latest']:.1f}")
            lines.append(f"{corner}: worst path of each end by class (ends, setup misses, worst setup, "
                         f"hold misses, hold under {HOLD_TARGET_PS:.0f} ps, worst hold)")
            for name, row in class_rows.items():
                lines.append(f"  {name}: {row['ends']}, {row['setup_misses']}, {fmt(row['worst_setup'])}, "
                             f"{row['hold_misses']}, {row['hold_under_target']}, {fmt(row['worst_hold'])}")
            print(f"scan_timing: {corner}: {len(corner_faults)} cells without their scan timing", flush=True)
    except (CannotRun, subprocess.TimeoutExpired, OSError) as error:
        print(f"SCAN TIMING FAIL: {error}")
        return 2

    report = os.path.join(args.out, "scan_timing.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines + faults) + "\n")
    with open(os.path.join(args.out, "scan_timing.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print("\n".join(lines))
    for fault in faults[:20]:
        print(f"scan_timing: {fault}")
    if len(faults) > 20:
        print(f"scan_timing: {len(faults) - 20} more in {report}")
    if faults:
        print(f"SCAN TIMING FAIL: {len(faults)} chain members, lockup latches or clock gates lack a rising scan_clk "
              f"or a setup and hold check at a scan pin, over corners {' '.join(args.corners)}")
        return 1
    print(f"SCAN TIMING PASS: every chain member, lockup latch and clock gate is timed in shift at "
          f"{' and '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
