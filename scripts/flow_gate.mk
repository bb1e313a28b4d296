# Flow gate

FLOW_GATE_PATTERNS := tools/flow_gate_patterns.txt
FLOW_GATE_CASE := tests/cases/flow_gate
FLOW_GATE_CASES := unlisted past_figure unnamed_endpoint

.PHONY: flow-gate test-flow-gate $(addprefix test-flow-gate-,$(FLOW_GATE_CASES))

# Gate every level that the flow lays out, on the last stage that each reached.
flow-gate:
	@if [ -z "$(FLOW_LEVELS)" ]; then echo "flow_gate: FAIL no level is laid out"; exit 1; fi
	@status=0; for level in $(FLOW_LEVELS); do \
	    $(MAKE) --no-print-directory flow-gate-$$level || status=1; \
	done; exit $$status

flow-gate-%:
	$(PYTHON) scripts/flow_gate.py --level $* --build build/$* --pending signoff/pending --patterns $(FLOW_GATE_PATTERNS)

# The gate must fail on every committed case. Their stage log, and the endpoint report of unnamed_endpoint, come from
# tools/, since they hold the layout tool's own messages.
test-flow-gate:
	@status=0; for case in $(FLOW_GATE_CASES); do \
	    $(MAKE) --no-print-directory test-flow-gate-$$case || status=1; \
	done; exit $$status

# copy a case into build/flow_gate_case/CASE: $(call flow_gate_copy,CASE,LEVEL)
flow_gate_copy = rm -rf build/flow_gate_case/$(1) && mkdir -p build/flow_gate_case/$(1)/$(2)/logs \
  && cp -r $(FLOW_GATE_CASE)/$(1)/$(2)/reports build/flow_gate_case/$(1)/$(2)/ \
  && cp tools/flow_gate_case.log build/flow_gate_case/$(1)/$(2)/logs/5_route.log

# gate a copied case, print its log and pass only where the gate failed: $(call flow_gate_run,CASE,LEVEL)
flow_gate_run = $(PYTHON) scripts/flow_gate.py --level $(2) --build build/flow_gate_case/$(1)/$(2) \
  --pending $(FLOW_GATE_CASE)/$(1)/pending --patterns $(FLOW_GATE_PATTERNS) > build/flow_gate_case/$(1)/gate.log; \
  status=$$?; cat build/flow_gate_case/$(1)/gate.log; [ $$status -ne 0 ]

# setup slack of -42 ps and a port that matches nothing, neither of them pending, and a stale row for DRC
test-flow-gate-unlisted:
	@echo "flow_gate: case unlisted"
	@$(call flow_gate_copy,unlisted,qm_slice)
	@log=build/flow_gate_case/unlisted/gate.log; \
	  if { $(call flow_gate_run,unlisted,qm_slice); } && grep -q "^flow_gate: FAIL setup: WNS -42.000 ps" $$log \
	    && grep -q "^flow_gate: FAIL unmatched: 1 queries that matched nothing" $$log \
	    && grep -q "^flow_gate: FAIL stale pending row.*flow-qm_slice-drc" $$log; \
	  then echo "flow_gate: the case failed on slack, the unmatched port and the stale row, as it must"; \
	  else echo "flow_gate: FAIL the case unlisted was not caught"; exit 1; fi

# setup slack of -250 ps under a row that allows -32.4 ps, beside a port that matches nothing within its row
test-flow-gate-past_figure:
	@echo "flow_gate: case past_figure"
	@$(call flow_gate_copy,past_figure,qm_slice)
	@log=build/flow_gate_case/past_figure/gate.log; \
	  if { $(call flow_gate_run,past_figure,qm_slice); } \
	    && grep -q "^flow_gate: FAIL setup: WNS -250.000 ps, not excused .*(worse than WNS -32.4 ps)" $$log \
	    && grep -q "^flow_gate: PENDING unmatched: 1 queries that matched nothing" $$log \
	    && grep -q ", 1 pending, 1 failed$$" $$log; \
	  then echo "flow_gate: the case failed on slack past its row alone, as it must"; \
	  else echo "flow_gate: FAIL the case past_figure was not caught"; exit 1; fi

# reg_rdata[5] unconstrained beside the two inputs that the row names, and setup slack within its row
test-flow-gate-unnamed_endpoint:
	@echo "flow_gate: case unnamed_endpoint"
	@$(call flow_gate_copy,unnamed_endpoint,tejat_qm)
	@cp tools/flow_gate_case_unconstrained.rpt build/flow_gate_case/unnamed_endpoint/tejat_qm/reports/5_route_unconstrained.rpt
	@log=build/flow_gate_case/unnamed_endpoint/gate.log; \
	  if { $(call flow_gate_run,unnamed_endpoint,tejat_qm); } \
	    && grep -q "^flow_gate: FAIL unconstrained: 3 unconstrained endpoints, .*(reg_rdata\[5\] not named)" $$log \
	    && grep -q "^flow_gate: PENDING setup: WNS -11.300 ps" $$log \
	    && grep -q ", 2 pending, 1 failed$$" $$log; \
	  then echo "flow_gate: the case failed on the unnamed endpoint alone, as it must"; \
	  else echo "flow_gate: FAIL the case unnamed_endpoint was not caught"; exit 1; fi
