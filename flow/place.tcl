# ------------------------------------------------------------------------------
# place.tcl  Global placement, scan stitching, repair and legalization
# ------------------------------------------------------------------------------

source flow/common.tcl

read_db $out_dir/3_pdn.odb
read_slow_libs
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
check_macros
check_supplies

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# Fewer resources on Metal2 and Metal3 keep the router off the crowded lower
# layers; the placer reads the same figures for its congestion estimate.
set_routing_layers -signal [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

proc utilization {} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set rows 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
  }
  expr {$area / $rows}
}

# ------------------------------------------------------------------------------
# Macro output buffers
# ------------------------------------------------------------------------------

source flow/macro_buffers.tcl

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Target density a little above the 46% start spreads the crossbar evenly.
# Timing-driven mode (TIMING_DRIVEN) adds 15 to 25 minutes at 50,000 cells.
# Its own buffering is not kept: kept, it left the placement at 103% of the
# global routing resources, against 44% without.
set density [format %.2f [expr {[utilization] + 0.12}]]
set timing_driven $::env(TIMING_DRIVEN)
set stage_start [clock seconds]
global_placement -density $density -routability_driven \
  {*}[expr {$timing_driven ? "-timing_driven -keep_resize_below_overflow 0" : ""}]
puts "global placement: [expr {[clock seconds] - $stage_start}] s at density $density"

source flow/stitch.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# buffer_ports leaves inputs under case analysis alone, so the test controls
# get their port buffers by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Repair leaves nets alone that case analysis holds constant, so the test
# controls are released while it buffers their trees and held again after.
global_connect
estimate_parasitics -placement
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Cells that repair drops over a macro or into a full channel need a longer
# search for a free row. A failed legalization leaves its database behind.
if {[catch {detailed_placement -max_displacement {500 400}} message]} {
  write_checkpoint 4_place_failed
  error "detailed placement: $message"
}
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/place_check.rpt

global_connect
check_macros
check_supplies
check_constrained

write_checkpoint 4_place
write_def $out_dir/4_place.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

write_timing_summary $report_dir/place_timing.txt \
  "Placement, slow corner (slow_1p08V_125C), placement parasitics (setRC), grade derates"

report_tns  > $report_dir/place_tns.txt
report_wns  > $report_dir/place_wns.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins nets fanout} -digits 3 > $report_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
write_area_summary $report_dir/place_area.txt

# A short congestion estimate: three rounds of overflow repair, and the clock
# nets, which have no tree yet, left out
set stage_start [clock seconds]
global_route -allow_congestion -congestion_iterations 3 -skip_large_fanout_nets 200 \
  -congestion_report_file $report_dir/place_congestion.rpt -verbose
puts "global route estimate: [expr {[clock seconds] - $stage_start}] s"
