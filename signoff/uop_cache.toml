include = ["signoff/uop_cache.limits.toml", "signoff/uop_cache_bumps.toml"]
design = "design.json"
# the top is read flat with its eight banks, about four times the bank's cells and eight times its GDS, so every
# tool's time-out is stretched
patience = 4

# the top's build folder; -D top_build=DIR judges a layout built elsewhere, such as a trial of one stage
[vars]
top_build = "build/cache"

[files]
synth = "build/cache/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/uop_cache_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uop_cache_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/uop_cache_bist.sdc"]

# the test access port's clock in the functional modes
[[timing.clock]]
name = "tck"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# budgets that the specification sets beside the locked ones, in ns of each port's clock
[[timing.port]]
name = "ft_ready"
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_ready"
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_req_*"
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "uq_credit"
input_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tms"
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tdi"
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tdo"
output_ns = [0.0, 2.0]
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

# scan ports are held or unused in the functional modes, and get the partition's control budget
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the functional ports keep their budgets, in ns, in the shift mode
[[timing.port]]
name = "ft_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "redir_*"
modes = ["shift"]
input_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "uq_*"
modes = ["shift"]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# AHB-Lite inputs that the register slave does not read, as the interface manual's AHB-Lite section states
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave takes every access as an aligned 32-bit word at ahb_haddr[7:2]; the fabric decodes the bits above into ahb_hsel"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_htrans[0]"]
reason = "every access is taken as a 32-bit word whatever ahb_hsize says, and a transfer is any with ahb_htrans[1] set, sequential or not"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 2, so the write data's bits [31:3] are ignored"

# the bank, hardened once and placed eight times
[[macro]]
name = "uop_bank"
lef = "build/bank/views/uop_bank.lef"
gds = "build/bank/6_final.gds"
lib = { slow = "build/bank/views/uop_bank_slow.lib", typical = "build/bank/views/uop_bank_typical.lib", fast = "build/bank/views/uop_bank_fast.lib" }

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
reason = "the flow swaps every flop for a scan flop after synthesis and stitches the chains after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "each raw reset reaches only its own two-flop reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["trst_n"]
to = ["u_tap.u_trst_sync.*"]
reason = "trst_n is synchronised into the core, where it resets the core half of the BIST start crossing"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the test access port's flops asynchronously, so that the port is defined while tck is stopped"

# AHB-Lite to core registers
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_slave.xfer_req", "u_ctrl.u_slave.fabric_hold*"]
gated_by = ["u_ctrl.u_regs.core_up", "u_ctrl.u_regs.u_fabric_up_sync.q"]
reason = "register request and the fabric's reset state, each into a two-flop synchroniser on clk, and the request's synchroniser is cleared while either side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_slave.xfer_write", "u_ctrl.u_slave.xfer_index*", "u_ctrl.u_slave.xfer_wdata*"]
reason = "loaded only as the request rises and never reset, so held while the request is up and for at least three hclk cycles after it falls, also across a fabric reset while the core's synchronised copy of the request may still be set; read by the core only after the synchronised request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_regs.xfer_ack", "u_ctrl.u_regs.core_up"]
gated_by = ["u_ctrl.u_slave.fabric_hold*", "u_ctrl.u_slave.u_core_up_sync.q"]
reason = "acknowledge and the core's reset state (core_up, a register since cd316c6), each into a two-flop synchroniser on hclk, and the acknowledge's synchroniser is cleared while either side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_regs.xfer_rdata*"]
reason = "read data is written before the acknowledge rises and held until the request falls"

# test access port
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_toggle"]
gated_by = ["u_tap.u_trst_sync.q"]
reason = "BIST start toggle into a two-flop synchroniser on clk, cleared while trst_n is asserted"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_seq.busy", "u_bist_seq.done*"]
reason = "BIST busy and done, each into a two-flop synchroniser on tck"

[[crossing]]
scheme = "qualified"
from = ["u_bist_seq.final_pass*", "u_bist_seq.final_fail*"]
reason = "the last run's pass and fail flags, loaded only at the edge at which done rises and kept through a new start and a core reset, so static while the synchronised done is set, and captured only then"
