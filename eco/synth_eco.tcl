# Revision B's new modules on their own, mapped at the slow corner
#   yosys -c eco/synth_eco.tcl, with VDEC_ECO_RTL, VDEC_ECO_LIB,
#   VDEC_ECO_DONT_USE and VDEC_ECO_OUT (folder) in the environment

yosys -import

set rtl $::env(VDEC_ECO_RTL)
set lib $::env(VDEC_ECO_LIB)
set out $::env(VDEC_ECO_OUT)
set dont_use {}
foreach cell $::env(VDEC_ECO_DONT_USE) {
  lappend dont_use -dont_use $cell
}
set sources [list $rtl/vdec_engine_level_book.sv $rtl/vdec_engine_level_rule.sv \
  $rtl/vdec_regs_control.sv [file join [file dirname [info script]] vdec_eco_engine.sv]]

# The engine's logic and the CONTROL register, one netlist each
foreach top {vdec_eco_engine vdec_regs_control} {
  design -reset
  read_liberty -lib -overwrite $lib
  read_slang {*}$sources --top $top
  synth -top $top -flatten -noabc

  dfflibmap -liberty $lib {*}$dont_use
  opt
  abc -liberty $lib -D 1000 {*}$dont_use
  opt_clean -purge
  hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
  setundef -zero
  check -assert -mapped
  tee -o $out/$top.stat stat -liberty $lib
  write_json $out/$top.json
  write_verilog -noattr $out/$top.v
}
