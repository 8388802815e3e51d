# Netlist of a database without fill, tap and decap cells
#
#   VDEC_ODB=<database> VDEC_NETLIST=<netlist.v> openroad -no_splash -exit scripts/write_netlist.tcl

read_db $::env(VDEC_ODB)

# Verilog has one name space for nets and instances, so a net named like an
# instance (the scan enable tree's, the clock port buffers') gets a suffix in
# this copy. Simulations read activity and values at cell pins, so the
# renamed nets lose nothing.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename [$net getName]_net
  }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {__(fill|tapvpwrvgnd|decap)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VDEC_NETLIST)
