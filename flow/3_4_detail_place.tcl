source [file join [file dirname [info script]] common.tcl]

load_stage 3_3_spare_cells
set_thread_count $place_threads
read_constraints $::env(FUNC_SDC)
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# the channels' partial blockages have steered global placement; the placement check would count the
# taps under them as illegal, so they go before legalization
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# repair leaves nets under case analysis alone, so the scan enable is freed for its buffer tree
unset_case_analysis [get_ports $scan_enable_port]

# The FFT read data may pass the bank selection and little more before its register (six cells). Repair here
# buffered the wire to a read register that placement had pulled away, seven cells deep on the placed netlist, so
# the read nets take no repeaters in placement. The clock tree stage's repair may buffer them, and the ECO stage
# takes such repeaters off again.
set read_nets [fft_read_nets]
foreach net $read_nets {
  $net setDoNotTouch 1
}
puts "[llength $read_nets] FFT read nets held during placement repair"

# each port that switches gets a buffer of its own; clock inputs and ports held by case analysis keep none
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
foreach net $read_nets {
  $net setDoNotTouch 0
}
detailed_placement
improve_placement
check_placement -verbose

global_connect
check_supply_pins
foreach net $supply_nets {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
}

save_stage 3_4_detail_place
write_db $pnr_dir/3_place.odb
write_def $pnr_dir/3_place.def

# the equivalence check compares this netlist with the RTL, without the taps
write_verilog -remove_cells [list $tap_master] $pnr_dir/3_place.v
