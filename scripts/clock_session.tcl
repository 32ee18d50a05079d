# ------------------------------------------------------------------------------
# clock_session.tcl  One timing session per corner and mode for clock checks
# ------------------------------------------------------------------------------

set cell_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Cell and macro views of each corner
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# The check runs itself again for each corner and mode, each in a session of
# its own, since one session with several corners mixes their latencies. A
# session that stops without its closing line counts as failed.
proc run_sessions {script report} {
  if {[setting ODB ""] eq ""} {
    puts "FAIL no database given (ODB)"
    exit 1
  }
  file mkdir [file dirname $report]
  set out [open $report w]
  puts $out "[file tail $script] on [setting ODB {}]"
  set failed 0
  foreach corner [setting CORNERS {slow fast}] {
    foreach mode [setting MODES {func shift}] {
      set ::env(CLOCK_CORNER) $corner
      set ::env(CLOCK_MODE)   $mode
      catch {exec openroad -no_init -exit $script 2>@1} output
      set lines [lmap line [split $output \n] {
        expr {[regexp {^(RESULT|FAIL|DONE) } $line] ? $line : [continue]}
      }]
      if {![string match "DONE *" [lindex $lines end]]} {
        lappend lines "FAIL session $corner $mode ended without a result:"
        lappend lines {*}[lrange [split $output \n] end-10 end]
      }
      foreach line $lines {
        puts $line
        puts $out $line
        if {[string match "FAIL*" $line]} {
          incr failed
        }
      }
    }
  }
  set verdict [expr {$failed ? "FAIL: $failed failing lines" : "PASS"}]
  puts $verdict
  puts $out $verdict
  close $out
  exit [expr {$failed ? 1 : 0}]
}

proc open_session {} {
  set corner $::env(CLOCK_CORNER)
  set mode   $::env(CLOCK_MODE)
  if {![dict exists $::corner_views $corner]} {
    error "unknown corner $corner"
  }
  lassign [dict get $::corner_views $corner] cell_view sram_view

  read_db [setting ODB ""]
  read_liberty $::cell_dir/lib/$cell_view.lib
  foreach master $::sram_masters {
    read_liberty $::sram_dir/lib/${master}_$sram_view.lib
  }

  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc

  set spef [setting SPEF_[string toupper $corner] ""]
  if {$spef ne ""} {
    read_spef $spef
    set ::parasitics "SPEF $spef"
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set ::parasitics "placement estimate"
  }
}

# The clock pins of registers and macros where a clock ends. Clock gates pass
# the clock on and are left out.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set passes 0
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set passes 1
      }
    }
    if {!$passes} {
      lappend sinks $pin
    }
  }
  return $sinks
}
