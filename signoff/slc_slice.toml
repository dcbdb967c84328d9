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
report = "build/signoff/slc_bank/report.json"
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
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"

# In the test modes the synchronizer flops are scan flops on a chain, so their
# scan muxes sit between the stages and the chain runs on from the first one.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift", "capture"]
reason = "the tester holds both resets high through shift and capture; the synchronizers are scan flops and are loaded and read through their chain like any other"

# The scan muxes take scan_in only while the sampled scan enable is high. It is
# low in func, because it follows test_mode (formal/scan_enable.ys), and in
# capture, because the tester holds scan_en low.
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func", "capture"]
reason = "scan inputs reach the registers only through the scan muxes, which select them only in shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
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

# Outputs that the interface fixes at zero
[[allow]]
what = "constant_output"
names = ["mem_cmd[57]", "mem_cmd[58]", "mem_cmd[59]", "mem_cmd[60]", "mem_cmd[61]", "mem_cmd[62]", "mem_cmd[63]"]
reason = "bits 63:57 of the memory command are reserved and sent as zero (interface, memory command format)"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register port answers OKAY (00) or SLVERR (10) only, so bit 0 of both responses is zero (interface, register port)"

# DLLx1, open while the launching clock is low
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a top scan chain passes between the AXI and core clock trees"
