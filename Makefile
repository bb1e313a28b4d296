# Tejat-QM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON ?= python3
LEVELS := qm_slice tejat_qm
.DEFAULT_GOAL := all
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# slow-corner libraries of synthesis: LVT, SLVT logic, SRAM views
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
                OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib \
                AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz \
                SIMPLE_SLVT_SS_nldm_211120.lib.gz,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)) \
              $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

# RTL files of a level, in the order of its design JSON
design_files = $(shell $(PYTHON) scripts/design_files.py designs/$(1).json)

# The flow's last netlist of a level, where it is newer than the synthesized one, else the synthesized one
last_netlist = $(or $(firstword $(foreach file,$(wildcard build/$(1)/6_final.v build/$(1)/5_route.v \
                 build/$(1)/4_cts.v build/$(1)/3_place.v),$(shell test $(file) -nt build/$(1)/1_synth.v && echo $(file)))), \
                 build/$(1)/1_synth.v)

# the flow's placed database of a level as DEF, where it is newer than the synthesized netlist, else that netlist
early_input = $(or $(shell test build/$(1)/3_place.def -nt build/$(1)/1_synth.v && echo build/$(1)/3_place.def), \
                build/$(1)/1_synth.v)

include tools/tools.mk

# The flow comes first, because it and the testbench both default BUILD_DIR and the flow's must stand.
-include flow/flow.mk
-include tb/bench.mk
-include formal/model.mk
include tests/scan/scan.mk
include tests/xcheck/xcheck.mk
include scripts/flow_gate.mk
-include scripts/flat.mk
-include scripts/ir_top.mk
-include scripts/handoff.mk
-include scripts/eco.mk

# levels that the flow lays out so far, and its last stage at each
FLOW_LEVELS ?=
FLOW_TARGETS ?=

.PHONY: all synth $(addprefix synth-,$(LEVELS)) early $(addprefix early-,$(LEVELS)) lock-design-bench \
        $(addprefix bench-,$(LEVELS)) slvt $(addprefix slvt-,$(LEVELS)) test-slvt-check equiv \
        flow-ci floorplan-check test signoff signoff-fresh views views-copy clean check-tools cell-classes clock-pairs

all: synth

# synthesis
.SECONDEXPANSION:
synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: build/%/1_synth.v
	@$(PYTHON) scripts/slvt_share.py $< | tail -1

$(foreach level,$(LEVELS),build/$(level)/1_synth.v): build/%/1_synth.v: designs/%.json constraints/%.func.sdc $(SYNTH_SCRIPT) scripts/design_files.py \
                   $$(call design_files,%)
	@echo "synth: $* from $(words $(call design_files,$*)) files"
	mkdir -p build/$*
	$(call synthesize,$*,build/$*,constraints/$*.func.sdc,$(call design_files,$*)) > build/$*/synth.log 2>&1 \
	    || { tail -20 build/$*/synth.log; exit 1; }
	@$(call synth_summary,build/$*/synth.log)

# sign-off of constraints and taps before routing
early:
	$(MAKE) --no-print-directory -j 2 $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%:
	@echo "early: $* on $(call early_input,$*)"
	signoff run signoff/$*.toml --early $(call early_input,$*) -j $(THREADS)

# lock, design and testbench at each level, side by side in folders of their own; mutants join once the bench passes
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

$(addprefix bench-,$(LEVELS)): bench-%:
	@echo "bench: $* $(BENCH_CHECKS)"
	signoff run signoff/$*.toml --only $(BENCH_CHECKS) --out build/signoff/$*.bench -j $(THREADS)

lock-design-bench:
	$(MAKE) --no-print-directory -j 2 $(addprefix bench-,$(LEVELS))

# SLVT share of each level's last netlist, and the check's own negative case
slvt: $(addprefix slvt-,$(LEVELS))

$(addprefix slvt-,$(LEVELS)): slvt-%:
	$(PYTHON) scripts/slvt_share.py $(call last_netlist,$*)

test-slvt-check:
	@echo "slvt: negative case tests/cases/slvt_heavy.v must fail"
	@if $(PYTHON) scripts/slvt_share.py tests/cases/slvt_heavy.v; then \
	    echo "slvt: FAIL the check passed a netlist with 60% SLVT"; exit 1; \
	else echo "slvt: the check failed as it must"; fi

# cells of both levels as placed by class, with fill, decap and taps left out, and the top's hold cells by the
# pins that they pad
cell-classes:
	$(PYTHON) scripts/cell_classes.py --def build/qm_slice/6_final.def --copies 6
	$(PYTHON) scripts/cell_classes.py --def build/tejat_qm/6_final.def --holds

# worst hold path each way between every slice and the stations with its CRPR, and the mean clock arrival at the
# top's registers, on the parasitics of the top's whole sign-off run
CLOCK_PAIRS_SPEF ?= build/signoff/tejat_qm/parasitics/{CORNER}.spef
clock-pairs:
	LEVEL=tejat_qm BUILD=build/tejat_qm PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SDC=constraints/tejat_qm.func.sdc \
	  SDC_SHIFT=constraints/tejat_qm.shift.sdc FLOW_STAGES=flow/stages SPEF='$(CLOCK_PAIRS_SPEF)' \
	  OUT=build/tejat_qm/reports/clock_pairs.txt $(PNR) -exit scripts/clock_pairs.tcl > build/tejat_qm/logs/clock_pairs.log 2>&1 \
	  || { tail -5 build/tejat_qm/logs/clock_pairs.log; exit 1; }
	@grep "^clock_pairs:" build/tejat_qm/logs/clock_pairs.log

# equivalence of the last netlist of each level
equiv: $(addprefix equiv-,$(LEVELS))

# layout as far as the flow reaches at both levels
flow-ci:
	@echo "flow: $(if $(FLOW_TARGETS),$(FLOW_TARGETS),no layout stage yet)"
	$(if $(FLOW_TARGETS),$(MAKE) --no-print-directory $(FLOW_TARGETS))

floorplan-check:
	@echo "floorplan: checking $(if $(FLOW_LEVELS),$(FLOW_LEVELS),nothing, no level is laid out yet)"
	$(if $(FLOW_LEVELS),$(MAKE) --no-print-directory test-check-floorplan $(addprefix check-floorplan-,$(FLOW_LEVELS)))

# CI: each step in order, timed, going on past a failure so that one run shows all
TEST_STEPS := lock-design-bench test-slvt-check xcheck-rtl test-xcheck-check synth xcheck-slice-netlist flow-ci \
              flow-gate test-flow-gate floorplan-check scan-shift test-scan-shift-check early slvt equiv \
              register-stages test-register-stages test-flat-timing test-ir-top test-pin-order \
              test-eco-lef-check

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	    start=$$(date +%s); echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "=== $$step done in $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	    fi; \
	done; \
	echo "test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off of the released layouts: the slice laid out afresh, and the top of release 1.1, built again from its
# commit, with that slice. SIGNOFF_RUN_ARGS goes to both whole runs, such as --record for a release. The views are
# handed off and loaded back, and the pin order checked, before the whole runs; flat timing and the own IR check of
# the top follow them, since they read both runs' results.
SIGNOFF_RUN_ARGS ?=
ECO_FLAT = FLAT_FROM=signoff FLAT_SLICE_VIEWS=$(ECO_DIR)/qm_slice/views \
  FLAT_TOP_NETLIST=build/signoff/tejat_qm_eco/layout/final.v FLAT_SLICE_NETLIST=build/signoff/qm_slice/layout/final.v \
  FLAT_TOP_SPEF=build/signoff/tejat_qm_eco/parasitics/{CORNER}.spef \
  FLAT_SLICE_SPEF=build/signoff/qm_slice/parasitics/{CORNER}.spef
ECO_IR = IR_TOP_DEF=$(ECO_DIR)/tejat_qm/6_final.def IR_SLICE_LEF=$(ECO_DIR)/qm_slice/views/qm_slice.lef \
  IR_TOP_REPORT=build/signoff/tejat_qm_eco/report.json IR_SLICE_REPORT=build/signoff/qm_slice/report.json

signoff: clean
	$(MAKE) synth
	$(MAKE) eco-base
	@status=0; \
	$(MAKE) eco-handoff || status=1; \
	$(MAKE) -k views-check pin-order-check eco-scan-shift || status=1; \
	signoff run signoff/qm_slice.toml -j $(THREADS) $(SIGNOFF_RUN_ARGS) || status=1; \
	signoff run signoff/tejat_qm_eco.toml -j $(THREADS) $(SIGNOFF_RUN_ARGS) || status=1; \
	$(MAKE) flat-timing $(ECO_FLAT) || status=1; \
	$(MAKE) ir-top $(ECO_IR) || status=1; \
	echo "signoff: make signoff ended with status $$status"; \
	exit $$status

# Sign-off of the fresh implementation of the current RTL at both levels, which CI's flow also builds.
signoff-fresh: clean
	$(MAKE) synth
	$(if $(SIGNOFF_FLOW_TARGETS),$(MAKE) $(SIGNOFF_FLOW_TARGETS))
	@status=0; \
	$(MAKE) -k views slvt floorplan-check equiv scan-shift register-stages || status=1; \
	$(MAKE) -k views-check pin-order-check || status=1; \
	signoff run signoff/qm_slice.toml -j $(THREADS) $(SIGNOFF_RUN_ARGS) || status=1; \
	signoff run signoff/tejat_qm.toml -j $(THREADS) $(SIGNOFF_RUN_ARGS) || status=1; \
	$(MAKE) flat-timing FLAT_FROM=signoff || status=1; \
	$(MAKE) ir-top || status=1; \
	echo "signoff: make signoff-fresh ended with status $$status"; \
	exit $$status

# hand-off views of each level from its routed database; a missing view fails
HANDOFF_DIR := build/handoff
HANDOFF_BUILD ?= build
handoff_files = $(HANDOFF_BUILD)/$(1)/6_final.gds:$(1).gds $(HANDOFF_BUILD)/$(1)/views/$(1).lef:$(1).lef \
  $(foreach corner,ss tt ff,$(HANDOFF_BUILD)/$(1)/views/$(1).$(corner).lib:$(1).$(corner).lib) \
  $(HANDOFF_BUILD)/$(1)/6_final.v:$(1).v $(HANDOFF_BUILD)/$(1)/6_final.spef:$(1).spef \
  constraints/$(1).func.sdc:$(1).func.sdc constraints/$(1).shift.sdc:$(1).shift.sdc \
  $(HANDOFF_BUILD)/$(1)/views/$(1).pins.csv:$(1).pins.csv $(HANDOFF_BUILD)/$(1)/views/$(1).scan_chains.txt:$(1).scan_chains.txt \
  $(if $(HANDOFF_SDC_$(1)),$(foreach corner,ss tt ff,$(HANDOFF_BUILD)/$(1)/views/$(1).func.$(corner).sdc:$(1).func.$(corner).sdc))

views: $(foreach level,$(LEVELS),views-$(level) gds-$(level) build/$(level)/views/$(level).pins.csv) scan-views
	@$(MAKE) --no-print-directory views-copy

views-copy:
	@mkdir -p $(HANDOFF_DIR)
	@for pair in $(foreach level,$(LEVELS),$(call handoff_files,$(level))); do \
	    source=$${pair%%:*}; target=$(HANDOFF_DIR)/$${pair##*:}; \
	    [ -s $$source ] || { echo "views: FAIL $$source is missing"; exit 1; }; \
	    cp $$source $$target; echo "views: $$target"; \
	done

# as-built pin order of a routed level
define pin_order_rule
build/$(1)/views/$(1).pins.csv: build/$(1)/6_final.odb scripts/pin_order.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/pin_order.py --def build/$(1)/6_final.def --out $$@
endef
$(foreach level,$(LEVELS),$(eval $(call pin_order_rule,$(level))))

clean:
	rm -rf $(addprefix build/,$(LEVELS)) build/signoff $(HANDOFF_DIR) $(ECO_DIR)

# small layout pictures for the README and runs/, drawn from the placed and the final DEF with the power straps hidden
readme-pictures: $(foreach level,$(LEVELS),runs/pictures/$(level)_place.png runs/pictures/$(level)_final.png) \
  runs/pictures/tejat_qm_clock.png

define picture_rule
runs/pictures/%_$(1).png: build/%/$(2).def
	@mkdir -p build/pictures
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF=$$< IMAGE=build/pictures/$$*_$(1).png \
	  HIDE_LAYERS="M7 M8 M9" BLOCK_LEFS="$$(if $$(filter tejat_qm,$$*),build/qm_slice/views/qm_slice.lef)" \
	  openroad -exit -no_init flow/stages/picture.tcl > build/pictures/$$*_$(1).log 2>&1
	convert build/pictures/$$*_$(1).png -resize 820x -colors 64 $$@
endef
$(eval $(call picture_rule,place,3_place))
$(eval $(call picture_rule,final,6_final))

# the top's clock nets as routed
runs/pictures/tejat_qm_clock.png: build/tejat_qm/6_final.def scripts/clock_picture.py
	@mkdir -p build/pictures
	$(PYTHON) scripts/clock_picture.py --def $< --block-size 266.0 200.07 --out build/pictures/tejat_qm_clock.png
	convert build/pictures/tejat_qm_clock.png -colors 16 $@
