# ============================================================================
# scan_replace.tcl : every plain flop becomes its SDFH or SDFL twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en has no net" }

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# The scan flops have QN only. A DFFHQx4 (Q) gets an inverter on its output
# so that the logic keeps its function.
set replaced 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])(QN?)x(\d)_ASAP7_75t_(\w+)$} $master_name -> edge output drive vt]} {
    if {[regexp {^(DFF|DH|DL|ASYNC)} $master_name]} { error "[$inst getName] ($master_name) has no scan twin" }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x[expr {min($drive, 4)}]_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no scan flop for $master_name" }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$pin eq "Q"} {
      set output_net [odb::dbNet_create $block "${name}_qn"]
      [$scan_flop findITerm QN] connect $output_net
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] "${name}_q_inverter"]
      [$inverter findITerm A] connect $output_net
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

puts "tpe scan: $replaced flops replaced by scan flops, $inverted with an output inverter"
