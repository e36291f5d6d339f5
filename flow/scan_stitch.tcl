# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]

set core_chains 15
set apb_chain   15

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Follows a clock net back through buffers, inverters and clock gates to its
# port, so that flops behind a tpe_clock_gate fall in the core domain.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set flops(core_clk) {}
set flops(apb_clk)  {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {core_clk apb_clk}} { error "[$inst getName] is clocked from '$port'" }
  lappend flops($port) $inst
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# A first stage is stitched straight into its own second stage, so its scan
# path is its functional one and no chain ends on it.
# The second stage is the one flop that the first stage reaches through at
# most three gates (its reset gating, say). Yosys names it after its output.
proc second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D" && $inst ni $found} { lappend found $inst }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    if {[llength $found]} break
    set nets $next
  }
  if {[llength $found] != 1} { error "[$first getName] reaches [llength $found] flops, not one second stage" }
  return [lindex $found 0]
}

proc scan_units {insts} {
  set seconds {}
  set units {}
  foreach inst $insts {
    if {[string match *sync_stage1* [$inst getName]]} {
      set second [second_stage $inst]
      lappend units [list $inst $second]
      lappend seconds [$second getName]
    }
  }
  foreach inst $insts {
    set name [$inst getName]
    if {![string match *sync_stage1* $name] && [lsearch -exact $seconds $name] < 0} {
      lappend units [list $inst]
    }
  }
  return $units
}

proc unit_x {unit} { lindex [[lindex $unit 0] getLocation] 0 }
proc unit_y {unit} { lindex [[lindex $unit 0] getLocation] 1 }

# Down the west half of a strip and up the east half, so that each chain
# starts and ends near the north edge where its ports are.
proc order_strip {units} {
  set units [lsort -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} $units]
  set half [expr {[llength $units] / 2}]
  set west [lrange $units 0 [expr {$half - 1}]]
  set east [lrange $units $half end]
  set down [lsort -command {apply {{a b} {expr {[unit_y $b] - [unit_y $a]}}}} $west]
  set up   [lsort -command {apply {{a b} {expr {[unit_y $a] - [unit_y $b]}}}} $east]
  return [concat $down $up]
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# A chain's last flop drives its scan_out port in functional mode too, so it
# may not sample the other clock domain: no first synchronizer stage, and no
# flop with a flop of the other clock within four gates ahead of its D pin
# (the APB read data register loads counters from core_clk, for example).
proc data_clocks {flop} {
  set clocks {}
  set nets [list [[$flop findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [lsearch -exact $seen [$net getName]] >= 0} continue
      lappend seen [$net getName]
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
      }
      if {[llength $drivers] != 1} continue
      set inst [lindex $drivers 0]
      if {[regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
        lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
      }
    }
    set nets $next
  }
  return [lsort -unique $clocks]
}

proc safe_end {unit clock} {
  set flop [lindex $unit end]
  if {[string match *sync_stage1* [$flop getName]]} { return 0 }
  foreach source [data_clocks $flop] {
    if {$source ne $clock} { return 0 }
  }
  return 1
}

# Moves the nearest safe unit from the end of the order to the last place.
proc end_safely {units clock} {
  for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
    set unit [lindex $units $index]
    if {[safe_end $unit $clock]} {
      return [concat [lreplace $units $index $index] [list $unit]]
    }
  }
  error "no flop on $clock can end a chain"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc stitch {chain units} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  foreach unit $units {
    foreach flop $unit {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
      incr length
    }
  }

  # scan_out was tied low in the RTL, so the port leaves its tie net.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } else { lappend ties [$iterm getInst] }
    }
    if {$loads == 0} {
      foreach tie $ties { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $tie_net
    }
  }
  return $length
}

# Core flops go to strips of equal count, west to east, one chain each.
set core_units [lsort -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} [scan_units $flops(core_clk)]]
set per_chain  [expr {double([llength $core_units]) / $core_chains}]
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {int(round($chain * $per_chain))}]
  set last  [expr {int(round(($chain + 1) * $per_chain)) - 1}]
  lappend lengths [stitch $chain [end_safely [order_strip [lrange $core_units $first $last]] core_clk]]
}
lappend lengths [stitch $apb_chain [end_safely [order_strip [scan_units $flops(apb_clk)]] apb_clk]]

puts "tpe scan: chain lengths $lengths"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The flow buffered the ports before the chains existed, so the scan ports get
# their buffers here, placed at the pin and legalized later. Their names carry
# no brackets, since a bracketed instance name written to SPEF matches nothing
# when it is read back, and the net would be timed as an ideal wire.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
for {set chain 0} {$chain < 16} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $port]
    set outer [$bterm getNet]
    set plain [string map {[ _ ] ""} $port]
    set inner [odb::dbNet_create $block "${plain}_buffered"]
    set buffer [odb::dbInst_create $block $buffer_master "${plain}_buffer"]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$outer getITerms] { $iterm connect $inner }
      [$buffer findITerm A] connect $outer
      [$buffer findITerm Y] connect $inner
    } else {
      $bterm connect $inner
      [$buffer findITerm A] connect $outer
      [$buffer findITerm Y] connect $inner
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
