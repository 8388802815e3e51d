include = ["signoff/vdec.limits.toml", "signoff/vdec_power_sources.toml", "signoff/vdec_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/vdec/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/vdec/base/6_final.odb"
gds = "build/flow/results/sky130hd/vdec/base/6_final.gds"
