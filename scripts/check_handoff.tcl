# ------------------------------------------------------------------------------
# check_handoff.tcl  Hand-off set read as chip integration reads it
# ------------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set handoff  [setting HANDOFF build/handoff]
set report   [setting REPORT build/flow/reports/handoff_check.txt]
set top_name chip_top
set clocks   {link_clk pix_clk pclk}
set supplies {VDD VSS}

# Files that every set holds
set required {
  edp_unpacker.gds edp_unpacker.lef edp_unpacker.v
  edp_unpacker_nom.spef edp_unpacker_max.spef edp_unpacker_min.spef
  edp_unpacker_func.sdc edp_unpacker_shift.sdc grade.tcl clock_trunk_report.txt NOTES.txt
}
foreach corner {slow typ fast} {
  foreach mode {func shift} {
    lappend required edp_unpacker_${corner}_$mode.lib
  }
}

set failures 0

proc note {text} {
  puts $text
  if {[info exists ::out]} {
    puts $::out $text
  }
}

proc fail {text} {
  incr ::failures
  note "FAIL $text"
}

proc read_file {file} {
  set source [open $file]
  set text [read $source]
  close $source
  return $text
}

# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------

# The declarations of the final netlist, one bit per entry, as {name direction}
proc netlist_ports {file} {
  set ports {}
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line \
          -> direction high low name]} continue
    if {$high eq ""} {
      lappend ports [list $name $direction]
      continue
    }
    for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
  close $source
  return $ports
}

# ------------------------------------------------------------------------------
# Set and stamps
# ------------------------------------------------------------------------------

# The manifest gives the layout's checksum and one line per file:
# sha256, file, run and commit. Every file must be there as listed, and every
# view must carry the layout's checksum.
proc check_set {} {
  set manifest $::handoff/MANIFEST
  if {![file exists $manifest]} {
    fail "no manifest in $::handoff"
    return {}
  }
  set layout ""
  set files {}
  set origins {}
  foreach line [split [read_file $manifest] \n] {
    if {[regexp {^layout sha256 ([0-9a-f]{64})$} $line -> layout]} continue
    if {[regexp {^([0-9a-f]{64})\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> sum file run commit]} {
      dict set files $file $sum
      lappend origins "run $run, commit $commit"
    }
  }
  if {$layout eq ""} {
    fail "manifest: no layout checksum"
  }
  set origins [lsort -unique $origins]
  if {[llength $origins] != 1} {
    fail "manifest: files from more than one run or commit: [join $origins {; }]"
  }
  note "Manifest: [dict size $files] files, layout sha256 $layout, [lindex $origins 0]"
  foreach file $::required {
    if {![dict exists $files $file]} {
      fail "$file is missing from the manifest"
    }
  }

  foreach file [glob -nocomplain -tails -directory $::handoff *] {
    if {$file ne "MANIFEST" && ![dict exists $files $file]} {
      fail "$file is not in the manifest"
    }
  }
  dict for {file sum} $files {
    set path $::handoff/$file
    if {![file exists $path]} {
      fail "$file is in the manifest but not in the set"
      continue
    }
    set found [lindex [exec sha256sum $path] 0]
    if {$found ne $sum} {
      fail "$file: checksum $found, the manifest has $sum"
    }
  }

  # The views and the trunk report are written with the stamp in their first
  # lines. The GDS, the grade script and the notes are tied to the layout by
  # their checksums only.
  set stamped 0
  dict for {file sum} $files {
    if {[file extension $file] ni {.lef .v .spef .sdc .lib} && $file ne "clock_trunk_report.txt"} continue
    if {![file exists $::handoff/$file]} continue
    set source [open $::handoff/$file]
    set head [read $source 4096]
    close $source
    if {![regexp {layout sha256 ([0-9a-f]{64})} $head -> stamp]} {
      fail "$file carries no layout stamp"
    } elseif {$stamp ne $layout} {
      fail "$file comes from another layout (sha256 $stamp)"
    } else {
      incr stamped
    }
  }
  note "Stamps: $stamped views of this layout"
  return $files
}

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# Each Liberty view is read in a fresh session of its own, as a chip timing
# run would load one corner. A session that ends without its verdict fails.
if {![info exists ::env(HANDOFF_LIBERTY)]} {
  file mkdir [file dirname $report]
  set out [open $report w]
  note "Hand-off check of $handoff"
  set files [check_set]
  set libraries [lsort [lmap file [dict keys $files] {
    expr {[file extension $file] eq ".lib" ? $file : [continue]}
  }]]
  if {[llength $libraries] == 0} {
    fail "no Liberty view in the set"
  }
  foreach library $libraries {
    set ::env(HANDOFF_LIBERTY) $library
    catch {exec openroad -no_init -exit [info script] 2>@1} output
    set lines [split $output \n]
    set verdict [lsearch -inline -regexp $lines {^(PASS|FAIL) session }]
    foreach line $lines {
      if {[regexp {^(PIN|ARC|FAIL|INFO|PASS) } $line]} {
        puts $out $line
      }
    }
    if {$verdict eq ""} {
      fail "session $library ended without a verdict:"
      foreach line [lrange $lines end-10 end] {
        note "  $line"
      }
    } else {
      puts $verdict
      if {[string match "FAIL*" $verdict]} {
        incr failures
      }
    }
  }
  if {$failures} {
    note "FAIL: $failures failures in the hand-off set"
    close $out
    exit 1
  }
  note "PASS: every view matches the netlist's ports and the layout"
  close $out
  exit 0
}

# ------------------------------------------------------------------------------
# One-instance top
# ------------------------------------------------------------------------------

set library $::env(HANDOFF_LIBERTY)
set ports   [netlist_ports $handoff/edp_unpacker.v]
if {[llength $ports] == 0} {
  puts "FAIL session $library: no ports in the netlist"
  exit 1
}

# Buses are declared as in the block, so the instance connects them whole
set buses [dict create]
foreach port $ports {
  lassign $port name direction
  set base [regsub {\[\d+\]$} $name {}]
  set bit  [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : -1}]
  if {![dict exists $buses $base]} {
    dict set buses $base [list $direction $bit $bit]
  }
  lassign [dict get $buses $base] direction low high
  dict set buses $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
}
set work [file normalize build/flow/handoff_top]
file mkdir $work
set verilog [open $work/$top_name.v w]
puts $verilog "module $top_name ([join [dict keys $buses] {, }]);"
dict for {base shape} $buses {
  lassign $shape direction low high
  set range [expr {$high >= 0 ? "\[$high:$low\] " : ""}]
  puts $verilog "  $direction $range$base;"
}
set connections [lmap base [dict keys $buses] { string cat ".$base" "($base)" }]
puts $verilog "  edp_unpacker u_block ([join $connections {, }]);"
puts $verilog "endmodule"
close $verilog

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $handoff/edp_unpacker.lef
read_liberty $handoff/$library
read_verilog $work/$top_name.v
if {[catch {link_design $top_name} message]} {
  puts "FAIL session $library: the top does not link: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Pins of the abstract
# ------------------------------------------------------------------------------

set master [[ord::get_db] findMaster edp_unpacker]
set width  [$master getWidth]
set height [$master getHeight]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# The edge that a pin shape touches, and the position of its centre along
# that edge
proc edge_of {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == 0}              { return [list west  $y] }
  if {[$box xMax] == $::width}       { return [list east  $y] }
  if {[$box yMin] == 0}              { return [list south $x] }
  if {[$box yMax] == $::height}      { return [list north $x] }
  return {}
}

set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] $box]
    }
  }
  dict set lef_pins $name [list [string tolower [$mterm getIoType]] [$mterm getSigType] $shapes]
}

foreach supply $supplies {
  if {![dict exists $lef_pins $supply]} {
    fail "$supply: no supply pin in the abstract"
    continue
  }
  set layers [lsort -unique [lmap shape [lindex [dict get $lef_pins $supply] 2] { lindex $shape 0 }]]
  set count  [llength [lindex [dict get $lef_pins $supply] 2]]
  note "INFO $supply: $count shapes on $layers"
  if {$layers ne "TopMetal1"} {
    fail "$supply: supply shapes on $layers, TopMetal1 only expected"
  }
}

# ------------------------------------------------------------------------------
# Liberty pins and arcs
# ------------------------------------------------------------------------------

set lib_cell [get_lib_cells -quiet */edp_unpacker]
if {[llength $lib_cell] != 1} {
  puts "FAIL session $library: [llength $lib_cell] cells named edp_unpacker"
  exit 1
}
set lib_pins [dict create]
foreach pin [get_lib_pins -of_objects $lib_cell] {
  dict set lib_pins [get_name $pin] [list [get_property $pin direction] [get_property $pin is_clock]]
}

# Arcs by the pin that they end at: role and related pin. The clock pins'
# insertion arcs have no related pin.
set arcs [dict create]
foreach arc_set [$lib_cell timing_arc_sets] {
  set from [$arc_set from]
  set related [expr {$from eq "NULL" ? "" : [$from name]}]
  dict lappend arcs [[$arc_set to] name] [string trim "[$arc_set role] $related"]
}

# ------------------------------------------------------------------------------
# Ports against the views
# ------------------------------------------------------------------------------

set netlist_names {}
set untimed {}
foreach port $ports {
  lassign $port name direction
  lappend netlist_names $name
  set place "-"
  if {![dict exists $lef_pins $name]} {
    fail "$name: netlist port without a pin in the abstract"
  } else {
    lassign [dict get $lef_pins $name] lef_direction type shapes
    if {$lef_direction ne $direction} {
      fail "$name: $direction in the netlist, $lef_direction in the abstract"
    }
    if {[llength $shapes] == 0} {
      fail "$name: no pin shape in the abstract"
    } else {
      lassign [lindex $shapes 0] layer box
      set edge [edge_of $box]
      if {[llength $edge] == 0} {
        fail "$name: pin shape off the block's edges"
      } else {
        set place "[lindex $edge 0] $layer [microns [lindex $edge 1]]"
      }
    }
  }
  if {![dict exists $lib_pins $name]} {
    fail "$name: netlist port without a pin in the Liberty view"
    continue
  }
  lassign [dict get $lib_pins $name] lib_direction is_clock
  if {$lib_direction ne $direction} {
    fail "$name: $direction in the netlist, $lib_direction in the Liberty view"
  }
  if {($name in $clocks) != $is_clock} {
    fail "$name: clock attribute $is_clock in the Liberty view"
  }
  set port_arcs [expr {[dict exists $arcs $name] ? [lsort -unique [dict get $arcs $name]] : {}}]
  note [format "PIN %-20s %-6s %-24s %s" $name $direction $place \
    [expr {[llength $port_arcs] ? [join $port_arcs {, }] : "no arc"}]]
  foreach arc $port_arcs {
    if {!$is_clock && [lindex $arc end] ni $clocks} {
      fail "$name: arc related to [lindex $arc end], which is not a clock port"
    }
  }
  if {!$is_clock && [llength $port_arcs] == 0} {
    if {$direction eq "output"} {
      fail "$name: output without a timing arc"
    } else {
      lappend untimed $name
    }
  }
}

foreach name [dict keys $lef_pins] {
  if {$name ni $netlist_names && $name ni $supplies} {
    fail "$name: abstract pin that the netlist does not have"
  }
}
foreach name [dict keys $lib_pins] {
  if {$name ni $netlist_names && $name ni $supplies && ![dict exists $buses $name]} {
    fail "$name: Liberty pin that the netlist does not have"
  }
}

set arc_count 0
dict for {pin list} $arcs {
  incr arc_count [llength $list]
}
note "INFO $library: [llength $ports] ports, $arc_count arcs, inputs without an arc: [llength $untimed]"
foreach name $untimed {
  note "INFO $library: no arc at input $name"
}
if {$failures} {
  puts "FAIL session $library: $failures failures"
  exit 1
}
puts "PASS session $library: [llength $ports] ports, $arc_count arcs"
