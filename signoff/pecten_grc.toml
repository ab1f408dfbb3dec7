include = "signoff/pecten_grc.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
