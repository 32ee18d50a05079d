# ------------------------------------------------------------------------------
# cell_kinds.tcl  Cells added after synthesis, split by kind
# ------------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting ODB ""]
set netlist  [setting NETLIST build/flow/1_synth.v]
set report   [setting REPORT build/flow/reports/cell_kinds.txt]
foreach file [list $database $netlist] {
  if {$file eq "" || ![file exists $file]} {
    puts "FAIL missing input '$file' (ODB, NETLIST)"
    exit 1
  }
}

# Synthesized instances and their cells
set synthesized [dict create]
set stream [open $netlist]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s+\($} $line -> master name]} {
    dict set synthesized [string map {\\ {}} $name] $master
  }
}
close $stream
if {[dict size $synthesized] == 0} {
  puts "FAIL no cell instances read from $netlist"
  exit 1
}

read_db $database
set block [ord::get_db_block]

# Kinds by cell first, then by the name that the flow gives
set kinds {
  diode        {master sg13g2_antennanp}
  tie          {master sg13g2_tie*}
  clock_gate   {master sg13g2_*lgcp*}
  clock_buffer {name {clkbuf_* delaybuf_* *_trunk_* *_tap_* clock_delay* clock_split* clock_skew*}}
  bypass       {name {bypass*}}
  macro_output {name {macro_out_buffer_*}}
  port_buffer  {name {*_port_buffer* input* output*}}
  hold_buffer  {name {hold*}}
  repair       {name {fanout* wire* rebuffer* load_slew* max_cap* split* buffer*}}
}

set added  [dict create]
set kept   0
set resized 0
set scan   0
set other  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $synthesized $name]} {
    incr kept
    set before [dict get $synthesized $name]
    if {$before ne $master} {
      if {[string match sg13g2_sdf* $master] && [string match sg13g2_df* $before]} {
        incr scan
      } else {
        incr resized
      }
    }
    continue
  }
  set kind ""
  foreach {candidate rule} $kinds {
    lassign $rule field patterns
    set value [expr {$field eq "master" ? $master : $name}]
    foreach pattern $patterns {
      if {[string match $pattern $value]} {
        set kind $candidate
        break
      }
    }
    if {$kind ne ""} break
  }
  if {$kind eq ""} {
    set kind unclassified
    if {[llength $other] < 10} {
      lappend other "$name ($master)"
    }
  }
  dict incr added $kind
}

set total 0
dict for {kind count} $added {
  incr total $count
}
set out [open $report w]
foreach line [list \
  [format "%-26s %8d" "synthesized cells" [dict size $synthesized]] \
  [format "%-26s %8d" "  kept by name" $kept] \
  [format "%-26s %8d" "  replaced by scan flops" $scan] \
  [format "%-26s %8d" "  resized" $resized] \
  [format "%-26s %8d" "  removed" [expr {[dict size $synthesized] - $kept}]] \
  [format "%-26s %8d" "cells added" $total]] {
  puts $line
  puts $out $line
}
foreach kind [lsort [dict keys $added]] {
  set line [format "  %-24s %8d" $kind [dict get $added $kind]]
  puts $line
  puts $out $line
}
if {[llength $other]} {
  puts "unclassified, first ones: [join $other {, }]"
  puts $out "unclassified, first ones: [join $other {, }]"
}
close $out
