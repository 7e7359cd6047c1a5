# otu4_tx sign-off configuration, release 1.1 (functional ECO 1)

include = ["signoff/otu4_tx.limits.toml", "signoff/otu4_tx_common.toml", "signoff/otu4_tx_modes.toml"]
design = "$eco/design.json"

# Patched copy and layout of the ECO
# -D eco=FOLDER judges another patched copy, such as the test patch alone on release 1.0's RTL.
[vars]
eco = "build/eco1"
layout = "build/eco1/pnr"

# Views
[files]
synth = "$eco/syn/otu4_tx.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# PHY black-box views, written from the ECO's layout
[[rebuilt]]
committed = "views/phy_tx_lanes.*"
built = "build/eco1/handoff/phy_tx_lanes.*"

# Frozen against release 1.0's final layout
# The ECO removes the fill of a window of 160 sites by 10 rows around encoder 5's input gates,
# places its 12 cells there and fills the window again. The frozen check leaves filler cells out,
# so the window's fill needs no exception, and the check fails on an exception that matches no
# change.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Goals of the ECO
# No placed cell moves. At most the window's fill (282 filler cells in release 1.0's layout) is
# removed, and at most that fill and the 12 ECO cells are added.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 282

[[goal]]
figure = "cells_added"
max = 294
