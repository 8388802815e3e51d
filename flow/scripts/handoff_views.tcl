# Abstract and netlists of a final database for the integrator
#
#   VDEC_HANDOFF_ODB=<6_final.odb> VDEC_HANDOFF_DIR=<folder> openroad -no_splash -exit flow/scripts/handoff_views.tcl

read_db $::env(VDEC_HANDOFF_ODB)
set block [ord::get_db_block]
set out $::env(VDEC_HANDOFF_DIR)

# The netlists and the SPEF must name the same nets, so a net that shares
# an instance's name (illegal in Verilog) stops the views here rather than
# being renamed in the netlist alone.
set clashes {}
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    lappend clashes [$net getName]
  }
}
if { [llength $clashes] > 0 } {
  error "handoff: [llength $clashes] nets share an instance's name, first [lrange $clashes 0 4]"
}

write_abstract_lef -bloat_occupied_layers $out/vdec.lef

# Netlists
# Fill cells have no devices and stay out of both. Taps and decaps have
# supply pins only, so they go into the netlist with power pins alone.
set fill {}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { [regexp {__fill_} $name] } {
      lappend fill $name
      lappend physical $name
    } elseif { [regexp {__(tapvpwrvgnd|decap)_} $name] } {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $out/vdec.v
write_verilog -include_pwr_gnd -remove_cells $fill $out/vdec_pg.v
puts "handoff: abstract and netlists written for [llength [$block getInsts]] instances"
