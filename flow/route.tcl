# ------------------------------------------------------------------------------
# route.tcl  Detailed routing of the globally routed design
# ------------------------------------------------------------------------------

source flow/common.tcl

read_db $out_dir/5_grt.odb
read_corner_libs
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_constraints constraints/func_paths.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock Metal2-Metal5

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# With the overflow that the first floorplan left at the line store channels,
# each search and repair iteration took 25 to 45 minutes and four left 10,936
# violations (runs r1, r3). From the global route of run p13 the router went
# 54,632 -> 28,630 -> 27,615 -> 3,096 -> 1,369 -> 1,078 in iterations 0 to 5,
# 9 to 21 minutes each at 14 threads (run r4). It runs until no violation is
# left or route_iterations is reached (the last iteration is numbered
# route_iterations, so route_iterations + 1 are run).
#
# Where a macro pin edge is congested the count stalls: run r5 reached 350
# violations in iteration 10 after 2 h 13 min, then took 12 to 77 minutes an
# iteration for a few dozen more. The bound keeps such a route to one session,
# so that it still gets a database, a GDS and a whole sign-off run.
set route_iterations 10
set stage_start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter $route_iterations -drc_report_iter_step 1 -verbose 1
puts "detailed route: [expr {[clock seconds] - $stage_start}] s"

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Diodes went in on the global route. Repair rounds here reran the router's
# first passes over the touched nets and raised its count from 420 to 2,586
# (run r6), so the routed nets are only checked, and what is left goes to the
# ECO stage.
check_antennas -report_file $report_dir/route_antennas.rpt
check_placement -verbose

global_connect
check_supplies
write_checkpoint 5_route

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set drc_count [llength [lsearch -all [split [read [open $report_dir/route_drc.rpt]] \n] "violation type:*"]]
puts "detailed route violations: $drc_count"
# Timing reads extracted parasitics only once they are read back; the
# summary of run r3 read placement estimates.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out_dir/5_route.spef
read_spef $out_dir/5_route.spef
write_timing_summary $report_dir/route_timing.txt \
  "Detailed route, slow corner (slow_1p08V_125C), extracted parasitics, grade derates"
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins nets fanout} -digits 3 > $report_dir/route_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.txt
write_area_summary $report_dir/route_area.txt
