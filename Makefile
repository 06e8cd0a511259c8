include tools/tools.mk

SHELL := /bin/bash
BUILD := build

.PHONY: all synth-fec synth-top synth-eco eco-sources insert-eco final-eco early-lulua_d2d_bytes floorplan-fec floorplan-top pdn-fec pdn-top place-fec place-top equiv-fec \
  check-fec unit unit-eco unit-cases model test signoff early early-lulua_fec early-lulua_d2d FORCE
.DELETE_ON_ERROR:

all: place-fec

# reset and scan checks
include scripts/checks.mk
include scripts/targets.mk

# sources, in the order of each level's design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
FEC_FILES := $(call design_files,designs/lulua_fec.json)
TOP_FILES := $(call design_files,designs/lulua_d2d.json)

# stamps follow the content of their inputs, so a stage reruns only when
# one of them really changed
# $(call stamp,FILES,SETTINGS)
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new.$$$$; \
if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# steps run side by side, as many at once as STEP_JOBS, each after the steps
# that it needs; every step is tried, its output is printed whole when it
# ends, and the count of those that passed and failed ends the output
STEP_LOGS = $(BUILD)/steps
STEP_JOBS ?= 4

step-%: FORCE
	@mkdir -p $(STEP_LOGS)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 $* > $(STEP_LOGS)/$*.log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "== $*"; cat $(STEP_LOGS)/$*.log; \
	echo "$$result $* ($$(( $$(date +%s) - start )) s)" | tee $(STEP_LOGS)/$*.result

# $(call run_steps,STEPS)
define run_steps
@rm -rf $(STEP_LOGS); mkdir -p $(STEP_LOGS)
@start=$$(date +%s); \
$(MAKE) --no-print-directory -k -j $(STEP_JOBS) --output-sync=target $(addprefix step-,$(1)); \
passed=0; failed=0; \
for step in $(1); do \
  if grep -q '^PASS' $(STEP_LOGS)/$$step.result 2> /dev/null; then \
    passed=$$((passed + 1)); \
  else \
    failed=$$((failed + 1)); echo "FAIL $$step"; \
  fi; \
done; \
echo "steps took $$(( $$(date +%s) - start )) s"; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

FORCE:

# synthesis
FEC_SYNTH := $(BUILD)/lulua_fec/synth
TOP_SYNTH := $(BUILD)/lulua_d2d/synth
FEC_VIEW := $(BUILD)/lulua_fec/views/lulua_fec.slow.lib

$(FEC_SYNTH)/inputs.sha: FORCE
	$(call stamp,$(FEC_FILES) constraints/lulua_fec.func.sdc tools/synth.tcl,$(SYNTH_SETTINGS))

$(FEC_SYNTH)/synth.v: $(FEC_SYNTH)/inputs.sha
	$(call synthesize,lulua_fec,$(FEC_SYNTH),$(filter-out models/%,$(FEC_FILES)),constraints/lulua_fec.func.sdc,,)

# the partition is hardened, so the top takes it as a box timed by its slow
# view, and the top is never built without that view
$(TOP_SYNTH)/inputs.sha: $(FEC_VIEW) FORCE
	$(call stamp,$(TOP_FILES) $(FEC_VIEW) constraints/lulua_d2d.func.sdc tools/synth.tcl,$(SYNTH_SETTINGS))

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.sha
	$(call synthesize,lulua_d2d,$(TOP_SYNTH),$(filter-out models/%,$(TOP_FILES)),constraints/lulua_d2d.func.sdc,lulua_fec,$(FEC_VIEW))

synth-fec: $(FEC_SYNTH)/synth.v
synth-top: $(TOP_SYNTH)/synth.v

# release 1.1, the corrected-byte counter, is an ECO on the released top: its RTL and
# bench changes are patches, applied to copies of rtl/ and tb/
ECO := lulua_d2d_bytes
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FILES := $(call design_files,designs/$(ECO).json)
ECO_SYNTH := $(BUILD)/$(ECO)/synth

$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh)),)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	@touch $@

eco-sources: $(ECO_SRC)/applied

# the patched RTL synthesized again, for the proofs and for the logic that the ECO copies
$(ECO_SYNTH)/inputs.sha: $(ECO_SRC)/applied $(FEC_VIEW) FORCE
	$(call stamp,$(ECO_FILES) $(FEC_VIEW) constraints/lulua_d2d.func.sdc tools/synth.tcl,$(SYNTH_SETTINGS))

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/inputs.sha
	$(call synthesize,lulua_d2d,$(ECO_SYNTH),$(filter-out models/%,$(ECO_FILES)),constraints/lulua_d2d.func.sdc,lulua_fec,$(FEC_VIEW))

synth-eco: $(ECO_SYNTH)/synth.v

# the ECO's stages on the released top: new logic placed, scan stitched and globally
# routed (insert), detailed routing and the last repairs (eco), then fill and the final
# files as for release 1.0 (final)
ECO_BUILD := $(BUILD)/$(ECO)
ECO_START := $(BUILD)/lulua_d2d/eco.odb
ECO_SETTINGS := BUILD=$(ECO_BUILD) NETLIST=$(ECO_SYNTH)/synth.v SDC=constraints/lulua_d2d.func.sdc \
  FEC_LIB=$(FEC_VIEW) START_DB=$(ECO_START) CONE=$(ECO_BUILD)/cone.tcl
ECO_LIBS := $(foreach vt,$(SYNTH_VT),$(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) $(SYNTH_MACRO_LIBS) \
  $(FEC_VIEW)

$(ECO_BUILD)/cone.tcl: $(ECO_SYNTH)/synth.v $(TOP_SYNTH)/synth.v flow/lulua_d2d_bytes/cone.py
	python3 flow/lulua_d2d_bytes/cone.py --netlist $(ECO_SYNTH)/synth.v --release $(TOP_SYNTH)/synth.v \
	  --lib $(ECO_LIBS) --out $@

# $(call eco_stage,STAGE,INPUTS)
define eco_stage
$(ECO_BUILD)/$(1).sha: $(2) FORCE
	$$(call stamp,$(2) flow/lulua_d2d_bytes/$(1).tcl flow/lulua_d2d_bytes/setup.tcl flow/lulua_d2d/setup.tcl \
	  $$(wildcard flow/common/*.tcl) constraints/lulua_d2d.func.sdc,$$(LAYOUT_SETTINGS))

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).sha
	$$(call layout,flow/lulua_d2d_bytes/$(1).tcl,$(ECO_BUILD)/logs/$(1).log,$$(ECO_SETTINGS))
	@touch $$@
endef

$(eval $(call eco_stage,insert,$(ECO_START) $(ECO_BUILD)/cone.tcl))
$(eval $(call eco_stage,eco,$(ECO_BUILD)/insert.odb))

$(ECO_BUILD)/final.sha: $(ECO_BUILD)/eco.odb FORCE
	$(call stamp,$(ECO_BUILD)/eco.odb flow/lulua_d2d/final.tcl flow/lulua_d2d/setup.tcl $(wildcard flow/common/*.tcl) \
	  constraints/lulua_d2d.func.sdc,$(LAYOUT_SETTINGS))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.sha
	$(call layout,flow/lulua_d2d/final.tcl,$(ECO_BUILD)/logs/final.log,$(ECO_SETTINGS))
	@touch $@

insert-eco: $(ECO_BUILD)/insert.odb
final-eco: $(ECO_BUILD)/final.odb

# layout stages
# each script runs from the project root, takes BUILD, NETLIST and SDC from
# the environment, and leaves STAGE.odb and STAGE.def in BUILD
layout_settings = BUILD=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/synth.v SDC=constraints/$(1).func.sdc $(2)
TOP_LAYOUT_SETTINGS := FEC_LIB=$(FEC_VIEW)

# $(call layout_stage,LEVEL,STAGE,INPUT,TARGET,SETTINGS)
define layout_stage
$(BUILD)/$(1)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $$(wildcard flow/common/*.tcl) constraints/$(1).func.sdc,$$(LAYOUT_SETTINGS) $(5))

# a stage that passes its input on as it was copies the file with its old time
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	$$(call layout,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log,$$(call layout_settings,$(1),$(5)))
	@touch $$@

$(4): $(BUILD)/$(1)/$(2).odb
endef

$(eval $(call layout_stage,lulua_fec,floorplan,$(FEC_SYNTH)/synth.v,floorplan-fec,))
$(eval $(call layout_stage,lulua_fec,pdn,$(BUILD)/lulua_fec/floorplan.odb,pdn-fec,))
$(eval $(call layout_stage,lulua_fec,place,$(BUILD)/lulua_fec/pdn.odb,place-fec,))
$(eval $(call layout_stage,lulua_d2d,floorplan,$(TOP_SYNTH)/synth.v,floorplan-top,$(TOP_LAYOUT_SETTINGS)))
$(eval $(call layout_stage,lulua_d2d,pdn,$(BUILD)/lulua_d2d/floorplan.odb,pdn-top,$(TOP_LAYOUT_SETTINGS)))
$(eval $(call layout_stage,lulua_d2d,place,$(BUILD)/lulua_d2d/pdn.odb,place-top,$(TOP_LAYOUT_SETTINGS)))

# clock tree, routing, the last repairs and the final layout
.PHONY: cts-fec route-fec eco-fec final-fec views-fec
$(eval $(call layout_stage,lulua_fec,cts,$(BUILD)/lulua_fec/place.odb,cts-fec,))
$(eval $(call layout_stage,lulua_fec,route,$(BUILD)/lulua_fec/cts.odb,route-fec,))
$(eval $(call layout_stage,lulua_fec,eco,$(BUILD)/lulua_fec/route.odb,eco-fec,))
$(eval $(call layout_stage,lulua_fec,final,$(BUILD)/lulua_fec/eco.odb,final-fec,))

# the top's clock tree, routing, last repairs and final layout
.PHONY: cts-top route-top eco-top final-top handoff
$(eval $(call layout_stage,lulua_d2d,cts,$(BUILD)/lulua_d2d/place.odb,cts-top,$(TOP_LAYOUT_SETTINGS)))
$(eval $(call layout_stage,lulua_d2d,route,$(BUILD)/lulua_d2d/cts.odb,route-top,$(TOP_LAYOUT_SETTINGS)))
$(eval $(call layout_stage,lulua_d2d,eco,$(BUILD)/lulua_d2d/route.odb,eco-top,$(TOP_LAYOUT_SETTINGS)))
$(eval $(call layout_stage,lulua_d2d,final,$(BUILD)/lulua_d2d/eco.odb,final-top,$(TOP_LAYOUT_SETTINGS)))

# the partition's abstract and timing views, one corner a session
FEC_VIEWS := $(BUILD)/lulua_fec/views
FEC_CORNERS := slow typical fast

$(FEC_VIEWS)/inputs.sha: $(BUILD)/lulua_fec/final.odb FORCE
	$(call stamp,$(BUILD)/lulua_fec/final.odb flow/lulua_fec/views.tcl flow/lulua_fec/setup.tcl $(wildcard flow/common/*.tcl) constraints/lulua_fec.func.sdc,$(LAYOUT_SETTINGS))

$(FEC_VIEWS)/lulua_fec.%.lib: $(FEC_VIEWS)/inputs.sha
	$(call layout,flow/lulua_fec/views.tcl,$(BUILD)/lulua_fec/logs/views_$*.log,$(call layout_settings,lulua_fec,CORNER=$*))

$(FEC_VIEWS)/lulua_fec.lef: $(FEC_VIEWS)/lulua_fec.slow.lib

views-fec: $(foreach corner,$(FEC_CORNERS),$(FEC_VIEWS)/lulua_fec.$(corner).lib) $(FEC_VIEWS)/lulua_fec.lef

# equivalence of the placed partition, scan stitched, with its RTL
FEC_PLACED := $(BUILD)/lulua_fec/place.v
FEC_EQUIV := $(BUILD)/lulua_fec/equiv

$(FEC_EQUIV)/inputs.sha: $(BUILD)/lulua_fec/place.odb FORCE
	$(call stamp,$(FEC_SYNTH)/synth.v $(FEC_PLACED) $(FEC_FILES) tools/equiv.sh,$(SYNTH_SETTINGS))

$(FEC_EQUIV)/proved: $(FEC_EQUIV)/inputs.sha
	@rm -f $@
	$(call prove,lulua_fec,$(FEC_PLACED),$(FEC_SYNTH)/stages,$(FEC_EQUIV),core_clk rx_clk,$(filter-out models/%,$(FEC_FILES)))
	@touch $@

equiv-fec: $(FEC_EQUIV)/proved

# floorplan and scan checks of the placed partition
check-fec: place-fec
	$(call layout,scripts/check_floorplan.tcl,$(BUILD)/lulua_fec/logs/check.log,$(call layout_settings,lulua_fec,LEVEL=lulua_fec))
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/lulua_fec/logs/check.log

# unit benches
# a bench either takes the simulator's command in SIM, or a name in SIM
# and runs the hook tools/sim/NAME.sh
UNIT_BENCHES := $(wildcard tests/unit/*/run.sh)

unit:
	@status=0; for bench in $(UNIT_BENCHES); do \
	  simulator="$(SIM)"; grep -q 'tools/sim/' $$bench && simulator=$(SIM_HOOK); \
	  echo "== $$bench"; \
	  SIM="$$simulator" WORK_DIR=$(BUILD)/unit/$$(basename $$(dirname $$bench)) \
	    BUILD_DIR=$(BUILD)/unit/$$(basename $$(dirname $$bench)) $$bench || status=1; \
	done; exit $$status

# the register block's bench on the patched RTL of release 1.1, and on each of its bad
# inputs, where it must fail
unit-eco: eco-sources
	SIM=$(SIM_HOOK) RTL_DIR=$(ECO_SRC)/rtl WORK_DIR=$(BUILD)/unit/csr_eco tests/unit/csr/run.sh

UNIT_CASES := $(wildcard tests/cases/unit_csr_*.patch)

unit-cases: eco-sources
	@status=0; \
	for case in $(UNIT_CASES); do \
	  for release in 1.0 1.1; do \
	    work=$(BUILD)/unit/cases/$$(basename $$case .patch)_$$release; \
	    rm -rf $$work; mkdir -p $$work; \
	    if [ $$release = 1.0 ]; then cp -r rtl $$work/; else cp -r $(ECO_SRC)/rtl $$work/; fi; \
	    patch -s -d $$work -p1 < $$case || { echo "FAIL $$case: does not apply to release $$release"; status=1; continue; }; \
	    if SIM=$(SIM_HOOK) RTL_DIR=$$work/rtl WORK_DIR=$$work/run tests/unit/csr/run.sh > $$work/run.log 2>&1; then \
	      echo "FAIL $$case: release $$release passed, the fault went unseen"; status=1; \
	    else \
	      echo "PASS $$case: release $$release $$(tail -n 1 $$work/run.log)"; \
	    fi; \
	  done; \
	done; \
	exit $$status

# protocol models, checked outside CI: both models, then every property on
# its broken rule
model:
	@command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

# sign-off
# mutants run the bench once for each drawn mutant, so they take most of the
# cores; each level's run gets its own folder
SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage
# cores of each level's run, for runs side by side
SIGNOFF_JOBS_lulua_fec := 4
SIGNOFF_JOBS_lulua_d2d := 6
SIGNOFF_JOBS_lulua_d2d_bytes := 4

signoff-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS_$*) --out $(BUILD)/signoff/$*.function

# the ECO's configuration reads the patched copies; its coverage is judged in the whole run
signoff-function-lulua_d2d_bytes: eco-sources
	signoff run signoff/lulua_d2d_bytes.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS_lulua_d2d_bytes) \
	  --out $(BUILD)/signoff/lulua_d2d_bytes.function

early-lulua_fec: place-fec
	signoff run signoff/lulua_fec.toml --early $(BUILD)/lulua_fec/place.def

# the top's configuration reads the partition's views at every corner
early-lulua_d2d: synth-top views-fec
	signoff run signoff/lulua_d2d.toml --early $(TOP_SYNTH)/synth.v

# the ECO's constraints on the resynthesized netlist of release 1.1
early-lulua_d2d_bytes: synth-eco views-fec
	signoff run signoff/lulua_d2d_bytes.toml --early $(ECO_SYNTH)/synth.v

early: early-lulua_fec early-lulua_d2d early-lulua_d2d_bytes

# the whole sign-off: both levels rebuilt to GDS, the command on each level
# with its figures recorded, the project's own checks on the final layouts,
# the hand-off views, and every own check on its bad inputs; steps run side
# by side as they become ready, and the count of those that passed and failed
# ends the output
# release 1.1 adds the ECO's layout and sign-off, and the own checks on them, over the
# partition of release 1.0
ECO_SIGNOFF_STEPS := eco-sources synth-eco final-eco signoff-level-lulua_d2d_bytes reset-xcheck-eco \
  reset-random-eco scan-shift-eco flat-timing-eco clock-report-eco area-checks-eco ir-tsv-only-eco \
  unit-eco unit-cases

SIGNOFF_STEPS := views-fec final-top signoff-level-lulua_fec signoff-level-lulua_d2d reset-xcheck \
  reset-random scan-shift-final size-report handoff-1.0 handoff-check-1.0 flat-timing clock-report area-checks \
  ir-tsv-only check-cases handoff-cases layout-check-cases $(ECO_SIGNOFF_STEPS) handoff handoff-check

# cores of each level's whole run; a run records its figures, and with
# RELEASE=1 it applies the release bars and compares its figures with the
# record instead, since one run cannot do both
# the two tops' runs go side by side, so each takes half the cores
SIGNOFF_LEVEL_JOBS_lulua_fec := 12
SIGNOFF_LEVEL_JOBS_lulua_d2d := 7
SIGNOFF_LEVEL_JOBS_lulua_d2d_bytes := 7

signoff-level-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_LEVEL_JOBS_$*) $(if $(RELEASE),--release,--record)

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST_FEC=$(BUILD)/lulua_fec/final.v \
	  SCAN_NETLIST_TOP=$(BUILD)/lulua_d2d/final.v

step-final-top step-signoff-level-lulua_fec: step-views-fec
step-scan-shift-final step-size-report step-handoff-1.0 step-check-cases: step-final-top

# the top's levels and power checks read the partition's own whole run
step-signoff-level-lulua_d2d: step-final-top step-signoff-level-lulua_fec
step-handoff-check-1.0: step-handoff-1.0
step-handoff-check: step-handoff
step-handoff-cases: step-handoff step-handoff-1.0
step-flat-timing step-clock-report step-area-checks step-ir-tsv-only step-layout-check-cases: \
  step-signoff-level-lulua_fec step-signoff-level-lulua_d2d

# the patches are applied once, before every step that reads the patched sources, and the
# ECO starts from the released top's routed database; its run reads the partition's whole
# run, as the top's does
step-synth-eco step-reset-xcheck-eco step-reset-random-eco step-unit-eco step-unit-cases: step-eco-sources
step-synth-eco: step-views-fec
step-final-eco: step-synth-eco step-final-top
step-scan-shift-eco step-handoff: step-final-eco
step-signoff-level-lulua_d2d_bytes: step-final-eco step-signoff-level-lulua_fec
step-flat-timing-eco step-clock-report-eco step-area-checks-eco step-ir-tsv-only-eco: \
  step-signoff-level-lulua_fec step-signoff-level-lulua_d2d_bytes

signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

# what CI runs: every step is tried, and the count of those that passed and
# failed ends the output
TEST_STEPS := eco-sources signoff-function-lulua_d2d signoff-function-lulua_fec signoff-function-lulua_d2d_bytes place-fec \
  early-lulua_d2d early-lulua_d2d_bytes reset-random unit unit-eco unit-cases reset-xcheck equiv-fec early-lulua_fec \
  check-fec scan-shift-fec

step-equiv-fec step-early-lulua_fec step-check-fec step-scan-shift-fec: step-place-fec

# the patched copies are made once, before the steps that read them, and the ECO's
# synthesis waits for the partition's views that the top's early run builds
step-signoff-function-lulua_d2d_bytes step-unit-eco step-unit-cases step-early-lulua_d2d_bytes: step-eco-sources
step-early-lulua_d2d_bytes: step-early-lulua_d2d

test:
	$(call run_steps,$(TEST_STEPS))

# hand-off views
include scripts/handoff.mk
