# Floorplan, placement and scan targets of vdec, held against the flow's databases and settings
#
#   VDEC_FLOORPLAN_ODB=.../2_floorplan.odb VDEC_PLACED_ODB=.../3_place.odb \
#   VDEC_CONFIG=flow/config.mk openroad -exit scripts/check_floorplan.tcl

source [file join [file dirname [info script]] .. flow scripts design_names.tcl]

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "check_floorplan: FAIL $text"
}
set seen 0
proc pass {text} {
  global faults seen
  if { [llength $faults] == $seen } {
    puts "check_floorplan: ok   $text"
  }
  set seen [llength $faults]
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc buffer_macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" } {
      lappend found $inst
    }
  }
  return $found
}

# Flow settings
# The routing layers and the outline come from the design configuration.
set config [read [open $::env(VDEC_CONFIG)]]
foreach {key pattern} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met5} {
  if { [regexp "export $key\\s*=\\s*(\\S+)" $config -> value] && $value ne $pattern } {
    fault "$key is $value in the configuration, not $pattern"
  }
}
set platform [read [open $::env(FLOW_HOME)/platforms/sky130hd/config.mk]]
regexp {MIN_ROUTING_LAYER \?= (\S+)} $platform -> min_layer
regexp {MAX_ROUTING_LAYER \?= (\S+)} $platform -> max_layer
if { ![regexp {export MIN_ROUTING_LAYER} $config] && $min_layer ne "met1" } {
  fault "the platform's lowest routing layer is $min_layer"
}
if { ![regexp {export MAX_ROUTING_LAYER} $config] && $max_layer ne "met5" } {
  fault "the platform's highest routing layer is $max_layer"
}
pass "routing layers met1 to met5"

# Floorplan database, in a database object of its own
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(VDEC_FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]
set die [$block getDieArea]

# Outline and utilization
set ratio [expr {double([$core dx]) / [$core dy]}]
if { $ratio < 1.4 || $ratio > 1.6 } {
  fault [format "core aspect ratio %.2f, not about 1.5" $ratio]
}
pass [format "core aspect ratio %.2f" $ratio]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if { abs($utilization - 45.0) > 1.0 } {
  fault [format "utilization %.2f%% at the floorplan, not 45%% +- 1" $utilization]
}
pass [format "utilization %.2f%% at the floorplan" $utilization]

# Macro rows and orientation
set buffers [buffer_macros $block]
set bottoms [lsort -integer -unique [lmap inst $buffers {[$inst getBBox] yMin}]]
if { [llength $buffers] != 8 || [llength $bottoms] != 2 } {
  fault "the eight buffer macros do not stand in two rows"
  set bottoms {0 0}
} else {
  foreach inst $buffers {
    set row [expr {[[$inst getBBox] yMin] == [lindex $bottoms 1] ? "top" : "bottom"}]
    set want [expr {$row eq "top" ? "MX" : "R0"}]
    regexp {(\d+)\D*/u_buffer_[ab]/u_macro$} [$inst getName] -> engine
    set side [expr {$engine < 2 ? "top" : "bottom"}]
    if { [$inst getOrient] ne $want } {
      fault "[$inst getName] is [$inst getOrient] in the $row row, not $want"
    }
    if { $row ne $side } {
      fault "[$inst getName] of engine $engine stands in the $row row"
    }
  }
}
pass "buffer macros: top row MX (engines 0 and 1), bottom row R0 (engines 2 and 3)"

# Channels: 60 um at least between macros, the centre channel about 150 um
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if { $other eq $inst } {
      continue
    }
    set near [$other getBBox]
    set gap [um [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax], [$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]]
    if { $gap < 60.0 } {
      fault [format "%s and %s are %.1f um apart" [$inst getName] [$other getName] $gap]
    }
  }
}
if { [llength $bottoms] == 2 && [lindex $bottoms 0] != [lindex $bottoms 1] } {
  foreach row $bottoms {
    set xs [lsort -integer [lmap inst $buffers {expr {[[$inst getBBox] yMin] == $row ? [[$inst getBBox] xMin] : [continue]}}]]
    if { [llength $xs] != 4 } {
      fault "[llength $xs] buffer macros in the row at [um $row] um, not four"
      continue
    }
    set width [[lindex $buffers 0] getBBox]
    set centre [um [expr {[lindex $xs 2] - [lindex $xs 1] - [$width getDX]}]]
    if { $centre < 140.0 || $centre > 200.0 } {
      fault [format "centre channel %.1f um wide" $centre]
    }
  }
}
pass "macro channels"

# Transpose in the spine, clear of the centre channels' line
foreach inst $macros {
  if { [[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8" } {
    continue
  }
  set box [$inst getBBox]
  set xs [lsort -integer [lmap other $buffers {expr {[[$other getBBox] yMin] == [lindex $bottoms 0] ? [[$other getBBox] xMin] : [continue]}}]]
  if { [llength $xs] != 4 } {
    fault "the bottom row does not hold four buffer macros, so the spine is not defined"
    continue
  }
  set channel_west [expr {[lindex $xs 1] + [[[lindex $buffers 0] getBBox] getDX]}]
  set channel_east [lindex $xs 2]
  if { [$box xMax] > $channel_west && [$box xMin] < $channel_east } {
    fault "the transpose macro lies in line with the centre channels"
  } elseif { [$box yMin] < [lindex $bottoms 0] || [$box yMax] > [lindex $bottoms 1] } {
    fault "the transpose macro is not in the spine"
  }
  pass "transpose macro in the spine, off the centre channels"
}

# Keep-outs: no row within 5 um of a macro, and no row beside one under 14 um
foreach inst $macros {
  set box [$inst getBBox]
  set margin 4999
  foreach row [$block getRows] {
    set r [$row getBBox]
    if { [$r xMin] < [$box xMax] + $margin && [$r xMax] > [$box xMin] - $margin && [$r yMin] < [$box yMax] + $margin && [$r yMax] > [$box yMin] - $margin } {
      fault "row [$row getName] lies within the keep-out of [$inst getName]"
      break
    }
  }
}
foreach row [$block getRows] {
  if { [um [[$row getBBox] dx]] < 14.0 } {
    fault "row [$row getName] is [um [[$row getBBox] dx]] um long"
  }
}
pass "macro keep-outs"

# Power grid: met1 rails, met4 vertical and met5 horizontal straps on both nets
foreach net {VDD VSS} {
  set layers {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || max([$box getDX], [$box getDY]) < 10000 } {
        continue
      }
      set direction [expr {[$box getDX] > [$box getDY] ? "horizontal" : "vertical"}]
      dict incr layers "[[$box getTechLayer] getName] $direction"
    }
  }
  foreach want {{met1 horizontal} {met4 vertical} {met5 horizontal}} {
    if { ![dict exists $layers $want] } {
      fault "$net has no [lindex $want 1] [lindex $want 0] straps"
    }
  }
  foreach have [dict keys $layers] {
    if { [lindex $have 0] ni {met1 met4 met5} } {
      fault "$net has straps on [lindex $have 0]"
    }
  }
}
pass "power grid layers"

# Placed database
read_db $::env(VDEC_PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Pin bands
# The floorplan's partial blockages (50%) beside both long edges of each
# macro shape global placement only, since they go before detailed
# placement. On the placed database, hard blockages over the bands' free
# sites hold the bands until the ECO stage removes them ahead of the fillers.
source [file join [file dirname [info script]] pin_band_density.tcl]
set floorplan_block [[$floorplan_db getChip] getBlock]
set partial {}
foreach blockage [$floorplan_block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$blockage getMaxDensity] == $vdec_bands::limit } {
    lappend partial [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach band [vdec_bands::bands $floorplan_block] {
  if { [lrange $band 1 4] ni $partial } {
    fault "no partial blockage of [format %.0f $vdec_bands::limit]% in the band at [lindex $band 0] on the floorplan"
  }
}
pass "partial blockages in the pin bands at the floorplan, for global placement"
set listed [odb::dbStringProperty_find $block $vdec_bands::property]
set guards [llength [vdec_bands::guard_boxes $block]]
if { $listed eq "NULL" || $guards == 0 } {
  fault "no pin band guard blockages on the placed database"
} elseif { $guards != [llength [$listed getValue]] } {
  fault "$guards of the [llength [$listed getValue]] pin band guard blockages on the placed database"
}
if { [vdec_bands::report $block ""] ne "PASS" } {
  fault "pin band density over [format %.0f $vdec_bands::limit]%, or not measured"
}
pass "$guards pin band guard blockages on the placed database, band density at most [format %.0f $vdec_bands::limit]%"

# Pin sides
set sides {
  {^s_axis_} top
  {^pix_} bottom
  {^(reg_|scan_|clk$|rst_n$|test_mode$)} left
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  if { [$box xMin] <= [$die xMin] } {
    set side left
  } elseif { [$box xMax] >= [$die xMax] } {
    set side right
  } elseif { [$box yMax] >= [$die yMax] } {
    set side top
  } elseif { [$box yMin] <= [$die yMin] } {
    set side bottom
  } else {
    set side inside
  }
  set want ""
  foreach {pattern edge} $sides {
    if { [regexp $pattern $name] } {
      set want $edge
      break
    }
  }
  if { $want eq "" } {
    fault "port $name belongs to no interface"
  } elseif { $side ne $want } {
    fault "port $name is on the $side edge, not $want"
  }
  if { $want in {top bottom} } {
    set middle [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
    if { abs($middle) > 400 } {
      fault [format "port %s is %.0f um from the centre of its edge" $name $middle]
    }
  }
}
pass "pin sides"

# Scan chains
# Follow each chain from scan_in through SCD and Q, across buffers, to scan_out.
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

# Port behind a net, through buffers only
proc port_behind {net} {
  while { [llength [$net getBTerms]] == 0 } {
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
  return [[lindex [$net getBTerms] 0] getName]
}

proc clock_port {net} {
  while { [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set pin [expr {[string match *sdlclkp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $pin] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if { [regexp {__se?df} [[$inst getMaster] getName]] } {
    dict set scan_flops [$inst getName] 0
  }
}
foreach inst [$block getInsts] {
  if { [regexp {__e?df[a-z]+_\d+$} [[$inst getMaster] getName]] } {
    fault "[$inst getName] is a flop without scan"
  }
}
set lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  while { 1 } {
    set next {}
    foreach load [loads_through_buffers $net] {
      if { [string match *dbBTerm* $load] } {
        if { [$load getName] eq "scan_out\[$chain\]" } {
          set next end
        }
      } elseif { [[$load getMTerm] getName] eq "SCD" } {
        lappend next [$load getInst]
      }
    }
    if { $next eq "end" } {
      break
    }
    if { [llength $next] != 1 } {
      fault "chain $chain forks or breaks after $length flops"
      break
    }
    set inst [lindex $next 0]
    if { [dict get $scan_flops [$inst getName]] } {
      fault "chain $chain passes [$inst getName] a second time"
      break
    }
    dict set scan_flops [$inst getName] 1
    dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
    set enable [[$inst findITerm SCE] getNet]
    if { $enable eq "NULL" || [port_behind $enable] ne "scan_en" } {
      fault "[$inst getName] shifts without scan_en on its SCE"
    }
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  set want [expr {$chain < 8 ? "clk" : "reg_clk"}]
  if { [dict keys $clocks] ne $want } {
    fault "chain $chain runs on [dict keys $clocks], not $want alone"
  }
  if { $last ne "" && [regexp [::vdec_names::first_stage_pattern] [$last getName]] } {
    fault "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  puts "check_floorplan: chain $chain on $want, $length flops"
}
set core_lengths [lrange $lengths 0 7]
if { [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1 } {
  fault "core chains are not balanced: $core_lengths"
}
set missed [llength [lmap {name seen} $scan_flops {expr {$seen ? [continue] : $name}}]]
if { $missed > 0 } {
  fault "$missed scan flops are on no chain"
}
pass "scan chains: 8 on clk and 1 on reg_clk"

if { [llength $faults] > 0 } {
  error "check_floorplan: [llength $faults] faults"
}
puts "check_floorplan: all targets met"
