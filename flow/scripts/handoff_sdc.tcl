# A mode's SDC written out with every figure resolved
#
#   VDEC_HANDOFF_ODB=... VDEC_HANDOFF_SPEF=<slow corner SPEF> VDEC_VIEWS=...
#   VDEC_SDC=<flow SDC> VDEC_SDC_OUT=<written SDC> openroad -no_splash -exit flow/scripts/handoff_sdc.tcl

# The port budgets count from the register nearest the mean clock arrival,
# which the flow's SDC finds on the extracted tree. Only the slow corner is
# loaded, since write_sdc names a derated SRAM by its library, and a second
# corner's copy of that library would appear in the file under a name that
# the integrator does not have.
set views $::env(VDEC_VIEWS)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $views/${macro}_TT_1p8V_25C.lib
}
read_db $::env(VDEC_HANDOFF_ODB)
read_spef $::env(VDEC_HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VDEC_SDC)
write_sdc -no_timestamp $::env(VDEC_SDC_OUT)
