# Own check of the top's IR drop at the slice pins, which stands in for sign-off's ir check at the top (see
# tejat_qm:ir in signoff/pending). It reads the routed top, the bump feed points and the power figures of both
# levels' last whole sign-off runs.

IR_TOP_DEF ?= build/tejat_qm/6_final.def
IR_SLICE_LEF ?= build/qm_slice/views/qm_slice.lef
IR_TOP_REPORT ?= build/signoff/tejat_qm/report.json
IR_SLICE_REPORT ?= build/signoff/qm_slice/report.json
IR_TOP_ARGS = --lef $(IR_SLICE_LEF) --limits signoff/tejat_qm.limits.toml \
  --slice-limits signoff/qm_slice.limits.toml
IR_CASE := tests/cases/ir_top

.PHONY: ir-top test-ir-top

ir-top:
	$(PYTHON) scripts/ir_top.py --def $(IR_TOP_DEF) $(IR_TOP_ARGS) --bumps signoff/tejat_qm.bumps.toml \
	  --top-report $(IR_TOP_REPORT) --slice-report $(IR_SLICE_REPORT)

# One slice fed over one via stack, M7, M8 and M9 from one feed point: 34.71 ohm, so 0.1 mA drops 0.496% of 0.7 V
# and passes, and 1 mA drops 4.959% and fails.
test-ir-top:
	@case="--def $(IR_CASE)/case.def --lef $(IR_CASE)/slice.lef --bumps $(IR_CASE)/bumps.toml \
	  --top-report $(IR_CASE)/top_report.json --limits $(IR_CASE)/limits.toml --slice-limits $(IR_CASE)/slice_limits.toml"; \
	$(PYTHON) scripts/ir_top.py $$case --slice-report $(IR_CASE)/slice_report.json > build/ir_top_case.log 2>&1; light=$$?; \
	$(PYTHON) scripts/ir_top.py $$case --slice-report $(IR_CASE)/slice_report_heavy.json > build/ir_top_heavy.log 2>&1; heavy=$$?; \
	if [ $$light -eq 0 ] && grep -q "VDD u_slice0 1 vias, top grid 0.496%" build/ir_top_case.log && \
	   [ $$heavy -eq 1 ] && grep -q "FAIL worst drop of the top's grid at a slice 4.959%" build/ir_top_heavy.log; then \
	  echo "test-ir-top: PASS the light case passes at 0.496% and the heavy case fails at 4.959%"; \
	else \
	  cat build/ir_top_case.log build/ir_top_heavy.log; echo "test-ir-top: FAIL"; exit 1; \
	fi
