# ----------------------------------------------------------------------------
# fanout.tcl  Loads of a mutated register within one unit
# ----------------------------------------------------------------------------

yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_slang --top edp_unpacker {*}$::env(RTL_FILES)
hierarchy -top edp_unpacker
opt_clean

# Each entry: the register, the file of the logic that may read it, and
# whether every load must lie there. The decoder's line start of lane 0 also
# feeds the frame control, and the read side's word_valid also feeds its own
# pop logic, so their entries must find a load elsewhere.
set entries {
  {lane[2].u_queue.line_start  lane_gearbox.sv  within}
  {lane[0].u_decode.line_start lane_queue.sv    outside}
  {u_fifo_read.word_side       unit_unpacker.sv within}
  {u_fifo_read.word_valid      unit_unpacker.sv outside}
}

# Counts the objects of a selection through a listing file
proc count_selected {selection} {
  set listing [file join $::env(MUTANT_WORK) fanout_selection.txt]
  tee -q -o $listing select -list {*}$selection
  set handle [open $listing]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return [llength [lsearch -all -inline -not $lines {}]]
}

set failed 0
foreach entry $entries {
  lassign $entry register file expected
  set loads [count_selected "w:$register %co1 c:* %i"]
  set outside [count_selected "w:$register %co1 c:* %i a:src=*$file* %d"]
  if {$loads == 0} {
    set found none
  } elseif {$outside == 0} {
    set found within
  } else {
    set found outside
  }
  if {$found eq $expected} {
    puts "PASS  $register: $loads loads, $outside outside $file, as expected"
  } else {
    puts "FAIL  $register: $loads loads, $outside outside $file, $expected expected"
    incr failed
  }
}

if {$failed} {
  error "FANOUT FAIL: $failed entries"
}
puts "FANOUT PASS"
