include = "signoff/slc_slice.limits.toml"
design = "designs/slc_slice.json"
patience = 3
# the register clock is made outside from the core clock at 1:2, rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/slc_slice/1_synth.v"
def = "build/slc_slice/6_final.def"
gds = "build/slc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slc_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/slc_slice/capture.sdc"]

[[macro]]
name = "slc_bank"
lef = "build/slc_bank/slc_bank.lef"
gds = "build/slc_bank/6_final.gds"
lib = { slow = "build/slc_bank/slc_bank_slow.lib", typical = "build/slc_bank/slc_bank_typical.lib", fast = "build/slc_bank/slc_bank_fast.lib" }

# test modes: half the shift period and half the test clock period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 0.666]
output_ns = [0.0, 0.666]

# scan ports in func, where the sampled scan enable keeps them off every flop
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by location after placement"

# Inputs that the interface defines but the slice does not read
[[allow]]
what = "unread_input"
names = ["mesh_req[75]", "mesh_req[76]", "mesh_req[77]", "mesh_req[78]", "mesh_req[79]", "mesh_req[80]", "mesh_req[81]", "mesh_req[82]", "mesh_req[83]", "mesh_req[84]", "mesh_req[85]", "mesh_req[86]", "mesh_req[87]", "mesh_req[88]", "mesh_req[89]", "mesh_req[90]", "mesh_req[91]", "mesh_req[92]", "mesh_req[93]", "mesh_req[94]", "mesh_req[95]"]
reason = "bits 95:75 of the mesh request are reserved and ignored (interface, mesh request format)"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the register port ignores address bits 1:0, since every register is a whole 32-bit word (interface, register port)"

[[allow]]
what = "unread_input"
names = ["axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "no writable register field lies above bit 18 (the highest is POLICY GAIN, bits 18:16), so write data bits 31:19 and the strobe of byte 3 reach nothing (interface, registers)"
