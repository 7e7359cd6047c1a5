# otu4_tx sign-off configuration, release 2.0

include = ["signoff/otu4_tx.limits.toml", "signoff/otu4_tx_common.toml"]
design = "design.json"

# Layout and release folders
[vars]
layout = "build/pnr"
release = "build/release_2_0"

# Modes
# The shift mode leaves scan_en free, so it times the shift cycles, the capture cycle and the
# scan_en pins, and every clock gate passes scan_clk.
[[mode]]
name = "func"
sdc = ["constraints/otu4_tx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/otu4_tx_shift_1_3.sdc"]

# Views
[files]
synth = "build/syn/otu4_tx.v"
def = "$release/pnr/final.def"
gds = "$release/pnr/final.gds"

# PHY black-box views, written from the release's layout
[[rebuilt]]
committed = "views/phy_tx_lanes.*"
built = "$release/handoff/phy_tx_lanes.*"

# Frozen against the layout's final database
# The spares go into fill only, so every cell of the layout keeps its place and the ports, pins,
# pin order, outline and clock tree stay as laid out. The clock tree check counts each spare flop
# as an added sink, which is the intended change, so the spare flops are the one exception.
[frozen]
start = "$layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_t*_flop"]
reason = "each spare flop joins a clock leaf of its tile's domain as a new sink, so that it is clocked and a metal-only fix can use it as a register"

# Goals of the spare stage
# No cell of the layout moves or goes, and the 10 ps hold margin holds with the spares in.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "hold_slack_ns"
min = 0.010
