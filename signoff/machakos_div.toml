# ----------------------------------------------------------------------------
# machakos_div.toml
# Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include  = "signoff/machakos_div.limits.toml"
design   = "design.json"
patience = 6

# reg_clk is divided from the core_clk source and rises with every second
# core_clk edge, so paths between the two domains are timed as synchronous.
related_clocks = [["core_clk", "reg_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/final/machakos_div.odb"
gds   = "build/flow/final/machakos_div.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's functional ones
# ----------------------------------------------------------------------------

# Scan ports in func are timed against their chain's clock at half its period,
# because scan_out is driven by a functional register in both modes.
[[timing.port]]
name      = "scan_*[7]"
modes     = ["func"]
input_ns  = [0.0, 8.4]
output_ns = [0.0, 8.4]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_2"
load_ff   = 10

# Functional ports keep their budgets in nanoseconds against the 40 ns shift clock
[[timing.port]]
name      = "branch*"
modes     = ["shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "soft_*"
modes     = ["shift"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "host_*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 8.4]
output_ns = [0.0, 8.4]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# test_mode routes the reset pins to the registers in shift
[[timing.port]]
name      = "*_rst_n"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# Clock pins, static test pins and resets in func carry no budget
[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_2"
load_ff   = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan and crossings
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "reset pins are asynchronous and pass two flip-flops of their own clock"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The peak window is where the FFT transforms both branches while both
# adaptive loops run, as measured by the workload run.
[power]
workload = "test=workload"
mode     = "func"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers OKAY (00) or SLVERR (10) only, as the interface specification's register map states, so bit 0 of each response is 0"

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------

# make handoff-views-commit copies them from build/handoff, which make signoff
# rebuilds ahead of the sign-off
[[rebuilt]]
committed = "handoff/machakos_div.lef"
built     = "build/handoff/machakos_div.lef"

[[rebuilt]]
committed = "handoff/machakos_div_*.lib"
built     = "build/handoff/machakos_div_*.lib"
