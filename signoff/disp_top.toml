# Top level with the eight hardened bank partitions
include = "signoff/disp_top.limits.toml"
design = "designs/disp_top.json"
patience = 4

# CI points these at the placed bank's abstract: -D bank_views=build/disp_bank/placed_views
# The routed database is the timing ECO's (make top-eco). A trial layout in
# another build folder: -D top_results=FOLDER
[vars]
bank_views = "build/disp_bank/views"
top_results = "build/disp_top/results/asap7/disp_top/eco"

[files]
synth = "build/disp_top/results/asap7/disp_top/base/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "disp_bank"
lef = "$bank_views/disp_bank.lef"
gds = "build/disp_bank/results/asap7/disp_bank/eco/6_final.gds"
lib = { slow = "$bank_views/disp_bank_slow.lib", fast = "$bank_views/disp_bank_fast.lib", typical = "$bank_views/disp_bank_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/disp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/disp_top.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset enters a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_level", "u_reg_bridge.core_ack"]
reason = "the register request level crosses into clk, and the core's acknowledge level back into reg_clk, each in a two-flop synchronizer of its own clock (u_request_sync, u_ack_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_data", "u_reg_bridge.held_write", "u_reg_bridge.held_address"]
reason = "held in reg_clk from the request until its acknowledge returns, and taken in clk only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_hold"]
reason = "held in clk from the acknowledge until the next request, and taken in reg_clk only when the synchronized acknowledge is seen"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func"]
reason = "the scan inputs carry data only in shift, where the constraints time them as inputs of clk; in func the banks' views still time their scan_in pins whatever scan_en holds, so the constraints bound the path with a 7 ns maximum delay, and the flops behind take their functional data while scan_en is held at 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "top scan flops are swapped in and stitched after floorplan and global placement"
