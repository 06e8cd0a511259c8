include tools/tools.mk

SHELL := /bin/bash
BUILD := build

.PHONY: all synth-fec synth-top bench-sources floorplan-fec floorplan-top pdn-fec pdn-top place-fec place-top equiv-fec \
  check-fec unit unit-cases model test signoff early early-lulua_fec early-lulua_d2d FORCE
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
# ends, and the count of those that passed and failed ends the output. A
# failed step that stands as a miss in signoff/pending, under the step's name,
# is printed with that row; it still counts as failed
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
    awk -v step=$$step '$$1 == step { sub(/^[^ ]+ +/, ""); print "  listed miss in signoff/pending: " $$0 }' \
      signoff/pending; \
  fi; \
done; \
echo "steps took $$(( $$(date +%s) - start )) s"; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

FORCE:

# synthesis; enables of FEC_GATE_BITS or TOP_GATE_BITS register bits or more get clock
# gates of their own (the power record, attempt 6), 0 for none
FEC_GATE_BITS ?= 4
TOP_GATE_BITS ?= 4
FEC_SYNTH := $(BUILD)/lulua_fec/synth
TOP_SYNTH := $(BUILD)/lulua_d2d/synth
FEC_VIEW := $(BUILD)/lulua_fec/views/lulua_fec.slow.lib
# every view of the partition that the top's layout reads: the slow view, the fast and typical
# twins that its timing takes from beside it, and the abstract
FEC_VIEW_FILES := $(foreach corner,slow typical fast,$(BUILD)/lulua_fec/views/lulua_fec.$(corner).lib) \
  $(BUILD)/lulua_fec/views/lulua_fec.lef

$(FEC_SYNTH)/inputs.sha: FORCE
	$(call stamp,$(FEC_FILES) constraints/lulua_fec.func.sdc tools/synth.tcl,$(SYNTH_SETTINGS) gates $(FEC_GATE_BITS))

$(FEC_SYNTH)/synth.v: $(FEC_SYNTH)/inputs.sha
	$(call synthesize,lulua_fec,$(FEC_SYNTH),$(filter-out models/%,$(FEC_FILES)),constraints/lulua_fec.func.sdc,,,$(FEC_GATE_BITS))

# the partition is hardened, so the top takes it as a box timed by its slow
# view, and the top is never built without that view
$(TOP_SYNTH)/inputs.sha: $(FEC_VIEW) FORCE
	$(call stamp,$(TOP_FILES) $(FEC_VIEW) constraints/lulua_d2d.func.sdc tools/synth.tcl,$(SYNTH_SETTINGS) gates $(TOP_GATE_BITS))

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.sha
	$(call synthesize,lulua_d2d,$(TOP_SYNTH),$(filter-out models/%,$(TOP_FILES)),constraints/lulua_d2d.func.sdc,lulua_fec,$(FEC_VIEW),$(TOP_GATE_BITS))

synth-fec: $(FEC_SYNTH)/synth.v
synth-top: $(TOP_SYNTH)/synth.v

# the bench is tb/ with eco/tb.patch applied, both locked, and then the tests of later
# releases; the patches are applied in order to a copy of tb/, which every bench run reads
BENCH_SRC := $(BUILD)/bench
BENCH_PATCHES := eco/tb.patch eco/ctrl/tb.patch eco/link/tb.patch

$(BENCH_SRC)/inputs.sha: FORCE
	$(call stamp,$(BENCH_PATCHES) $(sort $(wildcard tb/*.sv tb/*.svh)),)

$(BENCH_SRC)/applied: $(BENCH_SRC)/inputs.sha
	@rm -rf $(BENCH_SRC)/tb $@
	@cp -r tb $(BENCH_SRC)/
	@for patch in $(BENCH_PATCHES); do \
	  patch -s -d $(BENCH_SRC) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

bench-sources: $(BENCH_SRC)/applied

# layout stages
# each script runs from the project root, takes BUILD, NETLIST and SDC from
# the environment, and leaves STAGE.odb and STAGE.def in BUILD
layout_settings = BUILD=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/synth.v SDC=constraints/$(1).func.sdc $(2)
TOP_LAYOUT_SETTINGS := FEC_LIB=$(FEC_VIEW)

# $(call layout_stage,LEVEL,STAGE,INPUT,TARGET,SETTINGS)
define layout_stage
$(BUILD)/$(1)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $$(wildcard flow/common/*.tcl) constraints/$(1).func.sdc \
	  constraints/$(1).shift.sdc,$$(LAYOUT_SETTINGS) $(5))

# a stage that passes its input on as it was copies the file with its old time
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	$$(call layout,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log,$$(call layout_settings,$(1),$(5)))
	@touch $$@

$(4): $(BUILD)/$(1)/$(2).odb
endef

$(eval $(call layout_stage,lulua_fec,floorplan,$(FEC_SYNTH)/synth.v,floorplan-fec,))
$(eval $(call layout_stage,lulua_fec,pdn,$(BUILD)/lulua_fec/floorplan.odb,pdn-fec,))
$(eval $(call layout_stage,lulua_fec,place,$(BUILD)/lulua_fec/pdn.odb,place-fec,))
$(eval $(call layout_stage,lulua_d2d,floorplan,$(TOP_SYNTH)/synth.v $(FEC_VIEW_FILES),floorplan-top,$(TOP_LAYOUT_SETTINGS)))
$(eval $(call layout_stage,lulua_d2d,pdn,$(BUILD)/lulua_d2d/floorplan.odb $(FEC_VIEW_FILES),pdn-top,$(TOP_LAYOUT_SETTINGS)))
$(eval $(call layout_stage,lulua_d2d,place,$(BUILD)/lulua_d2d/pdn.odb $(FEC_VIEW_FILES),place-top,$(TOP_LAYOUT_SETTINGS)))

# clock tree, routing, the last repairs and the final layout
.PHONY: cts-fec route-fec eco-fec final-fec views-fec
$(eval $(call layout_stage,lulua_fec,cts,$(BUILD)/lulua_fec/place.odb,cts-fec,))
$(eval $(call layout_stage,lulua_fec,route,$(BUILD)/lulua_fec/cts.odb,route-fec,))
$(eval $(call layout_stage,lulua_fec,eco,$(BUILD)/lulua_fec/route.odb,eco-fec,))
$(eval $(call layout_stage,lulua_fec,final,$(BUILD)/lulua_fec/eco.odb,final-fec,))

# the top's clock tree, routing, last repairs and final layout
.PHONY: cts-top route-top eco-top final-top handoff
$(eval $(call layout_stage,lulua_d2d,cts,$(BUILD)/lulua_d2d/place.odb $(FEC_VIEW_FILES),cts-top,$(TOP_LAYOUT_SETTINGS)))
$(eval $(call layout_stage,lulua_d2d,route,$(BUILD)/lulua_d2d/cts.odb $(FEC_VIEW_FILES),route-top,$(TOP_LAYOUT_SETTINGS)))
$(eval $(call layout_stage,lulua_d2d,eco,$(BUILD)/lulua_d2d/route.odb $(FEC_VIEW_FILES),eco-top,$(TOP_LAYOUT_SETTINGS)))
$(eval $(call layout_stage,lulua_d2d,final,$(BUILD)/lulua_d2d/eco.odb $(FEC_VIEW_FILES),final-top,$(TOP_LAYOUT_SETTINGS)))

# the partition's abstract and timing views, one corner a session
FEC_VIEWS := $(BUILD)/lulua_fec/views
FEC_CORNERS := slow typical fast

$(FEC_VIEWS)/inputs.sha: $(BUILD)/lulua_fec/final.odb FORCE
	$(call stamp,$(BUILD)/lulua_fec/final.odb flow/lulua_fec/views.tcl flow/lulua_fec/setup.tcl $(wildcard flow/common/*.tcl) \
	  constraints/lulua_fec.func.sdc constraints/lulua_fec.shift.sdc,$(LAYOUT_SETTINGS))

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

# the register block's bench on each of its bad inputs, where it must fail
UNIT_CASES := $(wildcard tests/cases/unit_csr_*.patch)

unit-cases:
	@status=0; \
	for case in $(UNIT_CASES); do \
	  work=$(BUILD)/unit/cases/$$(basename $$case .patch); \
	  rm -rf $$work; mkdir -p $$work; cp -r rtl $$work/; \
	  patch -s -d $$work -p1 < $$case || { echo "FAIL $$case: does not apply"; status=1; continue; }; \
	  if SIM=$(SIM_HOOK) RTL_DIR=$$work/rtl WORK_DIR=$$work/run tests/unit/csr/run.sh > $$work/run.log 2>&1; then \
	    echo "FAIL $$case: the bench passed, the fault went unseen"; status=1; \
	  else \
	    echo "PASS $$case: $$(tail -n 1 $$work/run.log)"; \
	  fi; \
	done; \
	exit $$status

# bench runs that sign-off leaves out, since it takes twelve at most: the simulator runs each
# on the RTL with the patched bench, as sign-off would
EXTRA_RUNS := test=random,seed=8 test=random,seed=9
EXTRA_BUILD = $(BUILD)/bench_extra

bench-extra: bench-sources
	@mkdir -p $(EXTRA_BUILD)
	@python3 -c 'import json, sys; d = json.load(open("designs/lulua_d2d.json")); \
	  print("\n".join(f.replace("build/", sys.argv[1] + "/", 1) for f in d["files"] + d["bench"]["files"]))' \
	  $(BUILD) > $(EXTRA_BUILD)/files.f
	@status=0; \
	for run in $(EXTRA_RUNS); do \
	  log=$(EXTRA_BUILD)/$$run.log; \
	  SIM_THREADS=2 tools/sim/$(SIM_HOOK)_check.sh $(EXTRA_BUILD)/files.f lulua_tb $$(echo "+$$run" | sed 's/,/ +/g') \
	    > $$log 2>&1; \
	  if [ $$? -eq 0 ] && tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
	    echo "PASS $$run: $$(tail -n 2 $$log | head -n 1)"; \
	  else \
	    echo "FAIL $$run: $$(tail -n 2 $$log | tr '\n' ' ')"; status=1; \
	  fi; \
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

signoff-function-%: bench-sources
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS_$*) --out $(BUILD)/signoff/$*.function

early-lulua_fec: place-fec
	signoff run signoff/lulua_fec.toml --early $(BUILD)/lulua_fec/place.def

# the top's configuration reads the partition's views at every corner
early-lulua_d2d: synth-top views-fec bench-sources
	signoff run signoff/lulua_d2d.toml --early $(TOP_SYNTH)/synth.v

early: early-lulua_fec early-lulua_d2d

# the whole sign-off: both levels rebuilt to GDS, the command on each level
# with its figures recorded, the project's own checks on the final layouts,
# the hand-off views, and every own check on its bad inputs; steps run side
# by side as they become ready, and the count of those that passed and failed
# ends the output. release 1.3's ECO and its own checks follow on the top's final layout
SIGNOFF_STEPS := bench-sources views-fec final-top signoff-level-lulua_fec signoff-level-lulua_d2d reset-xcheck \
  reset-random scan-shift-final size-report flat-timing clock-report area-checks ir-tsv-only check-cases \
  handoff-cases layout-check-cases unit unit-cases handoff handoff-check footprint-check \
  power-breakdown power-breakdown-cases spare-map-cases unloaded-pins unloaded-pins-cases

# cores of each level's whole run; a run records its figures, and with
# RELEASE=1 it applies the release bars and compares its figures with the
# record instead, since one run cannot do both
SIGNOFF_LEVEL_JOBS_lulua_fec := 12
SIGNOFF_LEVEL_JOBS_lulua_d2d := 12

signoff-level-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_LEVEL_JOBS_$*) $(if $(RELEASE),--release,--record)

# the peer fields of partitions 1 to 3, which one of the top's surviving mutants changes,
# drive no load in the top's final netlist, so that mutant changes no port; the sign-off's
# proofs of equivalence do not finish on the flattened bridge. a netlist in which one
# such pin drives a cell must fail
PEER_PINS := $(foreach m,1 2 3,u_fec$(m).lk_rx_peer_flags u_fec$(m).lk_rx_peer_slot)

unloaded-pins: final-top
	python3 scripts/unloaded_pins.py --netlist $(BUILD)/lulua_d2d/final.v $(PEER_PINS)

unloaded-pins-cases:
	@if python3 scripts/unloaded_pins.py --netlist tests/cases/unloaded_pins_loaded.v u_part.flags; then \
	  echo "FAIL tests/cases/unloaded_pins_loaded.v: a loaded pin went unseen"; false; \
	else \
	  echo "PASS tests/cases/unloaded_pins_loaded.v: the loaded pin was found"; \
	fi

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST_FEC=$(BUILD)/lulua_fec/final.v \
	  SCAN_NETLIST_TOP=$(BUILD)/lulua_d2d/final.v

step-final-top step-signoff-level-lulua_fec: step-views-fec
step-scan-shift-final step-size-report step-handoff step-check-cases step-unloaded-pins: step-final-top

# the top's levels and power checks read the partition's own whole run
step-signoff-level-lulua_d2d: step-final-top step-signoff-level-lulua_fec
step-handoff-check: step-handoff
step-footprint-check: step-final-top
step-power-breakdown: step-signoff-level-lulua_fec step-signoff-level-lulua_d2d
step-power-breakdown-cases: step-signoff-level-lulua_fec
step-handoff-cases: step-handoff
step-flat-timing step-clock-report step-area-checks step-ir-tsv-only step-layout-check-cases: \
  step-signoff-level-lulua_fec step-signoff-level-lulua_d2d

# the bench's patch is applied once, before every step that reads the patched bench
step-views-fec step-signoff-level-lulua_fec step-signoff-level-lulua_d2d step-reset-xcheck step-reset-random: \
  step-bench-sources

signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

# what CI runs: every step is tried, and the count of those that passed and
# failed ends the output
# the three function runs take longest, so they come first
TEST_STEPS := bench-sources signoff-function-lulua_d2d signoff-function-lulua_fec \
  place-fec early-lulua_d2d reset-random unit unit-cases bench-extra \
  reset-xcheck equiv-fec early-lulua_fec check-fec scan-shift-fec

step-equiv-fec step-early-lulua_fec step-check-fec step-scan-shift-fec: step-place-fec
step-signoff-function-lulua_d2d step-signoff-function-lulua_fec step-early-lulua_d2d step-reset-random \
  step-reset-xcheck step-bench-extra: step-bench-sources

test:
	$(call run_steps,$(TEST_STEPS))

# hand-off views
include scripts/handoff.mk
