include = "signoff/che_top.limits.toml"
design = "designs/che_top.json"

[files]
synth = "build/che_top/synth.v"
def = "build/che_top/final.def"
gds = "build/che_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/che_top.func.sdc", "constraints/che_top.ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/che_top.shift.sdc", "constraints/che_top.ports.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "che_branch"
lef = "build/che_branch/views/che_branch.lef"
gds = "build/che_branch/final.gds"
lib = { slow = "build/che_branch/views/che_branch_slow.lib", typical = "build/che_branch/views/che_branch_typ.lib", fast = "build/che_branch/views/che_branch_fast.lib" }

# The grid uses the kit's TopVia1 array rule, which only the kit's own technology LEF has.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"]

# Ports that the specification gives no budget: clock, reset and test
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The functional budgets apply in the shift mode too
[[timing.port]]
name = "fft*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cmb*"
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the top's chains 8 to 11 are added by the layout flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the outside reset is released through the two-stage synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan test the reset goes around the synchronizer and is held inactive while shifting"

# The flat top holds about 92,000 cells, and a release over 10,000 cells leaves the kit's extra
# rules out, so every run of the top is held to the release's rule set.
[decks]
extra_rules = false

# No register has a bit above 8, and the interface specification ignores those bits on a write.
[[allow]]
what = "unread_input"
names = ["reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "write data bits 15:9 reach no register; the interface specification ignores them"
