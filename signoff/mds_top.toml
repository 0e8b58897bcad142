# Always-on top with the four slices
include = ["signoff/mds_top.limits.toml", "signoff/mds_top.sources.toml"]
design = "design.json"

[files]
synth = "build/mds_top/1_synth.v"
def = "build/mds_top/6_final.def"
gds = "build/mds_top/6_final.gds"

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
gds = "build/mds_slice/6_final.gds"
lib = { slow = "build/mds_slice/mds_slice_ss.lib", typical = "build/mds_slice/mds_slice_tt.lib", fast = "build/mds_slice/mds_slice_ff.lib" }

# The registers use write data bits 0, 1 and 4 to 11; the other bits of the 32-bit port are reserved
[[allow]]
what = "unread_input"
names = ["csr_wdata"]
reason = "the control register takes bits 0, 1 and 4 to 11 of a write and COUNTER_CLEAR bits 0 to 3; the other bits are reserved and read as 0"

# Control bits into clk_core, idle and the counter request into clk_csr, each through two flops
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack", "u_csr.ctrl_ecc_enable", "u_csr.ctrl_isolate", "u_csr.ctrl_quiesce", "u_csr.ctrl_slice_reset", "u_csr.idle_core", "u_csr.request"]
reason = "two-flop synchronisers (sync_2ff) on single control bits"

# The reset pins pass reset synchronisers of their own clocks
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stages"]
reason = "asynchronous assertion, release through two flops on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_csr_n"]
to = ["u_csr_reset.stages"]
reason = "asynchronous assertion, release through two flops on clk_csr"

# The counter copies: the core domain holds them stable from the request until the acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_csr.holding"]
to = ["u_csr.shadow"]
reason = "held data; the shadow registers load only on the synchronised acknowledge of the toggle handshake"

# The counter clear rides the counters' toggle handshake: the clear mask and the answered request
# are held across it like the counts
[[crossing]]
scheme = "qualified"
from = ["u_csr.clear_sent"]
to = ["u_csr.counter"]
reason = "held data; the counters take the clear mask only at the capture that the synchronised request of the toggle handshake starts, and the mask changes only at the copy after that capture"

[[crossing]]
scheme = "qualified"
from = ["u_csr.holding_ack"]
to = ["u_csr.clear_sent", "u_csr.clear_landing"]
reason = "held data; loaded with the counts at the capture and read only at the copy that the synchronised acknowledge starts"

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
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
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
