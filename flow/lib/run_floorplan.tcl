# ----------------------------------------------------------------------------
# run_floorplan.tcl : netlist to floorplan with scan flops, taps and grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$level/setup.tcl
file mkdir $build_dir/reports

read_netlist
source $flow_dir/$level/floorplan.tcl

# Nets that a later ECO edits are held as synthesis left them, so that repair
# neither buffers them nor folds their drivers into their loads.
if {[info exists eco_hold_nets]} {
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    set name [string map {\\ {}} [$net getName]]
    foreach pattern $eco_hold_nets {
      if {[string match $pattern $name]} {
        $net setDoNotTouch 1
        incr held
        break
      }
    }
  }
  puts "floorplan: $held nets held for the ECO"
  if {$held == 0} {
    error "floorplan: no net matches $eco_hold_nets"
  }
}

report_area 2_floorplan
save_stage 2_floorplan
