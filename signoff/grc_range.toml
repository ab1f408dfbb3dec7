include = "signoff/grc_range.limits.toml"
design = "designs/grc_range.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
