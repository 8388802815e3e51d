# Core clock gated at two fixed depths
#
# The RTL puts four branch gates on clk and a unit gate at each unit's clock
# entry, with the fine gates from synthesis behind the unit gates. Here every
# unit gate is pushed down into its leaves: each fine gate behind it gets the
# unit enable ANDed into its own enable and moves onto the branch clock, and
# the unit gate's own registers are split into clusters, each behind a copy
# of the unit gate. Registers and macro clock pins that sit directly on a
# branch get always-enabled leaf gates, and large fine gates are split by
# location. Every core sink then passes exactly one branch gate and one leaf
# gate. Each branch is split into a west and an east half.

namespace eval vdec_clock {
  variable library sky130_fd_sc_hd__
  variable leaf_size 32
  variable leaf_extent 400000
  variable added 0

  proc master {name} {
    variable library
    return [[ord::get_db] findMaster ${library}$name]
  }

  proc is_gate {inst} {
    return [string match *sdlclkp* [[$inst getMaster] getName]]
  }

  proc loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }

  proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set box [$iterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Median bisection across the longer side, into groups of at most size
  # pins whose box is at most leaf_extent wide and high together. Macro
  # clock pins far from any register then get leaves of their own.
  proc bisect {pins size} {
    variable leaf_extent
    if { [llength $pins] <= 1 } {
      return [list $pins]
    }
    set points [lmap pin $pins {concat [list $pin] [location $pin]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if { [llength $pins] <= $size && $width + $height <= $leaf_extent } {
      return [list $pins]
    }
    set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] \
      [bisect [lrange $sorted $half end] $size]]
  }

  proc centroid {pins} {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [location $pin] px py
      incr x $px
      incr y $py
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  }

  # Gate size by load: delay of sdlclkp at ss grows with its registers, so
  # light leaves get weaker gates and arrive closer to the full ones
  proc leaf_master {count} {
    if { $count <= 10 } {
      return [master sdlclkp_1]
    } elseif { $count <= 20 } {
      return [master sdlclkp_2]
    }
    return [master sdlclkp_4]
  }

  proc place {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # New leaf gate on clock, enable and scan enable, driving pins
  proc leaf_gate {name clock enable scan pins} {
    variable added
    set block [ord::get_db_block]
    set gate [odb::dbInst_create $block [leaf_master [llength $pins]] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$gate findITerm CLK] connect $clock
    [$gate findITerm GATE] connect $enable
    [$gate findITerm SCE] connect $scan
    [$gate findITerm GCLK] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    place $gate {*}[centroid $pins]
    incr added
    return $gate
  }

  proc always_on_leaf {name clock scan pins} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [master conb_1] ${name}_tie]
    set high [odb::dbNet_create $block ${name}_enable]
    [$tie findITerm HI] connect $high
    set gate [leaf_gate $name $clock $high $scan $pins]
    lassign [$gate getLocation] x y
    place $tie [expr {$x + 6000}] $y
    return $gate
  }

  # Unit gate pushed into its leaves
  proc push_down {unit} {
    set block [ord::get_db_block]
    set name [$unit getName]
    set clock [[$unit findITerm CLK] getNet]
    set enable [[$unit findITerm GATE] getNet]
    set scan [[$unit findITerm SCE] getNet]
    set gated [[$unit findITerm GCLK] getNet]
    set direct {}
    set fine 0
    foreach pin [loads $gated] {
      set inst [$pin getInst]
      if { ![is_gate $inst] } {
        lappend direct $pin
        continue
      }
      set gate_pin [$inst findITerm GATE]
      set own [$gate_pin getNet]
      set and [odb::dbInst_create $block [master and2_1] [$inst getName]_unit_and]
      set combined [odb::dbNet_create $block [$inst getName]_unit_enable]
      [$and findITerm A] connect $enable
      [$and findITerm B] connect $own
      [$and findITerm X] connect $combined
      $gate_pin disconnect
      $gate_pin connect $combined
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $clock
      lassign [$inst getLocation] x y
      place $and $x $y
      incr fine
    }
    variable leaf_size
    set count 0
    foreach group [bisect $direct $leaf_size] {
      leaf_gate [regsub -all {[^A-Za-z0-9_]+} $name _]_leaf[incr count] $clock $enable $scan $group
    }
    odb::dbInst_destroy $unit
    odb::dbNet_destroy $gated
    utl::info FLW 950 "Unit gate $name: $fine fine gates take its enable, [llength $direct] sinks in $count leaves."
  }

  # Fine gate over leaf_size sinks split into copies on the same enable
  proc split_fine {gate} {
    variable leaf_size
    set gated [[$gate findITerm GCLK] getNet]
    set pins [loads $gated]
    set groups [bisect $pins $leaf_size]
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm GATE] getNet]
    set scan [[$gate findITerm SCE] getNet]
    set count 0
    foreach group [lrange $groups 1 end] {
      leaf_gate [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]_split[incr count] $clock $enable $scan $group
    }
    $gate swapMaster [leaf_master [llength [lindex $groups 0]]]
    place $gate {*}[centroid [lindex $groups 0]]
    return $count
  }

  # Clock buffers below each leaf gate. The tree builder put two levels of
  # clkbuf_16 under every leaf gate, even one of 8 registers (run r18), so
  # that a gate's clock led its registers' by 0.6 to 1.3 ns and the gates'
  # enables were the worst setup paths at global route. Here each leaf gate
  # drives its own buffers, and the tree builder builds only above the leaf
  # gates. With one buffer for a whole leaf of up to 32 registers spread
  # over the leaf, clock-pin slew at tt reached 231 ps against 150, at 7,379
  # of 15,426 pins (run r19). So a leaf's registers are parted by location
  # into groups of at most leaf_buffer_size pins within leaf_buffer_extent,
  # each driven by a buffer at its centre, and the gate, at the centre of
  # its buffers, is sized by their count.
  variable leaf_buffer_size 16
  variable leaf_buffer_extent 160000

  proc leaf_buffers {} {
    variable leaf_extent
    variable leaf_buffer_size
    variable leaf_buffer_extent
    set block [ord::get_db_block]
    set count 0
    set buffers 0
    set saved_extent $leaf_extent
    set leaf_extent $leaf_buffer_extent
    foreach gate [$block getInsts] {
      if { ![is_gate $gate] || [regexp {^u_branch_} [$gate getName]] } {
        continue
      }
      set gated [[$gate findITerm GCLK] getNet]
      set groups [bisect [loads $gated] $leaf_buffer_size]
      set stem [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]_leaf_buffer
      set index 0
      set sx 0
      set sy 0
      foreach group $groups {
        set name $stem[expr {$index == 0 ? "" : $index + 1}]
        incr index
        set buffer [odb::dbInst_create $block [master [expr {[llength $group] <= 8 ? "clkbuf_8" : "clkbuf_16"}]] $name]
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        foreach pin $group {
          $pin disconnect
          $pin connect $net
        }
        [$buffer findITerm A] connect $gated
        [$buffer findITerm X] connect $net
        lassign [centroid $group] x y
        place $buffer $x $y
        incr sx $x
        incr sy $y
      }
      set n [llength $groups]
      place $gate [expr {$sx / $n - ($n == 1 ? 4000 : 0)}] [expr {$sy / $n}]
      $gate swapMaster [master [expr {$n == 1 ? "sdlclkp_1" : ($n == 2 ? "sdlclkp_2" : "sdlclkp_4")}]]
      incr count
      incr buffers $n
    }
    set leaf_extent $saved_extent
    utl::info FLW 966 "Leaf buffers: $count leaf gates drive $buffers clock buffers."
  }

  # An SRAM clock pin that shares a leaf with registers moves to a copy of
  # the leaf gate beside the pin. Balancing stops at the leaf gates, so a
  # shared leaf cannot part the pin's own delay stages from its registers
  # (run r15: init_done at 7.601 ns and the SRAM pin beside it at 8.108 ns
  # on global-route estimates).
  proc macro_leaves {} {
    set count 0
    foreach gate [[ord::get_db_block] getInsts] {
      if { ![is_gate $gate] || [regexp {^u_branch_} [$gate getName]] } {
        continue
      }
      set pins [loads [[$gate findITerm GCLK] getNet]]
      set macro_pins [lmap pin $pins {expr {[[[$pin getInst] getMaster] isBlock] ? $pin : [continue]}}]
      if { [llength $macro_pins] == 0 || [llength $macro_pins] == [llength $pins] } {
        continue
      }
      set clock [[$gate findITerm CLK] getNet]
      set enable [[$gate findITerm GATE] getNet]
      set scan [[$gate findITerm SCE] getNet]
      leaf_gate [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]_macro $clock $enable $scan $macro_pins
      set rest [loads [[$gate findITerm GCLK] getNet]]
      $gate swapMaster [leaf_master [llength $rest]]
      place $gate {*}[centroid $rest]
      incr count
    }
    utl::info FLW 964 "Clock structure: $count SRAM clock pins take leaves of their own."
    return $count
  }

  # Branch gate copy that takes the loads east of the middle
  proc split_branch {gate middle} {
    variable added
    set block [ord::get_db_block]
    set clock [[$gate findITerm CLK] getNet]
    set west [[$gate findITerm GCLK] getNet]
    set name [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]_east
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set east [odb::dbNet_create $block ${name}_clock]
    $east setSigType CLOCK
    [$copy findITerm CLK] connect $clock
    [$copy findITerm GATE] connect [[$gate findITerm GATE] getNet]
    [$copy findITerm SCE] connect [[$gate findITerm SCE] getNet]
    [$copy findITerm GCLK] connect $east
    set moved 0
    foreach pin [loads $west] {
      if { [lindex [location $pin] 0] > $middle } {
        $pin disconnect
        $pin connect $east
        incr moved
      }
    }
    incr added
    return $copy
  }

  # Middle of the spine, between the two rows of buffer macros
  proc spine_middle {} {
    set block [ord::get_db_block]
    set bottom ""
    set top ""
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8" } {
        continue
      }
      set box [$inst getBBox]
      if { [$inst getOrient] eq "R0" } {
        set bottom [expr {$bottom eq "" ? [$box yMax] : max($bottom, [$box yMax])}]
      } else {
        set top [expr {$top eq "" ? [$box yMin] : min($top, [$box yMin])}]
      }
    }
    set core [$block getCoreArea]
    return [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {($bottom + $top) / 2}]]
  }

  # Clock port above a sink and the gates between them
  proc depth {iterm} {
    set count 0
    set net [$iterm getNet]
    while { [llength [$net getBTerms]] == 0 } {
      set driver ""
      foreach pin [$net getITerms] {
        if { [$pin isOutputSignal] } {
          set driver [$pin getInst]
        }
      }
      if { $driver eq "" } {
        return -1
      }
      if { [is_gate $driver] } {
        incr count
        set net [[$driver findITerm CLK] getNet]
      } elseif { [regexp {__(clk)?buf} [[$driver getMaster] getName]] } {
        set net [[$driver findITerm A] getNet]
      } else {
        return -1
      }
    }
    return [list [[lindex [$net getBTerms] 0] getName] $count]
  }

  proc build {} {
    variable leaf_size
    variable added
    set block [ord::get_db_block]

    set branches {}
    foreach inst [$block getInsts] {
      if { [regexp {^u_branch_(north|south|spine|always)/} [$inst getName] -> side] && [is_gate $inst] } {
        dict set branches $side $inst
      }
    }
    if { [llength [dict keys $branches]] != 4 } {
      error "clock structure: found branch gates [dict keys $branches], expected four"
    }
    set branch_nets [lmap gate [dict values $branches] {[$gate findITerm GCLK] getNet}]

    # Unit gates
    set units {}
    foreach inst [$block getInsts] {
      if { [is_gate $inst] && [regexp {/u_(clock|column|row)_gate/} [$inst getName]] } {
        lappend units $inst
      }
    }
    foreach unit $units {
      if { [lsearch -exact $branch_nets [[$unit findITerm CLK] getNet]] < 0 } {
        error "clock structure: unit gate [$unit getName] is not on a branch clock"
      }
      push_down $unit
    }

    # Fine gates by load
    set fine_splits 0
    set fine 0
    foreach inst [$block getInsts] {
      if { ![is_gate $inst] || [lsearch -exact [dict values $branches] $inst] >= 0 } {
        continue
      }
      incr fine
      incr fine_splits [split_fine $inst]
    }

    # Always-enabled leaves for sinks directly on a branch
    set always 0
    dict for {side gate} $branches {
      set net [[$gate findITerm GCLK] getNet]
      set scan [[$gate findITerm SCE] getNet]
      set direct [lmap pin [loads $net] {expr {[is_gate [$pin getInst]] ? [continue] : $pin}}]
      set count 0
      foreach group [bisect $direct $leaf_size] {
        if { [llength $group] == 0 } {
          continue
        }
        always_on_leaf branch_${side}_always[incr count] $net $scan $group
      }
      incr always $count
    }

    # Branch gates split in half at the middle of the spine; the tree step
    # places them
    lassign [spine_middle] x y
    set offset 0
    set always_halves {}
    foreach side {north south spine always} {
      set gate [dict get $branches $side]
      set copy [split_branch $gate $x]
      place $gate [expr {$x - 8000 - $offset}] $y
      place $copy [expr {$x + 8000 + $offset}] $y
      incr offset 12000
      if { $side eq "always" } {
        set always_halves [list $gate $copy]
      }
    }

    # The always-enabled branch gates get tie cells of their own, since the
    # one from synthesis may sit at the far edge of the core
    set old [[[lindex $always_halves 0] findITerm GATE] getNet]
    set count 0
    foreach gate $always_halves {
      set gate_pin [$gate findITerm GATE]
      set tie [odb::dbInst_create $block [master conb_1] branch_always_tie[incr count]]
      set high [odb::dbNet_create $block branch_always_enable$count]
      [$tie findITerm HI] connect $high
      $gate_pin disconnect
      $gate_pin connect $high
      lassign [$gate getLocation] gate_x gate_y
      place $tie [expr {$gate_x + 12000}] $gate_y
    }
    if { [llength [loads $old]] == 0 } {
      foreach pin [$old getITerms] {
        set driver [$pin getInst]
        set others [lmap other [$driver getITerms] {expr {[$other getNet] ne "NULL" && [$other getNet] ne $old && [[$other getMTerm] getSigType] eq "SIGNAL" ? $other : [continue]}}]
        if { [llength $others] == 0 } {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }

    # Every core sink must now sit exactly two gates below clk
    set wrong 0
    set sinks 0
    foreach net [$block getNets] {
      foreach pin [loads $net] {
        set inst [$pin getInst]
        set mterm [$pin getMTerm]
        if { [is_gate $inst] } {
          continue
        }
        set pin_name [$mterm getName]
        if { !([regexp {^CLK$} $pin_name] && [regexp {__s?e?df} [[$inst getMaster] getName]])
             && !([regexp {^clk[01]$} $pin_name] && [[$inst getMaster] isBlock]) } {
          continue
        }
        set found [depth $pin]
        if { $found eq "-1" } {
          utl::warn FLW 953 "Clock sink [$inst getName]/$pin_name has no clock port above it."
          incr wrong
          continue
        }
        lassign $found port gates
        if { $port ne "clk" } {
          continue
        }
        incr sinks
        if { $gates != 2 } {
          if { $wrong < 10 } {
            utl::warn FLW 951 "Clock sink [$inst getName]/$pin_name passes $gates gates."
          }
          incr wrong
        }
      }
    }
    utl::info FLW 952 "Clock structure: [llength $units] unit gates pushed down, $fine fine gates ($fine_splits copies added by load), $always always-enabled leaves, $added gates added; $sinks sinks on clk, $wrong not two gates below it."
    if { $wrong > 0 } {
      error "clock structure: $wrong clock sinks are not exactly two gates below clk"
    }
  }
}
