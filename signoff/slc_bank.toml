include = "signoff/slc_bank.limits.toml"
design = "designs/slc_bank.json"
patience = 3

[files]
synth = "build/slc_bank/1_synth.v"
def = "build/slc_bank/6_final.def"
gds = "build/slc_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slc_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/slc_bank/capture.sdc"]

# spine pins: registered at the bank edge, half the core period each side in
# func; half the shift period in shift; half the test clock period in capture
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 0.666]
output_ns = [0.0, 0.666]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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

# the top's shadow counter file, which the bank's bench reaches through the top
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by location after placement"
