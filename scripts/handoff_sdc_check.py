#!/usr/bin/env python3
"""Hand-off constraints against the final layout."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "handoff_sdc_session.tcl"
TOP = "otu4_tx"
SESSION_SECONDS = 1800

# Commands that a self-contained constraints file may hold, and the object queries inside them
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_clock_sense", "set_sense", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate",
    "set_driving_cell", "set_input_transition", "set_load", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_min_pulse_width", "set_clock_gating_check", "group_path",
}
OBJECT_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_lib_cells", "list"}
# Lines that a timer prints for a name that matches nothing
UNMATCHED = re.compile(r"warning|not found|unmatched|matches nothing|no such", re.I)


class CannotRun(Exception):
    pass


def commands_of(text):
    # Join continued lines and drop comments
    commands = []
    current = ""
    for line in text.splitlines():
        if not current and re.match(r"^\s*(#.*)?$", line):
            continue
        if line.endswith("\\"):
            current += line[:-1].strip() + " "
            continue
        commands.append(current + line.strip())
        current = ""
    if current:
        commands.append(current)
    return commands


def static_faults(path):
    """Faults of a hand-off constraints file that show in its text."""
    text = path.read_text()
    faults = []
    commands = commands_of(text)
    if "set_units -time ps -capacitance fF" not in commands:
        faults.append("no 'set_units -time ps -capacitance fF'")
    forwarded = set()
    for command in commands:
        match = re.match(r"create_generated_clock -name (\S+) .*\[get_ports \{[^}]*\}\]$", command)
        if match:
            forwarded.add(match.group(1))
    budgets = 0
    for number, command in enumerate(commands, 1):
        word = command.split()[0]
        if word not in SDC_COMMANDS:
            faults.append(f"command {number} is not a plain constraint: {command[:120]}")
            continue
        bare = re.sub(r"\{[^{}]*\}", "{}", command)
        if "$" in bare:
            faults.append(f"command {number} uses a Tcl variable: {command[:120]}")
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in OBJECT_QUERIES:
                faults.append(f"command {number} names objects by '{query}': {command[:120]}")
        if word in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", command)
            if not clock:
                faults.append(f"command {number} names no clock: {command[:120]}")
            elif clock.group(1) not in forwarded:
                if "-reference_pin [get_pins" in command:
                    budgets += 1
                else:
                    faults.append(f"command {number} budgets a port without its -reference_pin: {command[:120]}")
    if budgets == 0:
        faults.append("no port delay counts from a -reference_pin")
    return faults, len(commands), budgets


def run_session(kind, mode, corner, layout, sdc, spef, out_dir):
    result = out_dir / f"{kind}_{mode}_{corner}.tsv"
    log = out_dir / f"{kind}_{mode}_{corner}.log"
    result.unlink(missing_ok=True)
    shell = ["sta", "-no_init", "-exit"] if kind == "netlist" else ["openroad", "-no_init", "-exit"]
    environment = dict(os.environ, CORNER=corner, MODE=mode, TOP=TOP, LAYOUT=str(layout), SDC=str(sdc),
                       SPEF=str(spef), RESULT=str(result))
    print(f"handoff_sdc: {kind} session, {mode} at {corner}", flush=True)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(shell + [str(SESSION)], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS, cwd=ROOT).returncode
    except FileNotFoundError as error:
        raise CannotRun(f"{shell[0]} is not installed: {error}")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{kind} session {mode} {corner} ran past {SESSION_SECONDS} s (log {log})")
    lines = log.read_text(errors="replace").splitlines()
    return kind, mode, corner, status, lines, result, log


def session_verdict(kind, mode, corner, status, lines, result, log):
    """Slacks by clock, and the faults that the session showed."""
    faults = []
    for line in lines:
        if line.startswith("session: cannot run"):
            raise CannotRun(f"{kind} session {mode} {corner}: {line[len('session: '):]} (log {log})")
    if kind == "netlist":
        inside = False
        for line in lines:
            if line == "session: constraints begin":
                inside = True
            elif line == "session: constraints end":
                inside = False
            elif inside and UNMATCHED.search(line):
                faults.append(f"{mode} {corner}: {line.strip()}")
            elif "not found" in line.lower():
                faults.append(f"{mode} {corner}: {line.strip()}")
    for line in lines:
        if line.startswith("session: FAIL"):
            faults.append(f"{kind} {mode} {corner}: {line[len('session: FAIL: '):]}")
    failed = any(line.startswith("session: FAIL") for line in lines)
    if (status != 0 and not (status == 1 and failed)) or (status == 0 and not result.is_file()):
        errors = [line.strip() for line in lines if line.startswith("Error")]
        ending = errors[-1] if errors else (lines[-1] if lines else "no output")
        raise CannotRun(f"{kind} session {mode} {corner} ended with status {status}: {ending} (log {log})")
    slacks = {}
    if status == 0:
        for row in result.read_text().splitlines():
            fields = row.split("\t")
            if len(fields) != 5:
                raise CannotRun(f"result line not understood in {result}: {row}")
            slacks[fields[2]] = (fields[3], fields[4])
    return slacks, faults


def gap(first, second):
    if first == "none" or second == "none":
        return None if first == second else float("inf")
    return abs(float(first) - float(second))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff-dir", type=Path, default=ROOT / "build" / "handoff")
    parser.add_argument("--netlist", type=Path, help="default: HANDOFF_DIR/otu4_tx.v")
    parser.add_argument("--spef", type=Path, help="hand-off parasitics; default: HANDOFF_DIR/otu4_tx.spef")
    parser.add_argument("--layout", type=Path, default=ROOT / "build" / "pnr" / "final.def")
    parser.add_argument("--signoff-parasitics", type=Path,
                        default=ROOT / "build" / "signoff" / TOP / "parasitics",
                        help="folder of sign-off's CORNER.spef; a column of sign-off slack is added where they exist")
    parser.add_argument("--no-signoff", action="store_true", help="leave out the sign-off column")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE_CORNER=FILE",
                        help="hand-off constraints of a mode and corner; default: HANDOFF_DIR/otu4_tx_MODE_CORNER.sdc")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest slack difference, in ps")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--block-sdc", action="append", default=[], metavar="MODE=FILE",
                        help="block constraints of a mode; default: constraints/otu4_tx_MODE.sdc")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "own_checks" / "handoff_sdc")
    args = parser.parse_args()

    netlist = args.netlist or args.handoff_dir / f"{TOP}.v"
    spef = args.spef or args.handoff_dir / f"{TOP}.spef"
    handoff_sdcs = {(mode, corner): args.handoff_dir / f"{TOP}_{mode}_{corner}.sdc"
                    for mode in args.modes for corner in args.corners}
    for entry in args.sdc:
        scene, _, path = entry.partition("=")
        key = tuple(scene.rsplit("_", 1))
        if key not in handoff_sdcs or not path:
            raise CannotRun(f"--sdc {entry}: give MODE_CORNER=FILE for one of "
                            f"{' '.join('_'.join(key) for key in handoff_sdcs)}")
        handoff_sdcs[key] = Path(path)

    # Read each file's text
    # A file that is not self-contained is not timed.
    faults = {"text": [], "unmatched": [], "slack": []}
    for path in handoff_sdcs.values():
        if not path.is_file():
            raise CannotRun(f"{path} not found")
        found, count, budgets = static_faults(path)
        print(f"handoff_sdc: {path}: {count} commands, {budgets} port delays with a reference pin")
        faults["text"] += [f"{path.name}: {fault}" for fault in found]
    if faults["text"]:
        for fault in faults["text"]:
            print(f"  {fault}")
        print(f"HANDOFF SDC FAIL: {len(faults['text'])} faults in the text, so nothing was timed; "
              f"first: {faults['text'][0]}")
        return 1

    block_sdcs = {mode: ROOT / "constraints" / f"{TOP}_{mode}.sdc" for mode in args.modes}
    for entry in args.block_sdc:
        mode, _, path = entry.partition("=")
        if mode not in block_sdcs or not path:
            raise CannotRun(f"--block-sdc {entry}: give MODE=FILE for one of {' '.join(block_sdcs)}")
        block_sdcs[mode] = Path(path)
    for path in [netlist, spef, args.layout, *block_sdcs.values()]:
        if not path.is_file():
            raise CannotRun(f"{path} not found")
    args.out.mkdir(parents=True, exist_ok=True)

    # Time the netlist and the layout in one session for each mode and corner
    signoff_spefs = {corner: args.signoff_parasitics / f"{corner}.spef" for corner in args.corners}
    signoff_spefs = {corner: path for corner, path in signoff_spefs.items() if path.is_file() and not args.no_signoff}
    if signoff_spefs:
        print(f"handoff_sdc: sign-off parasitics for {' '.join(signoff_spefs)} in {args.signoff_parasitics}")
    elif not args.no_signoff:
        print(f"handoff_sdc: no sign-off parasitics in {args.signoff_parasitics}, so no sign-off column")
    jobs = []
    for mode in args.modes:
        for corner in args.corners:
            jobs.append(("netlist", mode, corner, netlist, handoff_sdcs[mode, corner], spef))
            jobs.append(("layout", mode, corner, args.layout, block_sdcs[mode], spef))
            if corner in signoff_spefs:
                jobs.append(("signoff", mode, corner, args.layout, block_sdcs[mode], signoff_spefs[corner]))
    slacks = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, *job, args.out) for job in jobs]
        for future in futures:
            kind, mode, corner, *rest = future.result()
            found, unmatched = session_verdict(kind, mode, corner, *rest)
            slacks[kind, mode, corner] = found
            faults["unmatched"] += unmatched

    # Compare, clock by clock
    columns = ["netlist", "layout"] + (["signoff"] if signoff_spefs else [])
    header = f"{'mode':6} {'corner':6} {'clock':9}"
    for side in ("setup", "hold"):
        header += "".join(f" {side + '_' + column:>14}" for column in columns)
    lines = [header]
    compared = 0
    for mode in args.modes:
        for corner in args.corners:
            netlist_slacks = slacks.get(("netlist", mode, corner), {})
            layout_slacks = slacks.get(("layout", mode, corner), {})
            if netlist_slacks and set(netlist_slacks) != set(layout_slacks):
                faults["slack"].append(f"{mode} {corner}: clocks differ, netlist {sorted(netlist_slacks)}, "
                              f"layout {sorted(layout_slacks)}")
            for clock in sorted(set(netlist_slacks) | set(layout_slacks)):
                row = f"{mode:6} {corner:6} {clock:9}"
                for index, side in enumerate(("setup", "hold")):
                    for column in columns:
                        values = slacks.get((column, mode, corner))
                        value = values[clock][index] if values and clock in values else "-"
                        row += f" {value:>14}"
                    if clock in netlist_slacks and clock in layout_slacks:
                        difference = gap(netlist_slacks[clock][index], layout_slacks[clock][index])
                        compared += 1
                        if difference is not None and difference > args.tolerance:
                            faults["slack"].append(f"{mode} {corner} {clock} {side}: netlist {netlist_slacks[clock][index]} ps, "
                                          f"layout {layout_slacks[clock][index]} ps")
                lines.append(row)
    table = "\n".join(lines)
    (args.out / "slack_table.txt").write_text(table + "\n")
    print()
    print("Worst slack in ps: hand-off netlist and constraints against the layout and the block's constraints,")
    print("both on the hand-off parasitics" + (", and the layout on sign-off's parasitics" if signoff_spefs else ""))
    print(table)
    if signoff_spefs:
        for index, side in enumerate(("setup", "hold")):
            gaps = []
            for mode in args.modes:
                for corner in signoff_spefs:
                    netlist_slacks = slacks.get(("netlist", mode, corner), {})
                    signoff_slacks = slacks.get(("signoff", mode, corner), {})
                    for clock in set(netlist_slacks) & set(signoff_slacks):
                        if "none" not in (netlist_slacks[clock][index], signoff_slacks[clock][index]):
                            difference = float(netlist_slacks[clock][index]) - float(signoff_slacks[clock][index])
                            gaps.append((abs(difference), difference, f"{mode} {corner} {clock}"))
            if gaps:
                _, difference, where = max(gaps)
                print(f"Largest {side} gap of the hand-off netlist to sign-off's parasitics: {difference:+.3f} ps ({where})")
    print()
    print(f"handoff_sdc: wrote {args.out / 'slack_table.txt'}")

    every = faults["unmatched"] + faults["slack"]
    if every:
        for fault in every:
            print(f"  {fault}")
        print(f"HANDOFF SDC FAIL: {len(faults['unmatched'])} unmatched names or unread commands, "
              f"{len(faults['slack'])} slacks over {args.tolerance:g} ps apart; first: {every[0]}")
        return 1
    print(f"HANDOFF SDC PASS: {len(args.modes)} modes at {len(args.corners)} corners, {compared} slacks "
          f"within {args.tolerance:g} ps, every name matched in the netlist")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"HANDOFF SDC FAIL: not checked: {error}")
        sys.exit(2)
