# Revision B's new logic on its own, mapped at the slow corner
#   yosys -c eco/synth_eco.tcl, with VDEC_ECO_RTL (patched rtl/), VDEC_ECO_LIB,
#   VDEC_ECO_DONT_USE and VDEC_ECO_OUT (folder) in the environment

yosys -import

set rtl $::env(VDEC_ECO_RTL)
set lib $::env(VDEC_ECO_LIB)
set out $::env(VDEC_ECO_OUT)
set here [file dirname [file normalize [info script]]]
set dont_use {}
foreach cell $::env(VDEC_ECO_DONT_USE) {
  lappend dont_use -dont_use $cell
}
set patch_rtl [list $rtl/vdec_engine_level_book.sv $rtl/vdec_engine_level_rule.sv $rtl/vdec_regs_control.sv]

# The engine's logic and the CONTROL register, one netlist each
foreach {top sources} [list vdec_eco_engine [list $here/vdec_eco_engine.sv] vdec_regs_control $patch_rtl] {
  design -reset
  read_liberty -lib -overwrite $lib
  read_slang {*}$sources --top $top
  synth -top $top -flatten -noabc

  dfflibmap -liberty $lib {*}$dont_use
  opt
  abc -liberty $lib {*}$dont_use
  opt_clean -purge
  hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
  setundef -zero
  check -assert -mapped
  tee -o $out/$top.stat stat -liberty $lib
  write_json $out/$top.json
  write_verilog -noattr -noexpr $out/$top.v
}

# Proof: the engine's netlist against the patch's two modules
design -reset
read_liberty -overwrite -ignore_miss_func $lib
read_verilog $out/vdec_eco_engine.v
hierarchy -top vdec_eco_engine
flatten
opt_clean
design -stash gate
read_slang {*}$patch_rtl $here/vdec_eco_reference.sv --top vdec_eco_reference
hierarchy -top vdec_eco_reference
yosys proc
flatten
opt_clean
design -stash gold
design -copy-from gold -as gold vdec_eco_reference
design -copy-from gate -as gate vdec_eco_engine
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
tee -o $out/vdec_eco_engine.proof sat -verify -prove trigger 0 -show-ports miter
