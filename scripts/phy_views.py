#!/usr/bin/env python3
"""PHY black-box views from the block's layout."""

import argparse
import os
import re
import sys

SCRIPT = "scripts/phy_views.py"
CELL = "otl4_phy_tx"
VIEW = "phy_tx_lanes"
LANES = 4
LANE_BITS = 40
PIN_LAYER = "M4"
SETUP_PS = 300
HOLD_PS = 250
PIN_CAP_FF = 10.0
PIN_STRIP_UM = 0.4
OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class LayoutFault(Exception):
    pass


# The PHY's lane order from the top of its edge: bits 0 to 19, the lane clock, bits 20 to 39
def phy_pin_order():
    order = []
    for lane in range(LANES):
        order += [f"lane{lane}_data[{bit}]" for bit in range(LANE_BITS // 2)]
        order.append(f"fwd_clk[{lane}]")
        order += [f"lane{lane}_data[{bit}]" for bit in range(LANE_BITS // 2, LANE_BITS)]
    return order


PHY_PINS = set(phy_pin_order())


# DEF header and pins, read up to the end of the PINS section
def read_def(path):
    scale = None
    die = None
    tracks = None
    pins_text = None
    collecting = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if collecting:
                if words[:2] == ["END", "PINS"]:
                    break
                pins_text.append(line)
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [(int(x), int(y)) for x, y in POINT.findall(line)]
            elif words[:2] == ["TRACKS", "Y"] and words[-2:] == [PIN_LAYER, ";"] and "LAYER" in words:
                tracks = (int(words[2]), int(words[6]))
            elif words[:1] == ["PINS"]:
                collecting = True
                pins_text = []
    if scale is None or die is None:
        raise LayoutFault(f"{path} has no UNITS or DIEAREA line")
    if tracks is None:
        raise LayoutFault(f"{path} has no horizontal {PIN_LAYER} tracks")
    if pins_text is None:
        raise LayoutFault(f"{path} has no PINS section")

    pins = {}
    for entry in "".join(pins_text).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name is None or name.group(1) not in PHY_PINS:
            continue
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if len(shapes) != 1 or place is None:
            raise LayoutFault(f"pin {name.group(1)} in {path} is not one placed shape")
        if place.group(3) != "N":
            raise LayoutFault(f"pin {name.group(1)} in {path} has orientation {place.group(3)}, only N is read")
        layer, x0, y0, x1, y1 = shapes[0][0], *(int(value) for value in shapes[0][1:])
        x, y = int(place.group(1)), int(place.group(2))
        pins[name.group(1)] = {"layer": layer, "box": (x + x0, y + y0, x + x1, y + y1)}
    return scale, die, tracks, pins


# Notch corner of the L: the one die corner that lies on no side of the bounding box
def notch_of(die):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    inner = [(x, y) for x, y in die if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys))]
    if len(die) != 6 or len(inner) != 1:
        raise LayoutFault(f"the die area {die} is not an L")
    corner = inner[0]
    if (corner[0], max(ys)) not in die or (max(xs), corner[1]) not in die:
        raise LayoutFault(f"the notch at {corner} is not the top-right quarter")
    return corner, (max(xs) - corner[0], max(ys) - corner[1])


# Lane pins in the macro's frame, after checking them against the PHY's order and the notch edge
def macro_pins(pins, corner, tracks):
    order = phy_pin_order()
    missing = [name for name in order if name not in pins]
    if missing:
        raise LayoutFault(f"the layout lacks {len(missing)} lane pins, first {missing[0]}")
    edge_order = sorted(order, key=lambda name: -pins[name]["box"][1])
    if edge_order != order:
        index = next(i for i, pair in enumerate(zip(edge_order, order)) if pair[0] != pair[1])
        raise LayoutFault(f"the notch edge has {edge_order[index]} where the PHY has {order[index]}")
    placed = []
    for name in order:
        x0, y0, x1, y1 = pins[name]["box"]
        if pins[name]["layer"] != PIN_LAYER:
            raise LayoutFault(f"block pin {name} is on {pins[name]['layer']}, not {PIN_LAYER}")
        if x1 != corner[0]:
            raise LayoutFault(f"block pin {name} ends at x = {x1}, not on the notch edge at {corner[0]}")
        if ((y0 + y1) // 2 - tracks[0]) % tracks[1] or (y0 + y1) % 2:
            raise LayoutFault(f"block pin {name} is off the {PIN_LAYER} tracks")

        # Mirror the block pin's shape across the notch edge
        placed.append((name, (0, y0 - corner[1], x1 - x0, y1 - corner[1])))
    return placed


def microns(value, scale):
    digits = len(str(scale)) - 1
    return f"{value / scale:.{digits}f}"


def write_lef(path, scale, corner, size, pins):
    width, height = (microns(value, scale) for value in size)
    lines = [
        f"# PHY transmit lane black box, generated by {SCRIPT} from the block's layout",
        f"# Its lower-left corner belongs at the notch corner of otu4_tx, "
        f"({microns(corner[0], scale)}, {microns(corner[1], scale)}).",
        "",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {CELL}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {CELL} 0 0 ;",
        f"  SIZE {width} BY {height} ;",
        "  SYMMETRY X Y ;",
    ]
    for name, box in pins:
        lines += [
            f"  PIN {name}",
            "    DIRECTION INPUT ;",
            f"    USE {'CLOCK' if name.startswith('fwd_clk') else 'SIGNAL'} ;",
            "    PORT",
            f"      LAYER {PIN_LAYER} ;",
            f"        RECT {' '.join(microns(value, scale) for value in box)} ;",
            "    END",
            f"  END {name}",
        ]

    # Obstruct the signal layers, except an M4 strip along the pin edge for the lane wires
    lines.append("  OBS")
    for layer in OBSTRUCTED_LAYERS:
        left = f"{PIN_STRIP_UM:.3f}" if layer == PIN_LAYER else microns(0, scale)
        lines += [f"    LAYER {layer} ;", f"      RECT {left} {microns(0, scale)} {width} {height} ;"]
    lines += ["  END", f"END {CELL}", "", "END LIBRARY"]
    write(path, lines)


def write_liberty(path, scale, size):
    area = size[0] * size[1] / scale / scale
    lines = [
        f"/* PHY transmit lane black box, generated by {SCRIPT} from the block's layout */",
        "",
        f"library ({CELL}_lanes) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1nW" ;',
        "  capacitive_load_unit (1, ff) ;",
        "  nom_process : 1.0 ;",
        "  nom_voltage : 0.70 ;",
        "  nom_temperature : 25.0 ;",
        "  slew_lower_threshold_pct_rise : 10.0 ;",
        "  slew_upper_threshold_pct_rise : 90.0 ;",
        "  slew_lower_threshold_pct_fall : 10.0 ;",
        "  slew_upper_threshold_pct_fall : 90.0 ;",
        "  input_threshold_pct_rise : 50.0 ;",
        "  input_threshold_pct_fall : 50.0 ;",
        "  output_threshold_pct_rise : 50.0 ;",
        "  output_threshold_pct_fall : 50.0 ;",
        f"  default_input_pin_cap : {PIN_CAP_FF:.1f} ;",
        "",
    ]
    for type_name, bits in (("lane_word", LANE_BITS), ("lane_clocks", LANES)):
        lines += [
            f"  type ({type_name}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {bits} ;",
            f"    bit_from : {bits - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
            "",
        ]
    lines += [
        f"  cell ({CELL}) {{",
        f"    area : {area:.2f} ;",
        "    dont_touch : true ;",
        "    dont_use : true ;",
        "    interface_timing : true ;",
        "",
        "    /* Forwarded lane clocks */",
        "    bus (fwd_clk) {",
        "      bus_type : lane_clocks ;",
        "      direction : input ;",
        "      clock : true ;",
    ] + capacitance_lines() + ["    }"]
    for lane in range(LANES):
        lines += [
            "",
            f"    /* Lane {lane} data against fwd_clk[{lane}] */",
            f"    bus (lane{lane}_data) {{",
            "      bus_type : lane_word ;",
            "      direction : input ;",
        ] + capacitance_lines()
        for kind, value in (("setup_rising", SETUP_PS), ("hold_rising", HOLD_PS)):
            lines += [
                "      timing () {",
                f'        related_pin : "fwd_clk[{lane}]" ;',
                f"        timing_type : {kind} ;",
            ]
            for edge in ("rise", "fall"):
                lines += [
                    f"        {edge}_constraint (scalar) {{",
                    f'          values ("{value:.1f}") ;',
                    "        }",
                ]
            lines.append("      }")
        lines.append("    }")
    lines += ["  }", "}"]
    write(path, lines)


def capacitance_lines():
    return [f"      {kind} : {PIN_CAP_FF:.1f} ;" for kind in ("capacitance", "rise_capacitance", "fall_capacitance")]


MODEL_BODY = """
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    // Word taken at each rising edge of the lane's own fwd_clk, and the misses seen
    logic [{top}:0] word;
    longint unsigned word_count = 0;
    int unsigned setup_violations = 0;
    int unsigned hold_violations = 0;
    realtime last_change = -1.0e9;
    realtime last_edge = -1.0e9;
    logic [{top}:0] previous;

    // Check hold at every known change of the lane's data
    // Changes to or from an unknown value are not timed, so reset and power-up stay quiet.
    always @(lane_data[lane]) begin
      if (!$isunknown(lane_data[lane]) && !$isunknown(previous)) begin
        if ($realtime - last_edge < HOLD_PS) begin
          hold_violations++;
          if (hold_violations <= REPORT_LIMIT) begin
            $error("{cell}: lane %0d data changed %0.1f ps after fwd_clk[%0d] rose, hold needs %0d ps",
                   lane, $realtime - last_edge, lane, HOLD_PS);
          end
        end
        last_change = $realtime;
      end
      previous = lane_data[lane];
    end

    // Check setup and take the word at the rising edge
    always @(posedge fwd_clk[lane]) begin
      if (fwd_clk[lane] === 1'b1) begin
        if (!$isunknown(lane_data[lane]) && $realtime - last_change < SETUP_PS) begin
          setup_violations++;
          if (setup_violations <= REPORT_LIMIT) begin
            $error("{cell}: lane %0d data changed %0.1f ps before fwd_clk[%0d] rose, setup needs %0d ps",
                   lane, $realtime - last_change, lane, SETUP_PS);
          end
        end
        last_edge = $realtime;
      end
      word <= lane_data[lane];
      word_count <= word_count + 1;
    end
  end

endmodule"""


def write_model(path):
    top = LANE_BITS - 1
    data_range = f"[{top}:0]"
    clock_range = f"[{LANES - 1}:0]".ljust(len(data_range))
    lines = [
        f"// PHY transmit lane receiver model, generated by {SCRIPT}",
        "",
        "`timescale 1ps/1ps",
        "",
        f"module {CELL} #(",
        f"  parameter int SETUP_PS = {SETUP_PS},",
        f"  parameter int HOLD_PS = {HOLD_PS},",
        "  parameter int REPORT_LIMIT = 10",
        ") (",
    ]
    lines += [f"  input logic {data_range} lane{lane}_data," for lane in range(LANES)]
    lines += [
        f"  input logic {clock_range} fwd_clk",
        ");",
        "",
        f"  localparam int LANES = {LANES};",
        "",
        f"  logic [{top}:0] lane_data [LANES];",
        "",
    ]
    lines += [f"  assign lane_data[{lane}] = lane{lane}_data;" for lane in range(LANES)]
    lines += MODEL_BODY.format(top=top, cell=CELL).split("\n")
    write(path, lines)


def write(path, lines):
    with open(path, "w") as view:
        view.write("\n".join(lines) + "\n")
    print(f"phy_views: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def", help="final DEF of the block")
    parser.add_argument("--out", default="views", help="folder for the three views")
    args = parser.parse_args()

    # Read the outline and the lane pins
    try:
        scale, die, tracks, pins = read_def(args.def_file)
        corner, size = notch_of(die)
        placed = macro_pins(pins, corner, tracks)
    except (OSError, LayoutFault, ValueError, IndexError) as error:
        print(f"phy_views: {error}")
        print("PHY VIEWS FAIL: not written")
        return 1
    print(f"phy_views: {args.def_file}: notch corner ({microns(corner[0], scale)}, {microns(corner[1], scale)}), "
          f"{microns(size[0], scale)} x {microns(size[1], scale)} um, {len(placed)} lane pins on {PIN_LAYER}")

    # Write the views
    os.makedirs(args.out, exist_ok=True)
    write_lef(os.path.join(args.out, f"{VIEW}.lef"), scale, corner, size, placed)
    write_liberty(os.path.join(args.out, f"{VIEW}.lib"), scale, size)
    write_model(os.path.join(args.out, f"{VIEW}.sv"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
