include = "signoff/bdu_narrow.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/bdu/synth/bdu.v"
def = "build/flow/bdu_narrow/final/bdu.def"
gds = "build/flow/bdu_narrow/final/bdu.gds"

[[mode]]
name = "func"
sdc = ["constraints/bdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdu_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
