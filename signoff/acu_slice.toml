# Sign-off configuration of the channel slice, the hardened partition
include = "signoff/acu_slice.limits.toml"
design = "designs/acu_slice.json"

[files]
synth = "build/acu_slice/results/asap7/acu_slice/base/1_2_yosys.v"
odb = "build/acu_slice/results/asap7/acu_slice/eco/6_final.odb"
gds = "build/acu_slice/results/asap7/acu_slice/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/acu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/acu_slice/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# Port budgets of the slice, from the top's side of each crossing (specification, Budgets); the same
# delays stand in both modes
[[timing.port]]
name = ["clk", "rst_n", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["req_valid", "req_data*", "req_ready"]
input_ns = [-0.02, 0.65]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["vrd_*"]
input_ns = [-0.045, 0.52]
output_ns = [0.0, 0.49]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["upd_*", "rsp_*"]
input_ns = [-0.085, 0.26]
output_ns = [-0.02, 0.26]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["dp_wr_*"]
input_ns = [-0.035, 0.65]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["dp_rd_*"]
input_ns = [-0.045, 0.62]
output_ns = [0.0, 0.61]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Reset and test inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the slice's own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the pin drives the synchronous resets directly while scan holds the clocks"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan step swaps every register but the reset synchronizer's to a scan flop and stitches four chains after synthesis"
