# lir_pipe sign-off configuration
include = "signoff/lir_pipe.limits.toml"
design = "designs/lir_pipe.json"

[files]
synth = "build/lir_pipe/synth/lir_pipe.v"
odb = "build/lir_pipe/final/lir_pipe.odb"
gds = "build/lir_pipe/final/lir_pipe.gds"

# Functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/lir_pipe.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lir_pipe.sdc"]
vars = { MODE = "shift" }

# Kit macros with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
