include = ["signoff/tejat_qm.limits.toml", "signoff/tejat_qm.bumps.toml", "signoff/tejat_qm.common.toml"]

[files]
synth = "build/tejat_qm/1_synth.v"
def = "build/tejat_qm/6_final.def"
gds = "build/tejat_qm/6_final.gds"

# hardened slice, placed six times
[[macro]]
name = "qm_slice"
lef = "build/qm_slice/views/qm_slice.lef"
gds = "build/qm_slice/6_final.gds"
lib = { slow = "build/qm_slice/views/qm_slice.ss.lib", typical = "build/qm_slice/views/qm_slice.tt.lib", fast = "build/qm_slice/views/qm_slice.ff.lib" }
