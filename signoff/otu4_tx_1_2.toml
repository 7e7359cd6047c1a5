# otu4_tx sign-off configuration, release 1.2 (hold-repair area and power recovery)

include = ["signoff/otu4_tx.limits.toml", "signoff/otu4_tx_common.toml", "signoff/otu4_tx_modes.toml"]
design = "$eco/design.json"

# Patched copy of functional ECO 1 and release 1.2's own layout
[vars]
eco = "build/eco1"
layout = "build/release_1_2/pnr"

# Views
[files]
synth = "$eco/syn/otu4_tx.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# PHY black-box views, written from release 1.2's layout
[[rebuilt]]
committed = "views/phy_tx_lanes.*"
built = "build/release_1_2/handoff/phy_tx_lanes.*"

# Frozen against release 1.1's final layout
# Release 1.2 is placed and routed anew, so only the block's boundary is kept.
[frozen]
start = "build/eco1/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Goals of release 1.2, from the hold-cell count of release 1.1 (run R08)
# Release 1.1 has 10,326.2 um2 of cells, 1,026.8 um2 of them in 13,014 hold cells, and draws
# 106.448 mW at the workload. Release 1.2 takes back at least half of the hold cells' area and
# keeps the power, the 10 ps hold margin and the 100 ps of setup slack.
[[goal]]
figure = "cell_area_um2"
max = 9812.8

[[goal]]
figure = "power_mw"
max = 106.448

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.100
