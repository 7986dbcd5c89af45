# Clock trees of firenzo_sfs and timing repair

source [file join [file dirname [info script]] load.tcl]
source flow/common/reports.tcl
source flow/common/clocks.tcl

estimate_parasitics -placement

# Clock nets
# The trunk is the scan mux's output, which feeds every gate trio. Trees go on the trunk, on the
# centre trio's outputs and on the ring mux's output. The other trios drive their partition's
# clock pins by short stubs and get no tree.
set block [ord::get_db_block]
set partitions [instances_of $partition_master]
set trunk ""
set tree_nets {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set trunk [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm GCLK] getNet]
  set stub 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getInst] getMaster] eq [[lindex $partitions 0] getMaster]} { set stub 1 }
  }
  if {!$stub} { lappend tree_nets [$output getName] }
}
foreach inst [$block getInsts] {
  if {[string match $ring_clock_source [$inst getName]]} { set ring_net [[$inst findITerm X] getNet] }
}
set tree_nets [concat [list [$trunk getName]] $tree_nets [list [$ring_net getName]]]
puts "tree nets: $tree_nets"

# Trees
# The trunk runs along the band to trios up to 2.8 mm from the mux. The gates are fixed and the
# tree must not copy them, because each trio belongs to its partition.
set tree_cluster_size 8
set tree_max_skew     0.3
set tree_max_slew     0.3
build_clock_trees $tree_cluster_size $tree_max_skew $tree_max_slew nets $tree_nets no_gate_clones 1

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Forwarded clock
# The tree builder leaves clk_quarter_out on the gate's output, about 1.5 ns ahead of the
# registers. The port moves behind the leaf net nearest to it, so that the clock leaves with the
# registers it times. The tree builder fills most leaves to the fanout limit, so a full leaf gets
# a sibling: a copy of its driver on the same parent net, which drives only the port's buffers.
set port [$block findBTerm clk_quarter_out]
set root [$port getNet]
lassign [box_um [$port getBBox]] port_x port_y
set best ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $root} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match *clk_quarter_out* [$net getName]]} continue
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} { set leaf 0 }
  }
  if {!$leaf} continue
  lassign [inst_box $driver] x0 y0
  set distance [expr {abs($x0 - $port_x) + abs($y0 - $port_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
}
if {$best eq ""} { error "no leaf net of the quarter tree found for clk_quarter_out" }
set leaf_net [lindex $best 1]
set leaf_driver [driver_of $leaf_net]
if {[llength [$leaf_net getITerms]] - 1 >= $tree_cluster_size} {
  set master [$leaf_driver getMaster]
  set parent_net ""
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} { set parent_net [$iterm getNet]; set input_name [[$iterm getMTerm] getName] }
    if {[$iterm isOutputSignal]} { set output_name [[$iterm getMTerm] getName] }
  }
  if {$parent_net eq "" || [llength [$parent_net getITerms]] - 1 >= $tree_cluster_size} {
    error "no room for a sibling of [$leaf_driver getName] on its parent net"
  }
  set sibling [odb::dbInst_create $block $master clk_quarter_out_sibling]
  set sibling_net [odb::dbNet_create $block clk_quarter_out_leaf]
  $sibling_net setSigType CLOCK
  [$sibling findITerm $input_name] connect $parent_net
  [$sibling findITerm $output_name] connect $sibling_net
  lassign [inst_box $leaf_driver] x0 y0
  $sibling setLocation [dbu $x0] [dbu [expr {$y0 + 3.78}]]
  $sibling setPlacementStatus PLACED
  puts "forward: sibling of [$leaf_driver getName] on [$parent_net getName]"
  set leaf_net $sibling_net
  set leaf_driver $sibling
}
lassign [inst_box $leaf_driver] leaf_x leaf_y

# The gate's output keeps a name of its own, or the netlist would join it to the port again
$root rename clk_quarter_out_root

# A delay cell ahead of the port buffer holds the clock back. In shift, clk_quarter_out is data on
# clk_scan against the mean register arrival, which flat timing takes over the partitions'
# registers too. With the port buffer alone it missed hold there by 18 ps at the fast corner, and
# by 19 ps behind a lightly loaded sibling leaf with a buffer ahead of it. In func, hold repair on
# the hop and report outputs makes up for the later clock.
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] clk_quarter_out_delay]
set delay_net [odb::dbNet_create $block clk_quarter_out_delayed]
$delay_net setSigType CLOCK
[$delay findITerm A] connect $leaf_net
[$delay findITerm X] connect $delay_net
$delay setLocation [dbu $leaf_x] [dbu [expr {$leaf_y - 3.78}]]
$delay setPlacementStatus PLACED

set forward [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clk_quarter_out_forward]
set forward_net [odb::dbNet_create $block clk_quarter_out_port]
$forward_net setSigType CLOCK
[$forward findITerm A] connect $delay_net
[$forward findITerm X] connect $forward_net
$port connect $forward_net
$forward setLocation [dbu $port_x] [dbu [expr {$port_y + 10.0}]]
$forward setPlacementStatus PLACED
global_connect
puts [format "forward: clk_quarter_out behind %s, %.0f um from the port" [$leaf_net getName] [lindex $best 0]]

# Balance
# The tree builder balances each gate's tree alone. The quarter tree of the centre trio holds most
# top registers and comes out latest, so the other branches get delay cells behind their gate
# until their registers arrive with it. A partition's branch counts its own latency from the views.
proc mean_arrival {pins clock} {
  set values {}
  foreach pin $pins {
    set arrival [clock_pin_arrival $pin $clock slow]
    if {$arrival ne ""} { lappend values $arrival }
  }
  if {![llength $values]} { error "no clock arrival at $pins" }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc top_sinks {clock {limit 40}} {
  set pins {}
  foreach pin [clock_sinks $clock] {
    if {[[[sta::sta_to_db_pin $pin] getInst] getMaster] eq $::partition_cell} continue
    if {[clock_pin_arrival $pin $clock slow] eq ""} continue
    lappend pins $pin
    if {[llength $pins] >= $limit} break
  }
  return $pins
}

proc delay_branch {gate pins clock target offset} {
  set count 0
  while {1} {
    estimate_parasitics -placement
    set gap [expr {$target - [mean_arrival $pins $clock] - $offset}]
    if {$gap < 0.08} break
    set cell [expr {$gap > 0.45 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    set net [[$gate findITerm GCLK] getNet]
    $gate setDoNotTouch 0
    insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name [$net getName]_delay \
      -net_name [$net getName]_delay
    $gate setDoNotTouch 1
    incr count
  }
  puts [format "balance: %s %s got %d cells, %.3f ns short of the target" [$gate getName] $clock $count $gap]
}

set partition_cell [[lindex $partitions 0] getMaster]
set target [mean_arrival [top_sinks clk_quarter] clk_quarter]
puts [format "balance: target %.3f ns at the slow corner" $target]
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set clock [lindex {clk_fast clk_half clk_quarter} [lsearch {u_fast u_half u_quarter} [lindex [split [$inst getName] .] end-1]]]
  set loads [[[$inst findITerm GCLK] getNet] getITerms]
  set partition ""
  foreach iterm $loads {
    if {[[$iterm getInst] getMaster] eq $partition_cell} { set partition [$iterm getInst] }
  }
  if {$partition ne ""} {
    set pins [get_pins [$partition getName]/$clock]
    delay_branch $inst $pins $clock $target [dict get $partition_latency slow $clock]
  } elseif {$clock ne "clk_quarter"} {
    delay_branch $inst [top_sinks $clock] $clock $target 0.0
  }
}

detailed_placement
estimate_parasitics -placement

set corner_names {slow fast}
set tree_clocks {clk_fast clk_half clk_quarter clk_ring}
set crossing_clocks {clk_fast clk_half clk_half clk_fast clk_fast clk_quarter clk_quarter clk_fast}
report_stage cts_tree
report_clock_trees cts_tree $corner_names $tree_clocks $crossing_clocks
report_partition_clocks cts_tree $corner_names
report_domain_skew cts_tree $corner_names

# Repair
# Setup is judged at the slow corner and hold at the fast one. The memories' hold needs the
# partition's margin.
set hold_margin 0.1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_clock_trees cts $corner_names $tree_clocks $crossing_clocks
report_partition_clocks cts $corner_names
report_domain_skew cts $corner_names

save_top_stage cts
