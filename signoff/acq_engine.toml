include = "signoff/acq_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/acq_engine/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acq_engine/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acq_engine/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/acq_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_engine_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL has the scan ports with scan_out tied low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "AHB-Lite signals that a single-transfer slave with no protection checks does not use"
