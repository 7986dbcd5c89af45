# Bad copies of a routed level for the spare check: a spare unplaced, an input left open, a group removed

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set group $::env(FAULT_GROUP)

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
  default { error "unknown fault $::env(FAULT)" }
}
write_db $::env(FAULT_DB)
