include = ["signoff/qm_slice.limits.toml", "signoff/qm_slice.common.toml"]

# Release 1.2: release 1.1's routed slice after the functional ECO, and the changed RTL's netlist. It is signed off
# at commit d484063 (make signoff there); from release 1.3 on the slice is laid out afresh and signed off with
# qm_slice.toml.
[files]
synth = "build/qm_slice/1_synth.v"
def = "build/eco/qm_slice/6_final.def"
gds = "build/eco/qm_slice/6_final.gds"

[frozen]
start = "build/base/src/build/qm_slice/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["_060826_", "_060857_", "_060858_", "u_slice_regs.free_cells_min*"]
reason = "the three gates of the old register read path that the changed read multiplexer leaves without a load are swept; the new FREE_CELLS_MIN flip-flops join the clock tree as sinks"
