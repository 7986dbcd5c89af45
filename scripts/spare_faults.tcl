# Bad copies of a routed level for the spare check: a spare unplaced, an input left open, a group removed,
# or one pin moved onto another net or left open

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set group [expr {[info exists ::env(FAULT_GROUP)] ? $::env(FAULT_GROUP) : ""}]

switch $::env(FAULT) {
  unplaced {
    [$block findInst spare_${group}_nand2] setPlacementStatus NONE
  }
  open_input {
    set inst [$block findInst spare_${group}_nor2]
    set pin [$inst findITerm B]
    $inst setDoNotTouch 0
    [$pin getNet] setDoNotTouch 0
    $pin disconnect
    $inst setDoNotTouch 1
  }
  group_removed {
    foreach inst [$block getInsts] {
      if {[string match spare_${group}_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
  }
  reconnect {
    lassign [split $::env(FAULT_PIN) /] inst_name pin_name
    set inst [$block findInst $inst_name]
    set pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$pin eq "NULL"} { error "no pin $::env(FAULT_PIN)" }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$pin getNet] ne "NULL"} {
      [$pin getNet] setDoNotTouch 0
      $pin disconnect
    }
    if {$::env(FAULT_NET) ne ""} {
      set net [$block findNet [string map {[ \\[ ] \\]} $::env(FAULT_NET)]]
      if {$net eq "NULL"} { error "no net $::env(FAULT_NET)" }
      $net setDoNotTouch 0
      $pin connect $net
    }
    $inst setDoNotTouch $kept
  }
  default { error "unknown fault $::env(FAULT)" }
}
write_db $::env(FAULT_DB)
