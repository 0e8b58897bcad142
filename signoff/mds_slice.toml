# Data slice, the hardened partition
include = "signoff/mds_slice.limits.toml"
design = "designs/mds_slice.json"

[files]
synth = "build/mds_slice/1_synth.v"
def = "build/mds_slice/6_final.def"
gds = "build/mds_slice/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.sv"]

# In the top's response buffer, which the bench builds around the slice
[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# The top completes each write with its id when the slice accepts it, so the slice never reads the id
[[allow]]
what = "unread_input"
names = ["wr_id"]
reason = "the write completion and its id are the top's; the slice's write channel carries the id unread"

[[mode]]
name = "func"
sdc = ["constraints/mds_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mds_slice_shift.sdc"]

# Slice budgets: the memory side carries the top's clamp and port buffer
# on top of the specification's 450 ps; the top side is flop to flop
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.57]

[[timing.port]]
name = "wpull_*"
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.57]

[[timing.port]]
name = "wdata_*"
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.57]

[[timing.port]]
name = "rdata_*"
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.57]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout"

# The corrector's state register holds one of seven codes from reset on
[[coverage.exclude]]
module = "corrector"
text = ["default: begin"]
reason = "the state register holds one of seven enum codes from reset on, so code 7 is never reached"
