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

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the lockup latch between the fabric and core parts of scan chain 7, open while fabric_clk is low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the register map has no field above bit 7, and an AHB-Lite slave with zero wait states treats SEQ like NONSEQ"
