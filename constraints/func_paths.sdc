# ------------------------------------------------------------------------------
# func_paths.sdc  Functional mode path exceptions of edp_unpacker
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# link_clk: lane count to the frame decision
# ------------------------------------------------------------------------------

set lane_count [get_pins {lane[3].u_decode.lane_used$_DFF_PN1_/CLK}]
set frame_decision [get_pins {
  u_msa.u_format_gate.u_cell/GATE
  frame_fmt[0]$_DFF_PN0_/D    frame_fmt[1]$_DFF_PN0_/D
  frame_bpc[0]$_DFF_PN0_/D    frame_bpc[1]$_DFF_PN0_/D    frame_bpc[2]$_DFF_PN0_/D
  header1[54]$_DFF_PN0_/D     header1[55]$_DFF_PN0_/D     header1[56]$_DFF_PN0_/D
  header1[57]$_DFF_PN0_/D     header1[58]$_DFF_PN0_/D     header1[59]$_DFF_PN0_/D
  header1[60]$_DFF_PN0_/D     header1[61]$_DFF_PN0_/D     header1[62]$_DFF_PN0_/D
  u_msa.override_used$_DFF_PN0_/D
  u_msa.packing_state$_DFF_PN0_/D
  u_msa.capture_new$_DFF_PN0_/D
  line_event$_DFF_PN0_/D
}]

# Two cycles from the lane count (synthesis made the register of LANE < lanes,
# on the configuration clock gate) to the frame decision. The register changes
# only at the edge that ends a CTRL arrival with a new lane count, and that
# arrival holds the decision (resync) and clears packing_state, capture_new and
# packet_open at the same edge. In the next cycle accept and reject are 0
# whatever the new lane count, so the format gate stays shut and
# packing_state, line_event and capture_new take 0. The bench assertion of
# make multicycle checks this in the cycle after every lane-count change. The
# stages before the clock tree time these paths in one cycle.
set_multicycle_path -setup 2 -from $lane_count -to $frame_decision
set_multicycle_path -hold  1 -from $lane_count -to $frame_decision
