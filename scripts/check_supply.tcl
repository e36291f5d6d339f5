# ============================================================================
# check_supply.tcl : every supply pin on its net, each grid in one piece
# ============================================================================
# Usage: TPE_ODB=placed.odb openroad -no_init -exit scripts/check_supply.tcl

read_db $::env(TPE_ODB)
set block [ord::get_db_block]

# Supply pins of every instance
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# Grid connectivity
set grid_errors 0
foreach name {VDD VSS} {
  if {[$block findNet $name] eq "NULL"} {
    puts "  no net $name"
    incr grid_errors
    continue
  }
  if {[catch {check_power_grid -net $name} message]} {
    puts "  check_power_grid $name: $message"
    incr grid_errors
  }
}

if {$open_pins || $grid_errors} {
  puts "FAIL supply: $open_pins unconnected supply pins, $grid_errors grid errors"
  exit 1
}
puts "PASS supply: every supply pin on its net, VDD and VSS grids connected"
