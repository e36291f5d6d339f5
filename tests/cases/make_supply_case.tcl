# ============================================================================
# make_supply_case.tcl : bad case of the supply check, one VDD pin cut
# ============================================================================
# Usage: TPE_ODB=placed.odb TPE_OUT=bad.odb openroad -no_init -exit tests/cases/make_supply_case.tcl

read_db $::env(TPE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL"} {
    $iterm disconnect
    puts "cut [$inst getName]/VDD"
    break
  }
}
write_db $::env(TPE_OUT)
