include = "signoff/dabih_teq.limits.toml"
name = "dabih_teq_fix"
design = "build/dabih_teq_fix/src/design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
