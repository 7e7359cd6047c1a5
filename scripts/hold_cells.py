#!/usr/bin/env python3
"""Hold-repair cells of a layout, counted by cause."""

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BUILD = os.path.join(ROOT, "build")
KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram_256x128.lef", "fakeram7_64x256.lef"]
SCENES = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
CAUSES = ["scan SI, one leaf net", "scan SI, leaf nets of one domain", "scan SI, across domains",
          "functional D", "SRAM input", "port", "other"]
MIXED = "mixed"
BINS = ["not short", "0-10 ps", "10-20 ps", "20-30 ps", "30-40 ps", "40+ ps"]
CLASSES = ["clock trees", "registers", "hold cells", "SRAMs", "other logic"]
HOLD_CELL = re.compile(r"^hold")
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
SRAM = re.compile(r"^fakeram")
PLAIN_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ESTIMATE_NOTE = ("Slack before repair, the scene that needed a cell and the shortfall are estimates: the slack less "
                 "the delay of the end's hold-cell chain, with the wires as routed around the chain. Wires move "
                 "when a chain is added or taken out, so the real slack without the chain differs.")


class NotCounted(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def read_lefs(paths):
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        master = pin = None
        try:
            handle = open(path)
        except OSError as error:
            raise NotCounted(f"cannot read the kit's LEF: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                # Property definitions also begin with MACRO, but indented
                if words[0] == "MACRO" and not line[0].isspace():
                    master, pin = words[1], None
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes, outputs


def def_section(text, name, path):
    start = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    if not start:
        raise NotCounted(f"{path} has no {name} section")
    end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, start.end())
    if not end:
        raise NotCounted(f"{path}: the {name} section has no end")
    return int(start.group(1)), text[start.end():end.start()]


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise NotCounted(f"cannot read the layout: {error}")

    # Components
    declared, section = def_section(text, "COMPONENTS", path)
    components = {}
    for number, entry in enumerate(section.split(";")[:-1], 1):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise NotCounted(f"{path}: component {number} not understood: {entry.strip()[:80]!r}")
        components[unescape(words[1])] = words[2]
    if len(components) != declared:
        raise NotCounted(f"{path}: COMPONENTS declares {declared} entries, {len(components)} read")

    # Ports and their directions
    declared, section = def_section(text, "PINS", path)
    ports = {}
    for number, entry in enumerate(section.split(";")[:-1], 1):
        words = entry.split()
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        if len(words) < 2 or words[0] != "-" or not direction:
            raise NotCounted(f"{path}: pin {number} not understood: {entry.strip()[:80]!r}")
        ports[unescape(words[1])] = direction.group(1)
    if len(ports) != declared:
        raise NotCounted(f"{path}: PINS declares {declared} entries, {len(ports)} read")

    # Nets: the connections ahead of the first attribute, then the USE attribute
    declared, section = def_section(text, "NETS", path)
    nets = {}
    for number, entry in enumerate(section.split(";")[:-1], 1):
        attribute = re.search(r"\s\+\s", entry)
        head = entry[:attribute.start()] if attribute else entry
        words = head.split()
        if len(words) < 2 or words[0] != "-" or (len(words) - 2) % 4 != 0:
            raise NotCounted(f"{path}: net {number} not understood: {head.strip()[:80]!r}")
        connections = []
        for index in range(2, len(words), 4):
            if words[index] != "(" or words[index + 3] != ")":
                raise NotCounted(f"{path}: net {unescape(words[1])} has a connection not understood")
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
        use = re.search(r"\+\s+USE\s+(\w+)", entry[len(head):]) if attribute else None
        nets[unescape(words[1])] = (use.group(1) if use else "SIGNAL", connections)
    if len(nets) != declared:
        raise NotCounted(f"{path}: NETS declares {declared} entries, {len(nets)} read")
    return components, ports, nets


class Layout:
    def __init__(self, components, ports, nets, sizes, outputs):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.pins = defaultdict(dict)
        self.driver = {}
        self.sinks = defaultdict(list)

        # Connect every pin to its net, drivers apart from loads
        unknown = sorted({master for master in components.values() if master not in sizes})
        if unknown:
            raise NotCounted(f"masters not in the kit's LEF: {', '.join(unknown[:6])}")
        for net, (use, connections) in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if pin not in ports:
                        raise NotCounted(f"net {net} names port {pin}, which the layout lacks")
                    driving = ports[pin] == "INPUT"
                else:
                    if inst not in components:
                        raise NotCounted(f"net {net} names instance {inst}, which the layout lacks")
                    self.pins[inst][pin] = net
                    driving = pin in outputs[components[inst]]
                if driving:
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks[net].append((inst, pin))
        self.outputs = outputs

    def input_nets(self, inst):
        outputs = self.outputs[self.components[inst]]
        return [net for pin, net in sorted(self.pins[inst].items()) if pin not in outputs]

    def output_nets(self, inst):
        outputs = self.outputs[self.components[inst]]
        return [net for pin, net in sorted(self.pins[inst].items()) if pin in outputs]


def pin_name(inst, pin):
    return pin if inst == "PIN" else f"{inst}/{pin}"


def trace_chains(layout, holds):
    # Find each hold cell's nets; a repair buffer has one input and one output
    input_net = {}
    output_net = {}
    for name in holds:
        if not re.match(r"^(BUF|HB)", layout.components[name]):
            raise NotCounted(f"hold cell {name} is a {layout.components[name]}, not a buffer")
        inputs = layout.input_nets(name)
        outputs = layout.output_nets(name)
        if len(inputs) != 1 or len(outputs) != 1:
            raise NotCounted(f"hold cell {name} ({layout.components[name]}) has {len(inputs)} connected inputs "
                             f"and {len(outputs)} connected outputs, not one each")
        input_net[name] = inputs[0]
        output_net[name] = outputs[0]

    # Walk back to the chain head, the first hold cell driven by another cell
    head = {}
    for name in holds:
        current = name
        seen = {current}
        while True:
            driver = layout.driver.get(input_net[current])
            if driver is None or driver[0] not in input_net:
                break
            current = driver[0]
            if current in seen:
                raise NotCounted(f"hold cells {name} and {current} drive each other in a loop")
            seen.add(current)
        head[name] = current

    # Walk forward to the ends, counting the hold cells on the way
    ends = {}
    depth = {}

    def forward(name, trail):
        if name in ends:
            return ends[name]
        found = []
        for inst, pin in layout.sinks.get(output_net[name], []):
            if inst in input_net:
                if inst in trail:
                    raise NotCounted(f"hold cells {name} and {inst} drive each other in a loop")
                found.extend(forward(inst, trail | {inst}))
            else:
                found.append((inst, pin))
        ends[name] = sorted(set(found))
        return ends[name]

    for name in holds:
        forward(name, {name})
    for name in holds:
        if head[name] == name:
            stack = [(name, 1)]
            while stack:
                current, count = stack.pop()
                for inst, pin in layout.sinks.get(output_net[current], []):
                    if inst in input_net:
                        stack.append((inst, count + 1))
                    else:
                        depth[(inst, pin)] = count
    return input_net, output_net, head, ends, depth


def read_scan_chains(path, layout):
    domain = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != ["chain", "position", "instance", "domain"]:
                raise NotCounted(f"{path}: header {header} is not chain,position,instance,domain")
            for number, row in enumerate(reader, 2):
                if len(row) != 4 or not row[0].isdigit() or not row[1].isdigit() or not row[3]:
                    raise NotCounted(f"{path} line {number} not understood: {','.join(row)[:80]!r}")
                if row[2] not in layout.components:
                    raise NotCounted(f"{path} line {number}: {row[2]} is not in the layout; chains of another layout?")
                domain[row[2]] = row[3]
    except (OSError, UnicodeDecodeError) as error:
        raise NotCounted(f"cannot read the scan chains: {error}")
    if not domain:
        raise NotCounted(f"{path} lists no scan flop")

    # Domains of clock roots, for lockup latches and flops outside the chains
    root_domains = defaultdict(set)
    for inst, name in domain.items():
        clock = layout.pins[inst].get("CLK")
        if clock:
            root_domains[clock_root(layout, clock)].add(name)
    return domain, root_domains


def clock_root(layout, net):
    # Walk up the tree through buffers, inverters and clock gates to a mux, a divider or a port
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return net
        inst = driver[0]
        master = layout.components[inst]
        if CLOCK_GATE.match(master) and "CLK" in layout.pins[inst]:
            net = layout.pins[inst]["CLK"]
        elif PLAIN_BUFFER.match(master) and len(layout.input_nets(inst)) == 1:
            net = layout.input_nets(inst)[0]
        else:
            return net
    return net


def register_domain(layout, inst, domain, root_domains):
    if inst in domain:
        return domain[inst]
    clock = layout.pins[inst].get("CLK")
    found = root_domains.get(clock_root(layout, clock), set()) if clock else set()
    return next(iter(found)) if len(found) == 1 else None


def launching_element(layout, net):
    # Walk back through plain buffers and inverters to a register or a port
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = layout.driver.get(net)
        if driver is None:
            return None, "no driver"
        inst, pin = driver
        if inst == "PIN":
            return None, f"port {pin}"
        master = layout.components[inst]
        if REGISTER.match(master):
            return inst, master
        if not PLAIN_BUFFER.match(master):
            return None, f"{inst} ({master})"
        inputs = layout.input_nets(inst)
        if len(inputs) != 1:
            return None, f"{inst} ({master})"
        net = inputs[0]
    return None, "a loop of buffers"


def end_cause(layout, inst, pin, head_net, domain, root_domains):
    if inst == "PIN":
        return "port", f"output port {pin}"
    master = layout.components[inst]
    if SRAM.match(master):
        return "SRAM input", f"{master} pin {pin}"
    if SCAN_FLOP.match(master) and pin == "SI":
        launch, what = launching_element(layout, head_net)
        if launch is None:
            return "other", f"{master} pin SI, launched from {what}"
        capture_clock = layout.pins[inst].get("CLK")
        launch_clock = layout.pins[launch].get("CLK")
        if capture_clock and capture_clock == launch_clock:
            return "scan SI, one leaf net", f"from {launch}"
        capture_domain = register_domain(layout, inst, domain, root_domains)
        launch_domain = register_domain(layout, launch, domain, root_domains)
        if capture_domain is None or launch_domain is None:
            raise NotCounted(f"no clock domain known for {launch if launch_domain is None else inst}")
        if capture_domain == launch_domain:
            return "scan SI, leaf nets of one domain", f"from {launch}"
        return "scan SI, across domains", f"from {launch} ({launch_domain} to {capture_domain})"
    if REGISTER.match(master) and pin == "D":
        return "functional D", f"{master} pin D"
    if PLAIN_BUFFER.match(master):
        return "other", f"{master} pin {pin}, on to {onward_loads(layout, inst)}"
    return "other", f"{master} pin {pin}"


def onward_loads(layout, inst):
    # Loads beyond a plain buffer or inverter, through any further ones
    found = Counter()
    stack = [inst]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for net in layout.output_nets(current):
            for load, pin in layout.sinks.get(net, []):
                if load == "PIN":
                    found["output port"] += 1
                elif HOLD_CELL.match(load):
                    found["hold cell"] += 1
                elif PLAIN_BUFFER.match(layout.components[load]):
                    stack.append(load)
                else:
                    bus_pin = re.sub(r"\[\d+\]", "[*]", pin)
                    found[f"{layout.components[load].split('_')[0]} {bus_pin}"] += 1
    words = [f"{count} hold cells" if kind == "hold cell" and count > 1 else f"{count} {kind}" if count > 1 else kind
             for kind, count in sorted(found.items())]
    return ", ".join(words) or "nothing"


def read_power(path, layout):
    power = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != POWER_COLUMNS:
                raise NotCounted(f"{path}: header {header} is not {' '.join(POWER_COLUMNS)}")
            for number, row in enumerate(reader, 2):
                try:
                    if len(row) != 6:
                        raise ValueError
                    total = float(row[5])
                except ValueError:
                    raise NotCounted(f"{path} line {number} not understood: {chr(9).join(row)[:80]!r}")
                if layout.components.get(row[0]) != row[1]:
                    raise NotCounted(f"{path} line {number}: {row[0]} {row[1]} is not a cell of the layout; "
                                     "power of another layout?")
                power[row[0]] = total * 1e3
    except (OSError, UnicodeDecodeError) as error:
        raise NotCounted(f"cannot read the power report: {error}")
    missing = [name for name in layout.components if name not in power]
    if missing:
        raise NotCounted(f"{path} has no row for {len(missing)} cells of the layout, such as {missing[0]}")
    return power


def power_class(layout, inst, clock_drivers):
    master = layout.components[inst]
    if SRAM.match(master):
        return "SRAMs"
    if HOLD_CELL.match(inst):
        return "hold cells"
    if CLOCK_GATE.match(master) or inst in clock_drivers:
        return "clock trees"
    if REGISTER.match(master):
        return "registers"
    return "other logic"


def run_session(args, layout_path, mode, corner, pins_file):
    output = os.path.join(args.out, f"timing_{mode}_{corner}.tsv")
    log = os.path.join(args.out, f"timing_{mode}_{corner}.log")
    if os.path.exists(output):
        os.remove(output)
    env = dict(os.environ)
    env.update({
        "CORNER": corner,
        "LAYOUT": layout_path,
        "SPEF": os.path.join(args.parasitics_dir, f"{corner}.spef"),
        "SDC": os.path.join(ROOT, "constraints", f"otu4_tx_{mode}.sdc"),
        "PINS": pins_file,
        "OUTPUT": output,
        "REPORT_DIR": args.out,
        "QT_QPA_PLATFORM": "offscreen",
    })
    started = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(["openroad", "-no_init", "-threads", str(args.threads), "-exit",
                                  os.path.join(ROOT, "scripts", "hold_cells.tcl")],
                                 env=env, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.isfile(output):
        reason = ""
        with open(log, errors="replace") as handle:
            for line in handle:
                if "HOLD CELLS FAIL" in line or "Error" in line:
                    reason = ": " + line.strip()
        raise NotCounted(f"the {mode} {corner} session failed, see {log}{reason}")
    timing = {}
    with open(output, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle, delimiter="\t"), 2):
            try:
                timing[row["pin"]] = {key: (None if row[key] == "-" else float(row[key]))
                                      for key in ("slack_rise_ps", "slack_fall_ps", "arrival_rise_ps", "arrival_fall_ps")}
            except (KeyError, TypeError, ValueError):
                raise NotCounted(f"{output} line {number} not understood")
    print(f"hold_cells: {mode} {corner} timed in {time.time() - started:.0f} s", flush=True)
    return timing


def end_estimate(end_timing, head_timing):
    # Slack less the chain's delay, per transition; the buffers do not invert
    best = None
    for edge in ("rise", "fall"):
        slack = end_timing[f"slack_{edge}_ps"]
        arrival = end_timing[f"arrival_{edge}_ps"]
        start = head_timing[f"arrival_{edge}_ps"]
        if slack is None or arrival is None or start is None:
            continue
        delay = arrival - start
        if best is None or slack - delay < best[0]:
            best = (slack - delay, slack, delay)
    return best


def shortfall_bin(shortfall):
    if shortfall <= 0:
        return BINS[0]
    for index, upper in enumerate((10, 20, 30, 40), 1):
        if shortfall <= upper:
            return BINS[index]
    return BINS[-1]


def tally(rows, key, order=None):
    table = {}
    for row in rows:
        entry = table.setdefault(row[key], {"count": 0, "area_um2": 0.0, "power_mw": 0.0})
        entry["count"] += 1
        entry["area_um2"] += row["area_um2"]
        if row["power_mw"] is not None:
            entry["power_mw"] += row["power_mw"]
    names = [name for name in (order or []) if name in table] + sorted(name for name in table if name not in (order or []))
    return {name: {"count": table[name]["count"], "area_um2": round(table[name]["area_um2"], 4),
                   "power_mw": round(table[name]["power_mw"], 6)} for name in names}


def table_text(title, table, with_power, total_count):
    lines = [title, f"  {'':34s} {'cells':>7s} {'share':>7s} {'area um2':>10s}" + (f" {'power mW':>10s}" if with_power else "")]
    for name, entry in table.items():
        share = 100.0 * entry["count"] / total_count if total_count else 0.0
        line = f"  {name:34s} {entry['count']:7d} {share:6.1f}% {entry['area_um2']:10.3f}"
        if with_power:
            line += f" {entry['power_mw']:10.4f}"
        lines.append(line)
    return lines


def read_baseline(path):
    try:
        with open(path) as handle:
            baseline = json.load(handle)
        total = baseline["total"]
        count = int(total["count"])
        power = float(total["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise NotCounted(f"cannot read the baseline {path}: {error!r}")
    if count <= 0 or power <= 0:
        raise NotCounted(f"the baseline {path} has no hold cells or no power")
    return baseline, count, power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", default=os.path.join(BUILD, "eco1", "pnr", "final.def"))
    parser.add_argument("--parasitics-dir", default=os.path.join(BUILD, "signoff", "otu4_tx_eco1", "parasitics"),
                        help="sign-off parasitics, SS.spef and FF.spef")
    parser.add_argument("--power", default=os.path.join(BUILD, "signoff", "otu4_tx_eco1", "power", "instances.tsv"),
                        help="sign-off power per instance at the workload")
    parser.add_argument("--scan-chains", default=os.path.join(BUILD, "pnr", "scan_chains.csv"))
    parser.add_argument("--out", default=os.path.join(BUILD, "hold_count"))
    parser.add_argument("--structure-only", action="store_true", help="count by cause only: no timing, no power")
    parser.add_argument("--target-ps", type=float, default=15.0,
                        help="the repair's target: the flow's 10 ps margin and 5 ps extraction allowance")
    parser.add_argument("--jobs", type=int, default=4, help="timing sessions run at once")
    parser.add_argument("--threads", type=int, default=2, help="threads per timing session")
    parser.add_argument("--baseline", help="summary of an earlier release to hold this count to")
    parser.add_argument("--max-fraction", type=float, default=0.5,
                        help="highest count and power, as a fraction of the baseline's")
    parser.add_argument("--write-baseline", help="write this count as a baseline file")
    parser.add_argument("--release", help="release named in the baseline file")
    args = parser.parse_args()
    started = time.time()

    try:
        if args.write_baseline and (args.structure_only or not args.release):
            raise NotCounted("a baseline is written from a full count, with --release naming it")
        baseline = read_baseline(args.baseline) if args.baseline else None
        os.makedirs(args.out, exist_ok=True)

        # Read the kit and the layout
        if "FLOW_HOME" not in os.environ:
            raise NotCounted("FLOW_HOME is not set")
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        sizes, outputs = read_lefs([os.path.join(lef_dir, name) for name in KIT_LEFS])
        print(f"hold_cells: reading {args.layout}", flush=True)
        components, ports, nets = read_def(args.layout)
        layout = Layout(components, ports, nets, sizes, outputs)
        print(f"hold_cells: {len(components)} components, {len(nets)} nets, {len(ports)} ports", flush=True)
        domain, root_domains = read_scan_chains(args.scan_chains, layout)
        print(f"hold_cells: {len(domain)} scan flops in {args.scan_chains}", flush=True)

        # Trace the chains
        holds = sorted(name for name in components if HOLD_CELL.match(name))
        if not holds:
            raise NotCounted(f"{args.layout} has no instance named hold*")
        input_net, output_net, head, ends, depth = trace_chains(layout, holds)
        heads = sorted({head[name] for name in holds})
        end_head = {}
        for name in holds:
            for end in ends[name]:
                end_head[end] = head[name]
        print(f"hold_cells: {len(holds)} hold cells in {len(heads)} chains, serving {len(end_head)} ends", flush=True)

        # Give each end its cause
        end_causes = {}
        for end, chain_head in sorted(end_head.items()):
            end_causes[end] = end_cause(layout, end[0], end[1], input_net[chain_head], domain, root_domains)
        cell_cause = {}
        mixtures = Counter()
        for name in holds:
            found = sorted({end_causes[end][0] for end in ends[name]}, key=CAUSES.index)
            if not found:
                cell_cause[name] = "other"
            elif len(found) == 1:
                cell_cause[name] = found[0]
            else:
                cell_cause[name] = MIXED
                mixtures[" + ".join(found)] += 1

        # Power per instance
        power = None
        if not args.structure_only:
            print(f"hold_cells: reading {args.power}", flush=True)
            power = read_power(args.power, layout)

        # Time the ends and chain heads in every scene
        end_scenes = defaultdict(dict)
        if not args.structure_only:
            pins_file = os.path.join(args.out, "timed_pins.txt")
            timed_pins = sorted({pin_name(*end) for end in end_head} | {pin_name(name, pin)
                                 for name in heads for pin, net in layout.pins[name].items() if net == input_net[name]})
            with open(pins_file, "w") as handle:
                handle.write("\n".join(timed_pins) + "\n")
            for corner in ("SS", "FF"):
                spef = os.path.join(args.parasitics_dir, f"{corner}.spef")
                if not os.path.isfile(spef):
                    raise NotCounted(f"parasitics file {spef} not found")
            print(f"hold_cells: timing {len(timed_pins)} pins in {len(SCENES)} sessions, {args.jobs} at once", flush=True)
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                jobs = {scene: pool.submit(run_session, args, os.path.abspath(args.layout), *scene, pins_file)
                        for scene in SCENES}
                timing = {scene: job.result() for scene, job in jobs.items()}
            head_pin = {name: pin_name(name, pin) for name in heads for pin, net in layout.pins[name].items()
                        if net == input_net[name]}
            untimed = []
            for scene in SCENES:
                missing = [pin for pin in timed_pins if pin not in timing[scene]]
                if missing:
                    raise NotCounted(f"the {' '.join(scene)} session gave no figures for {len(missing)} pins, "
                                     f"such as {missing[0]}")
            for end, chain_head in end_head.items():
                for scene in SCENES:
                    found = end_estimate(timing[scene][pin_name(*end)], timing[scene][head_pin[chain_head]])
                    if found:
                        end_scenes[end][scene] = found
                if not end_scenes[end]:
                    untimed.append(pin_name(*end))
            if untimed:
                raise NotCounted(f"{len(untimed)} ends have no hold timing in any scene, such as {untimed[0]}")

        # One row per hold cell
        rows = []
        for name in holds:
            master = components[name]
            width, height = sizes[master]
            row = {"name": name, "master": master, "area_um2": width * height,
                   "power_mw": power[name] if power else None, "head": head[name],
                   "ends": ",".join(pin_name(*end) for end in ends[name]) or "-",
                   "cause": cell_cause[name], "scene": "-", "slack_ps": None, "chain_delay_ps": None,
                   "estimate_ps": None, "shortfall_ps": None, "bin": "-", "worst_end": "-", "worst_cause": "-"}
            if not args.structure_only and ends[name]:
                worst = min(((estimate, scene, end) for end in ends[name]
                             for scene, estimate in end_scenes[end].items()), key=lambda item: item[0][0])
                (estimate, slack, delay), scene, worst_end = worst
                row.update({"scene": " ".join(scene), "slack_ps": slack, "chain_delay_ps": delay,
                            "worst_end": pin_name(*worst_end), "worst_cause": end_causes[worst_end][0],
                            "estimate_ps": estimate, "shortfall_ps": args.target_ps - estimate,
                            "bin": shortfall_bin(args.target_ps - estimate)})
            rows.append(row)

        def number(value, digits):
            return "-" if value is None else f"{value:.{digits}f}"

        with open(os.path.join(args.out, "hold_cells.tsv"), "w") as handle:
            handle.write("name\tmaster\tarea_um2\tpower_mw\tends\tcause\tscene\tslack_ps\tchain_delay_ps\t"
                         "est_slack_before_ps\tshortfall_ps\tshortfall_bin\tworst_end\tworst_end_cause\tchain_head\n")
            for row in rows:
                handle.write("\t".join([row["name"], row["master"], f"{row['area_um2']:.5f}",
                                        number(row["power_mw"], 6), row["ends"], row["cause"], row["scene"],
                                        number(row["slack_ps"], 1), number(row["chain_delay_ps"], 1),
                                        number(row["estimate_ps"], 1), number(row["shortfall_ps"], 1), row["bin"],
                                        row["worst_end"], row["worst_cause"], row["head"]]) + "\n")

        # One row per end
        with open(os.path.join(args.out, "hold_ends.tsv"), "w") as handle:
            handle.write("end\tcause\tdetail\tchain_head\thold_cells_on_path\t" +
                         "\t".join(f"{mode}_{corner}_slack_ps\t{mode}_{corner}_chain_delay_ps" for mode, corner in SCENES)
                         + "\n")
            for end, chain_head in sorted(end_head.items()):
                fields = [pin_name(*end), *end_causes[end], chain_head, str(depth.get(end, 0))]
                for scene in SCENES:
                    found = end_scenes[end].get(scene)
                    fields += [number(found[1], 1), number(found[2], 1)] if found else ["-", "-"]
                handle.write("\t".join(fields) + "\n")

        # Power by class over the whole block
        classes = None
        clock_drivers = {layout.driver[net][0] for net, (use, _) in nets.items()
                         if use == "CLOCK" and net in layout.driver and layout.driver[net][0] != "PIN"}
        clock_in_holds = sorted(name for name in holds if name in clock_drivers
                                or nets[input_net[name]][0] == "CLOCK")
        if power:
            classes = {name: {"cells": 0, "power_mw": 0.0} for name in CLASSES}
            for inst in components:
                entry = classes[power_class(layout, inst, clock_drivers)]
                entry["cells"] += 1
                entry["power_mw"] += power[inst]
            block = sum(entry["power_mw"] for entry in classes.values())
            for entry in classes.values():
                entry["power_mw"] = round(entry["power_mw"], 6)
                entry["share_pct"] = round(100.0 * entry["power_mw"] / block, 2) if block else 0.0

        # Ends that are neither scan, functional, SRAM nor port ends
        other_ends = sorted((pin_name(*end), detail) for end, (cause, detail) in end_causes.items() if cause == "other")
        other_kinds = Counter(detail for _, detail in other_ends)
        ends_by_cause = Counter(cause for cause, _ in end_causes.values())
        ends_by_depth = Counter(depth.get(end, 0) for end in end_head)
        register_clock_drivers = sorted(inst for inst in clock_drivers if REGISTER.match(components[inst]))

        # Summary
        total_area = sum(row["area_um2"] for row in rows)
        total_power = sum(row["power_mw"] for row in rows) if power else None
        summary = {
            "layout": os.path.relpath(os.path.abspath(args.layout), ROOT),
            "structure_only": args.structure_only,
            "target_ps": args.target_ps,
            "total": {"count": len(rows), "area_um2": round(total_area, 4),
                      "power_mw": None if total_power is None else round(total_power, 6),
                      "chains": len(heads), "ends": len(end_head)},
            "by_cause": tally(rows, "cause", CAUSES + [MIXED]),
            "mixed": dict(mixtures),
            "ends_by_cause": {cause: ends_by_cause[cause] for cause in CAUSES if ends_by_cause[cause]},
            "ends_by_hold_cells_on_path": {str(key): ends_by_depth[key] for key in sorted(ends_by_depth)},
            "by_master": tally(rows, "master"),
            "other_ends": [f"{name} ({detail})" for name, detail in other_ends],
            "hold_cells_on_clock_nets": clock_in_holds,
            "registers_driving_clock_nets": register_clock_drivers,
            "seconds": round(time.time() - started, 1),
        }
        if args.structure_only:
            summary["not_computed"] = "scenes, slack before repair, shortfall and power (structure only)"
        else:
            summary["note"] = ESTIMATE_NOTE
            summary["parasitics_dir"] = os.path.relpath(os.path.abspath(args.parasitics_dir), ROOT)
            summary["power_report"] = os.path.relpath(os.path.abspath(args.power), ROOT)
            summary["by_scene"] = tally(rows, "scene", [" ".join(scene) for scene in SCENES])
            summary["ends_timed_by_scene"] = {
                " ".join(scene): {cause: sum(1 for end in end_head if scene in end_scenes[end]
                                             and end_causes[end][0] == cause)
                                  for cause in CAUSES if ends_by_cause[cause]}
                for scene in SCENES}
            summary["by_shortfall"] = tally(rows, "bin", BINS)
            summary["mixed_by_worst_end"] = tally([row for row in rows if row["cause"] == MIXED], "worst_cause", CAUSES)
            summary["power_by_class"] = classes
        with open(os.path.join(args.out, "summary.json"), "w") as handle:
            json.dump(summary, handle, indent=1)
            handle.write("\n")

        # Readable summary
        with_power = not args.structure_only
        lines = [f"Hold-repair cells of {summary['layout']}",
                 f"{len(rows)} cells, {total_area:.3f} um2" + (f", {total_power:.4f} mW" if with_power else "") +
                 f", in {len(heads)} chains serving {len(end_head)} ends", ""]
        if args.structure_only:
            lines += ["Structure only: scenes, slack before repair, shortfall and power were not computed.", ""]
        else:
            lines += [ESTIMATE_NOTE, f"Shortfall is against a repair target of {args.target_ps:g} ps.", ""]
        lines += table_text("By cause", summary["by_cause"], with_power, len(rows))
        for mixture, count in mixtures.most_common():
            lines.append(f"    mixed: {count} serve {mixture}")
        if with_power:
            for cause, entry in summary["mixed_by_worst_end"].items():
                lines.append(f"    mixed: {entry['count']} have their worst end (estimate) on {cause}")
        lines += ["", "Ends by cause"] + [f"  {cause:34s} {count:7d}" for cause, count in summary["ends_by_cause"].items()]
        lines += ["", "Ends by hold cells on their path"] + [f"  {key:>34s} {count:7d}"
                                                            for key, count in summary["ends_by_hold_cells_on_path"].items()]
        lines += [""] + table_text("By cell type", summary["by_master"], with_power, len(rows))
        if with_power:
            lines += [""] + table_text("By the scene that needed it (estimate)", summary["by_scene"], True, len(rows))
            lines += [""] + table_text(f"By shortfall against {args.target_ps:g} ps (estimate)",
                                       summary["by_shortfall"], True, len(rows))
            lines += ["", "Ends with a hold check and a timed chain, by scene",
                      f"  {'':34s}" + "".join(f" {' '.join(scene):>9s}" for scene in SCENES)]
            for cause in summary["ends_by_cause"]:
                lines.append(f"  {cause:34s}" + "".join(f" {summary['ends_timed_by_scene'][' '.join(scene)][cause]:9d}"
                                                        for scene in SCENES))
            lines += ["", "Power by class, whole block, from the sign-off report",
                      f"  {'':34s} {'cells':>7s} {'power mW':>10s} {'share':>7s}"]
            for name, entry in classes.items():
                lines.append(f"  {name:34s} {entry['cells']:7d} {entry['power_mw']:10.4f} {entry['share_pct']:6.2f}%")
            lines.append(f"  {'total':34s} {sum(e['cells'] for e in classes.values()):7d} "
                         f"{sum(e['power_mw'] for e in classes.values()):10.4f}")
            lines.append("  Clock trees are the cells that drive clock nets, with the clock gates; registers that "
                         f"drive clock nets count there too: {', '.join(register_clock_drivers) or 'none'}.")
        lines += ["", f"Other ends: {len(other_ends)}"]
        for kind, count in other_kinds.most_common():
            lines.append(f"  {count:5d}  {kind}")
        for name, detail in other_ends[:40]:
            lines.append(f"    {name} ({detail})")
        if len(other_ends) > 40:
            lines.append(f"    and {len(other_ends) - 40} more in hold_ends.tsv")
        lines += ["", f"Hold cells on clock nets: {len(clock_in_holds)}"] + [f"  {name}" for name in clock_in_holds[:20]]
        lines += ["", f"Run time {summary['seconds']:.0f} s"]
        with open(os.path.join(args.out, "summary.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines), flush=True)

        # Baseline for a later release
        if args.write_baseline:
            with open(args.layout, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
            small = {
                "generated_by": "scripts/hold_cells.py",
                "source": f"{args.release}: final layout and its sign-off power report at the workload",
                "layout": summary["layout"], "layout_sha256": digest,
                "power_report": summary["power_report"], "parasitics_dir": summary["parasitics_dir"],
                "target_ps": args.target_ps,
                "total": {key: summary["total"][key] for key in ("count", "area_um2", "power_mw")},
                "by_cause": summary["by_cause"], "by_master": summary["by_master"],
            }
            with open(args.write_baseline, "w") as handle:
                json.dump(small, handle, indent=1)
                handle.write("\n")
            print(f"hold_cells: baseline written to {args.write_baseline}")
    except NotCounted as error:
        print(f"HOLD CELLS FAIL: not counted: {error}")
        return 2

    # Verdict
    figures = f"{len(rows)} hold cells, {total_area:.1f} um2" + (f", {total_power:.4f} mW" if total_power is not None else "")
    if baseline is None:
        print(f"HOLD CELLS: {figures}")
        return 0
    _, base_count, base_power = baseline
    count_limit = args.max_fraction * base_count
    faults = []
    if len(rows) > count_limit:
        faults.append(f"{len(rows)} hold cells, more than {count_limit:g} ({args.max_fraction:g} of the baseline's {base_count})")
    if total_power is not None:
        power_limit = args.max_fraction * base_power
        if total_power > power_limit:
            faults.append(f"{total_power:.4f} mW, more than {power_limit:.4f} mW "
                          f"({args.max_fraction:g} of the baseline's {base_power:.4f} mW)")
    judged = "" if total_power is not None else "; power not judged, structure only"
    if faults:
        print(f"HOLD CELLS FAIL: {'; '.join(faults)}{judged}")
        return 1
    print(f"HOLD CELLS PASS: {figures}, within {args.max_fraction:g} of the baseline's {base_count} cells"
          + (f" and {base_power:.4f} mW" if total_power is not None else "") + judged)
    return 0


if __name__ == "__main__":
    sys.exit(main())
