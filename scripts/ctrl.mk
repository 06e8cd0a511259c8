# release 1.3 adds hold_counters and clear_counters to CTRL by a metal-only ECO on the routed
# and filled top of release 1.2. its RTL is rtl/ with eco/ctrl/rtl.patch applied to a copy,
# and its bench the locked bench with eco/ctrl/tb.patch applied after eco/tb.patch
CTRL := lulua_d2d_ctrl
CTRL_SRC := $(BUILD)/ctrl/src
CTRL_RTL_PATCH := eco/ctrl/rtl.patch
CTRL_TB_PATCH ?= eco/ctrl/tb.patch
CTRL_DESIGN := designs/$(CTRL).json
# the description names the copies under build/, which BUILD may move elsewhere
CTRL_FILES := $(patsubst build/%,$(BUILD)/%,$(call design_files,$(CTRL_DESIGN)))
CTRL_SYNTH := $(BUILD)/$(CTRL)/synth
CTRL_BUILD := $(BUILD)/$(CTRL)
CTRL_CHECKS_BUILD = $(BUILD)/checks_ctrl

.PHONY: pictures-ctrl ctrl-sources synth-ctrl patch-ctrl final-ctrl early-lulua_d2d_ctrl unit-ctrl unit-ctrl-cases lockstep-ctrl \
  lockstep-ctrl-cases reset-xcheck-ctrl reset-random-ctrl scan-shift-ctrl footprint-check-ctrl spare-map-ctrl \
  flat-timing-ctrl clock-report-ctrl area-checks-ctrl ir-tsv-only-ctrl handoff-ctrl handoff-check-ctrl

# patched sources
$(CTRL_TB_PATCH):
	@echo "no $@: release 1.3's bench is tb/ with eco/tb.patch and then $@ applied"; false

$(CTRL_SRC)/inputs.sha: eco/tb.patch $(CTRL_RTL_PATCH) $(CTRL_TB_PATCH) FORCE
	$(call stamp,eco/tb.patch $(CTRL_RTL_PATCH) $(CTRL_TB_PATCH) $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh)),)

# the ECO's description takes the partition's and the common RTL from rtl/, so the RTL patch
# may change rtl/d2d alone
$(CTRL_SRC)/applied: $(CTRL_SRC)/inputs.sha
	@if grep '^+++ ' $(CTRL_RTL_PATCH) | grep -v '^+++ b/rtl/d2d/'; then \
	  echo "$(CTRL_RTL_PATCH) changes files outside rtl/d2d"; exit 1; \
	fi
	@rm -rf $(CTRL_SRC)/rtl $(CTRL_SRC)/tb $@
	@cp -r rtl tb $(CTRL_SRC)/
	@for patch in $(CTRL_RTL_PATCH) eco/tb.patch $(CTRL_TB_PATCH); do \
	  patch -s -d $(CTRL_SRC) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

ctrl-sources: $(CTRL_SRC)/applied

# the patched RTL synthesized as the top is, for the proofs of the ECO's netlist
$(CTRL_SYNTH)/inputs.sha: $(CTRL_SRC)/applied $(FEC_VIEW) FORCE
	$(call stamp,$(CTRL_FILES) $(FEC_VIEW) constraints/lulua_d2d.func.sdc tools/synth.tcl,$(SYNTH_SETTINGS) gates $(TOP_GATE_BITS))

$(CTRL_SYNTH)/synth.v: $(CTRL_SYNTH)/inputs.sha
	$(call synthesize,lulua_d2d,$(CTRL_SYNTH),$(filter-out models/%,$(CTRL_FILES)),constraints/lulua_d2d.func.sdc,lulua_fec,$(FEC_VIEW),$(TOP_GATE_BITS))

synth-ctrl: $(CTRL_SYNTH)/synth.v

# the ECO's edits of release 1.2's final netlist, as commands for the layout, with the
# table of the spares that they use beside them
CTRL_PATCH := $(CTRL_BUILD)/patch.tcl
CTRL_SPARES ?= $(CTRL_BUILD)/patch.tsv

$(CTRL_PATCH): $(BUILD)/lulua_d2d/final.odb flow/lulua_d2d_ctrl/patch.py
	@mkdir -p $(@D)
	python3 flow/lulua_d2d_ctrl/patch.py --netlist $(BUILD)/lulua_d2d/final.v --def $(BUILD)/lulua_d2d/final.def --out $@

$(CTRL_BUILD)/patch.tsv: $(CTRL_PATCH)

patch-ctrl: $(CTRL_PATCH)

# the patch applied to release 1.2's final database, the changed nets routed again on M1 to
# M7, and the final files written as the top's final stage writes them
CTRL_START := $(BUILD)/lulua_d2d/final.odb
CTRL_LAYOUT_SETTINGS := BUILD=$(CTRL_BUILD) START_DB=$(CTRL_START) PATCH=$(CTRL_PATCH) FEC_LIB=$(FEC_VIEW) \
  SDC=constraints/lulua_d2d.func.sdc NETLIST=$(BUILD)/lulua_d2d/final.v

$(CTRL_BUILD)/final.sha: $(CTRL_START) $(CTRL_PATCH) flow/lulua_d2d_ctrl/eco.tcl $(FEC_VIEW_FILES) FORCE
	$(call stamp,$(CTRL_START) $(CTRL_PATCH) flow/lulua_d2d_ctrl/eco.tcl flow/lulua_d2d/setup.tcl \
	  flow/lulua_d2d/final.tcl $(wildcard flow/common/*.tcl) $(FEC_VIEW_FILES) constraints/lulua_d2d.func.sdc,$(LAYOUT_SETTINGS) $(CTRL_LAYOUT_SETTINGS))

$(CTRL_BUILD)/final.odb: $(CTRL_BUILD)/final.sha
	$(call layout,flow/lulua_d2d_ctrl/eco.tcl,$(CTRL_BUILD)/logs/eco.log,$(CTRL_LAYOUT_SETTINGS))
	@touch $@

final-ctrl: $(CTRL_BUILD)/final.odb

# sign-off of the ECO: its function on the patched copies, its constraints on the patched
# RTL's netlist, and the whole run after the top's, never beside it, since two top runs do
# not fit in memory
SIGNOFF_JOBS_lulua_d2d_ctrl := 4
SIGNOFF_LEVEL_JOBS_lulua_d2d_ctrl := 12

# CI takes the bench alone, since the whole run judges mutants and coverage on the same RTL
signoff-function-lulua_d2d_ctrl: ctrl-sources
	signoff run signoff/$(CTRL).toml --only lock,design,bench -j $(SIGNOFF_JOBS_$(CTRL)) --out $(BUILD)/signoff/$(CTRL).function

early-lulua_d2d_ctrl: synth-ctrl views-fec ctrl-sources
	signoff run signoff/$(CTRL).toml --early $(CTRL_SYNTH)/synth.v

# the register block's bench on release 1.3, and on each bad input of its new fields, where
# it must fail
UNIT_CTRL_CASES := $(wildcard tests/cases/unit_csr_ctrl_*.patch)

unit-ctrl: ctrl-sources
	SIM=$(SIM_HOOK) RTL_DIR=$(CTRL_SRC)/rtl WORK_DIR=$(BUILD)/unit/csr_ctrl tests/unit/csr/run.sh

unit-ctrl-cases: ctrl-sources
	@passed=0; failed=0; \
	for case in $(UNIT_CTRL_CASES); do \
	  work=$(BUILD)/unit/cases/$$(basename $$case .patch); \
	  rm -rf $$work; mkdir -p $$work; cp -r $(CTRL_SRC)/rtl $$work/; \
	  if ! patch -s -d $$work -p1 < $$case; then \
	    echo "FAIL $$case: does not apply to release 1.3"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if SIM=$(SIM_HOOK) RTL_DIR=$$work/rtl WORK_DIR=$$work/run tests/unit/csr/run.sh > $$work/run.log 2>&1; then \
	    echo "FAIL $$case: the bench passed, the fault went unseen"; failed=$$((failed + 1)); \
	  else \
	    echo "PASS $$case: $$(tail -n 1 $$work/run.log)"; passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# release 1.3 in lockstep with release 1.2, the RTL of the checkout, on every run of the
# locked bench, and each lockstep case applied to a copy of release 1.3
LOCKSTEP_CTRL_BUILD = $(BUILD)/lockstep_ctrl
LOCKSTEP_CTRL = $(CHECKS_ENV) python3 scripts/lockstep.py --build $(LOCKSTEP_CTRL_BUILD) --jobs 2 --reference . \
  --design designs/lulua_d2d.json --release 1.3 --reference-release 1.2

lockstep-ctrl: bench-sources ctrl-sources
	@$(LOCKSTEP_CTRL) --rtl $(CTRL_SRC)/rtl

lockstep-ctrl-cases: bench-sources ctrl-sources
	$(call lockstep_cases,$(LOCKSTEP_CTRL),$(CTRL_SRC)/rtl,$(LOCKSTEP_CTRL_BUILD))

# own checks of the ECO. the partition is untouched, so only the top's resets run again, on
# the patched RTL, and the scan shift takes the released top's chain lengths, which each
# spare flop that the ECO stitched in lengthens by one
CTRL_FINAL_NETLIST ?= $(CTRL_BUILD)/final.v
CTRL_FINAL_DEF ?= $(CTRL_BUILD)/final.def
SPARE_MAP_CTRL_DIR ?= $(CTRL_CHECKS_BUILD)

reset-xcheck-ctrl: ctrl-sources
	$(RESET_XCHECK) lulua_d2d --design $(CTRL_DESIGN) --build $(CTRL_CHECKS_BUILD)

reset-random-ctrl: ctrl-sources
	$(RESET_RANDOM) lulua_d2d --design $(CTRL_DESIGN) --build $(CTRL_CHECKS_BUILD)

scan-shift-ctrl:
	$(MAKE) --no-print-directory scan-shift-top CHECKS_BUILD=$(CTRL_CHECKS_BUILD) SCAN_NETLIST_FEC=$(BUILD)/lulua_fec/final.v \
	  SCAN_NETLIST_TOP=$(CTRL_FINAL_NETLIST) SCAN_REPORT_TOP=$(BUILD)/lulua_d2d/reports/place.rpt SCAN_SPARES_TOP=$(CTRL_SPARES)

footprint-check-ctrl:
	$(MAKE) --no-print-directory footprint-check FOOTPRINT_CHECK_TOP=$(CTRL_FINAL_DEF)

# every spare as release 1.2 placed it, with what the ECO made of those that it used
spare-map-ctrl:
	$(SPARE_MAP) --def $(CTRL_FINAL_DEF) --placed $(BUILD)/lulua_d2d/place.def --patch $(CTRL_SPARES) \
	  --out $(SPARE_MAP_CTRL_DIR)/spares_$(CTRL).tsv

# the layout figures on the ECO's sign-off outputs, over the untouched partition
CTRL_SIGNOFF ?= $(BUILD)/signoff/$(CTRL)
CTRL_LAYOUT_CHECKS = LAYOUT_CHECKS_BUILD=$(BUILD)/checks2_ctrl TOP_SIGNOFF=$(CTRL_SIGNOFF) \
  TOP_NETLIST_FINAL=$(CTRL_SIGNOFF)/layout/final.v TOP_SPEF_FINAL='$(CTRL_SIGNOFF)/parasitics/{corner}.spef' \
  TOP_DEF_FINAL=$(CTRL_SIGNOFF)/layout/final.def

flat-timing-ctrl clock-report-ctrl area-checks-ctrl ir-tsv-only-ctrl:
	$(MAKE) --no-print-directory $(@:-ctrl=) $(CTRL_LAYOUT_CHECKS)

# release 1.3's hand-off, in a folder of its own
handoff-ctrl handoff-check-ctrl:
	$(MAKE) --no-print-directory $(@:-ctrl=) HANDOFF_RELEASE=1.3

# steps of make signoff: the ECO starts from the top's final layout, its whole run follows
# the top's, and the checks of its sign-off outputs follow that run
CTRL_SIGNOFF_STEPS := ctrl-sources synth-ctrl final-ctrl signoff-level-$(CTRL) reset-xcheck-ctrl reset-random-ctrl \
  scan-shift-ctrl footprint-check-ctrl spare-map-ctrl flat-timing-ctrl clock-report-ctrl area-checks-ctrl \
  ir-tsv-only-ctrl unit-ctrl unit-ctrl-cases lockstep-ctrl lockstep-ctrl-cases handoff-ctrl handoff-check-ctrl

step-synth-ctrl: step-ctrl-sources step-views-fec
step-final-ctrl: step-final-top
step-signoff-level-$(CTRL): step-final-ctrl step-synth-ctrl step-signoff-level-lulua_d2d
step-scan-shift-ctrl step-footprint-check-ctrl step-spare-map-ctrl: step-final-ctrl
step-flat-timing-ctrl step-clock-report-ctrl step-area-checks-ctrl step-ir-tsv-only-ctrl: step-signoff-level-$(CTRL)
step-reset-xcheck-ctrl step-reset-random-ctrl step-unit-ctrl step-unit-ctrl-cases step-signoff-function-$(CTRL): \
  step-ctrl-sources
step-lockstep-ctrl step-lockstep-ctrl-cases: step-ctrl-sources step-bench-sources
# the two hand-offs share the partition's views and run one after the other
step-handoff-ctrl: step-final-ctrl step-synth-ctrl step-handoff
step-handoff-check-ctrl: step-handoff-ctrl

# pictures of the ECO top under runs/: the spares used and the nets rewired over the released
# placement, and the routed layout, drawn by openroad since the router draws none
pictures-ctrl:
	python3 flow/lulua_d2d_ctrl/picture.py --def $(CTRL_FINAL_DEF) --patch $(CTRL_PATCH) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FEC_VIEWS)/lulua_fec.lef --out runs/$(CTRL).png
	BUILD=$(CTRL_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/lulua_d2d_ctrl/picture.tcl
