# Scan chains of the routed ECO top, in the stitcher's words, for the scan shift's chain lengths

source flow/top/settings.tcl
read_db $::env(INPUT_DB)

# The top's chains after the splices, traced back from each scan output port through flops (by
# their scan input), lockup latches and the buffers and inverters that repair put in, to the scan
# input port, and printed in the stitcher's words for the scan shift's chain lengths
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set port [expr {$::scan_first_port + $chain}]
  set start [[$block findBTerm "scan_in\[$port\]"] getNet]
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set flops 0
  set last ""
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq $start} {
      puts "scan: chain $chain has $flops flops, ends on $last"
      return $flops
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "eco: chain $chain: net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
      incr flops
      if {$last eq ""} { set last [$inst getName] }
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match scan_lockup_* [$inst getName]]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]
              || [string match {sg13g2_inv_*} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "eco: chain $chain passes [$inst getName] ($master)"
    }
  }
  error "eco: chain $chain does not end"
}
set chain_flops 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  incr chain_flops [trace_chain $chain]
}
puts "scan: $chain_flops flops in $scan_chains chains"

