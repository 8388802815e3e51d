# Revision B spliced into a copy of the base database
#
#   VDEC_ECO_BASE_ODB, VDEC_ECO_DATA (from eco/plan.py), VDEC_ECO_VIEWS,
#   VDEC_ECO_ODB (out), VDEC_ECO_REPORT (text) and, for a routed base,
#   VDEC_ECO_DRC (router report) in the environment
#
# On a routed base the fillers go first, the nets whose pins change are
# routed again inside the router's incremental mode, antennas are repaired,
# the loops' slack is read on the extracted wires and the rows are filled
# again. On a placed base the script stops after legalization.

namespace eval vdec_eco {
  variable library sky130_fd_sc_hd__
  variable added {}
  variable repair_index 0
  variable spares_used {}
  variable report {}
  variable placed 0

  proc note {text} {
    variable report
    lappend report $text
    puts "ECO: $text"
  }

  proc stop {text} {
    puts "ECO: ERROR $text"
    error "ECO: $text"
  }

  proc block {} {
    return [ord::get_db_block]
  }

  proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return $iterm
      }
    }
    return ""
  }

  # Net at the head of a chain of buffers
  proc root {net} {
    while { 1 } {
      set iterm [driver $net]
      if { $iterm eq "" || ![is_buffer [$iterm getInst]] } {
        return $net
      }
      set net [[[$iterm getInst] findITerm A] getNet]
    }
  }

  # Input pins behind a net's buffers
  proc leaves {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] && [[$iterm getMTerm] getName] eq "A" } {
        set out [[$inst findITerm X] getNet]
        if { $out ne "NULL" } {
          lappend found {*}[leaves $out]
        }
        continue
      }
      lappend found $iterm
    }
    return $found
  }

  # Pins to move off a net: where a buffer serves only pins that move, its
  # input moves and the buffer stays with them
  proc split_loads {net prefix inside} {
    set found {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] && [[$iterm getMTerm] getName] eq "A" } {
        set out [[$inst findITerm X] getNet]
        if { $out eq "NULL" } {
          continue
        }
        set all [leaves $out]
        set chosen [lmap leaf $all {expr {[in_scope $leaf $prefix] == $inside ? $leaf : [continue]}}]
        if { [llength $chosen] == [llength $all] && [llength $all] > 0 } {
          lappend found $iterm
        } elseif { [llength $chosen] > 0 } {
          lappend found {*}[split_loads $out $prefix $inside]
        }
        continue
      }
      if { [in_scope $iterm $prefix] == $inside } {
        lappend found $iterm
      }
    }
    return $found
  }

  proc without_diodes {iterms} {
    return [lmap iterm $iterms {expr {[string match *__diode_* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
  }

  proc in_scope {iterm prefix} {
    return [string equal -length [string length $prefix] $prefix [[$iterm getInst] getName]]
  }

  # A base signal: its own net where the name survives, otherwise the net of
  # the pins that the base netlist connects to it. Both must agree.
  proc resolve {key} {
    variable anchors
    variable resolved
    if { [info exists resolved($key)] } {
      return $resolved($key)
    }
    set block [block]
    set by_name ""
    set net [$block findNet $key]
    if { $net ne "NULL" } {
      set by_name [root $net]
    }
    if { ![info exists anchors($key)] } {
      stop "no anchor pins for $key"
    }
    set by_driver ""
    set by_loads {}
    foreach anchor $anchors($key) {
      lassign $anchor name pin direction
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        continue
      }
      set iterm [$inst findITerm $pin]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        continue
      }
      set found [root [$iterm getNet]]
      if { $direction eq "out" } {
        set by_driver $found
      } else {
        lappend by_loads $found
      }
    }
    set by_loads [lsort -unique $by_loads]
    if { $by_driver ne "" } {
      set by_anchor $by_driver
    } elseif { [llength $by_loads] == 1 } {
      set by_anchor [lindex $by_loads 0]
    } elseif { [llength $by_loads] > 1 } {
      stop "$key: its base pins now lie on [llength $by_loads] different nets"
    } else {
      set by_anchor ""
    }
    if { $by_name ne "" && $by_anchor ne "" && $by_name ne $by_anchor } {
      stop "$key: the net of that name ([$by_name getName]) is not the net of its base pins ([$by_anchor getName])"
    }
    if { $by_name ne "" } {
      set resolved($key) $by_name
      return $by_name
    }
    if { $by_anchor eq "" } {
      stop "$key: no net of that name and none of its base pins found"
    }
    note "$key found through its base pins on [$by_anchor getName]"
    set resolved($key) $by_anchor
    return $by_anchor
  }

  proc new_net {name} {
    set block [block]
    if { [$block findNet $name] ne "NULL" } {
      stop "net $name exists already"
    }
    return [odb::dbNet_create $block $name]
  }

  # New cell, or an unused spare of the same master from the given sites
  proc new_cell {master name sites} {
    variable library
    variable added
    variable spares_used
    variable spare_sites
    set block [block]
    if { ![info exists spare_sites] } {
      set spare_sites {}
      foreach inst [$block getInsts] {
        if { [regexp {^spare_(.*)_[^_]+$} [$inst getName] -> site] } {
          dict lappend spare_sites $site $inst
        }
      }
    }
    foreach site $sites {
      if { ![dict exists $spare_sites $site] } {
        continue
      }
      foreach inst [dict get $spare_sites $site] {
        if { [[$inst getMaster] getName] ne $master } {
          continue
        }
        if { [lsearch -exact $spares_used $inst] >= 0 } {
          continue
        }
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if { $output ne "" && [$output getNet] ne "NULL" } {
          continue
        }
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] && ![$iterm isSpecial] && [$iterm getNet] ne "NULL" } {
            # The tie net is dont_touch, and stays so for the other spares
            set tie [$iterm getNet]
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch 1
          }
        }
        lappend spares_used $inst
        return $inst
      }
    }
    set lib_master [[ord::get_db] findMaster $master]
    if { $lib_master eq "NULL" } {
      stop "no master $master"
    }
    if { [$block findInst $name] ne "NULL" } {
      stop "instance $name exists already"
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    lappend added $inst
    return $inst
  }

  proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      stop "[$inst getName] has no pin $pin"
    }
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }

  # Flops of a pattern, at least one
  proc flops {pattern what} {
    set found {}
    foreach inst [[block] getInsts] {
      if { [regexp $pattern [$inst getName]] && [regexp {__s?df} [[$inst getMaster] getName]] } {
        lappend found $inst
      }
    }
    if { [llength $found] == 0 } {
      stop "no $what flops ($pattern)"
    }
    return $found
  }

  # Clock gate at the head of a clock net, through clock buffers
  proc clock_gate {net} {
    while { 1 } {
      set iterm [driver $net]
      if { $iterm eq "" } {
        return ""
      }
      set inst [$iterm getInst]
      if { [string match *sdlclkp* [[$inst getMaster] getName]] } {
        return $inst
      }
      if { ![is_buffer $inst] } {
        return ""
      }
      set net [[$inst findITerm A] getNet]
    }
  }

  # Flops behind a clock gate, through clock buffers
  proc gated_flops {gate} {
    set found {}
    foreach iterm [leaves [[$gate findITerm GCLK] getNet]] {
      if { [regexp {__s?df} [[[$iterm getInst] getMaster] getName]] } {
        lappend found [$iterm getInst]
      }
    }
    return $found
  }

  # Scan: the new flop goes in front of a neighbour in that neighbour's chain
  proc stitch {flop neighbour} {
    set scd [$neighbour findITerm SCD]
    set previous [$scd getNet]
    if { $previous eq "NULL" } {
      stop "[$neighbour getName] is on no scan chain"
    }
    connect $flop SCD $previous
    connect $flop SCE [[$neighbour findITerm SCE] getNet]
    set q [$flop findITerm Q]
    if { [$q getNet] eq "NULL" } {
      stop "[$flop getName] has no output net to stitch"
    }
    connect $neighbour SCD [$q getNet]
    $flop setLocation {*}[$neighbour getLocation]
    $flop setPlacementStatus PLACED
  }

  # What a net's routing depends on: its pins' cells, masters and places
  proc signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }

  proc signal_nets {} {
    set found {}
    foreach net [[block] getNets] {
      if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
        lappend found $net
      }
    }
    return $found
  }

  # Wires of the nets whose routing depends on something that changed
  # since the given signatures were taken go, so that the router makes
  # them anew
  proc unroute {signatures} {
    set count 0
    foreach net [signal_nets] {
      set name [$net getName]
      if { [dict exists $signatures $name] && [dict get $signatures $name] eq [signature $net] } {
        continue
      }
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      incr count
    }
    return $count
  }

  proc routing_state {} {
    set state {}
    foreach net [signal_nets] {
      dict set state [$net getName] [signature $net]
    }
    return $state
  }

  proc cell_state {} {
    set state {}
    foreach inst [[block] getInsts] {
      dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
  }

  # Routed wires of the slow corner, extracted from a saved copy of the
  # database in a session of its own with the kit's maximum rules, as in
  # flow/scripts/eco.tcl. Stops on a SPEF name that the database lacks.
  proc extract {name} {
    variable extract_dir
    set odb $extract_dir/$name.odb
    set spef $extract_dir/$name.spef
    set log $extract_dir/$name.log
    write_db $odb
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    set script $::flow_root/scripts/extract.tcl
    set failed [catch {exec env VDEC_EXTRACT_ODB=$odb VDEC_EXTRACT_SPEF=$spef VDEC_EXTRACT_RULES=$rules RCX_RULES=$rules \
      openroad -no_splash -exit -threads [thread_count] $script >& $log} message]
    file delete $odb
    if { $failed || ![file exists $spef] || [file size $spef] == 0 } {
      error "extraction wrote no SPEF ($message); see $log"
    }
    set not_found [vdec_parasitics::read_checked $spef]
    if { [llength $not_found] > 0 } {
      error "[llength $not_found] names of $spef not found, first: [lindex $not_found 0]"
    }
    set unannotated [vdec_parasitics::unannotated]
    if { [llength $unannotated] > 0 } {
      error "[llength $unannotated] drivers with loads have no parasitics in $spef, first: [lrange $unannotated 0 4]"
    }
    file delete $spef
  }

  # Each engine's loop, from the loop, phase, dc_count and held level rule
  # registers to the loop registers (as eco/timing.tcl): engine to a list
  # of start cells and end cells
  proc loop_registers {} {
    set starts {}
    set ends {}
    set engines [lsearch -all -inline -regexp -not [lsort -dictionary [vdec_names::engines]] {^(clkbuf|delaybuf|clkload|clock_delay)_}]
    foreach cell [get_cells *] {
      set name [[sta::sta_to_db_inst $cell] getName]
      foreach engine $engines {
        if { [regexp [vdec_names::loop_pattern $engine] $name] } {
          dict lappend ends $engine $cell
          dict lappend starts $engine $cell
        } elseif { [regexp "^[vdec_names::quote $engine]/(phase|dc_count|level_rule_held)\[^/\]*\$" $name] } {
          dict lappend starts $engine $cell
        }
      }
    }
    set loops {}
    foreach engine $engines {
      if { [dict exists $ends $engine] } {
        dict set loops $engine [list [dict get $starts $engine] [dict get $ends $engine]]
      } else {
        dict set loops $engine {}
      }
    }
    return $loops
  }

  proc loop_slacks {} {
    set loops [loop_registers]
    set slacks {}
    dict for {engine loop} $loops {
      if { $loop eq "" } {
        return "not reported, no loop registers in $engine"
      }
      lassign $loop starts ends
      set path [lindex [find_timing_paths -from $starts -to $ends -path_delay max] 0]
      if { $path eq "" } {
        return "not reported, no timed path through the loop of $engine"
      }
      lappend slacks [format "%s %.3f" [regsub -all {\\} $engine {}] [get_property $path slack]]
    }
    return [join $slacks ", "]
  }

  proc centre {iterms} {
    set x 0
    set y 0
    set count 0
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if { [$inst getPlacementStatus] eq "NONE" } {
        continue
      }
      set box [$inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if { $count == 0 } {
      return ""
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
  }

  # Module instance of a hierarchical path, made with a module of its own
  # where the database has none
  proc module_instance {path} {
    set block [block]
    set modinst [$block findModInst $path]
    if { $modinst ne "NULL" } {
      return $modinst
    }
    set slash [string last / $path]
    if { $slash < 0 } {
      set parent [$block getTopModule]
    } else {
      set parent [[module_instance [string range $path 0 $slash-1]] getMaster]
    }
    set name vdec_eco_[string trim [regsub -all {[^A-Za-z0-9]+} $path _] _]
    set module [odb::dbModule_create $block $name]
    if { $module eq "NULL" } {
      stop "module $name exists already"
    }
    set modinst [odb::dbModInst_create $parent $module [string range $path $slash+1 end]]
    if { $modinst eq "NULL" } {
      stop "no module instance for $path in [$parent getName]"
    }
    note "module $name made for $path"
    return $modinst
  }

  # The timer finds a cell by the module instances of its path, and the
  # SPEF's names of cells and nets under a path that the database lacks
  # were not found (STA-1648, STA-1650). New cells under such a path move
  # into a module instance made for it and keep their names.
  proc place_in_modules {} {
    variable before
    variable placed
    set block [block]
    set top [$block getTopModule]
    set missing {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set slash [string last / $name]
      if { $slash < 0 || [info exists before($name)] || [$inst getModule] ne $top } {
        continue
      }
      set prefix [string range $name 0 $slash-1]
      if { ![dict exists $missing $prefix] } {
        dict set missing $prefix [expr {[$block findModInst $prefix] eq "NULL"}]
      }
      if { [dict get $missing $prefix] } {
        [[module_instance $prefix] getMaster] addInst $inst
        incr placed
      }
    }
  }

  # Copy of a netlist from eco/plan.py. Ports map to nets through the
  # ports array, other nets are made anew under the prefix. The one flop
  # that a netlist may hold becomes a scan flop of the given name.
  proc copy_cells {cells prefix ports_name sites flop_name} {
    variable library
    upvar $ports_name ports
    set nets {}
    set insts {}
    set index 0
    foreach cell $cells {
      lassign $cell master pins
      if { [regexp {__dfrtp_\d+$} $master] } {
        if { $flop_name eq "" } {
          stop "$prefix: a second flop in the copied netlist"
        }
        set inst [new_cell ${library}sdfrtp_1 $flop_name {}]
        set flop_name ""
      } elseif { [regexp {__df} $master] } {
        stop "$prefix: flop $master has no scan twin here"
      } else {
        set inst [new_cell $master ${prefix}eco_[incr index] $sites]
      }
      foreach pair $pins {
        lassign $pair pin ref
        lassign [split $ref :] kind name
        if { $kind eq "port" } {
          if { ![info exists ports($name)] } {
            stop "$prefix: no net for port $name"
          }
          set net $ports($name)
        } else {
          if { ![dict exists $nets $name] } {
            dict set nets $name [new_net ${prefix}eco_net_$name]
          }
          set net [dict get $nets $name]
        }
        connect $inst $pin $net
      }
      lappend insts $inst
    }
    return $insts
  }
}

source [file join [file dirname [file normalize [info script]]] .. flow scripts design_names.tcl]

# Name of a base signal in the database
proc key {scope signal} {
  return $scope/[string map {[ \\[ ] \\]} $signal]
}

# Base database and splice data
set block_start [clock seconds]
read_db $::env(VDEC_ECO_BASE_ODB)
source $::env(VDEC_ECO_DATA)
set block [ord::get_db_block]

# Splice points
# Every base signal is found before the database changes, so that a base
# whose names or pins do not fit stops here.
set loop_inputs {phase_dc codeword_dc dc_first codeword_first dc_limited\[3\] codeword_dc_limited_high}
set loop_outputs {}
foreach {count name} {7 pointer_next 3 length 4 limited_next} {
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend loop_outputs $name\[$bit\]
  }
}
lappend loop_outputs offset\[2\] offset\[3\]
set loop_other {length\[3\] length\[4\] offset\[0\] offset\[1\] offset\[4\] offset\[5\] offset\[6\] codeword_valid}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend loop_other window\[$bit\]
}
set engine_sources {phase_dc dc_first phase_level dc_limited[3]}
foreach {count name} {4 level_limited 7 bit_pointer} {
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend engine_sources $name\[$bit\]
  }
}
set regs_sources {access held_we held_wdata[0] read_data[0]}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend regs_sources held_addr\[$bit\]
}
foreach signal $regs_sources {
  vdec_eco::resolve [key u_regs $signal]
}
foreach engine $vdec_eco::engines {
  foreach signal [concat $loop_outputs $loop_other $engine_sources] {
    vdec_eco::resolve [key $engine $signal]
  }
}

set routed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  remove_fillers
  # The platform's layers and the flow's adjustments
  # (flow/scripts/pre_global_route.tcl), without its channel legalization,
  # which would move base cells
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set_routing_layers -clock met3-met5 -signal met1-met5
  set_global_routing_layer_adjustment met1 0.3
  set_global_routing_layer_adjustment met2 0.2
  set_global_routing_layer_adjustment met3-met5 0.1
  global_route -congestion_iterations 30 -allow_congestion
  global_route -start_incremental
  set routed_before [vdec_eco::routing_state]
  vdec_eco::note "routed base: fillers removed, global route made for the incremental round"
}

# Pin band guard
# The flow's ECO stage removes the guard blockages ahead of the fillers, so
# on a final base they are made again over the bands' free sites, now that
# the fillers are gone, and new cells stay out of the bands beside the
# macros' pin edges. A placed base still has them.
source [file join [file dirname [file normalize [info script]]] .. scripts pin_band_density.tcl]
if { [odb::dbStringProperty_find $block $vdec_bands::property] eq "NULL" } {
  vdec_eco::note "pin bands: [vdec_bands::guard $block] guard blockages over the bands' free sites"
}
set band_report [file join [file dirname $::env(VDEC_ECO_REPORT)] eco_pin_bands.txt]

# Base cells as they were, for the figures and the locking
array set vdec_eco::before [vdec_eco::cell_state]

# Register file: CONTROL with LEVEL_RULE
# The flop sits on the clock leaf and reset of qm_we, which is always
# clocked, and goes in front of it in its scan chain.
set neighbour [lindex [vdec_eco::flops {^u_regs/qm_we} "qm_we"] 0]
array set ports {}
set ports(clk) [[$neighbour findITerm CLK] getNet]
set ports(rst_n) [[$neighbour findITerm RESET_B] getNet]
foreach signal {access held_we held_wdata\[0\] read_data\[0\]} port {access held_we write_data read_select} {
  set ports($port) [vdec_eco::resolve [key u_regs $signal]]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set ports(held_addr\[$bit\]) [vdec_eco::resolve [key u_regs held_addr\[$bit\]]]
}
set read_loads [vdec_eco::leaves $ports(read_select)]
if { [llength $read_loads] == 0 } {
  vdec_eco::stop "read_data\[0\] drives no pin"
}
foreach iterm $read_loads {
  if { ![regexp {^u_regs/rdata_hold\\\[0\\\]} [[$iterm getInst] getName]] } {
    vdec_eco::stop "read_data\[0\] drives [[$iterm getInst] getName], not only rdata_hold\[0\]"
  }
}
set ports(level_rule) [vdec_eco::new_net u_regs/level_rule]
set ports(read_value) [vdec_eco::new_net u_regs/u_control/read_value]
set regs_cells [vdec_eco::copy_cells $vdec_eco::regs_cells u_regs/u_control/ ports regs {u_regs/u_control/level_rule$_DFFE_PN0P_}]
foreach iterm $read_loads {
  $iterm disconnect
  $iterm connect $ports(read_value)
}
set control_flop [[ord::get_db_block] findInst {u_regs/u_control/level_rule$_DFFE_PN0P_}]
set control_level_rule $ports(level_rule)
vdec_eco::stitch $control_flop $neighbour
vdec_eco::note "CONTROL: [llength $regs_cells] cells, flop on the clock leaf of [$neighbour getName], read-back into rdata_hold\[0\]"

# Engines: the level rule around each adaptation loop
# Every net is found and every load sorted before the first pin moves.
set engine_nets {}

foreach engine $vdec_eco::engines {
  set index [regexp -inline {\d+} $engine]
  set loop_prefix $engine/u_codeword/
  array unset ports
  array set ports {}

  # Loop's own outputs, driven inside the loop. Outputs that share a net
  # (offset bits 3 to 6 are one) have their loads told apart by the base
  # netlist's own pins of each.
  array unset sharing
  foreach signal [concat $loop_outputs $loop_other] {
    set net [vdec_eco::resolve [key $engine $signal]]
    set driver [vdec_eco::driver $net]
    if { $driver eq "" || ![string equal -length [string length $loop_prefix] $loop_prefix [[$driver getInst] getName]] } {
      vdec_eco::stop "$engine $signal is not driven inside the loop"
    }
    lappend sharing($net) $signal
    set ports(loop_$signal) $net
  }
  foreach signal {phase_dc dc_first phase_level dc_limited\[3\]} {
    set ports($signal) [vdec_eco::resolve [key $engine $signal]]
  }
  set ports(dc_limited_high) $ports(dc_limited\[3\])
  foreach {count name} {4 level_limited 7 bit_pointer} {
    for {set bit 0} {$bit < $count} {incr bit} {
      set ports($name\[$bit\]) [vdec_eco::resolve [key $engine $name\[$bit\]]]
    }
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    set ports(window\[$bit\]) $ports(loop_window\[$bit\])
  }
  foreach signal $loop_outputs {
    regexp {^(\w+)\[(\d+)\]$} $signal -> name bit
    set port [dict get {pointer_next loop_pointer length loop_length offset loop_offset limited_next loop_limited} $name]
    set ports($port\[$bit\]) $ports(loop_$signal)
  }

  # Loads that move: the loop's pins on its three codebook inputs, and the
  # engine's pins on the loop outputs that the rule corrects
  set moves {}
  foreach {signal port} $loop_inputs {
    set pins [vdec_eco::split_loads $ports($signal) $loop_prefix 1]
    if { [llength $pins] == 0 } {
      vdec_eco::stop "$engine $signal reaches no pin of the loop"
    }
    lappend moves $port $pins
  }
  # Antenna diodes stay on the base net, whose wire they guard; the base
  # netlist does not have them
  foreach signal $loop_outputs {
    set net $ports(loop_$signal)
    set pins [lmap iterm [vdec_eco::leaves $net] {expr {[string equal -length [string length $loop_prefix] $loop_prefix [[$iterm getInst] getName]] ? [continue] : $iterm}}]
    set pins [vdec_eco::without_diodes $pins]
    if { [llength $sharing($net)] > 1 } {
      set claims {}
      foreach other $sharing($net) {
        foreach name $vdec_eco::local([key $engine $other]) {
          dict lappend claims $name $other
        }
      }
      set own {}
      foreach iterm $pins {
        set name [[$iterm getInst] getName]
        if { ![dict exists $claims $name] } {
          vdec_eco::stop "$engine: [$net getName] carries $sharing($net), and its load $name is none of theirs in the base netlist"
        }
        if { [llength [dict get $claims $name]] > 1 } {
          vdec_eco::stop "$engine: load $name of [$net getName] reads more than one of $sharing($net)"
        }
        if { [lindex [dict get $claims $name] 0] eq $signal } {
          lappend own $iterm
        }
      }
      vdec_eco::note "$engine $signal shares [$net getName] with [lsearch -all -inline -not -exact $sharing($net) $signal], [llength $own] of [llength $pins] loads are its own"
      set pins $own
    } else {
      set pins [vdec_eco::without_diodes [vdec_eco::split_loads $net $loop_prefix 0]]
    }
    if { [llength $pins] == 0 } {
      vdec_eco::stop "$engine $signal reaches no pin outside the loop"
    }
    lappend moves $signal $pins
  }

  # Descriptor flops and their fine clock gate
  set descriptor [vdec_eco::flops "^[vdec_names::quote $engine]/comp_desc\\\\\\\[\\d+\\\\\\\]" "$engine descriptor"]
  set gate [vdec_eco::clock_gate [[[lindex $descriptor 0] findITerm CLK] getNet]]
  if { $gate eq "" } {
    vdec_eco::stop "$engine: the descriptor flops sit behind no clock gate, and the D-mux form is not written"
  }
  foreach inst [vdec_eco::gated_flops $gate] {
    if { [lsearch -exact $descriptor $inst] < 0 } {
      vdec_eco::stop "$engine: gate [$gate getName] also clocks [$inst getName], so its enable is not the descriptor's alone"
    }
  }

  # New nets, cells and the held bit
  foreach name [concat codeword_dc codeword_first codeword_dc_limited_high $loop_outputs] {
    set ports($name) [vdec_eco::new_net $engine/u_level_rule/[string map {[ _ ] _} $name]]
  }
  set ports(level_rule_held) [vdec_eco::new_net $engine/level_rule_held]
  set cells [vdec_eco::copy_cells $vdec_eco::engine_cells $engine/u_level_rule/ ports engine$index ""]
  foreach {port pins} $moves {
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $ports($port)
    }
  }

  # phase_level's new loads behind a buffer
  # The base decode is a nor3 with one load, and the rule's five gates on
  # its net slowed its edge by 0.4 to 0.9 ns at the loop's codebook inputs.
  # A buffer at the decode takes their load and drives their wire.
  set phase_level_loads [lmap iterm [$ports(phase_level) getITerms] {expr {[lsearch -exact $cells [$iterm getInst]] >= 0 ? $iterm : [continue]}}]
  set phase_level_buffer [vdec_eco::new_cell ${vdec_eco::library}buf_4 $engine/u_level_rule/eco_phase_level {}]
  set phase_level_net [vdec_eco::new_net $engine/u_level_rule/phase_level]
  vdec_eco::connect $phase_level_buffer A $ports(phase_level)
  vdec_eco::connect $phase_level_buffer X $phase_level_net
  foreach iterm $phase_level_loads {
    $iterm disconnect
    $iterm connect $phase_level_net
  }
  lappend cells $phase_level_buffer

  set neighbour [lindex $descriptor 0]
  set held [vdec_eco::new_cell ${vdec_eco::library}sdfrtp_1 "$engine/level_rule_held\$_DFFE_PN0P_" {}]
  set level_rule [vdec_eco::new_net $engine/level_rule]
  vdec_eco::connect $held CLK [[$neighbour findITerm CLK] getNet]
  vdec_eco::connect $held RESET_B [[$neighbour findITerm RESET_B] getNet]
  vdec_eco::connect $held D $level_rule
  vdec_eco::connect $held Q $ports(level_rule_held)
  vdec_eco::stitch $held $neighbour
  lappend engine_nets $engine $level_rule $held
  set moved 0
  foreach {port pins} $moves {
    incr moved [llength $pins]
  }
  vdec_eco::note "$engine: [llength $cells] cells, $moved pins moved, level_rule_held behind [$gate getName] beside [$neighbour getName]"
}

# LEVEL_RULE to the engines
# The bit crosses the core, so the flop drives one buffer beside the
# register file, and that drives one spine repeater for each engine, the
# spare nearest to the way between them.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set block [ord::get_db_block]
set trunk_buffer [vdec_eco::new_cell ${vdec_eco::library}buf_2 u_regs/u_control/eco_trunk regs]
set trunk [vdec_eco::new_net u_regs/level_rule_trunk]
vdec_eco::connect $trunk_buffer A $control_level_rule
vdec_eco::connect $trunk_buffer X $trunk
lassign [location $control_flop] regs_x regs_y
foreach {engine level_rule held} $engine_nets {
  lassign [location $held] x y
  set best ""
  foreach inst [$block getInsts] {
    if { ![string match spare_spine*_* [$inst getName]] || [[$inst getMaster] getName] ne "${vdec_eco::library}buf_4" || [lsearch -exact $vdec_eco::spares_used $inst] >= 0 } {
      continue
    }
    lassign [location $inst] sx sy
    set detour [expr {abs($sx - $x) + abs($sy - $y) + abs($sx - $regs_x) + abs($sy - $regs_y)}]
    if { $best eq "" || $detour < $best_detour } {
      set best $inst
      set best_detour $detour
    }
  }
  set direct [expr {abs($x - $regs_x) + abs($y - $regs_y)}]
  if { $best eq "" || $best_detour > 1.5 * $direct } {
    set repeater [vdec_eco::new_cell ${vdec_eco::library}buf_4 $engine/eco_level_rule_repeater {}]
    $repeater setLocation [expr {($x + $regs_x) / 2}] [expr {($y + $regs_y) / 2}]
    $repeater setPlacementStatus PLACED
  } else {
    set repeater [vdec_eco::new_cell ${vdec_eco::library}buf_4 unused [regsub {_\d+$} [regsub {^spare_} [$best getName] {}] {}]]
  }
  vdec_eco::connect $repeater A $trunk
  vdec_eco::connect $repeater X $level_rule
  vdec_eco::note [format "%s: LEVEL_RULE through %s, %.0f um from the register file, %.0f um on the way through the nearest spine spare" $engine [$repeater getName] [expr {$direct / 1000.0}] [expr {$best eq "" ? -1 : $best_detour / 1000.0}]]
}

# Supplies, then places for the new cells
global_connect
foreach inst $vdec_eco::added {
  $inst setDoNotTouch 0
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $vdec_eco::added {
    if { $pass > 0 && [$inst getPlacementStatus] ne "NONE" && ![info exists vdec_eco::floating($inst)] } {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] ne $inst && ![string match *CLK* [[$other getMTerm] getName]] } {
          lappend pins $other
        }
      }
    }
    set point [vdec_eco::centre $pins]
    if { $point eq "" } {
      set vdec_eco::floating($inst) 1
      continue
    }
    unset -nocomplain vdec_eco::floating($inst)
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
}
foreach inst $vdec_eco::added {
  if { [$inst getPlacementStatus] eq "NONE" } {
    vdec_eco::stop "no place found for [$inst getName]"
  }
  if { [regexp {^gen_engine\\\[(\d+)\\\]} [$inst getName] -> index] } {
    set group [$block findGroup engine$index]
    if { $group ne "NULL" && [$inst getGroup] eq "NULL" } {
      $group addInst $inst
    }
  }
}

# Timing of the new cells
# The copied gates come from synthesis at their smallest sizes and without
# the arrival times of their inputs, and the loop has little slack to give.
# Setup is repaired at ss with every base cell dont_touch, and every net
# that the new cells do not reach, so that repair sizes and buffers only the
# new logic. A resized base cell moved at legalization and broke sign-off's
# frozen placement (14 cells in run r20).
set flow_root [file normalize [file join [file dirname [info script]] .. flow]]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(VDEC_ECO_VIEWS)/sky130_sram_*_TT_1p8V_25C.lib] {
  read_liberty $lib
}
set ::clock_tree_built 1
source $flow_root/constraints/vdec_flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Repair sees every base cell, other than the spares that the ECO uses, as
# dont_touch, and every net that does not join new cells alone. A buffer on
# a net with a base pin would reconnect that pin, and the resizer stopped on
# it (RSZ-3006) where the pin's cell was dont_touch; on such nets repair
# sizes the new cells only. The new flops' clock, reset and scan nets reach
# other units and stay dont_touch too.
# Placement estimates serve on a routed base too: inside the router's
# incremental mode the estimator refuses global-route parasitics (EST-0005).
proc repair_round {margin} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set free {}
  foreach inst [concat $vdec_eco::added $vdec_eco::spares_used] {
    dict set free $inst 1
  }
  set spliced_nets {}
  dict for {inst flag} $free {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK RESET_B SCD SCE} } {
        dict set spliced_nets [$iterm getNet] 1
      }
    }
  }
  dict for {net flag} $spliced_nets {
    foreach iterm [$net getITerms] {
      if { ![dict exists $free [$iterm getInst]] } {
        dict unset spliced_nets $net
        break
      }
    }
  }
  set untouched {}
  foreach net [$block getNets] {
    if { ![dict exists $spliced_nets $net] && ![$net isDoNotTouch] && ![$net isSpecial] } {
      $net setDoNotTouch 1
      lappend untouched $net
    }
  }
  foreach inst [$block getInsts] {
    if { ![dict exists $free $inst] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend untouched $inst
    }
  }
  set failed [catch {
    repair_design
    repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
  } message]
  foreach object $untouched {
    $object setDoNotTouch 0
  }
  # A used spare keeps its width, since a wider cell would push its
  # neighbours aside at legalization
  set restored 0
  foreach inst $vdec_eco::spares_used {
    set master [[ord::get_db] findMaster [lindex $vdec_eco::before([$inst getName]) 0]]
    if { [[$inst getMaster] getWidth] != [$master getWidth] } {
      $inst swapMaster $master
      incr restored
    }
  }
  vdec_eco::note "repair at a margin of $margin ns: $restored spares set back to their width"
  # Repair's buffers take the ECO's names, eco_repair_N under the module
  # that repair put them in
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![info exists vdec_eco::before($name)] && [lsearch -exact $vdec_eco::added $inst] < 0 } {
      if { ![string match eco_* [lindex [split $name /] end]] } {
        set slash [string last / $name]
        $inst rename "[string range $name 0 $slash]eco_repair_[incr vdec_eco::repair_index]"
      }
      lappend vdec_eco::added $inst
    }
  }
  if { $failed } {
    error $message
  }
}

# Legalization with every cell locked that is as the state gives it
# New cells keep a site free on each side, so that they take no access
# point from the pins of the base cells beside them
proc legalize {state} {
  foreach inst $vdec_eco::added {
    dpl::set_padding_inst $inst 1 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $state $name] || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $state $name] } {
      continue
    }
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Legalization moves the new cells off the places that repair saw, so a
# second round follows with the margin that the first kept in hand
# Padding for the new cells only (set_padding_inst in legalize, tie cells
# included): the base's tie cells stay locked where the base placed them,
# and on run r24's routed database, before the flow's ECO stage,
# branch_always_always35_tie already sat inside the tie cells' padding,
# which failed the placement check (DPL-0011) though no cell had moved
set_placement_padding -masters ${vdec_eco::library}conb_1 -left 0 -right 0
set base_state [array get vdec_eco::before]
repair_round 0.3
legalize $base_state
repair_round 0.15
legalize $base_state
check_placement -verbose
if { !$routed } {
  vdec_eco::note "pin bands: [vdec_bands::report $block $band_report] (eco_pin_bands.txt)"
}

# Figures
set moved 0
set resized 0
set removed 0
foreach {name state} [array get vdec_eco::before] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    incr removed
    continue
  }
  lassign $state master location orient
  if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
    incr moved
  } elseif { [[$inst getMaster] getName] ne $master } {
    incr resized
  }
}
vdec_eco::note "cells: [llength $vdec_eco::added] added, [llength $vdec_eco::spares_used] spares used, $moved moved, $resized resized in place, $removed removed"
vdec_eco::note "splice and placement took [expr {[clock seconds] - $block_start}] s"
# Routing of the nets whose pins changed or moved
if { $routed } {
  vdec_eco::note "[vdec_eco::unroute $routed_before] nets to route again"
  # -allow_congestion: see flow/scripts/eco.tcl (run r18)
  global_route -end_incremental -allow_congestion -verbose
  set route_args [list -output_drc $::env(VDEC_ECO_DRC) -droute_end_iter 32 -verbose 1]
  # A route probe ahead of each route, and a retry after DRT-1231, take
  # off the wires of the cells whose pins have no access point
  # (flow/scripts/route_retry.tcl)
  source [file join $flow_root scripts route_retry.tcl]
  set route_log [expr {[info exists ::env(VDEC_ECO_LOG)] ? $::env(VDEC_ECO_LOG) : ""}]
  # The route probe's database and logs go beside the ECO's database
  set vdec_eco::probe_dir [file dirname [file normalize $::env(VDEC_ECO_ODB)]]
  set cells_spliced [vdec_eco::cell_state]
  vdec_route_retry::run $route_args [list $route_log] [array get vdec_eco::before] $vdec_eco::probe_dir

  # Sizing on the extracted route
  # The new cells are sized up along each loop's worst path on the wires
  # themselves (eco/loop_sizing.tcl), and only those cells move and are
  # routed again. No buffer is added here: repair's new buffers in a round
  # after the route found no access point (DRT-1231). Used spares keep their
  # width, since base cells may not move. Antennas wait for this second
  # route, so that no diode lands on a wire that is made again.
  set vdec_eco::extract_dir [file dirname [file normalize $::env(VDEC_ECO_ODB)]]
  source [file join $flow_root .. scripts layout_parasitics.tcl]
  source [file join $flow_root .. eco loop_sizing.tcl]
  vdec_eco::place_in_modules
  if { [catch {vdec_eco::extract eco_route_first} message] } {
    vdec_eco::note "first route not extracted, no sizing: $message"
  } else {
    vdec_eco::note "loop slack on the first route, slow corner extracted: [vdec_eco::loop_slacks]"
    global_route -start_incremental
    set routed_first [vdec_eco::routing_state]
    set placed_first [vdec_eco::cell_state]
    set free {}
    foreach inst $vdec_eco::added {
      dict set free $inst 1
    }
    foreach inst $vdec_eco::spares_used {
      dict set free $inst width
    }
    set sizing_margin 0.05
    dict for {engine loop} [vdec_eco::loop_registers] {
      lassign $loop starts ends
      set steps [vdec_eco_sizing::upsize_loop $starts $ends $free $sizing_margin 40]
      vdec_eco::note [format "%s: %d sizing steps, loop slack %.3f ns: %s" $engine [llength $steps] \
        [vdec_eco_sizing::loop_slack $starts $ends] [join [lmap step $steps {lassign $step name old new; format "%s %s to %s" $name [regsub {.*__} $old {}] [regsub {.*__} $new {}]}] ", "]]
    }
    legalize $placed_first
    check_placement -verbose
    set placed_sized [vdec_eco::cell_state]
    set resized_cells 0
    dict for {name state} $placed_first {
      if { [lindex [dict get $placed_sized $name] 0] ne [lindex $state 0] } {
        incr resized_cells
      }
    }
    vdec_eco::note "$resized_cells cells resized, [vdec_eco::unroute $routed_first] nets to route again"
    global_route -end_incremental -allow_congestion -verbose
    vdec_route_retry::run $route_args [list $route_log] $placed_first $vdec_eco::probe_dir
  }

  set rounds 0
  # -allow_congestion: without it, the antenna repair's reroute of 25
  # nets on run r21's base marked its guides congested, and the detailed
  # route that followed stopped with DRT-0352 (the routes before it were
  # made with -allow_congestion, as here)
  while { [check_antennas] && $rounds < 3 } {
    repair_antennas -allow_congestion
    vdec_route_retry::run $route_args [list $route_log] $cells_spliced $vdec_eco::probe_dir
    incr rounds
  }
  set antennas [check_antennas]
  vdec_eco::note "antenna repair rounds: $rounds, nets still over the ratio: $antennas"
  # Loop slack on the routed wires, slow corner
  vdec_eco::place_in_modules
  if { [catch {vdec_eco::extract eco_route_slow} message] } {
    vdec_eco::note "route not extracted: $message"
  } else {
    vdec_eco::note "loop slack on the route, slow corner extracted: [vdec_eco::loop_slacks]"
  }
  vdec_eco::note "pin bands: [vdec_bands::report $block $band_report] (eco_pin_bands.txt)"
  vdec_eco::note "pin bands: [vdec_bands::release $block] guard blockages removed ahead of the fillers"
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  global_connect
  vdec_eco::note "routed in [expr {[clock seconds] - $block_start}] s"
}

# Module instances for the new paths
vdec_eco::place_in_modules
vdec_eco::note "$vdec_eco::placed new cells moved into module instances made for their paths"

set handle [open $::env(VDEC_ECO_REPORT) w]
puts $handle [join $vdec_eco::report \n]
close $handle
write_db $::env(VDEC_ECO_ODB)
