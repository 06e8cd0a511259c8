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
SCAN_TOP = $(SCAN_SHIFT) lulua_d2d --netlist $(SCAN_NETLIST_TOP) --partition-netlist $(SCAN_NETLIST_FEC) \
  --build $(CHECKS_BUILD) $(if $(SCAN_REPORT_TOP),--report $(SCAN_REPORT_TOP))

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

# every case must make its check find the fault: exit 1 with the fault named,
# since exit 2 means the check could not run at all. the random-start cases run
# one seed, which each of them fails.
CHECK_CASES := $(wildcard tests/cases/xcheck_*.patch tests/cases/random_*.patch tests/cases/scan_*.py)
case_level = $(if $(findstring _fec_,$(notdir $(1))),lulua_fec,lulua_d2d)
case_script = $(if $(filter xcheck_%,$(notdir $(1))),reset_xcheck.py,$(if $(filter random_%,$(notdir $(1))),reset_random.py,scan_shift.py))
case_options = $(if $(filter random_%,$(notdir $(1))),--seeds 1)
case_sign = $(if $(filter xcheck_%,$(notdir $(1))),: unknown ,FAILED)

check-cases:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	$(foreach case,$(CHECK_CASES), \
	  echo "== $(case)"; \
	  $(CHECKS_ENV) python3 scripts/$(call case_script,$(case)) $(call case_level,$(case)) \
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

# release 1.1, the ECO on the released top
# the partitions are untouched, so only the top's resets run again, on the patched RTL. the
# ECO stitches its registers into the top's own chains, and its chain lengths are those that
# its insert stage reports.
ECO_CHECKS_BUILD = $(BUILD)/checks_eco
ECO_DESIGN = designs/lulua_d2d_bytes.json
ECO_NETLIST ?= $(BUILD)/lulua_d2d_bytes/final.v
ECO_SCAN_REPORT ?= $(BUILD)/lulua_d2d_bytes/reports/insert.rpt

.PHONY: reset-xcheck-eco reset-random-eco scan-shift-eco

reset-xcheck-eco: eco-sources
	$(RESET_XCHECK) lulua_d2d --design $(ECO_DESIGN) --build $(ECO_CHECKS_BUILD)

reset-random-eco: eco-sources
	$(RESET_RANDOM) lulua_d2d --design $(ECO_DESIGN) --build $(ECO_CHECKS_BUILD)

scan-shift-eco:
	$(MAKE) --no-print-directory scan-shift CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
	  SCAN_NETLIST_FEC=$(BUILD)/lulua_fec/final.v SCAN_NETLIST_TOP=$(ECO_NETLIST) SCAN_REPORT_TOP=$(ECO_SCAN_REPORT)
