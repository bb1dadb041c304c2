# ----------------------------------------------------------------------------
# slvt_over_cap.tcl : final cluster with half its cells in SLVT
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source $flow_dir/lib/stages.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
set_stage_threads

load_corner_stage 6_final

# Every second logic cell that has an SLVT twin, spares aside
set db [ord::get_db]
set swapped 0
set count 0
foreach inst [block_insts] {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![string match *_ASAP7_75t_L $name] || [string match *ICG* $name] \
      || [string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
    continue
  }
  if {[incr count] % 2} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-2]_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_over_cap: $swapped of $count cells swapped to SLVT"

# The final stage's reports, written beside the case
set build_dir $::env(CASE_DIR)
file mkdir $build_dir/reports
estimate_parasitics -placement
report_stage 6_final
