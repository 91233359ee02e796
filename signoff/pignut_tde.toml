include = "signoff/pignut_tde.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/pignut_tde/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/pignut_tde/base/6_final.odb"
gds = "build/flow/results/sky130hd/pignut_tde/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["sim/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["sim/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/pignut_tde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pignut_tde_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout"
