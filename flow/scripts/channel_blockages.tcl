# Soft placement blockages over the channels between macros

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Gaps up to 200 um are channels, the 190 um centre channels among them.
# The 94 um strips along the core's side edges count too.
set channel_limit [expr {round(200.0 * $dbu)}]

# Only channels with 40 connected macro pins or more on their two faces get
# blockages. The transpose macro's channels (66 and 106 pins) overflowed at
# their mouths, while the side and centre channels (16 pins) did not.
set pin_limit 40

# Such a channel is blocked over its whole length and 25 um beyond each end.
# With only the mouths blocked, the placer put a row-pass lane of the IDCT in
# the middle of the channel above the transpose macro, and once the tree was
# built global route still overflowed there after 60 extra passes. With the
# whole channel blocked the lane splits and loses about 0.6 ns at placement,
# which repair after the tree wins back.
set overhang [expr {round(25.0 * $dbu)}]

# The centre channels carry the far engines' FIFO writes between the
# dispatcher and the spine. At the outer mouth of the lower one the output
# stage filled the rows, and global route after the tree overflowed there on
# vertical edges (44 of its last 63) without converging. The side channels
# (120 um) open on their engine's logic, and with their mouths free the
# placer put repair buffers of the adaptation loop 100 um into them and
# global route overflowed at the east engines' mouths (run r10). The outer
# mouths of all channels between two macros that are 120 um wide or more
# are blocked from 60 um inside to 25 um beyond the channel's end.
set wide_limit [expr {round(120.0 * $dbu)}]
set outer_inside [expr {round(60.0 * $dbu)}]

# Macro outlines, and walls just outside the core for its edges
set outlines {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend outlines [list $inst [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [llength $outlines] == 0 } {
  error "channel blockages: no macros in the design"
}
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
lappend outlines [list {} "the west core edge" [expr {$core_x0 - 1}] $core_y0 $core_x0 $core_y1]
lappend outlines [list {} "the east core edge" $core_x1 $core_y0 [expr {$core_x1 + 1}] $core_y1]
lappend outlines [list {} "the south core edge" $core_x0 [expr {$core_y0 - 1}] $core_x1 $core_y0]
lappend outlines [list {} "the north core edge" $core_x0 $core_y1 $core_x1 [expr {$core_y1 + 1}]]

proc overlaps_macro {outlines x0 y0 x1 y1} {
  foreach outline $outlines {
    lassign $outline inst name left bottom right top
    if { $inst ne "" && $left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0 } {
      return 1
    }
  }
  return 0
}

# Connected signal pins on one edge of a macro, between two points along it
proc face_pins {inst side low high} {
  if { $inst eq "" } {
    return 0
  }
  set box [$inst getBBox]
  set near [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [$iterm getBBox]
    switch $side {
      bottom {
        set edge [expr {[$pin yMin] - [$box yMin]}]
        set along [$pin xMin]
      }
      top {
        set edge [expr {[$box yMax] - [$pin yMax]}]
        set along [$pin xMin]
      }
      left {
        set edge [expr {[$pin xMin] - [$box xMin]}]
        set along [$pin yMin]
      }
      right {
        set edge [expr {[$box xMax] - [$pin xMax]}]
        set along [$pin yMin]
      }
    }
    if { $edge < $near && $along >= $low && $along < $high } {
      incr count
    }
  }
  return $count
}

# Channels
# Each is the gap between two facing edges that overlap along their length,
# with no macro inside it.
set channels {}
set count [llength $outlines]
for {set i 0} {$i < $count} {incr i} {
  for {set j 0} {$j < $count} {incr j} {
    lassign [lindex $outlines $i] inst_a name_a ax0 ay0 ax1 ay1
    lassign [lindex $outlines $j] inst_b name_b bx0 by0 bx1 by1
    if { $i == $j || ($inst_a eq "" && $inst_b eq "") } {
      continue
    }

    # b above a
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set gap [expr {$by0 - $ay1}]
    if { $x1 > $x0 && $gap > 0 && $gap <= $channel_limit && ![overlaps_macro $outlines $x0 $ay1 $x1 $by0] } {
      set pins [expr {[face_pins $inst_a top $x0 $x1] + [face_pins $inst_b bottom $x0 $x1]}]
      lappend channels [list x $x0 $ay1 $x1 $by0 $gap $pins "$name_a and $name_b"]
    }

    # b right of a
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    set gap [expr {$bx0 - $ax1}]
    if { $y1 > $y0 && $gap > 0 && $gap <= $channel_limit && ![overlaps_macro $outlines $ax1 $y0 $bx0 $y1] } {
      set pins [expr {[face_pins $inst_a right $y0 $y1] + [face_pins $inst_b left $y0 $y1]}]
      lappend channels [list y $ax1 $y0 $bx0 $y1 $gap $pins "$name_a and $name_b"]
    }
  }
}

# Blockages
set blocked 0
set outer 0
foreach channel $channels {
  lassign $channel axis x0 y0 x1 y1 width pins sides
  set bounds [lmap value [list $width $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]
  utl::info FLW 930 [format "Channel of %.1f um from (%.1f, %.1f) to (%.1f, %.1f) with %d pins, between %s." {*}$bounds $pins $sides]
  if { $pins < $pin_limit } {
    if { $axis eq "y" && $width >= $wide_limit && ![string match "*core edge*" $sides] } {
      if { ($y0 + $y1) / 2 < ($core_y0 + $core_y1) / 2 } {
        set bottom [expr {max($y0 - $overhang, $core_y0)}]
        set top [expr {$y0 + $outer_inside}]
      } else {
        set bottom [expr {$y1 - $outer_inside}]
        set top [expr {min($y1 + $overhang, $core_y1)}]
      }
      set blockage [odb::dbBlockage_create $block $x0 $bottom $x1 $top]
      $blockage setSoft
      incr outer
    }
    continue
  }

  if { $axis eq "x" } {
    set x0 [expr {$x0 - $overhang}]
    set x1 [expr {$x1 + $overhang}]
  } else {
    set y0 [expr {$y0 - $overhang}]
    set y1 [expr {$y1 + $overhang}]
  }
  set left [expr {max($x0, $core_x0)}]
  set bottom [expr {max($y0, $core_y0)}]
  set right [expr {min($x1, $core_x1)}]
  set top [expr {min($y1, $core_y1)}]
  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  $blockage setSoft
  incr blocked
}
utl::info FLW 931 "[llength $channels] channels, $blocked of them blocked, and the outer mouths of $outer."
