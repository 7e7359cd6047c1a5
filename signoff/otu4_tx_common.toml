# otu4_tx sign-off settings shared by every release

# SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

[[allow]]
what = "constant_output"
names = ["s_axi_rresp"]
reason = "every read answers OKAY, since undefined addresses read 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

# Lane FIFO crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo*.write_code*", "u_lane_fifo*.read_code*"]
reason = "lane FIFO Gray pointers, each bit through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo*.gen_entry*.entry_bits*"]
reason = "lane FIFO words, read only at entries that the synchronised write pointer shows as written"

# Status
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_tx*.underrun*"]
reason = "sticky underrun flags into core_clk through two-stage sync_cell"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "ser_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into its reset_sync chains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "ser_rst_n"]
modes = ["shift"]
reason = "the reset inputs stay asynchronous in shift and still reach only their reset_sync chains"

# Port budgets that the limits leave open
# axi_phase goes to the AXI master on core_clk and takes the budget of odu_ready.
[[timing.port]]
name = "axi_phase"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The stitched chains begin and end at the scan ports in functional mode too.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The tester drives and strobes the functional ports on scan_clk in shift.
[[timing.port]]
name = "odu_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_phase"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lane*_data*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fwd_clk*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
