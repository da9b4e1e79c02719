include = "signoff/silverbell_eq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/silverbell_eq.v"
odb = "build/flow/final/silverbell_eq.odb"
gds = "build/flow/final/silverbell_eq.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/silverbell_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/silverbell_eq_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added by the flow after synthesis"
