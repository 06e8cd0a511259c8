# layout figures that sign-off leaves out
LAYOUT_CHECKS_BUILD = $(BUILD)/checks2
STA ?= sta
OPENROAD ?= openroad
LAYOUT_CHECKS_THREADS ?= 4

.PHONY: flat-timing clock-report clock-report-fec clock-report-flat area-checks ir-tsv-only layout-check-cases supply-sources pictures \
  size-report

# the partition as its sign-off run exported and extracted it
FEC_SIGNOFF = $(BUILD)/signoff/lulua_fec
FEC_NETLIST_FINAL ?= $(FEC_SIGNOFF)/layout/final.v
FEC_SPEF_FINAL ?= $(FEC_SIGNOFF)/parasitics/{corner}.spef
FEC_DEF_FINAL ?= $(BUILD)/lulua_fec/final.def
FEC_VIEWS_LEF ?= $(BUILD)/lulua_fec/views/lulua_fec.lef
FEC_VIEWS_TYPICAL ?= $(BUILD)/lulua_fec/views/lulua_fec.typical.lib

# the top as far as it has come: its sign-off run, else the flow's final layout with
# its one extraction for every corner, else the placed layout without parasitics
TOP_SIGNOFF = $(BUILD)/signoff/lulua_d2d
ifneq ($(wildcard $(TOP_SIGNOFF)/layout/final.v),)
TOP_NETLIST_FINAL ?= $(TOP_SIGNOFF)/layout/final.v
TOP_SPEF_FINAL ?= $(TOP_SIGNOFF)/parasitics/{corner}.spef
TOP_DEF_FINAL ?= $(TOP_SIGNOFF)/layout/final.def
else ifneq ($(wildcard $(BUILD)/lulua_d2d/final.v),)
TOP_NETLIST_FINAL ?= $(BUILD)/lulua_d2d/final.v
TOP_SPEF_FINAL ?= $(BUILD)/lulua_d2d/parasitics/final.spef
TOP_DEF_FINAL ?= $(BUILD)/lulua_d2d/final.def
else
TOP_NETLIST_FINAL ?= $(BUILD)/lulua_d2d/place.v
TOP_SPEF_FINAL ?=
TOP_DEF_FINAL ?= $(BUILD)/lulua_d2d/place.def
endif

FLAT_TIMING = python3 scripts/flat_timing.py --build $(LAYOUT_CHECKS_BUILD) --sta $(STA) \
  --jobs $(LAYOUT_CHECKS_THREADS) \
  --fec-netlist $(FEC_NETLIST_FINAL) --fec-spef '$(FEC_SPEF_FINAL)' \
  --top-netlist $(TOP_NETLIST_FINAL) --top-spef '$(TOP_SPEF_FINAL)' --sdc 'constraints/lulua_d2d.{mode}.sdc'
CLOCK_REPORT_FEC = python3 scripts/clock_report.py partition --build $(LAYOUT_CHECKS_BUILD) --sta $(STA) \
  --fec-netlist $(FEC_NETLIST_FINAL) --fec-spef '$(FEC_SPEF_FINAL)' --sdc constraints/lulua_fec.func.sdc
CLOCK_REPORT_FLAT = python3 scripts/clock_report.py flat --build $(LAYOUT_CHECKS_BUILD) --sta $(STA) \
  --fec-netlist $(FEC_NETLIST_FINAL) --fec-spef '$(FEC_SPEF_FINAL)' \
  --top-netlist $(TOP_NETLIST_FINAL) --top-spef '$(TOP_SPEF_FINAL)' --sdc constraints/lulua_d2d.func.sdc
AREA_CHECKS = python3 scripts/area_checks.py --build $(LAYOUT_CHECKS_BUILD) --openroad $(OPENROAD) \
  --fec-def $(FEC_DEF_FINAL) --top-def $(TOP_DEF_FINAL) --fec-lef $(FEC_VIEWS_LEF)
IR_TSV_ONLY = python3 scripts/ir_tsv_only.py --build $(LAYOUT_CHECKS_BUILD) --openroad $(OPENROAD) \
  --threads $(LAYOUT_CHECKS_THREADS) \
  --def $(TOP_DEF_FINAL) --fec-lef $(FEC_VIEWS_LEF) --fec-lib $(FEC_VIEWS_TYPICAL) \
  --sdc constraints/lulua_d2d.func.sdc --power-table $(TOP_SIGNOFF)/power/instances.tsv \
  --partition-report $(FEC_SIGNOFF)/report.json
SIZE_REPORT = python3 scripts/size_report.py \
  --fec-synth $(BUILD)/lulua_fec/synth/synth.v --top-synth $(BUILD)/lulua_d2d/synth/synth.v \
  --fec-layouts place=$(BUILD)/lulua_fec/place.def final=$(BUILD)/lulua_fec/final.def \
  --top-layouts place=$(BUILD)/lulua_d2d/place.def final=$(BUILD)/lulua_d2d/final.def \
  --lib $(foreach vt,RVT LVT SLVT,'$(KIT_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*') $(SYNTH_MACRO_LIBS)

flat-timing:
	$(FLAT_TIMING)

clock-report-fec:
	$(CLOCK_REPORT_FEC)

clock-report-flat:
	$(CLOCK_REPORT_FLAT)

# both levels run even when the first misses, and the worse exit stands
clock-report:
	@$(CLOCK_REPORT_FEC); partition=$$?; $(CLOCK_REPORT_FLAT); flat=$$?; \
	exit $$(( partition > flat ? partition : flat ))

area-checks:
	$(AREA_CHECKS)

ir-tsv-only:
	$(IR_TSV_ONLY)

# cells of both levels from synthesis to the final layout, and the count that compares
# with the requirements' estimates
size-report:
	@mkdir -p $(LAYOUT_CHECKS_BUILD)
	$(SIZE_REPORT) --out $(LAYOUT_CHECKS_BUILD)/size_report.txt

# every case must make its check find the fault: a miss (exit 1) whose output names it,
# or for the drop, which never misses, a refusal to run (exit 2)
LAYOUT_CASES := $(wildcard tests/cases/flat_timing_*.tcl tests/cases/clock_report_*.tcl \
  tests/cases/area_checks_*.tcl tests/cases/ir_tsv_only_*.tcl tests/cases/size_report_*.py)
layout_case_command = $(if $(filter flat_timing_%,$(notdir $(1))),$(FLAT_TIMING) --modes func --corners SS, \
  $(if $(filter clock_report_%,$(notdir $(1))),$(CLOCK_REPORT_FEC), \
  $(if $(filter area_checks_%,$(notdir $(1))),$(AREA_CHECKS), \
  $(if $(filter size_report_%,$(notdir $(1))),$(SIZE_REPORT),$(IR_TSV_ONLY)))))
layout_case_exit = $(if $(filter ir_tsv_only_%,$(notdir $(1))),2,1)
layout_case_sign = $(if $(filter flat_timing_%,$(notdir $(1))),boundary setup -[0-9.]*: top to u_fec1, \
  $(if $(filter clock_report_%,$(notdir $(1))),skew [0-9.]* .*MISS, \
  $(if $(filter area_checks_%,$(notdir $(1))),channel .*MISS, \
  $(if $(filter size_report_%,$(notdir $(1))),cells of no known kind,no M8 or M9 strap of VDD))))

layout-check-cases:
	@mkdir -p $(LAYOUT_CHECKS_BUILD)
	@status=0; \
	$(foreach case,$(LAYOUT_CASES), \
	  log=$(LAYOUT_CHECKS_BUILD)/$(basename $(notdir $(case))).log; \
	  echo "== bad input $(case): its check must find the fault"; \
	  $(call layout_case_command,$(case)) --case $(case) > $$log 2>&1; \
	  result=$$?; \
	  if [ $$result -eq $(call layout_case_exit,$(case)) ] && grep -q '$(strip $(call layout_case_sign,$(case)))' $$log; then \
	    grep -E '$(strip $(call layout_case_sign,$(case)))' $$log | head -3; \
	    echo "PASS $(case): the check found the fault"; \
	  else \
	    tail -5 $$log; \
	    echo "FAIL $(case): exit $$result, the fault went unseen"; status=1; \
	  fi;) \
	exit $$status

# the top's supply feed points for sign-off, from its final layout; commit the result
supply-sources:
	python3 scripts/supply_sources.py --def $(BUILD)/lulua_d2d/final.def --out signoff/lulua_d2d.sources.toml

# layout pictures under runs/, drawn by openroad since the router draws none
pictures:
	for level in lulua_fec lulua_d2d; do \
	  STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/$$level/picture.tcl || exit 1; \
	done
