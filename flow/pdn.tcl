# ------------------------------------------------------------------------------
# pdn.tcl  Power grid of rails, macro straps and TopMetal1 pins
# ------------------------------------------------------------------------------

source flow/common.tcl

read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap pitch
# ------------------------------------------------------------------------------

# Each Metal1 rail is fed by TopMetal1 straps on both sides, so its worst drop
# is j R P^2 / 8 for a current j per um of rail, a resistance R per um and a
# strap pitch P. Half of the 3% budget per rail is given to the rails.
set power       0.060
set supply      1.2
set rail_width  0.44
set rail_sheet  0.135
set rail_budget [expr {0.5 * 0.03 * $supply}]

set row_length 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_length [expr {$row_length + ([$box xMax] - [$box xMin]) / double($dbu)}]
}
# One VDD and one VSS rail serve every two rows
set current_per_um [expr {2 * $power / $supply / $row_length}]
set rail_ohm_per_um [expr {$rail_sheet / $rail_width}]
set pitch_limit [expr {sqrt(8 * $rail_budget / ($current_per_um * $rail_ohm_per_um))}]

# Every macro is also crossed by at least two strap pairs
set narrowest 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set narrowest [expr {min($narrowest, [[$inst getMaster] getWidth] / double($dbu))}]
  }
}
set strap_track 2.28
set strap_pitch [expr {$strap_track * floor(min($pitch_limit, $narrowest / 2) / $strap_track)}]
set rail_drop   [expr {$current_per_um * $rail_ohm_per_um * $strap_pitch ** 2 / 8}]

set report [open $report_dir/pdn.txt w]
puts $report [format "Assumed power                   %8.1f mW at %.2f V" [expr {1e3 * $power}] $supply]
puts $report [format "Rail length                     %8.0f um" $row_length]
puts $report [format "Pitch for half the budget       %8.1f um" $pitch_limit]
puts $report [format "TopMetal1 strap pitch           %8.2f um" $strap_pitch]
puts $report [format "Rail drop at that pitch         %8.2f mV of %.1f mV" [expr {1e3 * $rail_drop}] [expr {1e3 * 0.03 * $supply}]]
close $report
puts [format "TopMetal1 strap pitch %.2f um, rail drop %.2f mV" $strap_pitch [expr {1e3 * $rail_drop}]]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins; TopMetal2 is the chip's
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 straps. Metal5 straps
# cross each macro east to west, join those straps and reach TopMetal1. They
# stay over the macros, so Metal5 remains free for signals in the channels.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/pdn_$net.rpt} message]} {
    error "power grid $net: $message"
  }
}

write_checkpoint 3_pdn
