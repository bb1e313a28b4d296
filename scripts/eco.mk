# Functional ECO of release 1.2

# Release 1.2, whose routed slice the ECO starts from, is built again from its commit in a checkout of its own. That
# commit's own ECO stages build release 1.1 inside it and patch its slice, and the top stays release 1.1's.
ECO_BASE_COMMIT ?= d4840637892a9c68c596b02e03a33d139be6e682
ECO_BASE_DIR ?= build/base
ECO_BASE_BUILD ?= $(ECO_BASE_DIR)/src/build
ECO_START_SLICE ?= $(ECO_BASE_BUILD)/eco/qm_slice
ECO_START_TOP ?= $(ECO_BASE_BUILD)/base/src/build/tejat_qm
ECO_DIR ?= build/eco
ECO_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
ECO_LEFS := $(foreach vt,L SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(ECO_PLATFORM)/lef/fakeram_256x128.lef $(ECO_PLATFORM)/lef/fakeram7_64x256.lef

# start registers beside which the slice's new registers are stitched into a scan chain
ECO_NEAR_qm_slice ?= u_reorder_buffer.*

.PHONY: eco eco-base eco-slice eco-views eco-gds eco-lef-check eco-scan-view eco-top eco-handoff eco-scan-shift \
        test-eco-lef-check

eco: eco-slice eco-views eco-gds eco-lef-check eco-scan-view

# Check the release's commit out and build its released layouts with their views. Each stage inside decides by the
# content of its inputs, so a second call builds nothing. The checkout is a git clone, since the release's own ECO
# stages export release 1.1 from its history.
eco-base:
	@mkdir -p $(ECO_BASE_DIR)
	@if [ "$$(cat $(ECO_BASE_DIR)/commit 2>/dev/null)" != "$(ECO_BASE_COMMIT)" ]; then \
	  echo "eco: checking out $(ECO_BASE_COMMIT) in $(ECO_BASE_DIR)/src"; \
	  rm -rf $(ECO_BASE_DIR)/src && git clone --quiet --no-checkout . $(ECO_BASE_DIR)/src && \
	  git -C $(ECO_BASE_DIR)/src checkout --quiet $(ECO_BASE_COMMIT) && \
	  echo $(ECO_BASE_COMMIT) > $(ECO_BASE_DIR)/commit; \
	fi
	@echo "eco: building release 1.2 in $(ECO_BASE_DIR)/src $$(date +%T)"
	$(MAKE) -C $(ECO_BASE_DIR)/src --no-print-directory eco-base eco eco-top THREADS=$(THREADS) \
	  > $(ECO_BASE_DIR)/build.log 2>&1 || { tail -30 $(ECO_BASE_DIR)/build.log; exit 1; }
	@grep "^eco: \(start\|final\|added\|.*moved\)\|^compare_lef" $(ECO_BASE_DIR)/build.log | tail -12
	@echo "eco: release 1.2 built $$(date +%T)"

# Give the changed slice netlist the start's scan cells and chains, with the new registers stitched in.
# The release's files are read in the recipes alone, since the layout flow's rules would take them for their own.
$(ECO_DIR)/qm_slice/eco_netlist.v: build/qm_slice/1_synth.v scripts/eco_netlist.py $(ECO_BASE_DIR)/commit
	@mkdir -p $(@D)/reports $(@D)/logs
	$(PYTHON) scripts/eco_netlist.py --new build/qm_slice/1_synth.v --start $(ECO_START_SLICE)/6_final.v \
	  --start-def $(ECO_START_SLICE)/6_final.def --near '$(ECO_NEAR_qm_slice)' $(addprefix --lef ,$(ECO_LEFS)) \
	  --report $(ECO_START_SLICE)/reports/scan_chains.txt --report-out $(@D)/reports/scan_chains.txt \
	  --out $@ > $(@D)/logs/eco_netlist.log 2>&1 || { tail -5 $(@D)/logs/eco_netlist.log; exit 1; }
	@grep -v "registers are new" $(@D)/logs/eco_netlist.log

# Patch, place, route and repair the routed slice of the release, unless the checksum of its inputs is unchanged.
ECO_SLICE_INPUTS = $(ECO_DIR)/qm_slice/eco_netlist.v $(ECO_START_SLICE)/6_final.odb \
  $(ECO_START_SLICE)/6_final.spef flow/stages/eco_function.tcl flow/stages/load.tcl flow/qm_slice/settings.tcl \
  $(wildcard $(PNR_HOOKS)/function_eco.tcl $(PNR_HOOKS)/hold.tcl) constraints/qm_slice.func.sdc constraints/qm_slice.shift.sdc

eco-slice: $(ECO_DIR)/qm_slice/eco_netlist.v
	@sha256sum $(ECO_SLICE_INPUTS) > $(ECO_DIR)/qm_slice/6_final.odb.inputs.new
	@if [ -f $(ECO_DIR)/qm_slice/6_final.odb ] && \
	    cmp -s $(ECO_DIR)/qm_slice/6_final.odb.inputs.new $(ECO_DIR)/qm_slice/6_final.odb.inputs; then \
	  rm $(ECO_DIR)/qm_slice/6_final.odb.inputs.new; echo "eco: the slice's ECO is up to date"; \
	else \
	  echo "eco: slice ECO started $$(date +%T)"; \
	  LEVEL=qm_slice BUILD=$(ECO_DIR)/qm_slice PLATFORM_DIR=$(ECO_PLATFORM) SDC=constraints/qm_slice.func.sdc \
	    SDC_SHIFT=constraints/qm_slice.shift.sdc PNR_HOOKS=$(PNR_HOOKS) ECO_START=$(ECO_START_SLICE)/6_final.odb \
	    ECO_NETLIST=$(ECO_DIR)/qm_slice/eco_netlist.v $(PNR) -exit flow/stages/eco_function.tcl \
	    > $(ECO_DIR)/qm_slice/logs/6_final.log 2>&1 \
	    || { rm -f $(ECO_DIR)/qm_slice/6_final.odb.inputs.new; tail -20 $(ECO_DIR)/qm_slice/logs/6_final.log; exit 1; }; \
	  grep "^eco:" $(ECO_DIR)/qm_slice/logs/6_final.log | grep -v "added [0-9]* \(FILL\|DECAP\)"; \
	  mv $(ECO_DIR)/qm_slice/6_final.odb.inputs.new $(ECO_DIR)/qm_slice/6_final.odb.inputs; \
	  echo "eco: slice ECO ended $$(date +%T)"; \
	fi

# Timing views and abstract of the changed slice, one session a corner.
eco-views: eco-slice
	@sha256sum $(ECO_DIR)/qm_slice/6_final.odb.inputs flow/stages/views.tcl flow/stages/load.tcl \
	  flow/qm_slice/settings.tcl > $(ECO_DIR)/qm_slice/views.inputs.new
	@if [ -f $(ECO_DIR)/qm_slice/views/done ] && cmp -s $(ECO_DIR)/qm_slice/views.inputs.new $(ECO_DIR)/qm_slice/views/done; \
	then rm $(ECO_DIR)/qm_slice/views.inputs.new; echo "eco: the slice's views are up to date"; else \
	  for corner in ss tt ff; do \
	    LEVEL=qm_slice BUILD=$(ECO_DIR)/qm_slice PLATFORM_DIR=$(ECO_PLATFORM) CORNER=$$corner SDC=constraints/qm_slice.func.sdc \
	      VIEWS_STAGE=6_final SKIP_DRIVING_CELLS=1 $(PNR) -exit flow/stages/views.tcl \
	      > $(ECO_DIR)/qm_slice/logs/views_$$corner.log 2>&1 \
	      || { tail -20 $(ECO_DIR)/qm_slice/logs/views_$$corner.log; exit 1; }; \
	    grep "^views:" $(ECO_DIR)/qm_slice/logs/views_$$corner.log; \
	  done; \
	  mv $(ECO_DIR)/qm_slice/views.inputs.new $(ECO_DIR)/qm_slice/views/done; \
	fi

# GDS of the changed slice, and of the top, whose layout is the release's, with the changed slice merged in.
$(ECO_DIR)/qm_slice/6_final.gds: $(ECO_DIR)/qm_slice/6_final.odb.inputs scripts/def2gds.py
	$(PYTHON) scripts/def2gds.py --def $(ECO_DIR)/qm_slice/6_final.def --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '$(GDS_EMPTY)' --out $@ \
	  > $(ECO_DIR)/qm_slice/logs/6_final_gds.log 2>&1 || { rm -f $@; tail -20 $(ECO_DIR)/qm_slice/logs/6_final_gds.log; exit 1; }
	@grep "^def2gds: wrote" $(ECO_DIR)/qm_slice/logs/6_final_gds.log

$(ECO_DIR)/tejat_qm/6_final.gds: $(ECO_DIR)/qm_slice/6_final.gds scripts/def2gds.py
	@mkdir -p $(@D)/logs
	$(PYTHON) scripts/def2gds.py --def $(ECO_START_TOP)/6_final.def --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS) $(ECO_DIR)/qm_slice/views/qm_slice.lef) \
	  $(addprefix --gds ,$(GDS_CELLS) $(ECO_DIR)/qm_slice/6_final.gds) --allow-empty '$(GDS_EMPTY)' --out $@ \
	  > $(@D)/logs/6_final_gds.log 2>&1 || { rm -f $@; tail -20 $(@D)/logs/6_final_gds.log; exit 1; }
	@grep "^def2gds: wrote" $(@D)/logs/6_final_gds.log

eco-gds: eco-views $(ECO_DIR)/qm_slice/6_final.gds $(ECO_DIR)/tejat_qm/6_final.gds

# The changed slice's abstract must equal the release's: outline, pins and obstructions, so that the top's layout
# stays as it is.
eco-lef-check: eco-views
	$(PYTHON) scripts/compare_lef.py $(ECO_START_SLICE)/views/qm_slice.lef $(ECO_DIR)/qm_slice/views/qm_slice.lef

# The check must fail on a LEF with one pin moved.
test-eco-lef-check:
	@if $(PYTHON) scripts/compare_lef.py tests/cases/compare_lef/start.lef tests/cases/compare_lef/pin_moved.lef \
	    > build/compare_lef_case.log 2>&1; then \
	  cat build/compare_lef_case.log; echo "compare_lef: FAIL the moved pin was not caught"; exit 1; \
	elif grep -q "FAIL pin cfg_rdata\[3\]" build/compare_lef_case.log; then \
	  echo "compare_lef: the moved pin failed, as it must"; \
	else cat build/compare_lef_case.log; echo "compare_lef: FAIL the case failed for another reason"; exit 1; fi

# Scan chain view of the changed slice, traced from its netlist and held to the ECO's chain report.
eco-scan-view: eco-slice
	@mkdir -p $(ECO_DIR)/qm_slice/views
	$(PYTHON) tests/scan/scan_chains.py --design designs/qm_slice.json --netlist $(ECO_DIR)/qm_slice/6_final.v \
	  --report $(ECO_DIR)/qm_slice/reports/scan_chains.txt --out build/scan/view-eco-qm_slice \
	  --view $(ECO_DIR)/qm_slice/views/qm_slice.scan_chains.txt

# The top keeps release 1.1's layout, as release 1.2 did: its folder links the release's database and holds a copy of its DEF, which
# sign-off judges against the release's own as the start, and its timing views, hand-off constraints and scan chain
# view are made again with the changed slice's views.
ECO_TOP_LINKS := 6_final.odb 6_final.v 6_final.spef reports/scan_chains.txt

eco-top: eco-views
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
eco-handoff: eco eco-top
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
