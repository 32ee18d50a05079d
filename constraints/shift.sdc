# ------------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints of edp_unpacker
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester runs every clock port at 25 MHz
create_clock -name link_clk -period 40.0 [get_ports link_clk]
create_clock -name pix_clk  -period 40.0 [get_ports pix_clk]
create_clock -name pclk     -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Every scan flop shifts and every clock gate is forced open
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers are bypassed, so each reset port reaches its flops directly
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers, loads and grade
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source constraints/grade.tcl
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source constraints/scan_ports.tcl

foreach port [get_ports scan_in*] {
  set outside [at_mean_arrival [scan_port_clock $port]]
  set_input_delay {*}$outside -max 12.0 $port
  set_input_delay {*}$outside -min 0.0  $port
}
foreach port [get_ports scan_out*] {
  set outside [at_mean_arrival [scan_port_clock $port]]
  set_output_delay {*}$outside -max 12.0 $port
  set_output_delay {*}$outside -min 0.0  $port
}

# ------------------------------------------------------------------------------
# Functional interfaces
# ------------------------------------------------------------------------------

# The functional ports keep their budgets at the shift period
set outside [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 3.0 [get_ports phy_*]
set_input_delay {*}$outside -min 0.0 [get_ports phy_*]

set outside [at_mean_arrival pix_clk]
set_input_delay  {*}$outside -max 4.2 [get_ports vid_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0.0 [get_ports vid_* -filter "direction == input"]
set_output_delay {*}$outside -max 4.2 [get_ports vid_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports vid_* -filter "direction == output"]

set outside [at_mean_arrival pclk]
set_input_delay  {*}$outside -max 9.0 [get_ports apb_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0.0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$outside -max 9.0 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports apb_* -filter "direction == output"]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# link_rst_n is asynchronous and, bypassed, reaches every link flop
set_max_delay 7.4 -ignore_clock_latency -from [get_ports link_rst_n]
# No hold relation to an asynchronous reset
set_false_path -hold -from [get_ports link_rst_n]
# pix_rst_n is asynchronous and, bypassed, reaches every pixel flop
set_max_delay 7.4 -ignore_clock_latency -from [get_ports pix_rst_n]
# No hold relation to an asynchronous reset
set_false_path -hold -from [get_ports pix_rst_n]
# presetn is asynchronous and, bypassed, reaches every APB flop
set_max_delay 7.4 -ignore_clock_latency -from [get_ports presetn]
# No hold relation to an asynchronous reset
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Capture paths between domains end in synchronizers or handshake registers as
# in func. The tester clocks have no fixed phase, so each crossing is bounded to
# 7.4 ns and has no hold check.

# Link into pixel domain
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks pix_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks pix_clk]
# Pixel into link domain
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks link_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks link_clk]
# APB into link domain
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks link_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks link_clk]
# Link into APB domain
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks pclk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks pclk]
# APB into pixel domain
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks pix_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks pix_clk]
# Pixel into APB domain
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks pclk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks pclk]
