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
sdc  = ["constraints/func.sdc", "constraints/func_paths.sdc"]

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
# Benches
# ----------------------------------------------------------------------------

# design.json holds twelve runs, the most a bench may have, so the FIFO
# overflow run with a dropped header pair, the run with units past the end
# of an inner line on one lane and the repair runs of the pixel path, front
# end, pacing, MSA decode, vertical blanking and STATUS format and the run
# of clears that meet are the same bench again
[[extra_bench]]
top       = "tb_edp_unpacker"
files     = ["tb/dp_source_pkg.sv", "tb/tb_edp_unpacker.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=header_drop", "+test=extra_units",
             "+test=lower_line_pace", "+test=lower_line_slots", "+test=stall_realign",
             "+test=reset_frame_number", "+test=closing_line", "+test=empty_last_line",
             "+test=lost_line_end", "+test=abandoned_msa", "+test=resync_cut",
             "+test=symbol_rounding", "+test=msa_behind_discard",
             "+test=blank_line_count", "+test=clear_in_flight", "+test=status_format"]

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

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pprot[1]", "apb_pprot[2]",
          "apb_pstrb[2]", "apb_pstrb[3]",
          "apb_pwdata[10]", "apb_pwdata[11]",
          "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
          "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
          "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
          "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
          "apb_pwdata[31]"]
reason = "The register map uses only pprot[0], the strobes of the two CTRL bytes and write data bits 0 to 9 and 12 to 14"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["link_rst_n", "pix_rst_n", "presetn"]
to     = ["u_link_reset.stage", "u_pix_reset.stage", "u_apb_reset.stage"]
reason = "Reset ports are asserted asynchronously and released through the two-flop reset synchronizer of their domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_reset.stage[1]", "u_pix_reset.stage[1]", "u_apb_reset.stage[1]"]
reason = "A released domain reset is sampled by the other domains as their in-reset flag"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_read.u_pointer_sync.d", "read_pointer_gray"]
stages = 3
reason = "FIFO pointers are registered Gray code, so one bit changes for each word"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl_handshake.request", "u_ctrl_handshake.acknowledge",
          "u_link_clear_handshake.request", "u_link_clear_handshake.acknowledge",
          "u_pix_clear_handshake.request", "u_pix_clear_handshake.acknowledge",
          "u_link_copy_handshake.request", "u_link_copy_handshake.acknowledge",
          "u_pix_copy_handshake.request", "u_pix_copy_handshake.acknowledge"]
reason = "Four-phase handshake levels, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from   = ["line_toggle"]
reason = "Blanking-end events cross as a level that toggles once for each line"

[[crossing]]
scheme = "synchroniser"
from   = ["frame_number"]
reason = "The frame number is a Gray count that steps once for each accepted frame start"

[[crossing]]
scheme = "synchroniser"
from   = ["fifo_cut"]
reason = "The cut is a level held from a dropped word to the next header pair that fits"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl_handshake.hold", "u_link_clear_handshake.hold", "u_pix_clear_handshake.hold",
          "u_link_copy_handshake.hold", "u_pix_copy_handshake.hold"]
reason = "Handshake words stay in the hold register until acknowledged, and the destination clock gate opens on the synchronized request"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules take over an hour at this core size. A release run
# leaves them out above 10,000 cells too, so the working runs do the same.
[decks]
extra_rules = false
