# ------------------------------------------------------------------------------
# timing_views.tcl  Constraints or timing model of one mode and corner
# ------------------------------------------------------------------------------

source flow/common.tcl

set view_dir build/views
set kind     $::env(VIEW_KIND)
set mode     $::env(VIEW_MODE)
set corner   $::env(VIEW_CORNER)

# ------------------------------------------------------------------------------
# Corner libraries
# ------------------------------------------------------------------------------

set cell_corners {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m40C
}
# Slow is timed with the largest wire capacitance and fast with the smallest
set rc_corners {
  slow  max
  typ   nom
  fast  min
}
set sram_corners {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m55C
}
if {![dict exists $cell_corners $corner]} {
  error "unknown corner $corner"
}

read_db $out_dir/6_final.odb
read_liberty $cell_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $sram_corners $corner].lib
}
read_spef $view_dir/edp_unpacker_[dict get $rc_corners $corner].spef

# The views of one layout share the stamp of its database
set stamp "layout sha256 [lindex [exec sha256sum $out_dir/6_final.odb] 0]"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Constraints are read after the parasitics, since the port budgets count from
# the clock arrival that the layout gives
set ::clock_tree_built 1
set sdc constraints/$mode.sdc

switch -- $kind {
  sdc {
    read_constraints $sdc
    if {$mode eq "func"} {
      read_constraints constraints/func_paths.sdc
    }
    set view $view_dir/edp_unpacker_$mode.sdc
    write_sdc -no_timestamp $view
    set source [open $view]
    set text [read $source]
    close $source
    set target [open $view w]
    puts $target "# $stamp, $corner corner"
    puts -nonewline $target $text
    close $target
  }
  liberty {
    # The model is written without the port drivers. write_timing_model would
    # count a driving cell into every arc, and the chip drives the ports with
    # its own cells.
    set source [open $sdc]
    set lines [split [read $source] \n]
    close $source
    set model_sdc $out_dir/liberty_${corner}_$mode.sdc
    set target [open $model_sdc w]
    foreach line $lines {
      if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $target $line
      }
    }
    close $target
    read_constraints $model_sdc
    if {$mode eq "func"} {
      read_constraints constraints/func_paths.sdc
    }

    set view $view_dir/edp_unpacker_${corner}_$mode.lib
    write_timing_model -library_name edp_unpacker_${corner}_$mode -cell_name edp_unpacker $view
    set source [open $view]
    set text [read $source]
    close $source
    set count [regsub {comment *: *"";} $text "comment : \"$stamp, $mode mode\";" text]
    if {$count != 1} {
      error "timing model: no empty comment to take the stamp"
    }
    set target [open $view w]
    puts -nonewline $target $text
    close $target
  }
  default {
    error "unknown view $kind"
  }
}
