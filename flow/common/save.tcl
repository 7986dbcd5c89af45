# Stage outputs: database, DEF and netlist

proc save_stage {name} {
  set base $::env(BUILD_DIR)/$name
  write_db $base.odb
  write_def $base.def
  write_verilog $base.v
}

# A netlist copy without the scan outputs, which the RTL ties low, for the equivalence check.
# It changes the loaded design, so it comes after save_stage.
proc save_without_ports {name patterns} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        break
      }
    }
  }
  write_verilog $::env(BUILD_DIR)/$name.equivalence.v
}
