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
# func; half the shift period in shift; half the test clock period in capture.
# out_ready alone leaves a register at the top (the egress skid buffer) and
# crosses only the spine, so the top keeps 250 ps of it in func and 370 ps in
# capture, and the bank the rest for its out register's clock gate enables.
# The entries after the first hold every other input to the half period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "policy_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "occ_class*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "bist_start"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "inject_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]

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
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.666]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [0.0, 0.666]

[[timing.port]]
name = "cmd_*"
modes = ["capture"]
input_ns = [0.0, 0.666]

[[timing.port]]
name = "fill_*"
modes = ["capture"]
input_ns = [0.0, 0.666]

[[timing.port]]
name = "policy_*"
modes = ["capture"]
input_ns = [0.0, 0.666]

[[timing.port]]
name = "occ_class*"
modes = ["capture"]
input_ns = [0.0, 0.666]

[[timing.port]]
name = "bist_start"
modes = ["capture"]
input_ns = [0.0, 0.666]

[[timing.port]]
name = "inject_*"
modes = ["capture"]
input_ns = [0.0, 0.666]

[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_ns = [0.0, 0.666]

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

# test_mode is a pin of the partition's interface (specification, partition
# section), which the constraints hold by case analysis in every mode. The
# bank's clock is selected by the group clock mux at the top and its scan
# enable comes in on scan_en, so no logic inside the bank reads the pin.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank's clock and scan enable are selected at the top; test_mode stays on the partition's interface for the constraints' case analysis and is read by no bank logic"
