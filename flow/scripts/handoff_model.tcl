# Liberty timing model of a final database at one corner
#
#   VDEC_HANDOFF_ODB=... VDEC_HANDOFF_SPEF=... VDEC_VIEWS=... VDEC_CORNER=tt_025C_1v80
#   VDEC_SDC=<SDC without driving cells> VDEC_MODEL=<lib> VDEC_CLOCK_REPORT=<txt> openroad -no_splash -exit flow/scripts/handoff_model.tcl

# One corner a session: with several loaded, every view gets the slow
# clock-to-output. The SRAMs have a typical view only, and the SDC derates it.
set corner $::env(VDEC_CORNER)
set views $::env(VDEC_VIEWS)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $views/${macro}_TT_1p8V_25C.lib
}
read_db $::env(VDEC_HANDOFF_ODB)
read_spef $::env(VDEC_HANDOFF_SPEF)
read_sdc $::env(VDEC_SDC)

write_timing_model -library_name vdec_${corner} -cell_name vdec $::env(VDEC_MODEL)

# Clock latency at the registers, for the integrator's tree
sta::redirect_file_begin $::env(VDEC_CLOCK_REPORT)
puts "Clock latency of [file normalize $::env(VDEC_HANDOFF_ODB)] at $corner, functional mode, extracted wires, with the SDC's derates"
report_clock_latency -clocks [all_clocks] -digits 3
sta::redirect_file_end
