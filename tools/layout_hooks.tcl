# Layout steps that use laypnr's own commands and options
#
# The layout scripts in flow/ keep to OpenROAD's commands and call these procedures where laypnr
# offers more. A team that moves to plain OpenROAD rewrites this file alone.

# Extraction of the routed wires with the kit's rules, annotated for timing
proc extract_routed {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing
}

# Clock trees with a skew and sink-slew bound. Clock gates given with no_gate_clones stay single,
# because each trio belongs to its partition.
proc build_clock_trees {cluster_size max_skew max_slew args} {
  set options [list -sink_clustering_size $cluster_size -max_skew $max_skew -max_sink_slew $max_slew]
  if {[dict exists $args nets]} { lappend options -clk_nets [dict get $args nets] }
  if {[dict exists $args no_gate_clones] && [dict get $args no_gate_clones]} { lappend options -no_gate_clones }
  clock_tree_synthesis {*}$options
}

# Port buffers that the later repairs keep
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Hold repair after detailed routing, with laypnr's own extraction, refill and routing rounds. A level
# that sets routed_area_recovery (ns) also gives back area in the first round on paths whose setup
# slack exceeds it.
proc repair_routed_hold {rules hold_margin route_args} {
  set_extraction_rules_file $rules
  set options [list -hold_margin $hold_margin -route_args $route_args]
  if {[info exists ::routed_area_recovery]} { lappend options -recover -setup_margin $::routed_area_recovery }
  repair_routed_timing {*}$options
}

# The router's own check of the routed design into a report, and the number of wiring faults
proc check_routed {report} {
  detailed_route -check_only -output_drc $report
  check_wiring
}
