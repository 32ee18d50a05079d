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
read_spef $view_dir/edp_unpacker.spef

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
    write_sdc -no_timestamp $view_dir/edp_unpacker_$mode.sdc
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

    write_timing_model -library_name edp_unpacker_$corner -cell_name edp_unpacker \
      $view_dir/edp_unpacker_$corner.lib
  }
  default {
    error "unknown view $kind"
  }
}
