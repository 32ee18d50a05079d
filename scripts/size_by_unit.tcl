# ------------------------------------------------------------------------------
# size_by_unit.tcl  Synthesized cell count split by unit
# ------------------------------------------------------------------------------

yosys -import

set top         edp_unpacker
set report_dir  build/flow/reports
set cell_lib    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_libs   [list \
  $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
file mkdir $report_dir

# Read
read_liberty -lib $cell_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}
read_slang --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# The flow's synthesis, with the hierarchy kept so that each unit is counted
# on its own. Optimization across unit boundaries is lost, so the sum differs
# a little from the flat netlist's count.
synth -top $top
chformal -remove
opt -purge

set dont_use {}
foreach cell {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt
set constraints build/flow/size_by_unit.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
abc -liberty $cell_lib {*}$dont_use -constr $constraints -script flow/abc.script
setundef -zero
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Cells per module without ABC's buffers, which the floorplan removes
set liberty_args [concat -liberty $cell_lib {*}[lmap lib $sram_libs {list -liberty $lib}]]
tee -o $report_dir/size_by_unit.txt stat -top $top {*}$liberty_args t:* t:sg13g2_buf_* %d
