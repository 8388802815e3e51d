# Core clock trunk, built before the tree
#
# Left to itself, the tree builder moved the branch gates to their loads and
# drove them from a root tree that went through the far north-east corner:
# 3.4 ns at ss from the port to the gates (trial of the two-depth gating).
# We place each branch gate at the middle of its leaf gates and drive it from
# a buffered trunk of our own: a buffer beside the port, repeaters along the
# spine to its middle, then up or down the centre channel and along each
# engine row. A clkbuf_16 after each branch gate drives its tree. The tree
# builder then builds only below those drivers and the leaf gates.
#
# A clkbuf_16 stage took 0.33 ns at ss for 330 um of trunk, nearly all of it
# the buffer's own delay, so the repeaters stand 900 um apart.

source [file join [file dirname [info script]] clock_balance.tcl]

namespace eval vdec_trunk {
  variable repeater sky130_fd_sc_hd__clkbuf_16
  variable spacing 900000
  variable count 0
  variable leaf_buffers 0

  proc master {name} {
    return [[ord::get_db] findMaster $name]
  }

  proc loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }

  proc middle {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
      set box [[$pin getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [vdec_balance::median $xs] [vdec_balance::median $ys]]
  }

  proc buffer {name x y source} {
    variable repeater
    variable count
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [master $repeater] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm X] connect $net
    lassign [vdec_balance::off_macros $x $y [vdec_balance::macro_boxes] 8000] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
    return $net
  }

  # A clkbuf_16 that takes over every load of a net
  proc take_loads {name net_name source x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [master sky130_fd_sc_hd__clkbuf_16] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    foreach iterm [loads $source] {
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $source
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
  }

  # Repeaters along a straight segment, the last one at its end
  proc segment {name x0 y0 x1 y1 source} {
    variable spacing
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / double($spacing))))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
      set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
      set source [buffer ${name}_$step $x $y $source]
    }
    return $source
  }

  # A row near y along which x0..x1 crosses no macro, tried below (-1) and
  # above (1) y in the order of the directions. The spine's east leg
  # ran through the transpose macro and gained 0.49 ns on the global
  # router's detour around it in run r14.
  proc clear_y {x0 x1 y {directions {-1 1}}} {
    set boxes [vdec_balance::macro_boxes]
    set low [expr {min($x0, $x1)}]
    set high [expr {max($x0, $x1)}]
    for {set step 0} {$step <= 600000} {incr step 10000} {
      foreach candidate [lmap direction $directions {expr {$y + $direction * $step}}] {
        set blocked 0
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if { $high > $bx0 - 10000 && $low < $bx1 + 10000 && $candidate > $by0 - 10000 && $candidate < $by1 + 10000 } {
            set blocked 1
            break
          }
        }
        if { !$blocked } {
          return $candidate
        }
      }
    }
    return $y
  }

  # The spine's east half also held the leaves of the centre column, west of
  # the transpose macro, so the tree builder spread its tree across the
  # macro. In run r15 the net from its driver to the tree's root went round
  # the north macro row (1,308 um half-perimeter, 2,801 um routed, 1,035 um
  # of it on met1 and met2, +0.42 ns at ss). Those leaves join the west half.
  proc regroup_spine {} {
    set block [ord::get_db_block]
    set names {u_idct/u_transpose/u_macro u_branch_spine/u_gate u_branch_spine_u_gate_east}
    lassign [lmap name $names {$block findInst $name}] macro west east
    foreach name $names inst [list $macro $west $east] {
      if { $inst eq "NULL" } {
        error "clock trunk: no instance $name"
      }
    }
    set edge [[$macro getBBox] xMin]
    set west_net [[$west findITerm GCLK] getNet]
    set moved 0
    foreach pin [loads [[$east findITerm GCLK] getNet]] {
      set box [[$pin getInst] getBBox]
      if { ([$box xMin] + [$box xMax]) / 2 < $edge } {
        $pin disconnect
        $pin connect $west_net
        incr moved
      }
    }
    utl::info FLW 965 "Clock trunk: $moved leaves west of the transpose macro move to the spine's west half."
  }

  proc build {} {
    variable count
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    regroup_spine

    # Branch gates at the middle of their leaf gates
    set gates {}
    foreach inst [$block getInsts] {
      if { [regexp {^u_branch_(north|south|spine|always)} [$inst getName]] && [string match *sdlclkp* [[$inst getMaster] getName]] } {
        set leaves [loads [[$inst findITerm GCLK] getNet]]
        lassign [middle $leaves] x y
        lassign [vdec_balance::off_macros $x $y [vdec_balance::macro_boxes] 8000] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend gates $inst

        # A tie cell of the gate's own moves with it
        set enable [[$inst findITerm GATE] getNet]
        foreach pin [$enable getITerms] {
          if { [$pin isOutputSignal] && [string match *conb* [[[$pin getInst] getMaster] getName]] && [llength [loads $enable]] == 1 } {
            [$pin getInst] setLocation [expr {$x + 12000}] $y
            [$pin getInst] setPlacementStatus PLACED
          }
        }
      }
    }
    if { [llength $gates] != 8 } {
      error "clock trunk: found [llength $gates] branch gates, expected eight"
    }

    # Port buffer, then along the spine to its middle
    set port [$block findBTerm clk]
    set port_net [$port getNet]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set port_x [expr {[$core xMin] + 10000}]
    set root_net [take_loads clk_root clk_root_net $port_net $port_x $port_y]
    set root [$block findInst clk_root]

    lassign [::vdec_clock::spine_middle] hub_x hub_y
    set hub [segment clk_trunk_spine $port_x $hub_y $hub_x $hub_y $root_net]

    # Engine rows share a leg up or down the middle, then one leg a gate
    # along the row or the spine. The spine branch's gates stay on the spine.
    set rows {}
    foreach gate $gates {
      lassign [$gate getLocation] x y
      if { abs($y - $hub_y) > 100000 && ![string match u_branch_spine* [$gate getName]] } {
        dict lappend rows [expr {$y > $hub_y ? "north" : "south"}] $gate
      } else {
        dict lappend rows spine $gate
      }
    }
    dict for {row members} $rows {
      set source $hub
      set row_y $hub_y
      if { $row ne "spine" } {
        set ys [lmap gate $members {lindex [$gate getLocation] 1}]
        set row_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set source [segment clk_trunk_$row $hub_x $hub_y $hub_x $row_y $source]
      }
      foreach gate $members {
        lassign [$gate getLocation] x y
        set name clk_trunk_[regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]
        set leg $source
        if { abs($x - $hub_x) > 100000 } {
          # Along the spine a leg passes below the transpose macro, because
          # the channel above it is the crowded one (pre_global_route.tcl)
          set along_y [clear_y $hub_x $x $row_y [expr {$row eq "spine" ? -1 : {-1 1}}]]
          if { $along_y != $row_y } {
            set leg [segment ${name}_down $hub_x $row_y $hub_x $along_y $leg]
          }
          set leg [segment $name $hub_x $along_y $x $along_y $leg]
        }
        set pin [$gate findITerm CLK]
        $pin disconnect
        $pin connect $leg

        # Driver of the branch's tree beside the gate
        take_loads ${name}_driver ${name}_tree [[$gate findITerm GCLK] getNet] [expr {$x + 10000}] $y
        incr count
      }
    }

    # Nothing else may hang on the port
    foreach iterm [loads $port_net] {
      if { [$iterm getInst] ne $root } {
        error "clock trunk: [[$iterm getInst] getName] is still on the clk port"
      }
    }
    utl::info FLW 957 "Clock trunk: [llength $gates] branch gates driven by $count repeaters and the port buffer."
  }

  # The tree builder moved a branch driver to the middle of its tree, 870 um
  # from its gate (always-enabled branch, gate delay 1.0 ns at ss), so the
  # legalized trunk, gates and drivers stay FIRM through the tree and are
  # freed after it
  proc hold {} {
    foreach inst [[ord::get_db_block] getInsts] {
      if { [regexp {^(u_branch_|clk_trunk_|clk_root$)} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus FIRM
      }
    }
  }

  proc release {} {
    foreach inst [[ord::get_db_block] getInsts] {
      if { [regexp {^(u_branch_|clk_trunk_|clk_root$)} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM" } {
        $inst setPlacementStatus PLACED
      }
    }
  }

  # Nets the tree builder may build: below each leaf gate and each branch
  # driver, and the register clock
  proc tree_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [[$inst getMaster] getName]
      if { [string match *sdlclkp* $name] && ![regexp {^u_branch_} [$inst getName]] } {
        if { !$::vdec_trunk::leaf_buffers } {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif { [regexp {^clk_trunk_.*_driver$} [$inst getName]] } {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    lappend nets [[[ord::get_db_block] findBTerm reg_clk] getNet]
    return $nets
  }
}
