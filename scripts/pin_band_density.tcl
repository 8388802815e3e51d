# Standard-cell density in the bands beside the macros' pin edges
#
#   VDEC_ODB=build/flow/results/sky130hd/vdec/base/3_place.odb \
#   VDEC_BAND_REPORT=build/pin_bands.txt openroad -no_splash -exit scripts/pin_band_density.tcl
#
# Sourced into a session that already holds a design, as the flow's stages
# do, the file only defines vdec_bands. With no design loaded it reads the
# database in VDEC_ODB, so it must be sourced after read_db or load_design.

namespace eval vdec_bands {
  # Bands as flow/scripts/tapcell.tcl draws them
  variable keep_out 5.0
  variable width 20.0
  variable limit 50.0

  # Block property that lists the guard blockages, one box each
  variable property vdec_band_guard

  # Padding that the flow's stages give tie cells, in sites a side
  variable padded {sky130_fd_sc_hd__conb_1 1}

  proc kind {master} {
    set name [$master getName]
    if { [regexp {__tapvpwrvgnd} $name] } {
      return taps
    } elseif { [regexp {__(fill|decap)} $name] } {
      return fill
    }
    return cells
  }

  # Bands beside the bottom and top edge of each macro: name and box in
  # database units
  proc bands {block} {
    variable keep_out
    variable width
    set dbu [$block getDbUnitsPerMicron]
    set near [expr {round($keep_out * $dbu)}]
    set far [expr {round(($keep_out + $width) * $dbu)}]
    set found {}
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
        error "macro [$inst getName] is not placed"
      }
      set box [$inst getBBox]
      lappend found [list "[string map {\\ {}} [$inst getName]] south" [$box xMin] [expr {[$box yMin] - $far}] [$box xMax] [expr {[$box yMin] - $near}]]
      lappend found [list "[string map {\\ {}} [$inst getName]] north" [$box xMin] [expr {[$box yMax] + $near}] [$box xMax] [expr {[$box yMax] + $far}]]
    }
    if { [llength $found] == 0 } {
      error "no macros in the design"
    }
    return $found
  }

  # Placed cells that overlap each box: kind, master and outline
  proc overlapping {block boxes} {
    array set found {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED} } {
        continue
      }
      set outline [$inst getBBox]
      set x0 [$outline xMin]
      set y0 [$outline yMin]
      set x1 [$outline xMax]
      set y1 [$outline yMax]
      set index 0
      foreach box $boxes {
        lassign $box left bottom right top
        if { $y0 < $top && $y1 > $bottom && $x0 < $right && $x1 > $left } {
          lappend found($index) [list [kind $master] [$master getName] $x0 $y0 $x1 $y1]
        }
        incr index
      }
    }
    set index -1
    return [lmap box $boxes {expr {[info exists found([incr index])] ? $found($index) : {}}}]
  }

  proc clipped {x0 y0 x1 y1 left bottom right top} {
    set dx [expr {min($x1, $right) - max($x0, $left)}]
    set dy [expr {min($y1, $top) - max($y0, $bottom)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
  }

  # Guard blockages that the property lists and the block still holds
  proc guard_blockages {block} {
    variable property
    set listed [odb::dbStringProperty_find $block $property]
    if { $listed eq "NULL" } {
      return {}
    }
    set wanted [dict create]
    foreach box [$listed getValue] {
      dict set wanted $box 1
    }
    set found {}
    foreach blockage [$block getBlockages] {
      if { [$blockage isSoft] } {
        continue
      }
      set box [$blockage getBBox]
      set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [dict exists $wanted $key] } {
        lappend found $blockage
        dict unset wanted $key
      }
    }
    return $found
  }

  proc guard_boxes {block} {
    set found {}
    foreach blockage [guard_blockages $block] {
      set box [$blockage getBBox]
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $found
  }

  # Row area, and the area of cells, taps and fill clipped to each band
  proc measure {block} {
    set bands [bands $block]
    set boxes [lmap band $bands {lrange $band 1 4}]
    set guards [guard_boxes $block]
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set result {}
    foreach band $bands members [overlapping $block $boxes] {
      lassign $band name left bottom right top
      set rows 0.0
      foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + [clipped [$box xMin] [$box yMin] [$box xMax] [$box yMax] $left $bottom $right $top]}]
      }
      set area [dict create cells 0.0 taps 0.0 fill 0.0]
      foreach member $members {
        lassign $member kind master x0 y0 x1 y1
        dict set area $kind [expr {[dict get $area $kind] + [clipped $x0 $y0 $x1 $y1 $left $bottom $right $top]}]
      }
      set blocked 0
      foreach guard $guards {
        lassign $guard x0 y0 x1 y1
        if { $x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom } {
          incr blocked
        }
      }
      lappend result [list $name [expr {$rows / $dbu2}] [expr {[dict get $area cells] / $dbu2}] \
        [expr {[dict get $area taps] / $dbu2}] [expr {[dict get $area fill] / $dbu2}] $blocked]
    }
    return $result
  }

  # One line a band, then PASS or FAIL for the worst band. Errors become a
  # FAIL line, so that a flow stage that calls this goes on.
  proc report {block file} {
    variable limit
    variable keep_out
    variable width
    set lines [list [format "# Cells in the %.0f um bands beside both long edges of each macro, outside its %.0f um keep-out, clipped to the band, over the band's row area. Taps and fill or decap cells are counted apart and not in the density." $width $keep_out]]
    if { [catch {measure $block} bands] } {
      lappend lines "FAIL pin bands: not measured: $bands"
    } else {
      set worst ""
      set empty {}
      foreach band $bands {
        lassign $band name rows cells taps fill blocked
        if { $rows <= 0.0 } {
          lappend empty $name
          lappend lines [format "%-62s no rows" $name]
          continue
        }
        set density [expr {100.0 * $cells / $rows}]
        lappend lines [format "%-62s rows %9.1f um2, cells %9.1f um2 (%5.1f%%), taps %5.1f%%, fill and decap %5.1f%%, %d guard blockages" \
          $name $rows $cells $density [expr {100.0 * $taps / $rows}] [expr {100.0 * $fill / $rows}] $blocked]
        if { $worst eq "" || $density > [lindex $worst 1] } {
          set worst [list $name $density]
        }
      }
      if { [llength $empty] > 0 } {
        lappend lines "FAIL pin bands: no rows in [join $empty {, }]"
      } else {
        lassign $worst name density
        set verdict [expr {$density <= $limit ? "PASS" : "FAIL"}]
        lappend lines [format "%s pin bands: worst band %.1f%% against %.0f%%, %s (%d bands)" $verdict $density $limit $name [llength $bands]]
      }
    }
    if { $file ne "" && [catch {
      file mkdir [file dirname $file]
      set handle [open $file w]
      puts $handle [join $lines \n]
      close $handle
    } message] } {
      lappend lines "FAIL pin bands: report $file not written: $message"
    }
    foreach line $lines {
      puts $line
    }
    return [lindex [lindex $lines end] 0]
  }

  # Hard blockages over the free sites of every row that reaches into a
  # band, so that no cell enters a band after detailed placement. Cells
  # already there stay; a cell that grows or moves has to leave. The boxes
  # go into the block property, so that release finds exactly these.
  proc guard {block} {
    variable property
    variable padded
    if { [odb::dbStringProperty_find $block $property] ne "NULL" } {
      error "pin band guard is already in place"
    }
    set rows {}
    set extents {}
    foreach band [bands $block] {
      lassign $band name left bottom right top
      set reached {}
      foreach row [$block getRows] {
        set box [$row getBBox]
        if { [$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMin] >= $right || [$box xMax] <= $left } {
          continue
        }
        # Whole sites, so that no cell can straddle the band's ends
        set site [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        set x0 [expr {max([$box xMin], $origin + (($left - $origin) / $site) * $site)}]
        set x1 [expr {min([$box xMax], $origin + (($right - $origin + $site - 1) / $site) * $site)}]
        lappend reached [list $x0 [$box yMin] $x1 [$box yMax] $site]
      }
      lappend rows $reached
      if { [llength $reached] > 0 } {
        lappend extents [list [tcl::mathfunc::min {*}[lmap row $reached {lindex $row 0}]] \
          [tcl::mathfunc::min {*}[lmap row $reached {lindex $row 1}]] \
          [tcl::mathfunc::max {*}[lmap row $reached {lindex $row 2}]] \
          [tcl::mathfunc::max {*}[lmap row $reached {lindex $row 3}]]]
      } else {
        lappend extents {0 0 0 0}
      }
    }

    set boxes [dict create]
    foreach reached $rows members [overlapping $block $extents] {
      foreach row $reached {
        lassign $row x0 y0 x1 y1 site
        set taken {}
        foreach member $members {
          lassign $member kind master left bottom right top
          if { $bottom >= $y1 || $top <= $y0 } {
            continue
          }
          # Tie cells keep a free site on each side (npc.2), as every
          # stage pads them
          if { [dict exists $padded $master] } {
            set left [expr {$left - [dict get $padded $master] * $site}]
            set right [expr {$right + [dict get $padded $master] * $site}]
          }
          lappend taken [list $left $right]
        }
        set x $x0
        foreach span [lsort -integer -index 0 $taken] {
          lassign $span left right
          if { $left > $x } {
            dict set boxes [list $x $y0 [expr {min($left, $x1)}] $y1] 1
          }
          set x [expr {max($x, $right)}]
          if { $x >= $x1 } {
            break
          }
        }
        if { $x < $x1 } {
          dict set boxes [list $x $y0 $x1 $y1] 1
        }
      }
    }

    foreach box [dict keys $boxes] {
      odb::dbBlockage_create $block {*}$box
    }
    odb::dbStringProperty_create $block $property [dict keys $boxes]
    return [dict size $boxes]
  }

  # Removal of the guard blockages, ahead of the filler cells
  proc release {block} {
    variable property
    set listed [odb::dbStringProperty_find $block $property]
    if { $listed eq "NULL" } {
      return 0
    }
    set blockages [guard_blockages $block]
    set missing [expr {[llength [$listed getValue]] - [llength $blockages]}]
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    odb::dbProperty_destroy $listed
    if { $missing > 0 } {
      utl::warn FLW 995 "$missing pin band guard blockages were gone before their removal"
    }
    return [llength $blockages]
  }
}

# On its own: the database in VDEC_ODB, the report in VDEC_BAND_REPORT if set
if { [[ord::get_db] getChip] eq "NULL" } {
  if { ![info exists ::env(VDEC_ODB)] || ![file readable $::env(VDEC_ODB)] } {
    puts "FAIL pin bands: VDEC_ODB is not set or names no readable file"
    exit 1
  }
  if { [catch {read_db $::env(VDEC_ODB)} message] || [[ord::get_db] getChip] eq "NULL" } {
    puts "FAIL pin bands: $::env(VDEC_ODB) not read: $message"
    exit 1
  }
  set report [expr {[info exists ::env(VDEC_BAND_REPORT)] ? $::env(VDEC_BAND_REPORT) : ""}]
  if { [vdec_bands::report [ord::get_db_block] $report] ne "PASS" } {
    exit 1
  }
}
