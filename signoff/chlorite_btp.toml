include = "signoff/chlorite_btp.limits.toml"
design = "designs/chlorite_btp.json"
patience = 4

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
