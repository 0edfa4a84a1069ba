# Avulsion-XCOR base revision
include = "signoff/xcor.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/xcor.v"
odb = "build/flow/base/final.odb"
gds = "build/flow/base/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xcor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcor_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
