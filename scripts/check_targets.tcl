# ------------------------------------------------------------------------------
# check_targets.tcl  Specification targets that sign-off does not measure
# ------------------------------------------------------------------------------

source flow/common.tcl

# Inputs, each replaceable by TARGETS_<KEY> in the environment
set inputs {
  final_db   build/flow/6_final.odb
  start_db   build/flow/3_pdn.odb
  gds        build/flow/6_final.gds
  spef       build/views/edp_unpacker_max.spef
  func_sdc   build/views/edp_unpacker_func.sdc
  shift_sdc  build/views/edp_unpacker_shift.sdc
}
foreach key [dict keys $inputs] {
  set variable TARGETS_[string toupper $key]
  if {[info exists ::env($variable)]} {
    dict set inputs $key $::env($variable)
  }
}

set late_cell_min    1.09
set early_cell_max   0.95
set data_slew_max    0.6
set clock_slew_max   0.3
set utilization_goal 46
set outline_ratio    2.0
set outline_margin   0.01

set failures 0

# Prints one target with its figure. The body returns {figure passed}; an
# error inside it fails the target with the error's text as the figure.
proc target {name body} {
  if {[catch {uplevel 1 $body} result]} {
    set result [list "not measured: $result" 0]
  }
  lassign $result figure passed
  if {$passed eq "info"} {
    set verdict INFO
  } elseif {$passed} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr ::failures
  }
  puts [format "%-28s %-72s %s" $name $figure $verdict]
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ------------------------------------------------------------------------------
# Derates and transition limits in force in each mode
# ------------------------------------------------------------------------------

# The constraint views are written by write_sdc from a timing session of each
# mode, so they hold the settings that the timer had, whatever script set them.
# A derate line without -early or -late sets both, and one without a delay
# type sets every type.
proc cell_derates {text side} {
  set values {}
  foreach line [split $text \n] {
    if {![string match "set_timing_derate *" $line]} continue
    set words [regexp -all -inline {\S+} $line]
    set sides [lsearch -all -inline -regexp $words {^-(early|late)$}]
    set types [lsearch -all -inline -regexp $words {^-(cell_delay|cell_check|net_delay)$}]
    set value [lsearch -inline -regexp $words {^[0-9.]+$}]
    if {($sides eq "" || "-$side" in $sides) && ($types eq "" || "-cell_delay" in $types)} {
      lappend values $value
    }
  }
  return $values
}

foreach mode {func shift} {
  set sdc [dict get $inputs ${mode}_sdc]

  target "aging derate, $mode" {
    set text  [read_file $sdc]
    set late  [cell_derates $text late]
    set early [cell_derates $text early]
    if {$late eq "" || $early eq ""} {
      error "no cell derate in $sdc"
    }
    set lowest  [tcl::mathfunc::min {*}$late]
    set highest [tcl::mathfunc::max {*}$early]
    list [format "late cell derate %.3f (at least %.2f), early %.3f (at most %.2f)" \
            $lowest $late_cell_min $highest $early_cell_max] \
      [expr {$lowest >= $late_cell_min && $highest <= $early_cell_max}]
  }

  target "transition limits, $mode" {
    set text [read_file $sdc]
    set design ""
    set clocks {}
    foreach line [split $text \n] {
      if {[regexp {^set_max_transition ([0-9.]+) \[current_design\]} $line -> value]} {
        set design $value
      } elseif {[regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{(\S+)\}\]} $line -> value clock]} {
        dict set clocks $clock $value
      }
    }
    if {$design eq ""} {
      error "no design transition limit in $sdc"
    }
    set passed [expr {$design <= $data_slew_max}]
    set figures {}
    foreach clock {link_clk pix_clk pclk} {
      if {![dict exists $clocks $clock]} {
        set passed 0
        lappend figures "$clock none"
        continue
      }
      set value [dict get $clocks $clock]
      lappend figures [format "%s %.2f" $clock $value]
      if {$value > $clock_slew_max} {
        set passed 0
      }
    }
    list [format "design %.2f ns, clock paths %s" $design [join $figures {, }]] $passed
  }
}

# ------------------------------------------------------------------------------
# Worst data slew of the final layout
# ------------------------------------------------------------------------------

# Every later target reads this database, and fails with its error if it
# cannot be read
if {[catch {read_db [dict get $inputs final_db]} message]} {
  set final_error $message
  proc final_block {} { error $::final_error }
} else {
  proc final_block {} { ord::get_db_block }
}

# The test controls are held by case analysis in both modes, which leaves their
# buffer trees untimed. They are released here, so that every data net counts.
target "data slew, slow corner" {
  final_block
  read_slow_libs
  read_spef [dict get $inputs spef]
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_check_types -max_slew -violators > $report_dir/targets_slew.txt

  set worst 0.0
  set worst_pin ""
  set pins 0
  set port_pins [lmap port [get_ports *] {sta::get_port_pin $port}]
  foreach pin [concat [get_pins -hierarchical *] $port_pins] {
    if {[sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    incr pins
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$pins == 0} {
    error "no data pin has a slew"
  }
  list [format "worst %.3f ns (at most %.1f) at %s, %d pins" $worst $data_slew_max $worst_pin $pins] \
    [expr {$worst <= $data_slew_max}]
}

# ------------------------------------------------------------------------------
# TopMetal2 left to the chip
# ------------------------------------------------------------------------------

# Layer numbers come from the kit's stream map. Shapes inside the SRAM layouts
# belong to the kit and are not counted.
set gds_count {
import sys
import klayout.db as db

gds, layer_map, macros = sys.argv[1], sys.argv[2], sys.argv[3:]
numbers = {}
for line in open(layer_map):
    words = line.split()
    if len(words) >= 4 and words[0] in ("TopMetal2", "TopVia2"):
        numbers.setdefault(words[0], set()).add(int(words[2]))
layout = db.Layout()
layout.read(gds)
if len(layout.top_cells()) != 1:
    sys.exit("%d top cells" % len(layout.top_cells()))
top = layout.top_cell()
for name in ("TopMetal2", "TopVia2"):
    count = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in numbers[name]:
            continue
        shapes = top.begin_shapes_rec(index)
        for macro in macros:
            shapes.unselect_cells(macro)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print("%s %d" % (name, count))
}

target "TopMetal2 unused, GDS" {
  set layer_map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
  set counts [exec $::env(PYTHON_EXE) -c $gds_count [dict get $inputs gds] $layer_map \
    {*}$sram_masters 2>@1]
  if {![regexp {TopMetal2 (\d+)\s+TopVia2 (\d+)} $counts -> metal via]} {
    error "unreadable count: $counts"
  }
  list "$metal shapes on TopMetal2, $via on TopVia2 outside the SRAMs" [expr {$metal + $via == 0}]
}

# Counts a shape of the given kind when its layer is the chip's
proc note {layer what} {
  if {[$layer getName] in {TopMetal2 TopVia2}} {
    dict incr ::used $what
  }
}

target "TopMetal2 unused, database" {
  set block [final_block]
  set used {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          note [$via getTopLayer] "supply vias"
        } else {
          note [$box getTechLayer] "supply wires"
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        note [[$decoder getTechVia] getTopLayer] "signal vias"
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        note [[$decoder getVia] getTopLayer] "signal vias"
      } else {
        note [$decoder getLayer] "signal wires"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        note [$box getTechLayer] pins
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    note [[$obstruction getBBox] getTechLayer] obstructions
  }
  foreach fill [$block getFills] {
    note [$fill getTechLayer] fill
  }
  set figure [expr {[dict size $used] ? [join [lmap {what count} $used {list $count $what}] {, }] : "no shape"}]
  list "$figure on TopMetal2 or TopVia2" [expr {[dict size $used] == 0}]
}

# ------------------------------------------------------------------------------
# Utilization and outline
# ------------------------------------------------------------------------------

# Standard-cell area over the rows, in um2. Filler cells do not count.
proc utilization {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * double([$box dy])}]
  }
  list [expr {100 * $area / $rows}] [expr {$area / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}]
}

target "starting utilization" {
  set start [odb::dbDatabase_create]
  odb::read_db $start [dict get $inputs start_db]
  lassign [utilization [[$start getChip] getBlock]] percent area rows
  list [format "%.2f %% (%.0f um2 of cells over %.0f um2 of rows), %d %% planned" \
          $percent $area $rows $utilization_goal] \
    [expr {round($percent) == $utilization_goal}]
}

target "final utilization" {
  lassign [utilization [final_block]] percent area rows
  list [format "%.2f %% (%.0f um2 of cells, filler aside)" $percent $area] info
}

foreach name {Die Core} {
  target "outline, [string tolower $name]" {
    set block [final_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [$block get${name}Area]
    set ratio [expr {double([$box dx]) / [$box dy]}]
    list [format "%.2f x %.2f um, %.3f to 1" [expr {[$box dx] / double($dbu)}] \
            [expr {[$box dy] / double($dbu)}] $ratio] \
      [expr {abs($ratio / $outline_ratio - 1) <= $outline_margin}]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "TARGETS FAIL"
  exit 1
}
puts "TARGETS PASS"
