# otu4_tx modes of releases 1.0 to 1.2
# Their shift constraints hold scan_en at 1, which leaves the flops behind clock gates and the
# scan_en pins untimed; release 1.3 gives its own modes.

[[mode]]
name = "func"
sdc = ["constraints/otu4_tx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/otu4_tx_shift.sdc"]
