include = "signoff/charente_ce.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/charente_ce/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/charente_ce/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/charente_ce/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { TEST_INPUTS_FREE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[power]
workload = "test=workload"
