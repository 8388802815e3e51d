# After global placement: spare cells, scan chains stitched by location and trees for nets of many loads

source [file join [file dirname [info script]] design_names.tcl]

namespace eval vdec_place {
  variable library sky130_fd_sc_hd__
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  proc um {value} {
    variable dbu
    return [expr {$value / double($dbu)}]
  }

  proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]
    return [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]]
  }

  proc matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [regexp $pattern [$inst getName]] } {
        lappend found $inst
      }
    }
    return $found
  }

  # Clock port behind a clock pin, through clock gates and buffers
  proc clock_root {net} {
    variable roots
    set start $net
    while { ![info exists roots($net)] } {
      if { [llength [$net getBTerms]] > 0 } {
        set roots($net) [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" } {
        error "scan: clock net [$net getName] has no driver"
      }
      set master [[$driver getMaster] getName]
      if { [string match *sdlclkp* $master] } {
        set net [[$driver findITerm CLK] getNet]
      } elseif { [regexp {__(clk)?buf} $master] } {
        set net [[$driver findITerm A] getNet]
      } else {
        error "scan: clock net [$net getName] is driven by $master ([$driver getName])"
      }
    }
    set roots($start) $roots($net)
    return $roots($net)
  }

  # Spare cells
  # A group of spare cells goes beside a point. Gate inputs and flop data
  # are tied low by one tie cell of their own. Gates are dont_touch, flops
  # are left free because the tree builder has to buffer their clock.
  proc spares {site x y clock kinds} {
    variable library
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie [odb::dbInst_create $block [$db findMaster ${library}conb_1] spare_${site}_tie]
    set low [odb::dbNet_create $block spare_${site}_low]
    [$tie findITerm LO] connect $low
    set cells [list $tie]
    set count 0
    foreach kind $kinds {
      set name spare_${site}_[incr count]
      set inst [odb::dbInst_create $block [$db findMaster ${library}$kind] $name]
      foreach iterm [$inst getITerms] {
        if { [$iterm isSpecial] || ![$iterm isInputSignal] } {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if { $pin eq "CLK" } {
          $iterm connect $clock
        } elseif { $pin ni {SCD SCE} } {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
    variable untouchable
    lappend untouchable $tie $low {*}[lmap inst [lrange $cells 1 end] {expr {[string match *df* [[$inst getMaster] getName]] ? [continue] : $inst}}]

    # Cluster the group on a small grid around the point
    set column 0
    foreach inst $cells {
      set dx [expr {($column % 4) * 6.0}]
      set dy [expr {($column / 4) * 2.72}]
      variable dbu
      $inst setLocation [expr {round(($x + $dx) * $dbu)}] [expr {round(($y + $dy) * $dbu)}]
      $inst setPlacementStatus PLACED
      incr column
    }
    return [llength $cells]
  }

  proc place_spares {} {
    variable library
    set block [ord::get_db_block]
    set core_clock [[$block findBTerm clk] getNet]
    set total 0
    set logic {buf_2 buf_2 and2_1 and2_1 or2_1 or2_1 mux2_1 mux2_1}
    set repeaters {buf_4 buf_4 and2_1 or2_1}

    # Beside each engine's adaptation loop, on the loop's own clock
    foreach engine [lsort -dictionary [::vdec_names::engines]] {
      set loop [matching [::vdec_names::loop_pattern $engine]]
      if { [llength $loop] == 0 } {
        error "spares: no loop registers found in $engine"
      }
      set clock [[[lindex $loop 0] findITerm CLK] getNet]
      lassign [centre $loop] x y
      set index [::vdec_names::engine_index $engine]
      incr total [spares engine${index} $x $y $clock [concat sdfxtp_1 sdfxtp_1 $logic]]
    }

    # Beside the register file, on the always-enabled branch
    set registers [matching [::vdec_names::registers_pattern]]
    if { [llength $registers] == 0 } {
      error "spares: no cells of the register file found"
    }
    set branch [matching {^u_branch_always/u_gate$}]
    if { [llength $branch] != 1 } {
      error "spares: no single always-enabled branch gate"
    }
    lassign [centre $registers] x y
    incr total [spares regs $x $y [[$branch findITerm GCLK] getNet] [concat sdfxtp_1 sdfxtp_1 sdfxtp_1 sdfxtp_1 $logic]]

    # Every 500 um along the spine and in the centre channels
    set spine_bottom {}
    set spine_top {}
    set channels {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8" } {
        continue
      }
      set box [$inst getBBox]
      if { [$inst getOrient] eq "R0" } {
        set spine_bottom [expr {$spine_bottom eq "" ? [$box yMax] : max($spine_bottom, [$box yMax])}]
      } else {
        set spine_top [expr {$spine_top eq "" ? [$box yMin] : min($spine_top, [$box yMin])}]
      }
      lappend channels [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set spine_y [um [expr {($spine_bottom + $spine_top) / 2}]]
    set core [$block getCoreArea]
    set site 0
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    for {set x [expr {[um [$core xMin]] + 250}]} {$x < [um [$core xMax]]} {set x [expr {$x + 500}]} {
      # A site on the transpose macro moves to the spine just below it
      set y $spine_y
      foreach inst $macros {
        set box [$inst getBBox]
        if { $x > [um [$box xMin]] - 30 && $x < [um [$box xMax]] + 5 && $y > [um [$box yMin]] && $y < [um [$box yMax]] } {
          set y [expr {[um [$box yMin]] - 20}]
        }
      }
      incr total [spares spine[incr site] $x $y $core_clock $repeaters]
    }

    # The centre channels lie between the second and third macro of each row
    set rows {}
    foreach box $channels {
      dict lappend rows [lindex $box 2] $box
    }
    set channel 0
    dict for {bottom boxes} $rows {
      set boxes [lsort -integer -index 0 $boxes]
      set west [lindex $boxes 1 1]
      set east [lindex $boxes 2 0]
      set x [um [expr {($west + $east) / 2}]]
      set y [um [expr {([lindex $boxes 1 2] + [lindex $boxes 1 3]) / 2}]]
      incr total [spares channel[incr channel] $x $y $core_clock $repeaters]
    }
    # Supply pins first, since global_connect passes over dont_touch cells
    global_connect
    variable untouchable
    foreach object $untouchable {
      $object setDoNotTouch 1
    }
    utl::info FLW 902 "Spare cells: $total placed."
  }

  # Scan chains
  # Flops are ordered along a serpentine of 30 um bands and the order is cut
  # into equal chains, 8 on clk and 1 on reg_clk, so that every hop is short.
  proc serpentine {flops} {
    variable dbu
    set band [expr {30.0 * $dbu}]
    set keyed {}
    foreach inst $flops {
      set location [$inst getLocation]
      set row [expr {int([lindex $location 1] / $band)}]
      set x [lindex $location 0]
      if { $row % 2 } {
        set x [expr {-$x}]
      }
      lappend keyed [list $row $x $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
    return $ordered
  }

  proc first_stage {inst} {
    return [regexp [::vdec_names::first_stage_pattern] [$inst getName]]
  }

  proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
      $q connect $net
    }
    return $net
  }

  # Port net as the core sees it, behind the port's input buffer if it has
  # one. A port that drove nothing before scan gets its buffer here.
  proc inner_net {bterm} {
    variable library
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if { [llength $iterms] == 1 } {
      set inst [[lindex $iterms 0] getInst]
      if { [regexp {__buf_\d+$} [[$inst getMaster] getName]] } {
        return [[$inst findITerm X] getNet]
      }
    }
    if { [llength $iterms] > 0 } {
      return $net
    }
    set block [ord::get_db_block]
    set name [regsub -all {[][]} [$bterm getName] _]buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster ${library}buf_2] $name]
    set inner [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 5000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 5000, ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $inner
  }

  # Drop cells that drive nothing any more, walking back through buffers
  proc sweep {net} {
    while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if { $loads > 0 || $driver eq "" } {
        return
      }
      set master [[$driver getMaster] getName]
      set next "NULL"
      if { [regexp {__buf_\d+$} $master] } {
        set next [[$driver findITerm A] getNet]
      } elseif { ![string match *conb* $master] } {
        return
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $next
    }
  }

  # scan_out is tied low in the RTL: the chain's last flop now drives it
  # through a buffer of its own beside the flop.
  proc drive_output {port flop} {
    variable library
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    set net [odb::dbNet_create $block [regsub -all {[][]} $port _]chain]
    $bterm disconnect
    $bterm connect $net
    sweep $old
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster ${library}buf_2] [regsub -all {[][]} $port _]buffer]
    [$buffer findITerm A] connect [output_net $flop]
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
  }

  # Scan enable tree
  # The pins are split by location, alternately across x and y at the
  # median, until a group has at most 32 pins; each group gets a buffer at
  # its centre. The buffers' inputs are split again in groups of at most 8,
  # and so on up to the port. In run r09 the tree was cut in chain order,
  # 32 flops a leaf and 16 leaves a trunk, and a trunk's 16 leaves then lay
  # along 2.5 rows of the serpentine, 8 mm of wire: sign-off read edges of
  # up to 7.8 ns at ss on the routed tree. Split by location, no net of the
  # tree spans more than its group's box.
  proc bisect {points size} {
    if { [llength $points] <= $size } {
      return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] \
      [bisect [lrange $sorted $half end] $size]]
  }

  proc tree_level {loads size master prefix} {
    variable library
    set block [ord::get_db_block]
    set db [ord::get_db]
    set points {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
    set drivers {}
    set count 0
    foreach group [bisect $points $size] {
      set name ${prefix}_[incr count]
      set buffer [odb::dbInst_create $block [$db findMaster ${library}$master] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach point $group {
        lassign $point iterm px py
        $iterm connect $net
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend drivers [$buffer findITerm A]
    }
    return $drivers
  }

  proc scan_enable_tree {flops} {
    set pins [lmap inst $flops {$inst findITerm SCE}]
    set inputs [tree_level $pins 32 buf_4 scan_enable_leaf]
    set level 0
    while { [llength $inputs] > 8 } {
      set inputs [tree_level $inputs 8 buf_8 scan_enable_trunk[incr level]]
    }
    set source [inner_net [[ord::get_db_block] findBTerm scan_en]]
    foreach iterm $inputs {
      $iterm connect $source
    }
    utl::info FLW 904 "Scan enable tree: [llength $pins] flops, $level trunk levels, [llength $inputs] buffers on the port."
  }

  # Trees for nets of many loads
  # The placer's own repair is only virtual (GPL_KEEP_OVERFLOW), so the nets
  # reach repair_design unbuffered. On the placed core it buffered the core
  # reset and the FIFO read pointers as chains of up to 30 repeaters, and the
  # clock gate enables behind the reset missed by 1.96 ns (run r17). Such a
  # net gets a tree split by location, as scan enable does.
  proc fanout_trees {limit} {
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
      if { [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] <= $limit } {
        continue
      }
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        } elseif { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
          lappend loads $iterm
        }
      }
      if { $driver eq "" || [regexp {__(conb|sdlclkp|clkbuf|clkinv)} [[$driver getMaster] getName]] || [llength $loads] <= $limit } {
        continue
      }
      lappend nets $net $loads
    }
    set count 0
    set buffers 0
    foreach {net loads} $nets {
      incr count
      foreach iterm $loads {
        $iterm disconnect
      }
      set inputs [tree_level $loads 32 buf_4 fanout${count}_leaf]
      incr buffers [llength $inputs]
      set level 0
      while { [llength $inputs] > 8 } {
        set inputs [tree_level $inputs 8 buf_8 fanout${count}_trunk[incr level]]
        incr buffers [llength $inputs]
      }
      foreach iterm $inputs {
        $iterm connect $net
      }
    }
    utl::info FLW 961 "Fanout trees: $count nets of more than $limit loads, $buffers buffers."
  }

  proc stitch {} {
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
      if { ![regexp {__se?df} [[$inst getMaster] getName]] } {
        continue
      }
      dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
    }
    if { [dict keys $domains] ne {clk reg_clk} && [lsort [dict keys $domains]] ne {clk reg_clk} } {
      error "scan: flops on clocks [dict keys $domains], expected clk and reg_clk"
    }

    set chain 0
    set ordered {}
    foreach {clock count} {clk 8 reg_clk 1} {
      set flops [serpentine [dict get $domains $clock]]
      set total [llength $flops]
      for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]

        # The tester reads the last flop directly, so it must not be a
        # synchronizer's first stage. Move such a flop to the front.
        while { [first_stage [lindex $members end]] } {
          set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
        }

        set previous [inner_net [$block findBTerm "scan_in\[$chain\]"]]
        foreach inst $members {
          [$inst findITerm SCD] connect $previous
          set previous [output_net $inst]
        }
        drive_output "scan_out\[$chain\]" [lindex $members end]
        lappend ordered {*}$members
        utl::info FLW 903 "Scan chain $chain on $clock: [llength $members] flops."
        incr chain
      }
    }
    scan_enable_tree $ordered
  }
}

vdec_place::place_spares
source [file join [file dirname [info script]] clock_structure.tcl]
vdec_clock::build
vdec_place::stitch
source [file join [file dirname [info script]] constant_nets.tcl]

# Macro outputs over 70% of their 27.56 fF limit get a buffer at the pin
source [file join [file dirname [info script]] pin_buffers.tcl]
vdec_pin_buffers::insert 0.7

# Nets of more than 64 loads
vdec_place::fanout_trees 64

