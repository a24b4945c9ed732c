include = "signoff/che.limits.toml"
design = "design.json"

[files]
synth = "build/che/synth.v"
def = "build/che/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/che_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/che_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

[power]
workload = "test=workload"
