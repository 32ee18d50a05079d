# ------------------------------------------------------------------------------
# func.sdc  Functional mode constraints of edp_unpacker
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name link_clk -period 7.407 [get_ports link_clk]
create_clock -name pix_clk  -period 8.333 [get_ports pix_clk]
create_clock -name pclk     -period 20.0  [get_ports pclk]

set_clock_uncertainty -setup 0.2222 [get_clocks link_clk]
set_clock_uncertainty -setup 0.25   [get_clocks pix_clk]
set_clock_uncertainty -setup 0.6    [get_clocks pclk]
set_clock_uncertainty -hold  0.05   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Scan shift and the reset bypass are off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Functional operation releases every reset through its synchronizer
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers, loads and grade
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source constraints/grade.tcl
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# PHY interface (link_clk)
# ------------------------------------------------------------------------------

set phy_inputs [get_ports phy_*]
set outside    [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 3.0 $phy_inputs
set_input_delay {*}$outside -min 0.0 $phy_inputs

# ------------------------------------------------------------------------------
# Video interface (pix_clk)
# ------------------------------------------------------------------------------

set video_inputs  [get_ports vid_* -filter "direction == input"]
set video_outputs [get_ports vid_* -filter "direction == output"]
set outside       [at_mean_arrival pix_clk]
set_input_delay  {*}$outside -max 4.2 $video_inputs
set_input_delay  {*}$outside -min 0.0 $video_inputs
set_output_delay {*}$outside -max 4.2 $video_outputs
set_output_delay {*}$outside -min 0.0 $video_outputs

# ------------------------------------------------------------------------------
# APB interface (pclk)
# ------------------------------------------------------------------------------

set apb_inputs  [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set outside     [at_mean_arrival pclk]
set_input_delay  {*}$outside -max 9.0 $apb_inputs
set_input_delay  {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 9.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The ports carry no function with scan_en low, yet the chain's end flops stay
# timed against their own clock, at 30% of its period as in shift.
source constraints/scan_ports.tcl

foreach port [get_ports scan_in*] {
  set clock   [scan_port_clock $port]
  set outside [at_mean_arrival $clock]
  set budget  [expr {0.3 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$outside -max $budget $port
  set_input_delay {*}$outside -min 0.0     $port
}
foreach port [get_ports scan_out*] {
  set clock   [scan_port_clock $port]
  set outside [at_mean_arrival $clock]
  set budget  [expr {0.3 * [get_property [get_clocks $clock] period]}]
  set_output_delay {*}$outside -max $budget $port
  set_output_delay {*}$outside -min 0.0     $port
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# link_rst_n is asynchronous and reaches only its reset synchronizer
set_max_delay 7.4 -ignore_clock_latency -from [get_ports link_rst_n]
# No hold relation to an asynchronous reset
set_false_path -hold -from [get_ports link_rst_n]
# pix_rst_n is asynchronous and reaches only its reset synchronizer
set_max_delay 7.4 -ignore_clock_latency -from [get_ports pix_rst_n]
# No hold relation to an asynchronous reset
set_false_path -hold -from [get_ports pix_rst_n]
# presetn is asynchronous and reaches only its reset synchronizer
set_max_delay 7.4 -ignore_clock_latency -from [get_ports presetn]
# No hold relation to an asynchronous reset
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Each crossing ends in a synchronizer or a handshake register, so it is bounded
# to 7.4 ns (below the shorter period of every pair) and has no hold check.

# Gray write pointer, line events and link status into the pixel domain
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks pix_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks pix_clk]
# Gray read pointer and pixel status into the link domain
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks link_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks link_clk]
# Control handshake into the link domain
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks link_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks link_clk]
# Attribute and counter shadows into the APB domain
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks pclk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks pclk]
# Clear handshake into the pixel domain
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks pix_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks pix_clk]
# Counter shadows into the APB domain
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks pclk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks pclk]
