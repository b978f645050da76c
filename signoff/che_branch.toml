include = "signoff/che_branch.limits.toml"
design = "designs/che_branch.json"

[files]
synth = "build/che_branch/synth.v"
def = "build/che_branch/final.def"
gds = "build/che_branch/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/che_branch.func.sdc", "constraints/che_branch.ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/che_branch.shift.sdc", "constraints/che_branch.ports.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops and the two chains are added by the layout flow after synthesis"
