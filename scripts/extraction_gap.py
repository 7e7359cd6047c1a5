#!/usr/bin/env python3
"""Extraction gap

Compares endpoint slack on the flow's extraction with slack on sign-off's extraction
of one layout, setup at SS and hold at FF in both modes.
"""
import argparse
import concurrent.futures
import csv
import os
import statistics
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = [
    ("func", "SS", "setup"),
    ("func", "FF", "hold"),
    ("shift", "SS", "setup"),
    ("shift", "FF", "hold"),
]


def session(args, mode, corner, check, source, spef):
    output = os.path.join(args.out, f"{mode}_{corner}_{check}_{source}.tsv")
    env = dict(os.environ)
    env.update({
        "CORNER": corner,
        "LAYOUT": args.layout,
        "SPEF": spef,
        "SDC": os.path.join(ROOT, "constraints", f"otu4_tx_{mode}.sdc"),
        "CHECK": check,
        "ENDPOINTS": str(args.endpoints),
        "OUTPUT": output,
        "REPORT_DIR": args.out,
        "QT_QPA_PLATFORM": "offscreen",
    })
    log = output.replace(".tsv", ".log")
    with open(log, "w") as handle:
        status = subprocess.call(["openroad", "-no_init", "-threads", str(args.threads), "-exit",
                                  os.path.join(ROOT, "scripts", "endpoint_slack.tcl")],
                                 env=env, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.isfile(output):
        raise RuntimeError(f"{mode} {corner} {check} on the {source} parasitics failed, see {log}")
    with open(output) as handle:
        return {row["endpoint"]: float(row["slack_ps"]) for row in csv.DictReader(handle, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", default=os.path.join(ROOT, "build", "pnr", "final.def"))
    parser.add_argument("--flow-spef", default=os.path.join(ROOT, "build", "pnr", "4_route.spef"))
    parser.add_argument("--signoff-dir", default=os.path.join(ROOT, "build", "signoff", "otu4_tx", "parasitics"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "extraction_gap"))
    parser.add_argument("--endpoints", type=int, default=3000)
    parser.add_argument("--worst", type=int, default=200, help="endpoints compared, worst on sign-off's extraction")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Time every case on both extractions side by side
    jobs = {}
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
            for mode, corner, check in CASES:
                for source, spef in (("flow", args.flow_spef),
                                     ("signoff", os.path.join(args.signoff_dir, f"{corner}.spef"))):
                    if not os.path.isfile(spef):
                        raise RuntimeError(f"parasitics file {spef} not found")
                    jobs[(mode, corner, check, source)] = pool.submit(session, args, mode, corner, check, source, spef)
            results = {key: job.result() for key, job in jobs.items()}
    except RuntimeError as error:
        print(f"EXTRACTION GAP FAIL: cannot run: {error}")
        return 2

    # Compare the worst endpoints on sign-off's extraction
    print(f"extraction gap: sign-off slack minus flow slack at the {args.worst} worst endpoints, ps")
    print(f"{'mode':6} {'corner':6} {'check':6} {'worst signoff':>14} {'its flow':>9} {'min gap':>8} {'median':>8} {'max gap':>8} {'compared':>9}")
    for mode, corner, check in CASES:
        flow = results[(mode, corner, check, "flow")]
        signoff = results[(mode, corner, check, "signoff")]
        worst = sorted(signoff, key=signoff.get)[:args.worst]
        gaps = [signoff[name] - flow[name] for name in worst if name in flow]
        if not gaps:
            print(f"EXTRACTION GAP FAIL: no endpoint of {mode} {corner} {check} found on both extractions")
            return 2
        first = worst[0]
        flow_first = f"{flow[first]:9.1f}" if first in flow else f"{'-':>9}"
        print(f"{mode:6} {corner:6} {check:6} {signoff[first]:14.1f} {flow_first} {min(gaps):8.1f} "
              f"{statistics.median(gaps):8.1f} {max(gaps):8.1f} {len(gaps):9d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
