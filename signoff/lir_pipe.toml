# lir_pipe sign-off configuration
include = "signoff/lir_pipe.limits.toml"
design = "designs/lir_pipe.json"

# Build folder of this level; -D out=FOLDER judges another build
[vars]
out = "build/lir_pipe"

[files]
synth = "$out/1_synth.v"
odb = "$out/final/lir_pipe.odb"
gds = "$out/final/lir_pipe.gds"

# Functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/lir_pipe.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lir_pipe.sdc"]
vars = { MODE = "shift" }

# Partition port budgets: 700 ps to and from the top's port registers, which keep their
# own paths to 600 ps; ring ports 6.0 ns so that a hop between partitions closes at 10 ns
[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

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
