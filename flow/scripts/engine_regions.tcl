# Engine regions: each engine's cells stay beside the port-0 edges of its own buffer macros
#
# Left alone, the placer pulls engines 2 and 3 up into the spine, towards
# the reader, and crowds the IDCT there. Each engine gets an inclusive
# region over its macro pair, between the macros' keep-out and the core
# edge, so its loop sits together on the engine's side of its buffers.
# Other cells may still use the regions.

source [file join [file dirname [info script]] design_names.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set keep_out 5000

# Macro pair of each engine, as a box in database units
set pairs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8" } {
    continue
  }
  regexp {^(.*)/u_buffer_[ab]/u_macro$} [$inst getName] -> owner
  regexp {(\d+)\D*$} $owner -> engine
  set box [$inst getBBox]
  if { [dict exists $pairs $engine] } {
    lassign [dict get $pairs $engine] x0 y0 x1 y1 orient
    dict set pairs $engine [list [expr {min($x0, [$box xMin])}] $y0 [expr {max($x1, [$box xMax])}] $y1 $orient]
  } else {
    dict set pairs $engine [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
}

foreach prefix [::vdec_names::engines] {
  set engine [::vdec_names::engine_index $prefix]
  if { ![dict exists $pairs $engine] } {
    error "engine regions: no buffer macros for $prefix"
  }
  lassign [dict get $pairs $engine] x0 y0 x1 y1 orient

  # Mirrored macros face their engine upwards, the others downwards
  if { $orient eq "MX" } {
    set bottom [expr {$y1 + $keep_out}]
    set top [$core yMax]
  } else {
    set bottom [$core yMin]
    set top [expr {$y0 - $keep_out}]
  }
  set region [odb::dbRegion_create $block engine$engine]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $bottom $x1 $top
  set group [odb::dbGroup_create $region engine$engine]

  set pattern "^[::vdec_names::quote $prefix]/"
  set members 0
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      $group addInst $inst
      incr members
    }
  }
  utl::info FLW 905 "Engine $engine: $members cells kept between y [expr {$bottom / 1000.0}] and [expr {$top / 1000.0}] um."
}

# Channels between the macros
source [file join [file dirname [info script]] channel_blockages.tcl]
