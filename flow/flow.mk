# Layout flow

FLOW_DIR ?= flow
BUILD_DIR ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3
PNR_HOOKS ?= tools/pnr_hooks
FLOW_LEVELS ?= qm_slice tejat_qm

NETLIST_qm_slice ?= $(BUILD_DIR)/qm_slice/1_synth.v
SDC_qm_slice ?= constraints/qm_slice.func.sdc
SDC_SHIFT_qm_slice ?= constraints/qm_slice.shift.sdc

NETLIST_tejat_qm ?= $(BUILD_DIR)/tejat_qm/1_synth.v
SDC_tejat_qm ?= constraints/tejat_qm.func.sdc
SDC_SHIFT_tejat_qm ?= constraints/tejat_qm.shift.sdc

# The top's floorplan is made again whenever the slice's abstract or timing views change.
BLOCKS_tejat_qm ?= $(BUILD_DIR)/qm_slice/views/done
BLOCK_VIEWS_tejat_qm ?= $(addprefix $(BUILD_DIR)/qm_slice/views/qm_slice.,lef ss.lib tt.lib ff.lib)

# stages that CI and sign-off build at each level
FLOW_TARGETS ?= $(foreach level,$(FLOW_LEVELS),place-$(level) route-$(level) eco-$(level) gds-$(level))
SIGNOFF_FLOW_TARGETS ?= $(FLOW_TARGETS)

# scripts that each stage runs, beside the level's own
stage_scripts = $(addprefix $(FLOW_DIR)/stages/,load.tcl reports.tcl $(1))

# A level may bring its own script for a stage, which then runs in place of the common one.
stage_script = $(firstword $(wildcard $(FLOW_DIR)/$(2)/$(1).tcl) $(FLOW_DIR)/stages/$(1).tcl)
floorplan_scripts := floorplan.tcl tapcell.tcl pdn.tcl scan_swap.tcl
place_scripts := place.tcl scan_stitch.tcl port_registers.tcl repair.tcl
cts_scripts := cts.tcl
route_scripts := route.tcl
eco_scripts := eco.tcl

.SECONDEXPANSION:
.SECONDARY:
.PHONY: FORCE test-check-floorplan

# Run a stage script on a level unless the checksum of its inputs equals the one that it was last built from.
# Make walks the whole chain every time, and each stage decides by content alone, not by dates.
define run_stage
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(3) > $@.inputs.new
	@if [ -f $@ ] && cmp -s $@.inputs.new $@.inputs; then \
	  rm $@.inputs.new; echo "flow: $(1) of $* is up to date"; \
	else \
	  echo "flow: $(1) of $* started $$(date +%T)"; \
	  LEVEL=$* BUILD=$(BUILD_DIR)/$* PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST_$*) SDC=$(SDC_$*) \
	    SDC_SHIFT=$(SDC_SHIFT_$*) \
	    PNR_HOOKS=$(PNR_HOOKS) $(PNR) -exit $(call stage_script,$(1),$*) > $(BUILD_DIR)/$*/logs/$(2).log 2>&1 \
	    || { rm -f $@.inputs.new; tail -20 $(BUILD_DIR)/$*/logs/$(2).log; exit 1; }; \
	  grep -h "^$(2):\|^floorplan:\|^macros:\|^taps:\|^pins:\|^scan:\|^place:" $(BUILD_DIR)/$*/logs/$(2).log || true; \
	  mv $@.inputs.new $@.inputs; \
	  echo "flow: $(1) of $* ended $$(date +%T)"; \
	fi
endef

# floorplan
$(BUILD_DIR)/%/2_floorplan.odb: FORCE $$(NETLIST_$$*) $$(SDC_$$*) $$(SDC_SHIFT_$$*) $$(BLOCKS_$$*)
	$(call run_stage,floorplan,2_floorplan,$(NETLIST_$*) $(SDC_$*) $(SDC_SHIFT_$*) $(call stage_scripts,$(floorplan_scripts)) \
	  $(filter-out $(addprefix $(FLOW_DIR)/$*/,place.tcl cts.tcl route.tcl eco_changes.tcl),$(wildcard $(FLOW_DIR)/$*/*)) $(BLOCK_VIEWS_$*))

floorplan-%: $(BUILD_DIR)/%/2_floorplan.odb ;

# Each later stage restarts from the database of the stage before it.
define flow_stage
$$(BUILD_DIR)/%/$(1).odb: FORCE $$(BUILD_DIR)/%/$(3).odb
	$$(call run_stage,$(2),$(1),$$(BUILD_DIR)/$$*/$(3).odb.inputs $$(call stage_scripts,$$($(2)_scripts)) \
	  $$(wildcard $$(PNR_HOOKS)/$(2).tcl) $$(FLOW_DIR)/$$*/settings.tcl $$(wildcard $$(FLOW_DIR)/$$*/$(2).tcl) \
	  $$(wildcard $$(FLOW_DIR)/$$*/$(2)_changes.tcl))

$(2)-%: $$(BUILD_DIR)/%/$(1).odb ;
endef

$(eval $(call flow_stage,3_place,place,2_floorplan))
$(eval $(call flow_stage,4_cts,cts,3_place))
$(eval $(call flow_stage,5_route,route,4_cts))
$(eval $(call flow_stage,6_final,eco,5_route))

$(BUILD_DIR)/%.def: $(BUILD_DIR)/%.odb ;

# GDS of a routed level, with the cells' and blocks' own layouts; the SRAM models have none and stay empty.
GDS_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram7_64x256.lef)
GDS_CELLS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY ?= fakeram.*
GDS_BLOCK_LEFS_tejat_qm ?= $(BUILD_DIR)/qm_slice/views/qm_slice.lef
GDS_BLOCKS_tejat_qm ?= $(BUILD_DIR)/qm_slice/6_final.gds

$(BUILD_DIR)/%/6_final.gds: FORCE $(BUILD_DIR)/%/6_final.odb $$(GDS_BLOCKS_$$*)
	@sha256sum $(BUILD_DIR)/$*/6_final.odb.inputs scripts/def2gds.py $(GDS_BLOCKS_$*) $(GDS_BLOCK_LEFS_$*) > $@.inputs.new
	@if [ -f $@ ] && cmp -s $@.inputs.new $@.inputs; then rm $@.inputs.new; echo "flow: GDS of $* is up to date"; else \
	  echo "flow: GDS of $* started $$(date +%T)"; \
	  $(PYTHON) scripts/def2gds.py --def $(BUILD_DIR)/$*/6_final.def --tech $(GDS_TECH) \
	    $(addprefix --lef ,$(GDS_LEFS) $(GDS_BLOCK_LEFS_$*)) $(addprefix --gds ,$(GDS_CELLS) $(GDS_BLOCKS_$*)) \
	    --allow-empty '$(GDS_EMPTY)' --out $@ > $(BUILD_DIR)/$*/logs/6_final_gds.log 2>&1 \
	    || { rm -f $@.inputs.new $@; tail -20 $(BUILD_DIR)/$*/logs/6_final_gds.log; exit 1; }; \
	  grep "^def2gds: [0-9]\|^def2gds: wrote" $(BUILD_DIR)/$*/logs/6_final_gds.log; \
	  mv $@.inputs.new $@.inputs; echo "flow: GDS of $* ended $$(date +%T)"; \
	fi

gds-%: $(BUILD_DIR)/%/6_final.gds ;

# The top's func constraints are handed off once for each corner, with the mean clock arrival as a figure.
HANDOFF_SDC_tejat_qm ?= 1

# Timing views and abstract of a partition, from the stage named, one session a corner (sign-off needs a typical one too).
VIEWS_STAGE ?= 6_final

$(BUILD_DIR)/%/views/done: FORCE $(BUILD_DIR)/%/$(VIEWS_STAGE).odb
	@mkdir -p $(@D)
	@sha256sum $(BUILD_DIR)/$*/$(VIEWS_STAGE).odb.inputs $(call stage_scripts,views.tcl handoff_sdc.tcl) \
	  $(FLOW_DIR)/$*/settings.tcl > $@.new
	@if [ -f $@ ] && cmp -s $@.new $@; then rm $@.new; echo "flow: views of $* are up to date"; else \
	  for corner in ss tt ff; do \
	    echo "flow: $* timing view at $$corner from $(VIEWS_STAGE)"; \
	    LEVEL=$* BUILD=$(BUILD_DIR)/$* PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner SDC=$(SDC_$*) \
	      VIEWS_STAGE=$(VIEWS_STAGE) SKIP_DRIVING_CELLS=1 $(PNR) -exit $(FLOW_DIR)/stages/views.tcl \
	      > $(BUILD_DIR)/$*/logs/views_$$corner.log 2>&1 \
	      || { rm -f $@.new; tail -20 $(BUILD_DIR)/$*/logs/views_$$corner.log; exit 1; }; \
	    grep "^views:" $(BUILD_DIR)/$*/logs/views_$$corner.log; \
	    if [ -n "$(HANDOFF_SDC_$*)" ]; then \
	      LEVEL=$* BUILD=$(BUILD_DIR)/$* PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner SDC=$(SDC_$*) \
	        VIEWS_STAGE=$(VIEWS_STAGE) $(PNR) -exit $(FLOW_DIR)/stages/handoff_sdc.tcl \
	        > $(BUILD_DIR)/$*/logs/handoff_sdc_$$corner.log 2>&1 \
	        || { rm -f $@.new; tail -20 $(BUILD_DIR)/$*/logs/handoff_sdc_$$corner.log; exit 1; }; \
	    fi; \
	  done; \
	  mv $@.new $@; \
	fi

views-%: $(BUILD_DIR)/%/views/done ;

# pictures of the floorplan and the placement
$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ \
	  BLOCK_LEFS="$(filter %.lef,$(BLOCK_VIEWS_$(firstword $(subst /, ,$*))))" \
	  $(OPENROAD) -exit -no_init $(FLOW_DIR)/stages/picture.tcl > $(@:.png=.picture.log) 2>&1

picture-%: $(BUILD_DIR)/%/2_floorplan.png $(BUILD_DIR)/%/3_place.png ;

# floorplan and scan targets of the placed design
check-floorplan-%: $(BUILD_DIR)/%/2_floorplan.odb $(BUILD_DIR)/%/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_DIR)/$*/settings.tcl --platform $(PLATFORM_DIR) \
	  --floorplan $(BUILD_DIR)/$*/2_floorplan.def --placed $(BUILD_DIR)/$*/3_place.def --pending signoff/pending --level $*

# The checker must fail on the committed case, whose scan input pin stands on the west edge.
test-check-floorplan:
	@mkdir -p $(BUILD_DIR)
	@$(PYTHON) scripts/check_floorplan.py --settings tests/cases/check_floorplan/settings.tcl \
	  --platform $(PLATFORM_DIR) --floorplan tests/cases/check_floorplan/bad.def \
	  --placed tests/cases/check_floorplan/bad.def > $(BUILD_DIR)/check_floorplan_case.log; \
	  status=$$?; grep -v "passed," $(BUILD_DIR)/check_floorplan_case.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL pins: scan_in\[0\] is not on the south edge" $(BUILD_DIR)/check_floorplan_case.log; \
	  then echo "check_floorplan: the west-edge case failed, as it must"; \
	  else echo "check_floorplan: FAIL the west-edge case was not caught"; exit 1; fi
	@$(PYTHON) scripts/check_floorplan.py --settings tests/cases/check_floorplan/past_pending/settings.tcl \
	  --platform $(PLATFORM_DIR) --floorplan tests/cases/check_floorplan/bad.def \
	  --placed tests/cases/check_floorplan/bad.def --pending tests/cases/check_floorplan/past_pending/pending \
	  --level case > $(BUILD_DIR)/check_floorplan_pending_case.log; \
	  status=$$?; grep "utilization" $(BUILD_DIR)/check_floorplan_pending_case.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL utilization: .* not excused by this row" $(BUILD_DIR)/check_floorplan_pending_case.log; \
	  then echo "check_floorplan: the utilization past its pending row failed, as it must"; \
	  else echo "check_floorplan: FAIL the utilization past its pending row was not caught"; exit 1; fi

# bump feed points of the top for the IR check
SLICE_VIEWS ?= $(BUILD_DIR)/qm_slice/views

# The points are committed in signoff/, which sign-off reads: run this after a change of the top's floorplan.
bumps-tejat_qm: $(BUILD_DIR)/tejat_qm/2_floorplan.odb $(FLOW_DIR)/tejat_qm/bumps.py
	$(PYTHON) $(FLOW_DIR)/tejat_qm/bumps.py --def $(BUILD_DIR)/tejat_qm/2_floorplan.def \
	  --sites $(BUILD_DIR)/tejat_qm/bump_sites.txt --out signoff/tejat_qm.bumps.toml

# routing demand of the top by region, from the guides of the placement's global route
congestion-tejat_qm: $(BUILD_DIR)/tejat_qm/3_place.odb
	$(PYTHON) $(FLOW_DIR)/tejat_qm/congestion.py --def $(BUILD_DIR)/tejat_qm/3_place.def \
	  --guides $(BUILD_DIR)/tejat_qm/reports/3_place.guide --slice-lef $(SLICE_VIEWS)/qm_slice.lef \
	  --out $(BUILD_DIR)/tejat_qm/reports/3_place_congestion.txt
