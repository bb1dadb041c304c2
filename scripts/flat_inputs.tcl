# ----------------------------------------------------------------------------
# flat_inputs.tcl : netlist and estimated parasitics of one level
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl

set database $::env(FLAT_DATABASE)
set netlist  $::env(FLAT_NETLIST)
set spef     $::env(FLAT_SPEF)

read_technology
read_timing ss
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_def $database
}
read_sdc $::env(SDC)
set_wire_values

# The estimate leaves out the clock nets unless the clocks are propagated.
set_propagated_clock [all_clocks]

# Routed levels are extracted from their wires and placed ones estimated.
# The kit has one set of wire values, so either serves every corner.
proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

file mkdir [file dirname $spef]
set wired [routed_nets]
if {$wired > 0} {
  puts "flat_inputs: $wired routed nets, extracted"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
} else {
  puts "flat_inputs: no routed nets, placement estimate"
  estimate_parasitics -placement -spef_file $spef
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
