# The netlist, SPEF and SDC of the views read together, as the integrator reads them
#
#   VDEC_HANDOFF_DIR=... VDEC_VIEWS=... VDEC_CHECK_REPORT=<txt> sta -no_splash -exit flow/scripts/handoff_check.tcl

set out $::env(VDEC_HANDOFF_DIR)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(VDEC_VIEWS)/${macro}_TT_1p8V_25C.lib
}
read_verilog $out/vdec.v
link_design vdec
read_spef $out/spef/vdec_tt_025C_1v80.spef
read_sdc $out/sdc/vdec_func.sdc

# Drivers with loads and no parasitics
source [file join [file dirname [file normalize [info script]]] .. .. scripts layout_parasitics.tcl]
if { [catch {vdec_parasitics::unannotated} missing] } {
  error "handoff: $missing"
}

set report [open $::env(VDEC_CHECK_REPORT) w]
puts $report "vdec.v, spef/vdec_tt_025C_1v80.spef and sdc/vdec_func.sdc of $out"
puts $report "instances [llength [get_cells *]], ports [llength [get_ports *]]"
puts $report "drivers with loads and no parasitics: [llength $missing] [lrange $missing 0 9]"
foreach side {max min} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 3
  puts $report "tt, [string trim [sta::redirect_string_end]]"
}
close $report
if { [llength $missing] > 0 } {
  error "handoff: [llength $missing] drivers with loads have no parasitics in the SPEF"
}
