# ------------------------------------------------------------------------------
# final.tcl  Final database, DEF and netlist of the routed block
# ------------------------------------------------------------------------------

source flow/common.tcl

read_db $out_dir/$::env(FINAL_FROM).odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supplies and macros
# ------------------------------------------------------------------------------

global_connect
check_supplies
check_macros

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

write_checkpoint 6_final
write_def $out_dir/6_final.def

# Filler cells have no function and no pins but the supplies, so the netlist
# leaves them out. Antenna diodes stay, as they hang on signal nets.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $out_dir/6_final.v

# ------------------------------------------------------------------------------
# Area report
# ------------------------------------------------------------------------------

proc square_microns {master} {
  expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}
}

set groups {logic fill antenna macro}
foreach group $groups {
  set count($group) 0
  set area($group)  0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getType] {
    BLOCK             { set group macro }
    CORE_SPACER       { set group fill }
    CORE_ANTENNACELL  { set group antenna }
    default           { set group logic }
  }
  incr count($group)
  set area($group) [expr {$area($group) + [square_microns $master]}]
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}

set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set lines {}
lappend lines [format "%-28s %10.2f x %.2f um" "Die" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
lappend lines [format "%-28s %10.2f x %.2f um" "Core" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
lappend lines [format "%-28s %10.0f um2" "Row area" $row_area]
foreach group $groups label {"Logic cells" "Filler cells" "Antenna cells" "Macros"} {
  lappend lines [format "%-28s %10d %12.0f um2" $label $count($group) $area($group)]
}
lappend lines [format "%-28s %10.2f %%" "Row utilization, logic" [expr {100 * $area(logic) / $row_area}]]
lappend lines [format "%-28s %10.2f %%" "Row utilization, all cells" \
  [expr {100 * ($area(logic) + $area(fill) + $area(antenna)) / $row_area}]]
lappend lines [format "%-28s %10d of %d" "Routed signal nets" $routed_nets $signal_nets]

set report [open $report_dir/final_area.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
