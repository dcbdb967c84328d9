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
