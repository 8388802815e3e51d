# Modes, macros, crossings and power of both revisions (vdec.toml, vdec_eco.toml)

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

# Register bridge crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.req_level"]
to = ["u_regs.u_req_sync.stage1"]
reason = "the request level rises when the bridge starts an access and falls when the bridge raises reg_ack, and enters the core through the two stages of u_regs.u_req_sync, which take no core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_level"]
to = ["u_reg_bridge.u_ack_sync.stage1"]
reason = "the acknowledge level rises on the edge at which the core performs an access, takes no core reset, so an access performed before a core reset stays acknowledged, stays high until the synchronized request has fallen, and enters the register domain through the two stages of u_reg_bridge.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_we", "u_reg_bridge.held_addr", "u_reg_bridge.held_wdata"]
reason = "the held fields change only when an access starts, while req_level, reg_ack and the synchronized acknowledge are all low, and the core takes them only under access, or qm_we one cycle later, and access needs the output of u_regs.u_req_sync high, two core cycles after req_level rose with the fields"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold"]
to = ["u_reg_bridge.reg_rdata"]
reason = "rdata_hold has no reset and is loaded only under access, on the edge at which ack_level rises; ack_level takes no core reset and stays high until the synchronized request has fallen, after the bridge lowered req_level at finish, so rdata_hold holds from before the bridge can see the acknowledge until reg_rdata has taken it; reg_rdata takes it only under finish, the load of reg_ack, whose terms are req_level and the output of u_reg_bridge.u_ack_sync, both register-domain flops, so reg_ack and reg_rdata always load together"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "the core reset is asserted asynchronously and released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
reason = "the register port reset is asserted asynchronously and released through u_reg_reset_sync"

# Shift mode: with test_mode at 1 each port drives its domain's reset pins
# directly, bypassing the synchronizers, and the tester holds both resets
# inactive for the whole shift (the shift SDC sets both constant). Sign-off
# does not search the shift mode for crossings, and an entry for it matched
# nothing and failed the crossings check (run r19), so it is not listed.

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
