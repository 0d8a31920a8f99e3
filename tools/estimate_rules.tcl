# Sourced by the layout flow where it sets up estimates (flow/closure.tcl, set_wires_and_cells) and by the clock
# tree report (scripts/clocks/tree_correlation.tcl), with the extraction rules' path as its argument in
# ::estimate_rules_file. laypnr's estimates on placed wires forecast its extraction once they have the rules; without
# them they take their values from the LEF, and set_wire_rc -clock had no effect on them (route-5, tree
# correlation in runs/route_6.rst).
if {![info exists ::estimate_rules_file] || ![file readable $::estimate_rules_file]} {
  error "estimate_rules.tcl: no readable extraction rules in ::estimate_rules_file"
}
set_extraction_rules_file $::estimate_rules_file
