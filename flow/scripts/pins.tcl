# Pin sides: bitstream north, pixels south, registers, clocks and test west

proc ports_by_prefix {prefixes} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach prefix $prefixes {
      if { [string match $prefix $name] } {
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base index
        if { $index eq "" } {
          set index -1
        }
        lappend found [list $base $index $name]
        break
      }
    }
  }
  if { [llength $found] == 0 } {
    error "pins: no port matches $prefixes"
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]

# Bitstream, above the dispatcher
set stream [ports_by_prefix {s_axis_*}]
set_io_pin_constraint -region "top:[expr {$middle_x - 300}]-[expr {$middle_x + 300}]" \
  -pin_names $stream -group -order

# Pixels, above nothing but the output stage
set pixels [ports_by_prefix {pix_*}]
set_io_pin_constraint -region "bottom:[expr {$middle_x - 150}]-[expr {$middle_x + 150}]" \
  -pin_names $pixels -group -order

# Clocks, resets and test controls, at the height of the spine
set control [ports_by_prefix {clk rst_n reg_clk reg_rst_n scan_en test_mode}]
set_io_pin_constraint -region "left:[expr {$middle_y - 40}]-[expr {$middle_y + 40}]" \
  -pin_names $control -group -order

# Register port above them, scan chains below
set registers [ports_by_prefix {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}]
set_io_pin_constraint -region "left:[expr {$middle_y + 60}]-[expr {$middle_y + 460}]" \
  -pin_names $registers -group -order
set scan [ports_by_prefix {scan_in* scan_out*}]
set_io_pin_constraint -region "left:[expr {$middle_y - 260}]-[expr {$middle_y - 60}]" \
  -pin_names $scan -group -order

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks
