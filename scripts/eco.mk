# Released layouts: release 1.1's top with the slice laid out afresh

# Release 1.1, whose routed top the release keeps, is built again from its commit in a folder of its own. The slice is
# the flow's own layout of the current RTL (build/qm_slice), which the folder of the released layouts links.
ECO_BASE_COMMIT ?= 7e8d0729d132c2ab5fb6be928521c74db4a68a3d
ECO_BASE_DIR ?= build/base
ECO_BASE_BUILD ?= $(ECO_BASE_DIR)/src/build
ECO_START_SLICE ?= $(ECO_BASE_BUILD)/qm_slice
ECO_START_TOP ?= $(ECO_BASE_BUILD)/tejat_qm
ECO_DIR ?= build/eco
ECO_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

.PHONY: eco-base eco-slice eco-gds eco-lef-check eco-top eco-handoff eco-scan-shift test-eco-lef-check

# Export the release's commit and build its layouts of both levels. Each stage inside decides by the content of its
# inputs, so a second call builds nothing.
eco-base:
	@mkdir -p $(ECO_BASE_DIR)
	@if [ "$$(cat $(ECO_BASE_DIR)/commit 2>/dev/null)" != "$(ECO_BASE_COMMIT)" ]; then \
	  echo "eco: exporting $(ECO_BASE_COMMIT) to $(ECO_BASE_DIR)/src"; \
	  rm -rf $(ECO_BASE_DIR)/src && mkdir -p $(ECO_BASE_DIR)/src && \
	  git archive $(ECO_BASE_COMMIT) | tar -x -C $(ECO_BASE_DIR)/src && \
	  echo $(ECO_BASE_COMMIT) > $(ECO_BASE_DIR)/commit; \
	fi
	@echo "eco: building release 1.1 in $(ECO_BASE_DIR)/src $$(date +%T)"
	$(MAKE) -C $(ECO_BASE_DIR)/src --no-print-directory synth flow-ci THREADS=$(THREADS) \
	  > $(ECO_BASE_DIR)/build.log 2>&1 || { tail -30 $(ECO_BASE_DIR)/build.log; exit 1; }
	@sed -n '/^flow: .* \(ended\|up to date\)/p' $(ECO_BASE_DIR)/build.log | tail -4
	@echo "eco: release 1.1 built $$(date +%T)"

# Lay the slice out from the start, with its views, and link it into the folder of the released layouts.
eco-slice:
	$(MAKE) --no-print-directory place-qm_slice route-qm_slice eco-qm_slice gds-qm_slice views-qm_slice scan-view-qm_slice
	@mkdir -p $(ECO_DIR)
	@if [ -e $(ECO_DIR)/qm_slice ] && [ ! -L $(ECO_DIR)/qm_slice ]; then \
	  echo "eco: FAIL $(ECO_DIR)/qm_slice is a folder, not the link to the slice's layout"; exit 1; fi
	@ln -sfn $(abspath $(BUILD_DIR)/qm_slice) $(ECO_DIR)/qm_slice

# GDS of the top, whose layout is the release's, with the slice merged in.
$(ECO_DIR)/tejat_qm/6_final.gds: $(BUILD_DIR)/qm_slice/6_final.gds scripts/def2gds.py
	@mkdir -p $(@D)/logs
	$(PYTHON) scripts/def2gds.py --def $(ECO_START_TOP)/6_final.def --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS) $(ECO_DIR)/qm_slice/views/qm_slice.lef) \
	  $(addprefix --gds ,$(GDS_CELLS) $(ECO_DIR)/qm_slice/6_final.gds) --allow-empty '$(GDS_EMPTY)' --out $@ \
	  > $(@D)/logs/6_final_gds.log 2>&1 || { rm -f $@; tail -20 $(@D)/logs/6_final_gds.log; exit 1; }
	@grep "^def2gds: wrote" $(@D)/logs/6_final_gds.log

eco-gds: eco-slice $(ECO_DIR)/tejat_qm/6_final.gds

# The slice's abstract must equal release 1.1's: outline, pins and obstructions, so that the top's layout stays as it
# is.
eco-lef-check: eco-slice
	$(PYTHON) scripts/compare_lef.py $(ECO_START_SLICE)/views/qm_slice.lef $(ECO_DIR)/qm_slice/views/qm_slice.lef

# The check must fail on a LEF with one pin moved.
test-eco-lef-check:
	@if $(PYTHON) scripts/compare_lef.py tests/cases/compare_lef/start.lef tests/cases/compare_lef/pin_moved.lef \
	    > build/compare_lef_case.log 2>&1; then \
	  cat build/compare_lef_case.log; echo "compare_lef: FAIL the moved pin was not caught"; exit 1; \
	elif grep -q "FAIL pin cfg_rdata\[3\]" build/compare_lef_case.log; then \
	  echo "compare_lef: the moved pin failed, as it must"; \
	else cat build/compare_lef_case.log; echo "compare_lef: FAIL the case failed for another reason"; exit 1; fi

# The top keeps release 1.1's layout: its folder links the release's database and holds a copy of its DEF, which
# sign-off judges against the release's own as the start, and its timing views, hand-off constraints and scan chain
# view are made again with the slice's views.
ECO_TOP_LINKS := 6_final.odb 6_final.v 6_final.spef reports/scan_chains.txt

eco-top: eco-slice
	@mkdir -p $(ECO_DIR)/tejat_qm/reports $(ECO_DIR)/tejat_qm/logs $(ECO_DIR)/tejat_qm/views
	@for file in $(ECO_TOP_LINKS); do ln -sfn $(abspath $(ECO_START_TOP))/$$file $(ECO_DIR)/tejat_qm/$$file; done
	@if [ -L $(ECO_DIR)/tejat_qm/6_final.def ]; then rm $(ECO_DIR)/tejat_qm/6_final.def; fi
	@cmp -s $(ECO_START_TOP)/6_final.def $(ECO_DIR)/tejat_qm/6_final.def || \
	  cp $(ECO_START_TOP)/6_final.def $(ECO_DIR)/tejat_qm/6_final.def
	@sha256sum $(ECO_START_TOP)/6_final.odb.inputs $(ECO_DIR)/qm_slice/views/done flow/stages/views.tcl \
	  flow/stages/handoff_sdc.tcl flow/stages/load.tcl flow/tejat_qm/settings.tcl > $(ECO_DIR)/tejat_qm/views.inputs.new
	@if [ -f $(ECO_DIR)/tejat_qm/views/done ] && cmp -s $(ECO_DIR)/tejat_qm/views.inputs.new $(ECO_DIR)/tejat_qm/views/done; \
	then rm $(ECO_DIR)/tejat_qm/views.inputs.new; echo "eco: the top's views are up to date"; else \
	  for corner in ss tt ff; do \
	    for script in views handoff_sdc; do \
	      LEVEL=tejat_qm BUILD=$(ECO_DIR)/tejat_qm PLATFORM_DIR=$(ECO_PLATFORM) CORNER=$$corner SDC=constraints/tejat_qm.func.sdc \
	        VIEWS_STAGE=6_final SKIP_DRIVING_CELLS=1 SLICE_VIEWS=$(ECO_DIR)/qm_slice/views $(PNR) -exit flow/stages/$$script.tcl \
	        > $(ECO_DIR)/tejat_qm/logs/$${script}_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/tejat_qm/logs/$${script}_$$corner.log; exit 1; }; \
	    done; \
	    grep "^views:" $(ECO_DIR)/tejat_qm/logs/views_$$corner.log; \
	  done; \
	  mv $(ECO_DIR)/tejat_qm/views.inputs.new $(ECO_DIR)/tejat_qm/views/done; \
	fi
	$(PYTHON) tests/scan/scan_chains.py --design designs/tejat_qm.json --netlist $(ECO_DIR)/tejat_qm/6_final.v \
	  --report $(ECO_DIR)/tejat_qm/reports/scan_chains.txt --out build/scan/view-eco-tejat_qm \
	  --view $(ECO_DIR)/tejat_qm/views/tejat_qm.scan_chains.txt --partition-netlist $(ECO_DIR)/qm_slice/6_final.v \
	  --partition-report $(ECO_DIR)/qm_slice/reports/scan_chains.txt

# Hand-off views of the released layouts of both levels, with each level's as-built pin order.
eco-handoff: eco-gds eco-lef-check eco-top
	@for level in $(LEVELS); do \
	  $(PYTHON) scripts/pin_order.py --def $(ECO_DIR)/$$level/6_final.def --out $(ECO_DIR)/$$level/views/$$level.pins.csv; \
	done
	$(MAKE) --no-print-directory views-copy HANDOFF_BUILD=$(ECO_DIR)

# Shift every chain of both changed levels in simulation, the top's through the slice's netlist.
eco-scan-shift: eco-handoff
	$(call scan_shift,qm_slice,$(ECO_DIR)/qm_slice/6_final.v,$(ECO_DIR)/qm_slice/reports/scan_chains.txt,$(SCAN_BUILD)/eco-qm_slice)
	$(call scan_shift,tejat_qm,$(ECO_DIR)/tejat_qm/6_final.v,$(ECO_DIR)/tejat_qm/reports/scan_chains.txt,\
	  $(SCAN_BUILD)/eco-tejat_qm,--partition-netlist $(ECO_DIR)/qm_slice/6_final.v \
	  --partition-report $(ECO_DIR)/qm_slice/reports/scan_chains.txt)
