# otu4_tx sign-off configuration, release 1.0

include = ["signoff/otu4_tx.limits.toml", "signoff/otu4_tx_common.toml", "signoff/otu4_tx_modes.toml"]
design = "design.json"

# Layout folder; another can be judged with -D layout=FOLDER
[vars]
layout = "build/pnr"

# Views
[files]
synth = "build/syn/otu4_tx.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# PHY black-box views, as make handoff writes them from the final layout
[[rebuilt]]
committed = "views/phy_tx_lanes.*"
built = "build/handoff/phy_tx_lanes.*"

