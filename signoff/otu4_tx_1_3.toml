# otu4_tx sign-off configuration, release 1.3 (scan timing in shift and capture)

include = ["signoff/otu4_tx.limits.toml", "signoff/otu4_tx_common.toml"]
design = "$eco/design.json"

# Patched copy of functional ECO 1 and release 1.3's layout
[vars]
eco = "build/eco1"
layout = "build/release_1_3/pnr"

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
synth = "$eco/syn/otu4_tx.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# PHY black-box views, written from release 1.3's layout
[[rebuilt]]
committed = "views/phy_tx_lanes.*"
built = "build/release_1_3/handoff/phy_tx_lanes.*"

# Frozen against release 1.2's final netlist
# Release 1.3 changes only the shift constraints and adds no cell. Its final DEF is release 1.2's,
# byte for byte, and the frozen check refuses a start layout equal to the final one ("frozen.start
# is the final layout itself"), so it starts from release 1.2's final netlist and keeps the ports,
# every cell and connection and the clock tree. make release-defs holds the final DEF to release
# 1.2's released one (R09), which keeps the placement, pins, pin order, outline and wires.
[frozen]
start = "build/release_1_2/handoff/otu4_tx.v"
keep = ["ports", "netlist", "clock_tree", "logic"]

# Goals of release 1.3, from release 1.2's sign-off (run R09)
# Release 1.2 has 9,448.3 um2 of cells and draws 105.600 mW at the workload; release 1.3 stays
# within 0.5% of both and keeps the 10 ps hold margin and the 100 ps of setup slack in both modes.
[[goal]]
figure = "cell_area_um2"
max = 9495.5

[[goal]]
figure = "power_mw"
max = 106.128

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.100
