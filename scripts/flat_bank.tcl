# ----------------------------------------------------------------------------
# flat_bank.tcl : whole bank linked flat with parasitics and constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_flat_bank.tcl]

set corner     $::env(CORNER)
set clocks     $::env(FLAT_CLOCKS)
set out_dir    $::env(FLAT_OUT)
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set partitions [flat_partitions]

# The grade's top constraints, which flow/checks.mk passes as FLAT_SDC
if {![info exists ::env(FLAT_SDC)] || $::env(FLAT_SDC) eq ""} {
  error "flat_bank: FLAT_SDC names no constraints file"
}
set sdc        $::env(FLAT_SDC)

set_thread_count 4
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries, netlists, parasitics and constraints
# ----------------------------------------------------------------------------

set netlists   [dict create]
set parasitics [dict create]
foreach level {dm_cluster dm_hub rowan_dm} {
  dict set netlists $level $::env(FLAT_NETLIST_$level)
  dict set parasitics $level [string map [list "{corner}" $corner] $::env(FLAT_SPEF_$level)]
}
read_flat_bank $corner $netlists $parasitics $sdc $clocks

# Optional edit, for the failing cases
if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
  source $::env(FLAT_EDIT)
}

tee -file $out_dir/$corner.annotation.rpt [list report_parasitic_annotation]

# ----------------------------------------------------------------------------
# Clock tree nets
# ----------------------------------------------------------------------------

# Count of the nets that tree buffers and inverters drive, and those of them
# with no wire parasitics. Bare tree nets would make every latency short.
proc clock_tree_nets {} {
  set count 0
  set bare {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ BUF* || ref_name =~ INV* || ref_name =~ CKINV*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {![sta::is_clock $pin]} {
        continue
      }
      incr count
      set net [get_nets -of_objects $pin]
      with_output_to_variable text [list report_net -digits 3 $net]
      if {![regexp {Wire capacitance: ([\d.]+)} $text -> wire] || $wire == 0} {
        lappend bare [get_full_name $net]
      }
    }
  }
  return [list $count $bare]
}
