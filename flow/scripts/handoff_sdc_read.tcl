# Reads a written SDC back on its database, as the integrator would
#
#   VDEC_HANDOFF_ODB=... VDEC_VIEWS=... VDEC_SDC=<written SDC> openroad -no_splash -exit flow/scripts/handoff_sdc_read.tcl

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(VDEC_VIEWS)/${macro}_TT_1p8V_25C.lib
}
read_db $::env(VDEC_HANDOFF_ODB)
read_sdc $::env(VDEC_SDC)
puts "handoff: [llength [all_clocks]] clocks read from $::env(VDEC_SDC)"
