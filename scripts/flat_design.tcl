# Both routed levels of firenzo_sfs as one flat design, at one corner and in one mode

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing input: $path"
  }
  return $path
}

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
if {$mode ni {func shift enable}} {
  error "unknown mode $mode"
}
file mkdir $::env(CHECK_DIR)

# Libraries
# One corner a session: with two loaded, the divided clocks take the slow latency up to the gate
# trio at the fast corner too. The memories have no view at -40 C, so -55 C stands in.
switch $corner {
  slow { set cell_view slow_1p08V_125C; set memory_view slow_1p08V_125C }
  fast { set cell_view fast_1p32V_m40C; set memory_view fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}
set library_dir $::env(PLATFORM_DIR)/lib
read_liberty [input_file $library_dir/sg13g2_stdcell_$cell_view.lib]
set memory_views [glob -nocomplain $library_dir/RM_IHPSG13_*_$memory_view.lib]
if {![llength $memory_views]} {
  error "missing input: memory views $library_dir/RM_IHPSG13_*_$memory_view.lib"
}
foreach view $memory_views {
  read_liberty $view
}

# Netlists
# The top's netlist holds sfs_search as a black box, which the partition's netlist fills. The
# hierarchy is kept, so that each partition's SPEF can be read into its own instance.
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef [input_file $lef_dir/sg13g2_tech.lef]
read_lef [input_file $lef_dir/sg13g2_stdcell.lef]
foreach view $memory_views {
  read_lef [input_file $lef_dir/[regsub "_$memory_view.lib\$" [file tail $view] .lef]]
}
read_verilog [input_file $::env(CHECK_TOP_NETLIST)]
read_verilog [input_file $::env(CHECK_PARTITION_NETLIST)]
link_design -hier firenzo_sfs

# Parasitics
read_spef [input_file $::env(CHECK_TOP_SPEF)]
# Linking the hierarchy gives each copy of the partition a module name of its own (sfs_search_u_search1)
set partitions [lsort [lmap cell [get_cells -filter "ref_name =~ sfs_search*" *] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
  error "expected four sfs_search instances, found: $partitions"
}
set partition_spefs [dict create {*}$::env(CHECK_PARTITION_SPEFS)]
foreach instance $partitions {
  if {![dict exists $partition_spefs $instance]} {
    error "missing input: no SPEF named for $instance"
  }
  read_spef -path $instance [input_file [dict get $partition_spefs $instance]]
}

# Every driver must have its wires. The extraction writes no net for a memory output left open,
# so such a driver is allowed when its net has no load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read the parasitic annotation report"
}
if {$partial > 0} {
  error "$partial drivers are only partly annotated, so a SPEF does not fit its netlist"
}
set open_outputs 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [[sta::find_pin $name] net]
  if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
    error "$name drives loads but has no parasitics, so a SPEF does not fit its netlist"
  }
  incr open_outputs
}
if {$open_outputs != $unannotated} {
  error "read $open_outputs of $unannotated unannotated drivers"
}

# Constraints
# The top's SDC times the whole design. The tree is built, so port budgets count from the mean
# arrival over both levels' registers.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc [input_file $::env(CHECK_SDC)]
set_propagated_clock [all_clocks]

# Level of an instance or pin by its name: a partition instance or the top
proc level_of {name} {
  if {[regexp {^(u_search\d+)/} $name -> instance]} { return $instance }
  return top
}

proc ns {value} {
  format %.3f $value
}

set session "$mode $corner"
puts "flat design: $session, [llength [get_cells -hierarchical *]] instances, partitions $partitions"
