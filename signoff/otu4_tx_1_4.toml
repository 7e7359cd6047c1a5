# otu4_tx sign-off configuration, release 1.4 (spare cells in the base layers)

include = ["signoff/otu4_tx.limits.toml", "signoff/otu4_tx_common.toml"]
design = "$eco/design.json"

# Patched copy of functional ECO 1 and release 1.4's layout
[vars]
eco = "build/eco1"
release = "build/release_1_4"

# Modes of release 1.3
[[mode]]
name = "func"
sdc = ["constraints/otu4_tx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/otu4_tx_shift_1_3.sdc"]

# Views
[files]
synth = "$eco/syn/otu4_tx.v"
def = "$release/pnr/final.def"
gds = "$release/pnr/final.gds"

# PHY black-box views, written from release 1.4's layout
[[rebuilt]]
committed = "views/phy_tx_lanes.*"
built = "$release/handoff/phy_tx_lanes.*"

# Frozen against release 1.3's final layout
# The spares go into fill only, so every cell of release 1.3 keeps its place and the ports,
# pins, pin order, outline and clock tree stay as released. The clock tree check counts each
# spare flop as an added sink ("spare_t00_05_flop (added)" in the trial), which is the intended
# change, so the spare flops are the one exception.
[frozen]
start = "build/release_1_3/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_t*_flop"]
reason = "each spare flop joins a clock leaf of its tile's domain as a new sink, so that it is clocked and a metal-only fix can use it as a register"

# Goals of release 1.4, from release 1.3's sign-off (run R10)
# Release 1.3 has 9,448.3 um2 of cells and draws 105.600 mW at the workload. The spares may
# take 2% more cell area, and 0.5% more power, which covers the clock pins of about a hundred
# spare flops. Hold and setup keep release 1.3's bars, and no cell of release 1.3 moves or goes.
[[goal]]
figure = "cell_area_um2"
max = 9637.3

[[goal]]
figure = "power_mw"
max = 106.128

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
