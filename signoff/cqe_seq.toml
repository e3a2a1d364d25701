# Sequencer sign-off

include = "signoff/cqe_seq.limits.toml"
design = "designs/cqe_seq.json"

[files]
synth = "build/flow/cqe_seq/results/asap7/cqe_seq/base/1_2_yosys.v"
odb = "build/flow/cqe_seq/results/asap7/cqe_seq/base/6_final.odb"
gds = "build/flow/cqe_seq/results/asap7/cqe_seq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cqe_seq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqe_seq.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Only in the rest of the RTL, which the bench simulates around this level
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties the scan outputs low"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_in", "ring_out", "scan_in[3]", "scan_out[3]"]
modes = ["func"]
input_ns = [-0.050, 4.0]
output_ns = [-0.050, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan chains 0 to 2 end on the top's scan ports, which leave 588 ps inside the block in func (top 0.588).
# Of these the sequencer takes 400 ps, because its 290 um strip puts a chain's end far from its port.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["func"]
input_ns = [0.0, 0.776]
output_ns = [0.0, 0.776]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Slice ports, wack_* and cqe_* alike: the top's 0.640 and 0.590 ns leave at least 0.301 ns of top wiring inside 0.941.
# Hold counts from the mean edge, since the top's wiring carries the skew between partitions.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the port, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "asynchronous resets at the port; the synchronizers are left out of the scan chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "ring node request, ring_clk to clk, into the two-flop synchronizer u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge"]
reason = "ring node acknowledge, clk to ring_clk, into the two-flop synchronizer u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_down"]
reason = "core reset state for the core-in-reset answer, clk to ring_clk, into the two-flop synchronizer u_core_down_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.frame_body"]
reason = "access direction, address and write data, held in the ring domain while the request is up and taken on a fresh synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.answer_data", "u_ring_node.answer_status"]
reason = "read data and status, held in the core domain and taken in the ring domain on the synchronized acknowledge"

# Completion entry reserved bits and the upper 128 bits, tied low by the entry format
[[allow]]
what = "constant_output"
names = [
  "cqe_data[28]", "cqe_data[29]", "cqe_data[30]", "cqe_data[31]", "cqe_data[60]", "cqe_data[61]", "cqe_data[62]", "cqe_data[63]",
  "cqe_data[84]", "cqe_data[85]", "cqe_data[86]", "cqe_data[87]", "cqe_data[88]", "cqe_data[89]", "cqe_data[90]", "cqe_data[91]",
  "cqe_data[92]", "cqe_data[93]", "cqe_data[94]", "cqe_data[95]", "cqe_data[128]", "cqe_data[129]", "cqe_data[130]", "cqe_data[131]",
  "cqe_data[132]", "cqe_data[133]", "cqe_data[134]", "cqe_data[135]", "cqe_data[136]", "cqe_data[137]", "cqe_data[138]", "cqe_data[139]",
  "cqe_data[140]", "cqe_data[141]", "cqe_data[142]", "cqe_data[143]", "cqe_data[144]", "cqe_data[145]", "cqe_data[146]", "cqe_data[147]",
  "cqe_data[148]", "cqe_data[149]", "cqe_data[150]", "cqe_data[151]", "cqe_data[152]", "cqe_data[153]", "cqe_data[154]", "cqe_data[155]",
  "cqe_data[156]", "cqe_data[157]", "cqe_data[158]", "cqe_data[159]", "cqe_data[160]", "cqe_data[161]", "cqe_data[162]", "cqe_data[163]",
  "cqe_data[164]", "cqe_data[165]", "cqe_data[166]", "cqe_data[167]", "cqe_data[168]", "cqe_data[169]", "cqe_data[170]", "cqe_data[171]",
  "cqe_data[172]", "cqe_data[173]", "cqe_data[174]", "cqe_data[175]", "cqe_data[176]", "cqe_data[177]", "cqe_data[178]", "cqe_data[179]",
  "cqe_data[180]", "cqe_data[181]", "cqe_data[182]", "cqe_data[183]", "cqe_data[184]", "cqe_data[185]", "cqe_data[186]", "cqe_data[187]",
  "cqe_data[188]", "cqe_data[189]", "cqe_data[190]", "cqe_data[191]", "cqe_data[192]", "cqe_data[193]", "cqe_data[194]", "cqe_data[195]",
  "cqe_data[196]", "cqe_data[197]", "cqe_data[198]", "cqe_data[199]", "cqe_data[200]", "cqe_data[201]", "cqe_data[202]", "cqe_data[203]",
  "cqe_data[204]", "cqe_data[205]", "cqe_data[206]", "cqe_data[207]", "cqe_data[208]", "cqe_data[209]", "cqe_data[210]", "cqe_data[211]",
  "cqe_data[212]", "cqe_data[213]", "cqe_data[214]", "cqe_data[215]", "cqe_data[216]", "cqe_data[217]", "cqe_data[218]", "cqe_data[219]",
  "cqe_data[220]", "cqe_data[221]", "cqe_data[222]", "cqe_data[223]", "cqe_data[224]", "cqe_data[225]", "cqe_data[226]", "cqe_data[227]",
  "cqe_data[228]", "cqe_data[229]", "cqe_data[230]", "cqe_data[231]", "cqe_data[232]", "cqe_data[233]", "cqe_data[234]", "cqe_data[235]",
  "cqe_data[236]", "cqe_data[237]", "cqe_data[238]", "cqe_data[239]", "cqe_data[240]", "cqe_data[241]", "cqe_data[242]", "cqe_data[243]",
  "cqe_data[244]", "cqe_data[245]", "cqe_data[246]", "cqe_data[247]", "cqe_data[248]", "cqe_data[249]", "cqe_data[250]", "cqe_data[251]",
  "cqe_data[252]", "cqe_data[253]", "cqe_data[254]", "cqe_data[255]",
]
reason = "reserved fields of the completion entry, driven low as the interface specification states"
