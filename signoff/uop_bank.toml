include = "signoff/uop_bank.limits.toml"
design = "designs/uop_bank.json"

[files]
synth = "build/bank/1_synth.v"
odb = "build/bank/6_final.odb"
gds = "build/bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/uop_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uop_bank_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/uop_bank_bist.sdc"]

# port budgets in ns of clk, from the pointer loop's budget
# the lookup's own entry comes first, since its earliest arrival is later than the others'
[[timing.port]]
name = "lk_*"
input_ns = [0.10, 0.80]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "nl_*"
output_ns = [0.0, 0.78]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"
output_ns = [0.0, 0.85]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fl_done*"
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after synthesis and stitches two chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared with the top's scan ports so that both levels share one scan interface; the bank's clock gates take scan_en alone"
