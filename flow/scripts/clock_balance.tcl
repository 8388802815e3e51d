# Clock latency balancing after the tree
#
# The tree builder balances each gated net on its own, so sinks behind a unit
# gate and a fine gate arrive up to 5 ns after those on the root net. We walk
# the tree from the clock port and delay every branch whose latest sink is
# early against the latest sink of the clock, at the highest point where a
# whole branch is early. Delay stages are clock delay buffers for whole
# multiples of their delay and small clock buffers for the rest. The stage
# delays are those measured at the slow corner in this tree.

namespace eval vdec_balance {
  variable tree_pattern {^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|buf|inv|sdlclkp|dlclkp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
  variable stages {{sky130_fd_sc_hd__clkdlybuf4s50_1 0.85e-9} {sky130_fd_sc_hd__clkdlybuf4s25_1 0.60e-9} {sky130_fd_sc_hd__clkbuf_2 0.25e-9}}
  variable arrival
  variable latest
  variable earliest
  variable inserted 0
  variable added 0
  variable removed 0

  proc key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  proc output_of {inst} {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        return $iterm
      }
    }
    return ""
  }

  proc is_tree_cell {inst} {
    variable tree_pattern
    return [regexp $tree_pattern [[$inst getMaster] getName]]
  }

  proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend found $iterm
      }
    }
    return $found
  }

  # Latest or earliest sink arrival below a load pin, or "" when no sink is
  # below it. Side is latest or earliest, which also names its cache.
  proc extreme_below {side iterm} {
    variable arrival
    variable $side
    upvar 0 $side cache
    set name [key $iterm]
    if { [info exists cache($name)] } {
      return $cache($name)
    }
    set inst [$iterm getInst]
    set value ""
    if { [info exists arrival($name)] } {
      set value $arrival($name)
    } elseif { [is_tree_cell $inst] } {
      set output [output_of $inst]
      if { $output ne "" && [$output getNet] ne "NULL" } {
        foreach load [loads [$output getNet]] {
          set below [extreme_below $side $load]
          if { $below ne "" && ($value eq "" || ($side eq "latest" ? $below > $value : $below < $value)) } {
            set value $below
          }
        }
      }
    }
    set cache($name) $value
    return $value
  }

  proc latest_below {iterm} {
    return [extreme_below latest $iterm]
  }

  proc earliest_below {iterm} {
    return [extreme_below earliest $iterm]
  }

  # Stage masters for a delay, coarse first
  proc chain_for {need} {
    variable stages
    set chain {}
    set rest $need
    foreach stage [lrange $stages 0 end-1] {
      lassign $stage master delay
      while { $rest >= $delay } {
        lappend chain $master
        set rest [expr {$rest - $delay}]
      }
    }
    lassign [lindex $stages end] master delay
    set fine [expr {int(floor($rest / $delay + 0.5))}]
    for {set i 0} {$i < $fine} {incr i} {
      lappend chain $master
    }
    return $chain
  }

  proc chain_delay {chain} {
    variable stages
    set total 0.0
    foreach master $chain {
      foreach stage $stages {
        if { [lindex $stage 0] eq $master } {
          set total [expr {$total + [lindex $stage 1]}]
        }
      }
    }
    return $total
  }

  # Delay stages between a load pin and its net, placed at the pin. An SRAM's
  # clock pin can lie 400 um from the macro's origin, and a delay stage left
  # there drove that wire 1.5 ns slower than its estimate.
  proc insert_chain {iterm chain} {
    variable inserted
    variable added
    set block [ord::get_db_block]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set source [$iterm getNet]
    $iterm disconnect
    foreach master_name $chain {
      set master [[ord::get_db] findMaster $master_name]
      # A later stage's balancing finds the earlier stages' names taken
      set name "clock_delay_$inserted"
      while { [$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL" } {
        incr inserted
        set name "clock_delay_$inserted"
      }
      incr inserted
      incr added
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      foreach pin [$buffer getITerms] {
        set mterm [$pin getMTerm]
        if { [$mterm getSigType] ne "SIGNAL" } {
          continue
        }
        if { [$pin isInputSignal] } {
          $pin connect $source
        } elseif { [$pin isOutputSignal] } {
          $pin connect $net
        }
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set source $net
    }
    $iterm connect $source
  }

  # The tree builder places a branch buffer by its sinks' positions alone,
  # and at times across a macro from them (an IDCT row-pass buffer east of
  # the transpose macro drove registers west of it, and its route went
  # round the top macro row, run r10). Each buffer of the tree moves to the
  # median of its loads, leaves first, and off any macro to the nearest
  # point beside it. Legalization follows later.
  proc macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [[$inst getMaster] isBlock] } {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $boxes
  }

  proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
  }

  proc off_macros {x y boxes margin} {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set x0 [expr {$x0 - $margin}]
      set y0 [expr {$y0 - $margin}]
      set x1 [expr {$x1 + $margin}]
      set y1 [expr {$y1 + $margin}]
      if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
      }
    }
    return [list $x $y]
  }

  proc tree_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [regexp {^clkbuf_} [$inst getName]] && [regexp {clkbuf|clkinv|buf_} [[$inst getMaster] getName]] } {
        lappend found $inst
      }
    }
    return $found
  }

  # Height of a buffer above the tree's sinks: 0 drives no tree buffer
  proc height {inst memo_name} {
    upvar $memo_name memo
    set name [$inst getName]
    if { [info exists memo($name)] } {
      return $memo($name)
    }
    set value 0
    set output [output_of $inst]
    if { $output ne "" && [$output getNet] ne "NULL" } {
      foreach load [loads [$output getNet]] {
        set child [$load getInst]
        if { [regexp {^clkbuf_} [$child getName]] } {
          set value [expr {max($value, [height $child memo] + 1)}]
        }
      }
    }
    set memo($name) $value
    return $value
  }

  proc relocate {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes [macro_boxes]
    set margin [expr {round(8.0 * $dbu)}]
    array set memo {}
    set order {}
    foreach inst [tree_buffers] {
      lappend order [list [height $inst memo] $inst]
    }
    set moved 0
    set distance 0.0
    foreach entry [lsort -integer -index 0 $order] {
      set inst [lindex $entry 1]
      set output [output_of $inst]
      if { $output eq "" || [$output getNet] eq "NULL" } {
        continue
      }
      set xs {}
      set ys {}
      foreach load [loads [$output getNet]] {
        set box [$load getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if { [llength $xs] == 0 } {
        continue
      }
      lassign [off_macros [median $xs] [median $ys] $boxes $margin] x y
      lassign [$inst getLocation] old_x old_y
      set step [expr {abs($x - $old_x) + abs($y - $old_y)}]
      if { $step > 20 * $dbu } {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
        set distance [expr {$distance + $step / double($dbu)}]
      }
    }
    utl::info FLW 922 [format "Clock tree: %d of %d buffers moved to their loads' median, %.0f um in all" $moved [llength $order] $distance]
  }

  # The tree builder ends a branch once it holds at most 15 sinks, however
  # far apart they lie. The always-enabled branch west of the spine serves
  # 49 leaf gates spread over the die's height, and its last nets spanned
  # up to 2,400 um (half-perimeter of their pins) behind one clkbuf_16: at
  # ss on the extracted routed wires their loads saw edges of up to 1.41 ns
  # (the trial of the ECO stage on run r21's routed database), against 0.75. Such a
  # net is halved at the median across its longer side, each half behind a
  # new clkbuf_16 at its median, and a half is halved again while it spans
  # more than the limit. Parting such a net once into groups of 800 um left
  # the driver's own net at 2,130 um with nine loads, 0.954 ns at global
  # route, and halving down to 900 um made the latest sink 0.8 ns later.
  # The balancing follows.
  variable split_count 0

  proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [pin_point $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
      [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  }

  proc new_buffer {net iterms boxes} {
    variable split_count
    set block [ord::get_db_block]
    set name "clkbuf_split_$split_count"
    while { [$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL" } {
      incr split_count
      set name "clkbuf_split_$split_count"
    }
    incr split_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    set part_net [odb::dbNet_create $block "${name}_net"]
    $part_net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $part_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $part_net
    set xs [lmap iterm $iterms {lindex [pin_point $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [pin_point $iterm] 1}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [off_macros [median $xs] [median $ys] $boxes [expr {round(8.0 * $dbu)}]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $part_net
  }

  # Halves at the median across the longer side, each behind a buffer at its
  # median, and each half parted again while it spans more than limit
  proc split_net {net limit boxes} {
    set net_loads [loads $net]
    if { [llength $net_loads] < 2 } {
      return 0
    }
    lassign [span $net_loads] width height
    if { $width + $height <= $limit } {
      return 0
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap entry [lsort -integer -index $axis [lmap iterm $net_loads {concat [list $iterm] [pin_point $iterm]}]] {lindex $entry 0}]
    set half [expr {[llength $sorted] / 2}]
    set made 0
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set part_net [new_buffer $net $part $boxes]
      incr made [expr {1 + [split_net $part_net $limit $boxes]}]
    }
    return $made
  }

  # Nets driven by the tree builder's buffers with at least 6 loads that
  # span more than limit um. The east always-enabled branch's net with
  # seven loads over 1,856 um read 0.707 ns at global route and 0.728 ns
  # extracted, so the bound is below that.
  proc split_long {limit_um} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set limit [expr {round($limit_um * $dbu)}]
    set boxes [macro_boxes]
    set nets {}
    foreach inst [tree_buffers] {
      set output [output_of $inst]
      if { $output ne "" && [$output getNet] ne "NULL" && [llength [loads [$output getNet]]] >= 6 } {
        lappend nets [$output getNet]
      }
    }
    set parted 0
    set made 0
    foreach net $nets {
      set count [split_net $net $limit $boxes]
      if { $count > 0 } {
        incr parted
        incr made $count
        utl::info FLW 968 "Clock tree: [$net getName] parted by $count buffers"
      }
    }
    utl::info FLW 967 "Clock tree: $parted nets longer than $limit_um um parted by $made new clock buffers"
  }

  # A clock buffer beside the port, which otherwise drives the wire to the
  # tree's root across half the die with a 1.5 ns edge
  proc drive_port {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set port_net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set buffer [odb::dbInst_create $block $master "${port_name}_root"]
    set net [odb::dbNet_create $block "${port_name}_root_net"]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    set core [$block getCoreArea]
    set x [expr {max([$box xMax], [$core xMin]) + 10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus PLACED
  }

  proc pad {net shift target threshold} {
    set padded 0
    foreach load [loads $net] {
      set below [latest_below $load]
      if { $below eq "" } {
        continue
      }
      set need [expr {$target - $below - $shift}]
      set added 0.0
      if { $need > $threshold } {
        set chain [chain_for $need]
        if { [llength $chain] > 0 } {
          insert_chain $load $chain
          set added [chain_delay $chain]
          incr padded
        }
      }
      set inst [$load getInst]
      if { [is_tree_cell $inst] } {
        set output [output_of $inst]
        if { $output ne "" && [$output getNet] ne "NULL" } {
          incr padded [pad [$output getNet] [expr {$shift + $added}] $target $threshold]
        }
      }
    }
    return $padded
  }

  # Sink arrivals of a clock at one corner, into arrival(); returns the latest
  proc collect {clock scene} {
    variable arrival
    variable latest
    variable earliest
    array unset arrival
    array unset latest
    array unset earliest
    set pins [dict get [::clock_arrival::latencies {}] $clock]
    variable latest_name
    set latest_sink ""
    dict for {pin corners} $pins {
      set value [dict get $corners $scene]
      # An SRAM launches its read data on the falling edge and samples its
      # address, data and selects on the rising one. The arrival procedure
      # gives the launch edge, whose latency through the delay stages is
      # 0.8 to 0.9 ns shorter at ss than the rising edge's (run r08). The
      # rising edge is balanced with the registers' edge, so the inputs'
      # hold is not spent and the read data gains that time.
      if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if { ![dict exists $rising $clock $scene] } {
          error "clock balance: no rising arrival of $clock at [get_full_name $pin]"
        }
        set value [dict get $rising $clock $scene]
      }
      set arrival([key [sta::sta_to_db_pin $pin]]) $value
      if { $latest_sink eq "" || $value > $latest_sink } {
        set latest_sink $value
        set latest_name [get_full_name $pin]
      }
    }
    return [list [dict size $pins] $latest_sink]
  }

  # One pass. Later passes keep the first pass's target and add what the
  # stages' estimates left short.
  proc run {port_name clock scene threshold {target ""}} {
    lassign [collect $clock $scene] count latest_sink
    if { $target eq "" } {
      set target $latest_sink
    }
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    set padded [pad $net 0.0 $target $threshold]
    variable latest_name
    utl::info FLW 920 "Clock $clock: $count sinks, latest at [format %.3f [expr {$latest_sink * 1e9}]] ns ($latest_name), target [format %.3f [expr {$target * 1e9}]] ns, $padded branches delayed"
    return $target
  }

  # Two-sided balancing after global routing. A branch that is early as a
  # whole gets delay stages at its head, and a late branch loses delay
  # stages from its head. The walk stops at the leaf gates.
  proc is_delay_stage {inst} {
    return [regexp {^clock_delay_[0-9]+$} [$inst getName]]
  }

  proc is_leaf_gate {inst} {
    return [expr {[string match *sdlclkp* [[$inst getMaster] getName]] && ![regexp {^u_branch_} [$inst getName]]}]
  }

  proc stage_delay {inst clock scene} {
    set times {}
    foreach iterm [list [$inst findITerm A] [output_of $inst]] {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if { ![dict exists $found $clock $scene] } {
        error "clock balance: no arrival of $clock at [get_full_name $pin]"
      }
      lappend times [dict get $found $clock $scene]
    }
    return [expr {[lindex $times 1] - [lindex $times 0]}]
  }

  # The stage's loads go over to its input net
  proc remove_stage {inst} {
    set input [$inst findITerm A]
    set output [output_of $inst]
    set source [$input getNet]
    set net [$output getNet]
    set next [loads $net]
    foreach load $next {
      $load disconnect
      $load connect $source
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    return $next
  }

  proc settle_net {net shift target threshold clock scene {tree 0}} {
    variable removed
    set changed 0
    foreach load [loads $net] {
      set high [latest_below $load]
      if { $high eq "" } {
        continue
      }
      set low [earliest_below $load]
      set moved 0.0
      if { $high + $shift < $target - $threshold } {
        set chain [chain_for [expr {$target - $high - $shift}]]
        if { [llength $chain] > 0 } {
          insert_chain $load $chain
          set moved [chain_delay $chain]
          incr changed
        }
      } elseif { ($tree ? $high : $low) + $shift > $target + $threshold } {
        # Stages come off the head of the branch while the branch stays
        # within the threshold of the target. Below a branch driver, that
        # is its latest sink, and parts of the branch that become early get
        # delay stages further down. On the trunk it is its earliest sink,
        # since a trunk branch holds a quarter of the sinks or more.
        set excess [expr {($tree ? $high : $low) + $shift - $target}]
        while { [is_delay_stage [$load getInst]] } {
          set delay [stage_delay [$load getInst] $clock $scene]
          if { -$moved + $delay > $excess + $threshold } {
            break
          }
          set next [remove_stage [$load getInst]]
          set moved [expr {$moved - $delay}]
          incr removed
          if { [llength $next] != 1 } {
            error "clock balance: delay stage drove [llength $next] loads"
          }
          set load [lindex $next 0]
        }
        if { $moved < 0 } {
          incr changed
        }
      }
      set inst [$load getInst]
      if { [is_tree_cell $inst] && ![is_leaf_gate $inst] } {
        set output [output_of $inst]
        if { $output ne "" && [$output getNet] ne "NULL" } {
          set below [expr {$tree || [regexp {^clk_trunk_.*_driver$} [$inst getName]]}]
          incr changed [settle_net [$output getNet] [expr {$shift + $moved}] $target $threshold $clock $scene $below]
        }
      }
    }
    return $changed
  }

  proc settle {port_name clock scene threshold target} {
    variable added
    variable removed
    set added 0
    set removed 0
    lassign [collect $clock $scene] count latest_sink
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    set changed [settle_net $net 0.0 $target $threshold $clock $scene]
    utl::info FLW 963 "Clock $clock: $count sinks, latest at [format %.3f [expr {$latest_sink * 1e9}]] ns, target [format %.3f [expr {$target * 1e9}]] ns, $changed branches moved, $added delay stages added and $removed removed"
    return $changed
  }
}
