# Bank partition, signed off on its own before the top
include = "signoff/disp_bank.limits.toml"
design = "designs/disp_bank.json"

# The routed database is the timing ECO's (make bank-eco), which changes
# only threshold voltages of hold cells on the base route
[files]
synth = "build/disp_bank/results/asap7/disp_bank/base/1_2_yosys.v"
odb = "build/disp_bank/results/asap7/disp_bank/eco/6_final.odb"
gds = "build/disp_bank/results/asap7/disp_bank/eco/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/disp_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/disp_bank.sdc"]

# Port budgets of the partition, set by the project: every input lands in a
# register beside its pin and every output leaves one, so the top's spine
# gets 600 ps of the cycle on both sides.
[[timing.port]]
name = ["wr_*", "rq_*", "inject_*", "bank_id*", "rst_n", "rs_*", "overflow"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan and global placement"
