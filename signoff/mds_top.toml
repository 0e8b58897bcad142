# Always-on top with the four slices
include = ["signoff/mds_top.limits.toml", "signoff/mds_top.sources.toml"]
design = "design.json"

[files]
synth = "build/mds_top/1_synth.v"
def = "build/mds_top/3_place.def"

# The bump map's feed points, generated from this layout's grid
[[rebuilt]]
committed = "signoff/mds_top.sources.toml"
built = "build/mds_top/sources.toml"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.sv"]

[[macro]]
name = "mds_slice"
lef = "build/mds_slice/mds_slice.lef"
lib = { slow = "build/mds_slice/mds_slice_ss.lib", typical = "build/mds_slice/mds_slice_tt.lib", fast = "build/mds_slice/mds_slice_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mds_top_func.sdc"]

[[mode]]
name = "iso"
sdc = ["constraints/mds_top_iso.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mds_top_shift.sdc"]

# Drivers and loads at every port. The host, memory and register ports get the specification's
# budgets; the test ports carry shift data only, which means nothing in these modes.
[[timing.port]]
name = "*"
modes = ["func", "iso"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout"

# The corrector's state register holds one of seven codes from reset on
[[coverage.exclude]]
module = "corrector"
text = ["default: begin"]
reason = "the state register holds one of seven enum codes from reset on, so code 7 is never reached"
