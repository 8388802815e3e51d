# Every clock gate must be an sdlclkp whose SCE is on scan_en
#
#   VDEC_ODB=build/flow/results/sky130hd/vdec/base/3_place.odb openroad -exit scripts/check_clock_gates.tcl

read_db $::env(VDEC_ODB)
set block [ord::get_db_block]

# The net as the port drives it, through buffers only
proc port_behind {net} {
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {__(clk)?buf_\d+$} [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

set gates 0
set faults {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sky130_fd_sc_hd__dlclkp_* $master] } {
    lappend faults "[$inst getName]: $master has no test enable"
    continue
  }
  if { ![string match sky130_fd_sc_hd__sdlclkp_* $master] } {
    continue
  }
  incr gates
  set net [[$inst findITerm SCE] getNet]
  if { $net eq "NULL" } {
    lappend faults "[$inst getName]: SCE is not connected"
  } elseif { [port_behind $net] ne "scan_en" } {
    lappend faults "[$inst getName]: SCE is on [$net getName], not on scan_en"
  }
}

foreach fault $faults {
  puts "clock gates: $fault"
}
if { $gates == 0 } {
  error "clock gates: the design has no sdlclkp at all"
}
if { [llength $faults] > 0 } {
  error "clock gates: [llength $faults] of $gates gates fail"
}
puts "clock gates: all $gates sdlclkp gates have SCE on scan_en, and no gate lacks a test enable"
