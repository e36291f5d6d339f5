# ============================================================================
# check_handoff_sta.tcl : Liberty view or netlist timing in OpenSTA
# ============================================================================
# Usage, Liberty: TPE_LIB=tpe_slow.lib TPE_PINS=pins.txt sta -no_init -exit scripts/check_handoff_sta.tcl
# Usage, timing:  TPE_CORNER=SS TPE_LIBS="..." TPE_NETLIST=tpe.v TPE_SPEF=tpe_slow.spef
#                 TPE_SDC=tpe.sdc sta -no_init -exit scripts/check_handoff_sta.tcl

proc fail {reason} {
  puts "FAIL $reason"
  exit 1
}

# ----------------------------------------------------------------------------
# Liberty view against the LEF pins
# ----------------------------------------------------------------------------

if {[info exists ::env(TPE_LIB)]} {
  set lib_file $::env(TPE_LIB)
  read_liberty $lib_file

  set cell [get_lib_cells -quiet */tpe]
  if {[llength $cell] != 1} { fail "liberty: no cell tpe in [file tail $lib_file]" }

  set lib_pins {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus]} { lappend lib_pins [get_name $port] }
  }

  set signal_pins {}
  set supply_pins {}
  set pins_file [open $::env(TPE_PINS)]
  foreach {name use} [read $pins_file] {
    if {$use eq "POWER" || $use eq "GROUND"} {
      lappend supply_pins $name
    } else {
      lappend signal_pins $name
    }
  }
  close $pins_file

  # write_timing_model lists VDD and VSS as plain inputs, so the LEF's supply
  # pins may appear in the Liberty but are not required there.
  set missing {}
  foreach name $signal_pins {
    if {[lsearch -exact $lib_pins $name] < 0} { lappend missing $name }
  }
  set extra {}
  foreach name $lib_pins {
    if {[lsearch -exact $signal_pins $name] < 0 && [lsearch -exact $supply_pins $name] < 0} {
      lappend extra $name
    }
  }
  if {[llength $missing] > 0} {
    fail "liberty: [llength $missing] LEF signal pins not in [file tail $lib_file] ([join [lrange $missing 0 4] {, }])"
  }
  if {[llength $extra] > 0} {
    fail "liberty: [llength $extra] pins of [file tail $lib_file] not in the LEF ([join [lrange $extra 0 4] {, }])"
  }

  set arcs [llength [$cell timing_arc_sets]]
  if {$arcs == 0} { fail "liberty: cell tpe in [file tail $lib_file] has no timing arcs" }

  puts "LOAD liberty [file tail $lib_file]: cell tpe, [llength $lib_pins] pins, [llength $signal_pins] match the LEF signal pins, $arcs arc sets"
  puts "DONE liberty"
  exit 0
}

# ----------------------------------------------------------------------------
# Cell libraries of the corner
# ----------------------------------------------------------------------------

set corner $::env(TPE_CORNER)

# The kit's SIMPLE libraries carry timing groups on output ports (message
# 1212), as in the flow's own sessions. Only the kit's files are read under
# this suppression.
suppress_msg 1212
foreach lib_file $::env(TPE_LIBS) { read_liberty $lib_file }
unsuppress_msg 1212

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(TPE_NETLIST)
link_design tpe

read_spef $::env(TPE_SPEF)

# The tree's dummy loads (clkload*) leave their outputs open, so the SPEF has
# no net for them. Open outputs are counted and named by pattern. Any
# unannotated driver on a net fails.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set open_drivers 0
set open_patterns {}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq ""} { continue }
  if {[string match "Found *" $name]} {
    puts "LOAD spef $corner: $name"
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
    incr open_drivers
    dict incr open_patterns [regsub -all {[0-9]+} $name *]
  } else {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  fail "timing $corner: [llength $unannotated] drivers on nets without parasitics ([join [lrange $unannotated 0 4] {, }])"
}
if {$open_drivers > 0} {
  puts "LOAD spef $corner: $open_drivers of them are open outputs without a net ([join [dict keys $open_patterns] {, }])"
}

# ----------------------------------------------------------------------------
# Constraints and worst slack
# ----------------------------------------------------------------------------

read_sdc $::env(TPE_SDC)

set instances [llength [get_cells -hierarchical *]]
set nets      [llength [get_nets -hierarchical *]]
puts "LOAD netlist $corner: $instances instances, $nets nets, [llength [all_clocks]] clocks"

puts "SLACK $corner setup [format %.3f [worst_slack -max]]"
puts "SLACK $corner hold [format %.3f [worst_slack -min]]"
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts "DONE timing $corner"
