# Revision B: run from the root of a copy with eco/level_rule.patch applied
include = ["signoff/vdec_eco.limits.toml", "signoff/vdec_power_sources.toml", "signoff/vdec_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/eco/flow/results/sky130hd/vdec/eco/1_2_yosys.v"
odb = "build/eco/flow/results/sky130hd/vdec/eco/6_final.odb"
gds = "build/eco/flow/results/sky130hd/vdec/eco/6_final.gds"

# ECO on revision A's routed database
[frozen]
start = "build/flow/results/sky130hd/vdec/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["*/level_rule_held$_DFFE_PN0P_", "u_regs/u_control/level_rule$_DFFE_PN0P_"]
reason = "added cells change no kept item, so the ECO's gates (eco_N) and repair buffers (eco_repair_N) need no entry (run r20: entries for them matched no change and failed the check); the ECO's flops keep the names that synthesis of the patched RTL gives them (level_rule_held in each engine, level_rule in u_regs/u_control), so that equivalence matches them. The level rule's flops (one for CONTROL bit 0 in the core domain, one sampled copy in each engine) join existing leaf nets of the core clock, so they are new sinks of the tree"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
