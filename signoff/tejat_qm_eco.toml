include = ["signoff/tejat_qm.limits.toml", "signoff/tejat_qm.bumps.toml", "signoff/tejat_qm.common.toml"]

# Release 1.1's routed top, built again from its commit, with the slice laid out afresh
[files]
synth = "build/tejat_qm/1_synth.v"
def = "build/eco/tejat_qm/6_final.def"
gds = "build/eco/tejat_qm/6_final.gds"

# hardened slice, placed six times
[[macro]]
name = "qm_slice"
lef = "build/eco/qm_slice/views/qm_slice.lef"
gds = "build/eco/qm_slice/6_final.gds"
lib = { slow = "build/eco/qm_slice/views/qm_slice.ss.lib", typical = "build/eco/qm_slice/views/qm_slice.tt.lib", fast = "build/eco/qm_slice/views/qm_slice.ff.lib" }

[frozen]
start = "build/base/src/build/tejat_qm/6_final.v"
keep = ["ports", "netlist", "logic", "clock_tree"]
reason = "the top keeps release 1.1's layout and netlist; only the slice inside it changes"
