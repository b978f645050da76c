include = "signoff/che_branch.limits.toml"
design = "designs/che_branch.json"

[vars]
layout = "build/che_branch"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/che_branch.func.sdc", "constraints/che_branch.ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/che_branch.shift.sdc", "constraints/che_branch.ports.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The grid uses the kit's TopVia1 array rule, which only the kit's own technology LEF has.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"]

# Port budgets of the partition, as the plan derives them
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "in_mode"
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "in_restart"
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "in_pilot_sign"
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "in_pilot_phase*"
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "in_time_filter"
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "in_echo_delay*"
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "in_noise_shift*"
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "in_*"
input_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "out_*"
output_ns = [0.0, 8.0]
load_ff = 20

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the two chains are added by the layout flow after synthesis"

# The kit's density rules are global rules of a die. The partition draws no TopMetal2, which the
# top owns, so its TM2.c reads 0% and its drc could never pass, and the top then checks the
# partition's inside as if it were a new block, SRAMs included. The top's run checks every
# density rule on the merged GDS, the partitions' fill included.
[decks]
density = false

# Release 1.4 keeps this much setup slack for a later speed grade. The flat design reads the
# partition's worst path about 0.07 ns tighter, so the partition stops above the top's floor.
[[goal]]
figure = "setup_slack_ns"
min = 0.6
