# Macro placement: two rows of buffer macros around the spine, transpose in the spine
#
# Buffer macros stand in two rows of four, engines 0 and 1 on the top row
# (mirrored, so dout1 faces down into the spine and port 0 faces up to the
# engine) and engines 2 and 3 on the bottom row. The transpose macro sits in
# the spine just east of the centre channel, so the far engines' FIFO writes
# pass it on their way down.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Buffer and transpose macros by master and path
set buffers {}
set transpose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master eq "sky130_sram_2kbyte_1rw1r_32x512_8" } {
    if { ![regexp {^(.*)/u_buffer_([ab])/u_macro$} $name -> owner half] } {
      error "macros: buffer macro $name is not u_buffer_a or u_buffer_b of a coefficient buffer"
    }
    if { ![regexp {(\d+)\D*$} $owner -> engine] } {
      error "macros: no engine index in $owner"
    }
    dict set buffers $engine $half $inst
  } elseif { $master eq "sky130_sram_1kbyte_1rw1r_32x256_8" } {
    lappend transpose $inst
  } elseif { [[$inst getMaster] isBlock] } {
    error "macros: unexpected macro $name ($master)"
  }
}
if { [dict size $buffers] != 4 || [llength $transpose] != 1 } {
  error "macros: expected the buffers of four engines and one transpose macro, found [dict keys $buffers] and [llength $transpose]"
}

# Sizes, channels and the spine, in um
set buffer_width 683.1
set buffer_height 416.54
set transpose_width 479.78
set transpose_height 397.5
# The side channels between an engine's two macros carry its traffic to the
# spine, and at 60 um global route filled their vertical tracks (met2 and
# met4 at capacity across the channel, run r08), so clock nets, which may
# use met3 to met5 only, went round a whole macro (5 mm for one leaf net).
# They are 120 um wide now, and the centre channel 190 um; the strips
# along the core's side edges give up the difference (94 um remain).
set side_channel 120.0
set centre_channel 190.0
set transpose_offset 60.0
set min_channel 60.0
set spine 560.0
set row_width [expr {4 * $buffer_width + 2 * $side_channel + $centre_channel}]
set west_edge [expr {($core_width - $row_width) / 2}]
set bottom_row [expr {($core_height - 2 * $buffer_height - $spine) / 2}]
set top_row [expr {$bottom_row + $buffer_height + $spine}]

# Snap up to the placement grid, so that no channel shrinks. A macro's top
# edge goes 0.8 um above a multiple of 6.9 um, where the pins on its side
# edges met their tracks; offsets of 2.5 and 3.6 um left the global router
# overflowing there.
proc snap_x {x} {
  global core_x
  set site 0.46
  return [expr {$core_x + ceil(($x - $core_x) / $site - 1e-6) * $site}]
}

proc snap_y {y height} {
  global core_y
  set row 2.72
  set best {}
  set base [expr {round(($y - $core_y) / $row)}]
  for {set step -3} {$step <= 3} {incr step} {
    set bottom [expr {$core_y + ($base + $step) * $row}]
    set top [expr {$bottom + $height}]
    set off [expr {fmod($top - 0.8, 6.9)}]
    set off [expr {min($off, 6.9 - $off)}]
    if { $best eq "" || $off < [lindex $best 0] } {
      set best [list $off $bottom]
    }
  }
  return [lindex $best 1]
}

proc place_at {inst x y orientation} {
  global dbu
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] at ($x, $y) $orientation"
}

# Columns from west to east: engine A, engine B, centre channel, engine A, engine B
set columns [snap_x [expr {$core_x + $west_edge}]]
foreach gap [list $side_channel $centre_channel $side_channel] {
  lappend columns [snap_x [expr {[lindex $columns end] + $buffer_width + $gap}]]
}
set top_y [snap_y [expr {$core_y + $top_row}] $buffer_height]
set bottom_y [snap_y [expr {$core_y + $bottom_row}] $buffer_height]

foreach {engine row column} {0 top 0 1 top 2 2 bottom 0 3 bottom 2} {
  set y [expr {$row eq "top" ? $top_y : $bottom_y}]
  set orientation [expr {$row eq "top" ? "MX" : "R0"}]
  foreach half {a b} offset {0 1} {
    set x [lindex $columns [expr {$column + $offset}]]
    place_at [dict get $buffers $engine $half] $x $y $orientation
  }
}

set centre_x [expr {([lindex $columns 1] + $buffer_width + [lindex $columns 2]) / 2}]
set transpose_x [snap_x [expr {$centre_x + $centre_channel / 2 + $transpose_offset}]]
set transpose_y [snap_y [expr {($bottom_y + $buffer_height + $top_y - $transpose_height) / 2}] $transpose_height]
place_at [lindex $transpose 0] $transpose_x $transpose_y R0

# Legality: inside the core, on the grid, and channels of 60 um at least
set macros [concat {*}[lmap {engine halves} $buffers {dict values $halves}] $transpose]
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "macros: [$inst getName] lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % round(0.46 * $dbu) != 0 || ([$box yMin] - [$core yMin]) % round(2.72 * $dbu) != 0 } {
    error "macros: [$inst getName] is off the placement grid"
  }
  foreach other $macros {
    if { $other eq $inst } {
      continue
    }
    set near [$other getBBox]
    set gap_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
    set gap_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if { max($gap_x, $gap_y) < round($min_channel * $dbu) } {
      error "macros: [$inst getName] and [$other getName] are less than $min_channel um apart"
    }
  }
}
