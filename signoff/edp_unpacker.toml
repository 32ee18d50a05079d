# ----------------------------------------------------------------------------
# edp_unpacker.toml  Sign-off configuration of the unpacker block
# ----------------------------------------------------------------------------

include  = "signoff/edp_unpacker.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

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
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement"

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# The functional ports keep their budgets in shift, where they are not used
[[timing.port]]
name     = "phy_*"
modes    = ["shift"]
input_ns = [0.0, 3.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "vid_*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Clock, reset and test ports carry no interface budget, only the driver
[[timing.port]]
name   = "*_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "*rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "presetn"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_4"

# Scan ports stay timed in func against the clock of their chain, at the shift
# budget's 30% of that clock's period
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_pct = [0.0, 30.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0.0, 30.0]
driver     = "sg13g2_buf_4"
load_ff    = 20
