# otu4_tx sign-off configuration, release 1.6 (metal-only ECO 2 on release 1.4, held from V4 up)

include = ["signoff/otu4_tx.limits.toml", "signoff/otu4_tx_common.toml"]
design = "$eco/design.json"

# Patched copy of ECO 2 and release 1.6's layout
# -D eco=FOLDER judges another patched copy, such as ECO 2's test patch alone on release 1.4's RTL.
[vars]
eco = "build/eco2"
release = "build/release_1_6"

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

# PHY black-box views, written from release 1.6's layout
[[rebuilt]]
committed = "views/phy_tx_lanes.*"
built = "$release/handoff/phy_tx_lanes.*"

# Frozen against release 1.4's final layout
# ECO 2 rewires spares that release 1.4 placed, so every cell, fill included, keeps its master
# and place. Only wires and vias on M1 to M4 and V1 to V3 may change: the metal revision makes
# at most seven masks, and V4 and every layer above it are release 1.4's.
[frozen]
start = "build/release_1_4/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "Pad"]

# Goals of release 1.6, from release 1.4's sign-off (run R11)
# The base layers are release 1.4's (9,548.2 um2 of cells). Release 1.4 draws 105.689 mW at the
# workload, and the folds on the data nets of FAS bytes 2 and 3 switch with the payload, which
# the plan puts at 30 to 60 uW.
[[goal]]
figure = "cell_area_um2"
max = 9548.3

[[goal]]
figure = "power_mw"
max = 105.8

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.100

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
