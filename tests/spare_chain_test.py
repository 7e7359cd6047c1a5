#!/usr/bin/env python3
"""Chain trace of a netlist with one spare scan flop added."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TRACE = os.path.join(ROOT, "scripts", "scan_chains.py")
LEAF = re.compile(r"SDFH\w+\s+\S+\s*\(\s*\.CLK\((clknet_leaf_\w+)\)")


def spare_cells(spare, leaf, enable_net):
    return f"""
 wire {spare}_tielo_net;
 wire {spare}_tiehi_net;
 wire {spare}_flop_qn;
 TIELOx1_ASAP7_75t_R {spare}_tielo (.L({spare}_tielo_net));
 TIEHIx1_ASAP7_75t_R {spare}_tiehi (.H({spare}_tiehi_net));
 SDFHx1_ASAP7_75t_R {spare}_flop (.CLK({leaf}),
    .QN({spare}_flop_qn),
    .D({spare}_tielo_net),
    .SE({enable_net}),
    .SI({spare}_tielo_net));
"""


def run_trace(netlist, chains, log_path):
    command = [sys.executable, TRACE, netlist]
    if chains:
        command += ["--chains", chains]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    with open(log_path, "w") as log:
        log.write(result.stdout)
    return result.returncode, result.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist with its scan chains, read and copied")
    parser.add_argument("--chains", help="chain table of that netlist")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "own_checks", "spare_chain"))
    args = parser.parse_args()

    # Read the netlist and pick a clock leaf
    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"spare_chain_test: cannot read {args.netlist}: {error}")
        print("SPARE CHAIN TEST FAIL: not run")
        return 2
    # Name the added spare after a tile that holds none, since a release may have spares already
    SPARE = next(f"spare_t{column:02d}_{row:02d}" for column in range(5, 100) for row in range(7, 100)
                 if f"spare_t{column:02d}_{row:02d}_" not in text)
    leaf = LEAF.search(text)
    end = text.rfind("endmodule")
    if leaf is None or end < 0:
        print(f"spare_chain_test: {args.netlist} has no scan flop on a clock leaf or no endmodule")
        print("SPARE CHAIN TEST FAIL: not run")
        return 2
    existing = len(re.findall(r"\bSDFH\w+\s+spare_\w+", text))
    print(f"spare_chain_test: {args.netlist}, {existing} spare flops, spare flop {SPARE}_flop added on {leaf.group(1)}")

    # Write the two copies
    os.makedirs(args.out, exist_ok=True)
    copies = {
        "tied": (f"{SPARE}_tielo_net", 0),
        "se_tied_high": (f"{SPARE}_tiehi_net", 1),
    }
    wrong = []
    for name, (enable_net, wanted) in copies.items():
        path = os.path.join(args.out, f"spare_flop_{name}.v")
        with open(path, "w") as copy:
            copy.write(text[:end] + spare_cells(SPARE, leaf.group(1), enable_net) + text[end:])

        # Trace the copy
        try:
            status, lines = run_trace(path, args.chains, os.path.join(args.out, f"spare_flop_{name}.log"))
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"spare_chain_test: cannot trace {path}: {error}")
            print("SPARE CHAIN TEST FAIL: not run")
            return 2
        verdict = next((line for line in reversed(lines) if line.startswith("SCAN CHAINS ")), "no verdict")
        checked = any(line.startswith(f"scan_chains: {existing + 1} spare flops checked") for line in lines)
        pin_lines = [line for line in lines if line.startswith(f"scan_chains: spare flop {SPARE}_flop pin ")]
        print(f"spare_chain_test: SE on {enable_net}: status {status}, {verdict}")
        for line in pin_lines:
            print(f"  {line}")
        if wanted == 0:
            good = status == 0 and checked and not pin_lines
        else:
            good = (status == 1 and checked and len(pin_lines) == 1 and " pin SE " in pin_lines[0]
                    and "TIEHI" in pin_lines[0])
        if not good:
            seen = "checked" if checked else "not checked"
            wrong.append(f"{name} copy: status {status}, expected {wanted}, spare flop {seen}, {len(pin_lines)} pins named")

    # Judge both traces
    if wrong:
        print(f"SPARE CHAIN TEST FAIL: {'; '.join(wrong)}")
        return 1
    print(f"SPARE CHAIN TEST PASS: the tied spare flop passed, "
          f"and SE of {SPARE}_flop on a tie-high net failed with status 1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
