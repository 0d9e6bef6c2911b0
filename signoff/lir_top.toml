# lir_top sign-off configuration
include = "signoff/lir_top.limits.toml"
design = "design.json"

# Build folder of this level; -D out=FOLDER judges another build
[vars]
out = "build/lir_top"
pipe = "build/lir_pipe"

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

# The hardened partition: abstract and timing views of its routed database
[[macro]]
name = "lir_pipe"
lef = "$pipe/views/lir_pipe.lef"
gds = "$pipe/final/lir_pipe.gds"
lib = { slow = "$pipe/views/lir_pipe_SS.lib", typical = "$pipe/views/lir_pipe_TT.lib", fast = "$pipe/views/lir_pipe_FF.lib" }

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
  "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]",
  "desc_data[31]", "desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]",
  "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]",
  "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]",
  "desc_data[127]", "desc_data[128]", "desc_data[129]", "desc_data[130]", "desc_data[131]", "desc_data[132]", "desc_data[133]", "desc_data[134]", "desc_data[135]", "desc_data[136]",
  "desc_data[137]", "desc_data[138]", "desc_data[139]", "desc_data[140]", "desc_data[141]", "desc_data[142]", "desc_data[143]", "desc_data[144]", "desc_data[145]",
  "desc_data[213]", "desc_data[214]", "desc_data[215]", "desc_data[216]", "desc_data[217]", "desc_data[218]", "desc_data[219]", "desc_data[220]", "desc_data[221]", "desc_data[222]",
  "desc_data[223]", "desc_data[224]", "desc_data[225]", "desc_data[226]", "desc_data[227]", "desc_data[228]", "desc_data[229]", "desc_data[230]", "desc_data[231]", "desc_data[232]",
  "desc_data[233]", "desc_data[234]", "desc_data[235]", "desc_data[236]", "desc_data[237]", "desc_data[238]", "desc_data[239]", "desc_data[240]", "desc_data[241]",
  "desc_data[309]", "desc_data[310]", "desc_data[311]", "desc_data[312]", "desc_data[313]", "desc_data[314]", "desc_data[315]", "desc_data[316]", "desc_data[317]", "desc_data[318]",
  "desc_data[319]", "desc_data[320]", "desc_data[321]", "desc_data[322]", "desc_data[323]", "desc_data[324]", "desc_data[325]", "desc_data[326]", "desc_data[327]", "desc_data[328]",
  "desc_data[329]", "desc_data[330]", "desc_data[331]", "desc_data[332]", "desc_data[333]", "desc_data[334]", "desc_data[335]", "desc_data[336]", "desc_data[337]",
  "desc_data[405]", "desc_data[406]", "desc_data[407]", "desc_data[408]", "desc_data[409]", "desc_data[410]", "desc_data[411]", "desc_data[412]", "desc_data[413]", "desc_data[414]",
  "desc_data[415]", "desc_data[416]", "desc_data[417]", "desc_data[418]", "desc_data[419]", "desc_data[420]", "desc_data[421]", "desc_data[422]", "desc_data[423]", "desc_data[424]",
  "desc_data[425]", "desc_data[426]", "desc_data[427]", "desc_data[428]", "desc_data[429]", "desc_data[430]", "desc_data[431]", "desc_data[432]", "desc_data[433]",
  "desc_data[501]", "desc_data[502]", "desc_data[503]", "desc_data[504]", "desc_data[505]", "desc_data[506]", "desc_data[507]", "desc_data[508]", "desc_data[509]", "desc_data[510]",
  "desc_data[511]", "desc_data[512]", "desc_data[513]", "desc_data[514]", "desc_data[515]", "desc_data[516]", "desc_data[517]", "desc_data[518]", "desc_data[519]", "desc_data[520]",
  "desc_data[521]", "desc_data[522]", "desc_data[523]", "desc_data[524]", "desc_data[525]", "desc_data[526]", "desc_data[527]", "desc_data[528]", "desc_data[529]",
  "desc_data[597]", "desc_data[598]", "desc_data[599]", "desc_data[600]", "desc_data[601]", "desc_data[602]", "desc_data[603]", "desc_data[604]", "desc_data[605]", "desc_data[606]",
  "desc_data[607]", "desc_data[608]", "desc_data[609]", "desc_data[610]", "desc_data[611]", "desc_data[612]", "desc_data[613]", "desc_data[614]", "desc_data[615]", "desc_data[616]",
  "desc_data[617]", "desc_data[618]", "desc_data[619]", "desc_data[620]", "desc_data[621]", "desc_data[622]", "desc_data[623]", "desc_data[624]", "desc_data[625]",
  "desc_data[693]", "desc_data[694]", "desc_data[695]", "desc_data[696]", "desc_data[697]", "desc_data[698]", "desc_data[699]", "desc_data[700]", "desc_data[701]", "desc_data[702]",
  "desc_data[703]", "desc_data[704]", "desc_data[705]", "desc_data[706]", "desc_data[707]", "desc_data[708]", "desc_data[709]", "desc_data[710]", "desc_data[711]", "desc_data[712]",
  "desc_data[713]", "desc_data[714]", "desc_data[715]", "desc_data[716]", "desc_data[717]", "desc_data[718]", "desc_data[719]", "desc_data[720]", "desc_data[721]"
]
reason = "bits 49 to 21 of each pipe's descriptor are the reserved field, which the parser carries for other blocks and the top passes to no partition"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters clk through u_core_reset_sync, two flops with no asynchronous clear"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset pin is asynchronous and enters ring_clk through u_ring_reset_sync, two flops with no asynchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_root.u_node.request_reg"]
reason = "the root's ring-side request enters clk through the two-flop synchronizer u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_root.u_node.u_crossing.busy_reg", "u_root.u_node.u_crossing.acknowledge_reg", "u_root.u_node.u_crossing.ready_reg"]
reason = "the root's core-side busy, acknowledge and ready enter ring_clk through their own two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_root.u_node.request_write_reg", "u_root.u_node.request_target_reg", "u_root.u_node.request_length_reg",
        "u_root.u_node.request_address_reg", "u_root.u_node.request_data_reg"]
to = ["u_root.u_node.u_crossing.op_write_reg", "u_root.u_node.u_crossing.op_target_reg",
      "u_root.u_node.u_crossing.op_length_reg", "u_root.u_node.u_crossing.op_address_reg",
      "u_root.u_node.u_crossing.op_data_reg"]
reason = "the ring side holds the operation fields while its request is high, and the core side copies them on accept, which needs the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_root.done_status_reg", "u_root.done_length_reg", "u_root.done_data_reg"]
to = ["u_root.u_node.reply_status_reg", "u_root.u_node.reply_length_reg", "u_root.u_node.reply_data_reg"]
reason = "the root writes its answer (a tick period, counter snapshot or identity) a cycle before it raises the acknowledge and holds it until busy falls, and the ring side loads it only once the synchronized acknowledge is high"
