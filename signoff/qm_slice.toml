include = ["signoff/qm_slice.limits.toml", "signoff/qm_slice.common.toml"]

[files]
synth = "build/qm_slice/1_synth.v"
def = "build/qm_slice/6_final.def"
gds = "build/qm_slice/6_final.gds"

