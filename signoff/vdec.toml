include = ["signoff/vdec.limits.toml", "signoff/vdec_power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/vdec/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/vdec/base/6_final.odb"
gds = "build/flow/results/sky130hd/vdec/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/vdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vdec_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAMs' 0.04 ns transition limit on address and mask pins is only the edge of tables that do not change with slew; the SDC holds every net to 0.75 ns"

[[fault]]
patch = "tests/faults/engine_equiv.patch"
command = "bash scripts/engine_equiv.sh"
says = "FAIL"
