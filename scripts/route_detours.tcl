# ------------------------------------------------------------------------------
# route_detours.tcl  Nets whose route guides detour on a global route
# ------------------------------------------------------------------------------

# A net detours when its guides run longer than min_length and more than
# ratio times the half-perimeter of its pins. Each guide counts with its long
# side, via guides with one gcell.

set grt_db     [expr {[info exists ::env(GRT_DB)] ? $::env(GRT_DB) : "build/flow/5_grt.odb"}]
set min_length 1000.0
set ratio      2.5
set listed     20

if {![file exists $grt_db]} {
  error "no database $grt_db"
}
read_db $grt_db
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$grt_db holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Guides and half-perimeters
# ------------------------------------------------------------------------------

set routed   0
set detoured {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set guides [$net getGuides]
  if {[llength $guides] == 0} continue
  incr routed

  set length 0
  foreach guide $guides {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }

  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

  set length_um [expr {$length / $dbu}]
  set span_um   [expr {$span / $dbu}]
  if {$length_um > $min_length && $length_um > $ratio * $span_um} {
    lappend detoured [list [$net getName] $length_um $span_um \
      [expr {[tcl::mathfunc::min {*}$xs] / $dbu}] [expr {[tcl::mathfunc::min {*}$ys] / $dbu}]]
  }
}

# A database without guides is not a global route, and counts nothing
if {$routed == 0} {
  error "$grt_db holds no route guides"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "nets with guides        %8d" $routed]
puts [format "detoured nets           %8d  (guides over %.0f um and %.1f x half-perimeter)" \
  [llength $detoured] $min_length $ratio]
puts ""
puts [format "%-60s %10s %10s %9s %9s" net "guide um" "HPWL um" "x min" "y min"]
foreach item [lrange [lsort -real -decreasing -index 1 $detoured] 0 [expr {$listed - 1}]] {
  puts [format "%-60s %10.0f %10.0f %9.0f %9.0f" {*}$item]
}
