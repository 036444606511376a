# Sign-off configuration of the top level
include = "signoff/acu_top.limits.toml"
design = "designs/acu_top.json"
# The top holds eight slices and 36,000 cells of its own. The timing audit visits each of its 19,800 ports and
# had done 93% of them after three hours on a routed top, so every tool gets five times its time-out.
patience = 5

# The slice's views are those of the routed slice, or for the landing checks those of the placed slice
# (-D slice_views=build/acu_slice/views_early). The top's layout is the scripted ECO on the routed top, or
# the routed top itself with -D top_variant=base.
[vars]
slice_views = "build/acu_slice/views"
top_variant = "eco"

[files]
synth = "build/acu_top/results/asap7/acu_top/base/1_2_yosys.v"
odb = "build/acu_top/results/asap7/acu_top/$top_variant/6_final.odb"
gds = "build/acu_top/results/asap7/acu_top/$top_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/acu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/acu_top/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# Drivers of the clock, reset and test pins, and the scan ports' budgets in shift mode
[[timing.port]]
name = ["clk", "rst_n", "mgmt_clk", "mgmt_rst_n", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the hardened slice, placed eight times, with the views that slice-final-views writes from the routed slice
[[macro]]
name = "acu_slice"
lef = "$slice_views/acu_slice.lef"
gds = "build/acu_slice/results/asap7/acu_slice/eco/6_final.gds"
lib = { slow = "$slice_views/acu_slice_slow.lib", typical = "$slice_views/acu_slice_typ.lib", fast = "$slice_views/acu_slice_fast.lib" }

# The functional ports keep their budgets in shift mode, where the clock is ten times slower.
[[timing.port]]
name = ["host*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["mc*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["dp*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan step swaps every register but the reset synchronizers' to a scan flop and stitches the top's eight chains after global placement; scan_out[39:8] then carry the slices' chains, which the RTL ties low"

# The register map uses write-data bits 18 to 0 only (interface specification, Register port).
[[allow]]
what = "unread_input"
names = ["reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits 31 to 19 of a register write are ignored; no register holds them"

# Clock-domain crossings of the command handshake (specification, Clocking and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_port.done_toggle", "u_cmd_port.main_ready", "u_reg_port.request_toggle"]
reason = "handshake toggles and the main-ready bit, each through a two-flop acu_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cmd_count", "u_reg_port.cmd_code", "u_reg_port.cmd_block", "u_reg_port.cmd_flip", "u_reg_port.cmd_host"]
reason = "command held in the management domain until the command ends; the main side takes it only after the synchronized request toggle has moved"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_port.result_value", "u_cmd_port.result_code"]
reason = "result held in the main domain; the management side takes it only after the synchronized done toggle has moved"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["g_port[*].u_host_port.u_ready_reset.stage", "u_main_reset.stage"]
modes = ["func"]
reason = "asynchronous reset pin, released through the main domain's two-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_mgmt_reset.stage"]
modes = ["func"]
reason = "asynchronous reset pin, released through the management domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_mgmt_reset.stage[1]"]
modes = ["func"]
reason = "the management domain's reset, synchronized once more into the main domain, where it returns the main side of the handshake to idle"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_slice[*].u_slice.rst_n"]
modes = ["func"]
reason = "each slice releases its reset through its own two-flop reset synchronizer, inside the hardened slice and checked by the slice's own run"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
modes = ["func"]
reason = "scan inputs are held in functional operation, and scan_en at 0 deselects the scan inputs that they reach"
