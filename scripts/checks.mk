# reset checks of each level's rtl, in four states and from random two-state
# starts, and a scan shift through each level's netlist; the scan targets take
# the netlists as they stand and run no layout stage, so they follow place-fec
# and place-top
CHECKS_BUILD = $(BUILD)/checks
CHECKS_ENV = SIM_CHECK_HOOK=tools/sim/$(SIM_HOOK)_check.sh SIM_RANDOM_HOOK=tools/sim/$(SIM_HOOK)_random.sh \
  SIM_THREADS=4
RESET_XCHECK = $(CHECKS_ENV) python3 scripts/reset_xcheck.py
RESET_RANDOM = $(CHECKS_ENV) python3 scripts/reset_random.py
SCAN_SHIFT = $(CHECKS_ENV) python3 scripts/scan_shift.py

# the netlists that are shifted, the placed ones until the layout goes further
SCAN_NETLIST_FEC ?= $(BUILD)/lulua_fec/place.v
SCAN_NETLIST_TOP ?= $(BUILD)/lulua_d2d/place.v
SCAN_FEC = $(SCAN_SHIFT) lulua_fec --netlist $(SCAN_NETLIST_FEC) --build $(CHECKS_BUILD)
# an ECO's table of the spares that it used lets its spare flops stand on the top's chains
SCAN_TOP = $(SCAN_SHIFT) lulua_d2d --netlist $(SCAN_NETLIST_TOP) --partition-netlist $(SCAN_NETLIST_FEC) \
  --build $(CHECKS_BUILD) $(if $(SCAN_REPORT_TOP),--report $(SCAN_REPORT_TOP)) $(if $(SCAN_SPARES_TOP),--spares $(SCAN_SPARES_TOP))

.PHONY: reset-xcheck reset-xcheck-fec reset-xcheck-top reset-random reset-random-fec reset-random-top scan-shift \
  scan-shift-fec scan-shift-top check-cases

reset-xcheck-fec:
	$(RESET_XCHECK) lulua_fec --build $(CHECKS_BUILD)

reset-xcheck-top:
	$(RESET_XCHECK) lulua_d2d --build $(CHECKS_BUILD)

# simulations run side by side, SIM_THREADS at a time
reset-random-fec:
	$(RESET_RANDOM) lulua_fec --build $(CHECKS_BUILD)

reset-random-top:
	$(RESET_RANDOM) lulua_d2d --build $(CHECKS_BUILD)

scan-shift-fec:
	$(SCAN_FEC)

scan-shift-top:
	$(SCAN_TOP)

# both levels run even when the first fails
reset-xcheck:
	@status=0; for level in lulua_fec lulua_d2d; do $(RESET_XCHECK) $$level --build $(CHECKS_BUILD) || status=1; done; exit $$status

reset-random:
	@status=0; for level in lulua_fec lulua_d2d; do $(RESET_RANDOM) $$level --build $(CHECKS_BUILD) || status=1; done; exit $$status

scan-shift:
	@status=0; $(SCAN_FEC) || status=1; $(SCAN_TOP) || status=1; exit $$status

# release 1.1's footprint, which release 1.2 keeps at both levels: the die area, every pin,
# the pin order along each edge and the placed macros and partitions, as tables written
# from the final layouts of release 1.1's clean build C3
FOOTPRINT = python3 scripts/footprint.py
FOOTPRINT_TABLES = release/1.1/footprint
FOOTPRINT_RELEASE = release 1.1's clean build C3, commit 0cd22f7
FOOTPRINT_SOURCE_FEC ?= /var/cache/clean3/build/lulua_fec/final.def
FOOTPRINT_SOURCE_TOP ?= /var/cache/clean3/build/lulua_d2d_bytes/final.def
FOOTPRINT_CHECK_FEC ?= $(BUILD)/lulua_fec/final.def
FOOTPRINT_CHECK_TOP ?= $(BUILD)/lulua_d2d/final.def
footprint_origin = $(notdir $(patsubst %/,%,$(dir $(1))))/$(notdir $(1)) of $(FOOTPRINT_RELEASE)

.PHONY: footprint-tables footprint-check

# the top's table takes the name lulua_d2d, the top of release 1.2
footprint-tables:
	$(FOOTPRINT) write --def $(FOOTPRINT_SOURCE_FEC) --out $(FOOTPRINT_TABLES)/lulua_fec.tsv \
	  --origin "$(call footprint_origin,$(FOOTPRINT_SOURCE_FEC))"
	$(FOOTPRINT) write --def $(FOOTPRINT_SOURCE_TOP) --out $(FOOTPRINT_TABLES)/lulua_d2d.tsv \
	  --origin "$(call footprint_origin,$(FOOTPRINT_SOURCE_TOP))"

footprint-check:
	@status=0; \
	$(FOOTPRINT) check --def $(FOOTPRINT_CHECK_FEC) --table $(FOOTPRINT_TABLES)/lulua_fec.tsv || status=1; \
	$(FOOTPRINT) check --def $(FOOTPRINT_CHECK_TOP) --table $(FOOTPRINT_TABLES)/lulua_d2d.tsv || status=1; \
	exit $$status

# every case must make its check find the fault: exit 1 with the fault named,
# since exit 2 means the check could not run at all. the random-start cases run
# one seed, which each of them fails. the footprint cases edit a copy of the new
# layout, which footprint-check finds equal to the table.
CHECK_CASES := $(wildcard tests/cases/xcheck_*.patch tests/cases/random_*.patch tests/cases/scan_*.py \
  tests/cases/footprint_*.py)
case_level = $(if $(findstring _fec_,$(notdir $(1))),lulua_fec,lulua_d2d)
case_script = $(if $(filter xcheck_%,$(notdir $(1))),reset_xcheck.py,$(if $(filter random_%,$(notdir $(1))),reset_random.py,scan_shift.py))
case_command = $(if $(filter footprint_%,$(notdir $(1))), \
  $(FOOTPRINT) check --table $(FOOTPRINT_TABLES)/$(call case_level,$(1)).tsv \
    --def $(if $(findstring _fec_,$(notdir $(1))),$(FOOTPRINT_CHECK_FEC),$(FOOTPRINT_CHECK_TOP)), \
  $(CHECKS_ENV) python3 scripts/$(call case_script,$(1)) $(call case_level,$(1)))
case_options = $(if $(filter random_%,$(notdir $(1))),--seeds 1)
case_sign = $(if $(filter xcheck_%,$(notdir $(1))),: unknown ,$(if $(filter footprint_%,$(notdir $(1))),: placed .* the table has,FAILED))

check-cases:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	$(foreach case,$(CHECK_CASES), \
	  echo "== bad input $(case): its check must find the fault"; \
	  $(call case_command,$(case)) \
	    --build $(CHECKS_BUILD) --case $(case) $(call case_options,$(case)) > $(CHECKS_BUILD)/$(basename $(notdir $(case))).log 2>&1; \
	  result=$$?; \
	  if [ $$result -eq 1 ] && grep -q '$(call case_sign,$(case))' $(CHECKS_BUILD)/$(basename $(notdir $(case))).log; then \
	    grep -E '$(call case_sign,$(case))' $(CHECKS_BUILD)/$(basename $(notdir $(case))).log | head -3; \
	    echo "PASS $(case): the check found the fault"; \
	  else \
	    tail -5 $(CHECKS_BUILD)/$(basename $(notdir $(case))).log; \
	    echo "FAIL $(case): exit $$result, the fault went unseen"; status=1; \
	  fi;) \
	exit $$status

# release 1.2 in lockstep with release 1.1 on every bench run. a simulation keeps about
# two cores busy even when given one thread, so two run at a time
LOCKSTEP_BUILD = $(BUILD)/lockstep
LOCKSTEP = $(CHECKS_ENV) python3 scripts/lockstep.py --build $(LOCKSTEP_BUILD) --jobs 2
LOCKSTEP_CASES := $(wildcard tests/cases/lockstep_*.patch)
# both cases differ in these runs, which retrain the link
LOCKSTEP_CASE_RUNS := test=skew test=resets

.PHONY: lockstep lockstep-cases

lockstep: bench-sources
	@$(LOCKSTEP)

# every case is applied to its own copy of rtl/, and the check must end with exit 1
# and name the ports that differ. the short runs spend most of their time building, which
# takes a third thread, so they go one at a time
# $(call lockstep_cases,COMMAND,RTL,BUILD)
define lockstep_cases
@passed=0; failed=0; \
for case in $(LOCKSTEP_CASES); do \
  name=$$(basename $$case .patch); work=$(3)/cases/$$name; \
  echo "== bad input $$case: the comparison must find the fault"; \
  rm -rf $$work; mkdir -p $$work; cp -r $(2) $$work/; \
  if ! patch -s -d $$work -p1 < $$case; then \
    echo "FAIL $$case: does not apply to $(2)"; failed=$$((failed + 1)); continue; \
  fi; \
  $(1) --rtl $$work/rtl --name cases/$$name/check --jobs 1 --runs $(LOCKSTEP_CASE_RUNS) > $$work/lockstep.log 2>&1; \
  result=$$?; \
  if [ $$result -eq 1 ] && grep -q '^  lockstep: .* differs before' $$work/lockstep.log; then \
    grep -E '^(FAIL|PASS) |^  lockstep: .* differs before' $$work/lockstep.log; \
    echo "PASS $$case: the check found the fault"; passed=$$((passed + 1)); \
  else \
    tail -5 $$work/lockstep.log; \
    echo "FAIL $$case: exit $$result, the fault went unseen"; failed=$$((failed + 1)); \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0 -a $$passed -gt 0
endef

lockstep-cases: bench-sources
	$(call lockstep_cases,$(LOCKSTEP),rtl,$(LOCKSTEP_BUILD))

# power of both levels by kind, by unit and by register group, from their sign-off folders
POWER_BUILD = $(BUILD)/power
POWER_FEC_SIGNOFF ?= $(BUILD)/signoff/lulua_fec
POWER_TOP_SIGNOFF ?= $(BUILD)/signoff/lulua_d2d
POWER_TITLE ?= Power breakdown of release 1.2
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --partition $(POWER_FEC_SIGNOFF) --top $(POWER_TOP_SIGNOFF) \
  --partition-limits signoff/lulua_fec.limits.toml --top-limits signoff/lulua_d2d.limits.toml \
  --lib $(foreach vt,RVT LVT SLVT,'$(KIT_LIB)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*') $(SYNTH_MACRO_LIBS)

.PHONY: power-breakdown power-breakdown-cases

power-breakdown:
	@mkdir -p $(POWER_BUILD)
	$(POWER_BREAKDOWN) --title "$(POWER_TITLE)" --out $(POWER_BUILD)/breakdown.rst

# every case must make the breakdown fail with the fault named; the cases edit the
# partition's inputs, so they fail before the top is read
POWER_CASES := $(wildcard tests/cases/power_breakdown_*.py)
power_case_sign = $(if $(findstring missing_column,$(1)),has no column leakage_w, \
  $(if $(findstring truncated_table,$(1)),instances.tsv line [0-9]*,does not match the partition))

power-breakdown-cases:
	@mkdir -p $(POWER_BUILD)
	@status=0; \
	$(foreach case,$(POWER_CASES), \
	  log=$(POWER_BUILD)/$(basename $(notdir $(case))).log; \
	  echo "== bad input $(case): its check must find the fault"; \
	  $(POWER_BREAKDOWN) --case $(case) --out $(POWER_BUILD)/$(basename $(notdir $(case))).rst > $$log 2>&1; \
	  result=$$?; \
	  if [ $$result -ne 0 ] && grep -q '$(strip $(call power_case_sign,$(case)))' $$log; then \
	    grep '$(strip $(call power_case_sign,$(case)))' $$log | head -3; \
	    echo "PASS $(case): the breakdown failed on the fault (exit $$result)"; \
	  else \
	    tail -5 $$log; \
	    echo "FAIL $(case): exit $$result, the fault went unseen"; status=1; \
	  fi;) \
	exit $$status

# maps of the spare cells left for metal-only ECOs, from each level's final layout, whose
# spares must all be there as they were placed; commit the maps
SPARE_MAP = python3 scripts/spare_map.py
SPARE_MAP_DIR ?= runs

.PHONY: spare-maps spare-map-cases

spare-maps:
	@status=0; for level in lulua_fec lulua_d2d; do \
	  $(SPARE_MAP) --def $(BUILD)/$$level/final.def --placed $(BUILD)/$$level/place.def \
	    --out $(SPARE_MAP_DIR)/spares_$$level.tsv || status=1; \
	done; exit $$status

# every case must make the map refuse its layout: exit 1 with the fault named. a case with a
# table of an ECO's spares beside it runs with that table, and every other case runs both
# alone and with a table in which the ECO used no spare
SPARE_MAP_CASES := $(wildcard tests/cases/spare_map_*.def)
SPARE_MAP_NO_ECO = $(CHECKS_BUILD)/spare_map_no_eco.tsv

spare-map-cases:
	@mkdir -p $(CHECKS_BUILD)
	@printf 'spare\tmaster\trole\n' > $(SPARE_MAP_NO_ECO)
	@status=0; for case in $(SPARE_MAP_CASES); do \
	  tables="none $(SPARE_MAP_NO_ECO)"; [ -f $${case%.def}.tsv ] && tables=$${case%.def}.tsv; \
	  for table in $$tables; do \
	    name=$$(basename $$case .def); [ $$table = $(SPARE_MAP_NO_ECO) ] && name=$${name}_no_eco; \
	    log=$(CHECKS_BUILD)/$$name.log; \
	    echo "== bad input $$case$$([ $$table = none ] || echo " with $$table"): the map must find the fault"; \
	    $(SPARE_MAP) --def $$case $$([ $$table = none ] || echo --patch $$table) --out $(CHECKS_BUILD)/$$name.tsv \
	      > $$log 2>&1; \
	    result=$$?; \
	    if [ $$result -eq 1 ] && grep -q FAILED $$log; then \
	      head -3 $$log; echo "PASS $$case: the map found the fault"; \
	    else \
	      tail -5 $$log; echo "FAIL $$case: exit $$result, the fault went unseen"; status=1; \
	    fi; \
	  done; \
	done; exit $$status
