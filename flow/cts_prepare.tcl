# ============================================================================
# cts_prepare.tcl : SRAM clock pins off the tree before its synthesis
# ============================================================================

set block [ord::get_db_block]

# The tree builder would put the SRAMs on a macro tree of their own. Their clock
# pins are hung one level above the register leaves once the tree is built.
# The clock port is kept, since the nets between port and pin can change.
set ::tpe_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { set net "NULL"; break }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} { error "[$inst getName] is not clocked from a port through buffers" }
  lappend ::tpe_sram_clocks [list [$inst getName] [[lindex [$net getBTerms] 0] getName]]
  $clock_pin disconnect
}
puts "tpe clock tree: [llength $::tpe_sram_clocks] SRAM clock pins taken off"

# Clock wires are estimated on M5 rather than the platform's average layer.
set_wire_rc -clock -layer M5

# Leaf clusters of at most 20 flops within 30 um. With the builder's own
# choice (30 flops within 50 um) the H-tree of the ungated registers stopped
# one level higher, and leaves over the west edge hung 70 to 110 um from
# their tree buffer (run record "Clock tree clusters"). Smaller clusters (at
# most 10 flops, or within 20 um) made the spread worse. Set here, since the
# flow reads them after this script and only the tree stage uses them.
set ::env(CTS_CLUSTER_SIZE)     20
set ::env(CTS_CLUSTER_DIAMETER) 30
