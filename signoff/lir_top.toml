# lir_top sign-off configuration
include = "signoff/lir_top.limits.toml"
design = "design.json"

# Build folder of this level; -D out=FOLDER judges another build
[vars]
out = "build/lir_top"

[files]
synth = "$out/1_synth.v"
odb = "$out/final/lir_top.odb"
gds = "$out/final/lir_top.gds"

# Functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/lir_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lir_top.sdc"]
vars = { MODE = "shift" }

# The hardened partition: abstract and timing views of its placed database
[[macro]]
name = "lir_pipe"
lef = "build/lir_pipe/views/lir_pipe.lef"
gds = "build/lir_pipe/final/lir_pipe.gds"
lib = { slow = "build/lir_pipe/views/lir_pipe_SS.lib", typical = "build/lir_pipe/views/lir_pipe_TT.lib", fast = "build/lir_pipe/views/lir_pipe_FF.lib" }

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

# Scan chains are stitched in the layout; the RTL declares the ports with outputs tied low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are built by the flow after placement, and the test controls are held off in functional mode"
