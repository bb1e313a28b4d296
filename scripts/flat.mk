# Flat timing and register stages

FLAT_DIR ?= build/flat
FLAT_CORNERS ?= ss ff
FLAT_MODES ?= func shift
FLAT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLAT_TIMEOUT ?= 1800
FLAT_SLICE_VIEWS ?= build/qm_slice/views

# Time the routed databases of both levels, or with FLAT_FROM=signoff those of a whole sign-off run. {CORNER}
# stands for SS or FF.
FLAT_FROM ?= route
ifeq ($(FLAT_FROM),signoff)
FLAT_TOP_NETLIST ?= build/signoff/tejat_qm/layout/final.v
FLAT_SLICE_NETLIST ?= build/signoff/qm_slice/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/tejat_qm/parasitics/{CORNER}.spef
FLAT_SLICE_SPEF ?= build/signoff/qm_slice/parasitics/{CORNER}.spef
else
FLAT_TOP_NETLIST ?= build/tejat_qm/6_final.v
FLAT_SLICE_NETLIST ?= build/qm_slice/6_final.v
FLAT_TOP_SPEF ?= build/tejat_qm/6_final.spef
FLAT_SLICE_SPEF ?= build/qm_slice/6_final.spef
endif

# register stages are counted on the synthesized netlists unless told otherwise
STAGES_TOP_NETLIST ?= build/tejat_qm/1_synth.v
STAGES_SLICE_NETLIST ?= build/qm_slice/1_synth.v
STAGES_LIBERTY ?= $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                    $(wildcard $(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                  $(FLAT_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(FLAT_PLATFORM)/lib/NLDM/fakeram7_64x256.lib

.PHONY: flat-timing register-stages test-flat-timing test-register-stages

# a run is named CORNER_MODE
FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
flat_corner = $(word 1,$(subst _, ,$(1)))
flat_mode = $(word 2,$(subst _, ,$(1)))
flat_spef = $(subst {CORNER},$(shell echo $(call flat_corner,$(2)) | tr a-z A-Z),$(1))
flat_empty :=
flat_list = $(subst $(flat_empty) $(flat_empty),$(flat_comma),$(strip $(1)))
flat_comma := ,

# Run every corner and mode before judging them together, so that one run shows all.
flat-timing:
	@$(MAKE) --no-print-directory -k $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/flat.txt); \
	  $(PYTHON) scripts/flat_timing.py --corners $(call flat_list,$(FLAT_CORNERS)) \
	    --modes $(call flat_list,$(FLAT_MODES)) \
	    $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/flat.txt) | tee $(FLAT_DIR)/flat_timing.log

# Drop the fill, decap and tap cells, which carry no signal, before the timer reads a netlist.
strip_fill = grep -v -E '^\s*(FILLER|DECAP|TAPCELL)\w* \S+ \(\);$$' $(1) > $(2).new && mv $(2).new $(2)

$(FLAT_DIR)/netlists/tejat_qm.v: $(FLAT_TOP_NETLIST)
	@mkdir -p $(@D)
	$(call strip_fill,$<,$@)

$(FLAT_DIR)/netlists/qm_slice.v: $(FLAT_SLICE_NETLIST)
	@mkdir -p $(@D)
	$(call strip_fill,$<,$@)

# One corner and one mode a session, the top's own constraints first.
.SECONDEXPANSION:
$(FLAT_DIR)/%/flat.txt: $(FLAT_DIR)/netlists/tejat_qm.v $(FLAT_DIR)/netlists/qm_slice.v scripts/flat_timing.tcl \
                        constraints/tejat_qm.$$(call flat_mode,$$*).sdc \
                        $$(call flat_spef,$(FLAT_TOP_SPEF),$$*) $$(call flat_spef,$(FLAT_SLICE_SPEF),$$*) \
                        $(FLAT_SLICE_VIEWS)/qm_slice.$$(call flat_corner,$$*).lib
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "flat: $(call flat_corner,$*) $(call flat_mode,$*) started $$(date +%T)"
	@for step in constraints timing; do \
	  STEP=$$step CORNER=$(call flat_corner,$*) MODE=$(call flat_mode,$*) OUT=$(@D) PLATFORM_DIR=$(FLAT_PLATFORM) \
	    SDC=constraints/tejat_qm.$(call flat_mode,$*).sdc \
	    SLICE_LIB=$(FLAT_SLICE_VIEWS)/qm_slice.$(call flat_corner,$*).lib \
	    TOP_NETLIST=$(FLAT_DIR)/netlists/tejat_qm.v SLICE_NETLIST=$(FLAT_DIR)/netlists/qm_slice.v \
	    TOP_SPEF=$(call flat_spef,$(FLAT_TOP_SPEF),$*) SLICE_SPEF=$(call flat_spef,$(FLAT_SLICE_SPEF),$*) \
	    timeout $(FLAT_TIMEOUT) $(PNR) -exit scripts/flat_timing.tcl > $(@D)/$$step.log 2>&1 \
	    || { rm -f $@; tail -20 $(@D)/$$step.log; echo "flat: FAIL $* $$step"; exit 1; }; \
	  grep -h "^flat:" $(@D)/$$step.log; \
	done
	@test -f $@ || { echo "flat: FAIL $* wrote no summary"; exit 1; }

# Count the register stages across the hierarchy and around the head-advance loop. The netlists are not
# prerequisites, so that the count never starts a synthesis run.
register-stages:
	@mkdir -p $(FLAT_DIR)
	$(PYTHON) scripts/register_stages.py --top $(STAGES_TOP_NETLIST) --slice $(STAGES_SLICE_NETLIST) \
	  $(addprefix --liberty ,$(STAGES_LIBERTY)) | tee $(FLAT_DIR)/register_stages.log

# The judge must fail on the committed reports: a budget miss, an Interlaken output under its -10 ps minimum in either
# mode (while one at -9.6 ps passes), an Interlaken input under its 10 ps minimum in shift (while one at 10.4 ps
# passes), a skew over the limit, hold slack below zero, a line it can't read and a report cut short.
FLAT_CASE := tests/cases/flat
FLAT_CASE_LOG := build/flat_case/judge.log

test-flat-timing:
	@rm -rf build/flat_case/judge.log && mkdir -p build/flat_case
	@$(PYTHON) scripts/flat_timing.py --modes func,shift --corners ss \
	  $(FLAT_CASE)/ss_func.txt $(FLAT_CASE)/ff_func.txt $(FLAT_CASE)/ss_shift.txt \
	  > $(FLAT_CASE_LOG); \
	  status=$$?; cat $(FLAT_CASE_LOG); \
	  if [ $$status -ne 0 ] \
	    && grep -q "^flat_timing: FAIL ss func budget u_slice3 interlaken_in max 702.4 ps" $(FLAT_CASE_LOG) \
	    && grep -q "^flat_timing: FAIL ss func budget u_slice2 interlaken_out min -10.4 ps under -10 ps" $(FLAT_CASE_LOG) \
	    && ! grep -q "^flat_timing: FAIL ss func budget u_slice1 interlaken_out" $(FLAT_CASE_LOG) \
	    && grep -q "^flat_timing: FAIL ss shift budget u_slice2 interlaken_out min -10.4 ps under -10 ps" $(FLAT_CASE_LOG) \
	    && ! grep -q "^flat_timing: FAIL ss shift budget u_slice1 interlaken_out" $(FLAT_CASE_LOG) \
	    && grep -q "^flat_timing: FAIL ss shift budget u_slice0 interlaken_in min 9.6 ps under 10 ps" $(FLAT_CASE_LOG) \
	    && ! grep -q "^flat_timing: FAIL ss shift budget u_slice1 interlaken_in min" $(FLAT_CASE_LOG) \
	    && grep -q "^flat_timing: FAIL ss func skew u_slice5 131.0 ps" $(FLAT_CASE_LOG) \
	    && grep -q "^flat_timing: FAIL ff func hold WNS -3.2 ps" $(FLAT_CASE_LOG) \
	    && grep -q "^flat_timing: FAIL ff func line 9 can't be read" $(FLAT_CASE_LOG) \
	    && grep -q "^flat_timing: FAIL ff func ends early" $(FLAT_CASE_LOG); \
	  then echo "flat_timing: the cases failed on the budgets, the skew, the hold slack, the bad line and the cut" \
	    "report, as they must"; \
	  else echo "flat_timing: FAIL the cases were not caught"; exit 1; fi

# The counter must fail on the committed netlists, whose eastbound path takes a fifth stage and whose head advance
# takes six cycles.
STAGES_CASE_LOG := build/flat_case/stages.log

test-register-stages:
	@rm -f $(STAGES_CASE_LOG) && mkdir -p build/flat_case
	@$(PYTHON) scripts/register_stages.py --top $(FLAT_CASE)/top_extra_stage.v \
	  --slice $(FLAT_CASE)/slice_extra_stage.v $(addprefix --liberty ,$(STAGES_LIBERTY)) > $(STAGES_CASE_LOG); \
	  status=$$?; cat $(STAGES_CASE_LOG); \
	  if [ $$status -ne 0 ] && grep -q "^register_stages: FAIL head advance 6 cycles" $(STAGES_CASE_LOG) \
	    && grep -q "^register_stages: FAIL eastbound u_slice0 5 stages" $(STAGES_CASE_LOG); \
	  then echo "register_stages: the extra stages were caught, as they must be"; \
	  else echo "register_stages: FAIL the extra stages were not caught"; exit 1; fi
