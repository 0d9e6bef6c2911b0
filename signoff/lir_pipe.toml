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

# Netlist structure and clock crossings
[[allow]]
what = "unread_input"
names = [
  "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]",
  "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[32]",
  "desc_data[33]", "desc_data[34]", "desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]",
  "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]",
  "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]"
]
reason = "descriptor bits 49 to 21 are the reserved field, which the parser carries for other blocks and the pipe never reads"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode reaches only the ring node, which has no test-mode logic and keeps the port so that the root and the pipes connect the same pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.request_reg"]
reason = "the ring side's request enters clk through the two-flop synchronizer u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.u_crossing.busy_reg", "u_node.u_crossing.acknowledge_reg", "u_node.u_crossing.ready_reg"]
reason = "the core side's busy, acknowledge and ready enter ring_clk through their own two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_node.request_write_reg", "u_node.request_target_reg", "u_node.request_length_reg",
        "u_node.request_address_reg", "u_node.request_data_reg"]
to = ["u_node.u_crossing.op_write_reg", "u_node.u_crossing.op_target_reg", "u_node.u_crossing.op_length_reg",
      "u_node.u_crossing.op_address_reg", "u_node.u_crossing.op_data_reg"]
reason = "the ring side holds the operation fields while its request is high, and the core side copies them on accept, which needs the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.done_status_reg", "u_control.done_length_reg", "u_control.done_data_reg"]
to = ["u_node.reply_status_reg", "u_node.reply_length_reg", "u_node.reply_data_reg"]
reason = "the core side writes its response before it raises the acknowledge and holds it until busy falls, and the ring side loads it only once the synchronized acknowledge is high"
