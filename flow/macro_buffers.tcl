# ------------------------------------------------------------------------------
# macro_buffers.tcl  A fixed buffer at every SRAM output pin
# ------------------------------------------------------------------------------

# Each connected macro output drives a buffer in the first row past the halo,
# at the pin's own x, so the pin sees a few microns of wire and a standard
# cell drives the long one (FIFO bank 1's read data reached 482 fF against
# the pin's 64 fF limit in run r6). The buffers are fixed and marked don't
# touch, with their input nets, so that no later repair removes or moves them.
# Global connection skips don't-touch cells, so their supplies are wired here.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set halo_dbu   [expr {round(20.0 * $dbu)}]
set out_master [[ord::get_db] findMaster sg13g2_buf_4]
set out_width  [$out_master getWidth]

# ------------------------------------------------------------------------------
# Row at a pin edge
# ------------------------------------------------------------------------------

# Nearest row segment past the halo on the pin's side that spans x
proc edge_row {x side edge_y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $::out_width > [$box xMax]} continue
    if {$side eq "south"} {
      if {[$box yMax] > $edge_y - $::halo_dbu} continue
      set distance [expr {$edge_y - [$box yMax]}]
    } else {
      if {[$box yMin] < $edge_y + $::halo_dbu} continue
      set distance [expr {[$box yMin] - $edge_y}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

set count 0
set used [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue

    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "no shape for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set side south
      set edge_y [$box yMin]
    } else {
      set side north
      set edge_y [$box yMax]
    }
    set row [edge_row $pin_x $side $edge_y]
    if {$row eq ""} {
      error "no row at the $side edge of [$inst getName] for x [expr {$pin_x / double($dbu)}]"
    }

    # Site grid of the row, stepping east past buffers already placed there
    set row_box [$row getBBox]
    set site    [[$row getSite] getWidth]
    set x [expr {[$row_box xMin] + round(($pin_x - $out_width / 2 - [$row_box xMin]) / double($site)) * $site}]
    set taken [expr {[dict exists $used $row] ? [dict get $used $row] : {}}]
    while {[lsearch -exact $taken $x] >= 0 ||
           [llength [lmap other $taken {expr {abs($other - $x) < $out_width ? $other : [continue]}}]]} {
      incr x $site
    }
    dict lappend used $row $x

    set name   macro_out_buffer_$count
    set buffer [odb::dbInst_create $block $out_master $name]
    set short  [odb::dbNet_create $block macro_out_$count]
    $iterm disconnect
    $iterm connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm X] connect $net
    foreach supply {VDD VSS} {
      [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [$row_box yMin]
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    $short setDoNotTouch 1
    incr count
  }
}
if {$count == 0} {
  error "no macro output found to buffer"
}
puts "macro output buffers: $count"
