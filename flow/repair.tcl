# ------------------------------------------------------------------------------
# repair.tcl  Setup repair of the placed design
# ------------------------------------------------------------------------------

source flow/common.tcl

read_db $out_dir/4_place.odb
read_slow_libs
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl

set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set_routing_layers -signal [join $signal_layers -]

# ------------------------------------------------------------------------------
# Nets across the macro stacks
# ------------------------------------------------------------------------------

source flow/bypass.tcl
if {[catch {detailed_placement -max_displacement {500 400}} message]} {
  write_checkpoint 4_repair_failed
  error "detailed placement of the bypass buffers: $message"
}

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# Electrical repair again first, with the test controls released so that
# their buffer trees are repaired too
estimate_parasitics -placement
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls

set stage_start [clock seconds]
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
puts "setup repair: [expr {[clock seconds] - $stage_start}] s"
report_worst_slack -max

# repair_timing strings rebuffer cells one after another on some side paths and
# then stops on them. Such chains are removed and the design repaired again
# without new buffers, and without removing any, so that the bypass buffers stay.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
    lappend chained [$inst getName]
  }
}
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70 \
  -sequence "sizeup,swap,clone"
puts "second setup repair: [expr {[clock seconds] - $stage_start}] s"

# ------------------------------------------------------------------------------
# Legalization and checks
# ------------------------------------------------------------------------------

if {[catch {detailed_placement -max_displacement {500 400}} message]} {
  write_checkpoint 4_repair_failed
  error "detailed placement: $message"
}
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/repair_check.rpt

global_connect
check_macros
check_supplies
check_constrained

write_checkpoint 4_repair

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
write_timing_summary $report_dir/repair_timing.txt \
  "Setup repair, slow corner (slow_1p08V_125C), placement parasitics (setRC), grade derates"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins nets fanout} -digits 3 > $report_dir/repair_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/repair_electrical.txt
write_area_summary $report_dir/repair_area.txt
