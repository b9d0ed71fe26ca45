include = ["signoff/acq_engine.limits.toml", "signoff/supply_sources.toml"]
design = "design.json"
patience = 12

[vars]
results = "build/flow/results/ihp-sg13g2/acq_engine/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The kit's extra rules, run on their own in the background
[decks]
extra_rules = true
