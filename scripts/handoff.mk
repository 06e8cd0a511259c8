# hand-off views of the final layouts, collected in one folder with a manifest
HANDOFF_RELEASE ?= 1.4
HANDOFF := $(BUILD)/handoff
TOP_LAYOUT := $(BUILD)/lulua_d2d
TOP_FINAL_STEP := final-top
HANDOFF_CHECK := $(HANDOFF)/check
TOP_VIEWS := $(TOP_LAYOUT)/views
TOP_CORNERS := slow typical fast

.PHONY: views-top port-timing handoff-folder handoff-check handoff-cases

# the bridge's abstract and timing views, one corner a session, each timed with the
# partition's view of the same corner; the session reads the final layout in BUILD and
# writes the views beside it
$(TOP_VIEWS)/inputs.sha: $(TOP_LAYOUT)/final.odb $(foreach corner,$(FEC_CORNERS),$(FEC_VIEWS)/lulua_fec.$(corner).lib) FORCE
	$(call stamp,$(TOP_LAYOUT)/final.odb $(foreach corner,$(FEC_CORNERS),$(FEC_VIEWS)/lulua_fec.$(corner).lib) \
	  flow/lulua_d2d/views.tcl flow/lulua_d2d/setup.tcl $(wildcard flow/common/*.tcl) constraints/lulua_d2d.func.sdc,$(LAYOUT_SETTINGS))

$(TOP_VIEWS)/lulua_d2d.%.lib: $(TOP_VIEWS)/inputs.sha
	$(call layout,flow/lulua_d2d/views.tcl,$(TOP_VIEWS)/logs/$*.log,BUILD=$(TOP_LAYOUT) \
	  NETLIST=$(TOP_LAYOUT)/synth/synth.v SDC=constraints/lulua_d2d.func.sdc CORNER=$* FEC_LIB=$(FEC_VIEWS)/lulua_fec.$*.lib)
	git describe --always --dirty > $(TOP_VIEWS)/lulua_d2d.$*.commit

$(TOP_VIEWS)/lulua_d2d.lef: $(TOP_VIEWS)/lulua_d2d.slow.lib

# the model's port arcs against the bridge's own timing of its ports, at each corner
PORT_TIMING = python3 scripts/port_timing.py --sdc constraints/lulua_d2d.func.sdc

# shell lines that compare each corner's model with the bridge's own port timing and
# leave status at 1 on a difference
define compare_ports_lines
for corner in $(TOP_CORNERS); do \
  $(PORT_TIMING) --liberty $(TOP_VIEWS)/lulua_d2d.$$corner.lib --ports $(TOP_VIEWS)/lulua_d2d.$$corner.ports \
    > $(TOP_VIEWS)/port_timing.$$corner.log 2>&1; \
  result=$$?; tail -1 $(TOP_VIEWS)/port_timing.$$corner.log; \
  [ $$result -eq 0 ] || { grep -m 10 'DIFFER\|MISSING' $(TOP_VIEWS)/port_timing.$$corner.log; status=1; }; \
done
endef

port-timing: $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/lulua_d2d.$(corner).lib)
	@status=0; $(compare_ports_lines); exit $$status

# the views alone; the hand-off's check compares their port timing
views-top: $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/lulua_d2d.$(corner).lib) $(TOP_VIEWS)/lulua_d2d.lef

# every case must make its check find the fault: the comparison names the port, and the
# floorplan read-back fails the check that the case breaks
PORT_TIMING_CASES := $(wildcard tests/cases/port_timing_*.py)
READBACK_CASES := $(wildcard tests/cases/handoff_*.tcl)

handoff-cases:
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	$(foreach case,$(PORT_TIMING_CASES), \
	  log=$(HANDOFF_CHECK)/$(basename $(notdir $(case))).log; \
	  echo "== bad input $(case): its check must find the fault"; \
	  $(PORT_TIMING) --liberty $(TOP_VIEWS)/lulua_d2d.typical.lib --ports $(TOP_VIEWS)/lulua_d2d.typical.ports \
	    --case $(case) > $$log 2>&1; \
	  result=$$?; \
	  if [ $$result -eq 1 ] && grep -q 'DIFFER' $$log; then \
	    grep -m 3 'DIFFER' $$log; \
	    echo "PASS $(case): the check found the fault"; \
	  else \
	    tail -5 $$log; \
	    echo "FAIL $(case): exit $$result, the fault went unseen"; status=1; \
	  fi;) \
	$(foreach case,$(READBACK_CASES), \
	  log=$(HANDOFF_CHECK)/$(basename $(notdir $(case))).log; \
	  echo "== bad input $(case): its check must find the fault"; \
	  $(call layout,scripts/handoff_readback.tcl,$$log,HANDOFF=$(HANDOFF) CASE=$(case)) > /dev/null; \
	  if grep -q '^FAIL' $$log && grep -q '^[0-9]* passed, [1-9][0-9]* failed' $$log; then \
	    grep '^FAIL' $$log; \
	    echo "PASS $(case): the check found the fault"; \
	  else \
	    tail -5 $$log; \
	    echo "FAIL $(case): the fault went unseen"; status=1; \
	  fi;) \
	exit $$status

# the layout runs that the final layouts of build/ come from, as the layout runs table
# names them; the manifest takes each run's commit from that table
HANDOFF_RUN_FEC ?= F26
HANDOFF_RUN_TOP ?= D25

handoff-folder: $(TOP_FINAL_STEP) views-fec views-top
	@test -n "$(HANDOFF_RUN_TOP)" || { echo "handoff: HANDOFF_RUN_TOP must name the top's run in the layout runs table"; false; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP_LAYOUT)/final.gds $(HANDOFF)/lulua_d2d.gds
	cp $(TOP_LAYOUT)/final.v $(HANDOFF)/lulua_d2d.v
	cp $(TOP_LAYOUT)/parasitics/final.spef $(HANDOFF)/lulua_d2d.spef
	cp $(TOP_VIEWS)/lulua_d2d.lef $(HANDOFF)/lulua_d2d.lef
	cp $(BUILD)/lulua_fec/final.v $(HANDOFF)/lulua_fec.v
	cp $(BUILD)/lulua_fec/parasitics/final.spef $(HANDOFF)/lulua_fec.spef
	cp $(FEC_VIEWS)/lulua_fec.lef $(HANDOFF)/lulua_fec.lef
	for corner in $(TOP_CORNERS); do \
	  cp $(TOP_VIEWS)/lulua_d2d.$$corner.lib $(TOP_VIEWS)/lulua_d2d.func.$$corner.sdc $(HANDOFF)/ || exit 1; \
	done
	for corner in $(FEC_CORNERS); do cp $(FEC_VIEWS)/lulua_fec.$$corner.lib $(HANDOFF)/ || exit 1; done
	cp constraints/lulua_d2d.func.sdc constraints/lulua_d2d.shift.sdc constraints/lulua_fec.func.sdc \
	  constraints/lulua_fec.shift.sdc $(HANDOFF)/
	cp doc/budgets.rst $(HANDOFF)/lulua_fec.budgets.rst
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --build $(BUILD) --top-layout $(TOP_LAYOUT) \
	  $(if $(HANDOFF_RELEASE),--release $(HANDOFF_RELEASE) )--run lulua_fec=$(HANDOFF_RUN_FEC) --run lulua_d2d=$(HANDOFF_RUN_TOP) > $(HANDOFF)/MANIFEST.rst

# each view read back once by the tool that integration would use

handoff-check:
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	echo "== timing models against the bridge's own port timing"; \
	$(compare_ports_lines); \
	echo "== abstracts into a chip floorplan"; \
	$(call layout,scripts/handoff_readback.tcl,$(HANDOFF_CHECK)/floorplan.log,HANDOFF=$(HANDOFF)) || status=1; \
	grep -E '^(PASS|FAIL|[0-9]+ passed)' $(HANDOFF_CHECK)/floorplan.log; \
	echo "== stream"; \
	klayout -b -r scripts/handoff_readback_gds.py -rd gds=$(HANDOFF)/lulua_d2d.gds -rd lef=$(HANDOFF)/lulua_d2d.lef \
	  -rd partition_lef=$(HANDOFF)/lulua_fec.lef > $(HANDOFF_CHECK)/gds.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|[0-9]+ passed)' $(HANDOFF_CHECK)/gds.log; \
	echo "== timing models and netlists"; \
	for job in $(foreach view,$(TOP_CORNERS),VIEW=$(HANDOFF)/lulua_d2d.$(view).lib) \
	  $(foreach view,$(FEC_CORNERS),VIEW=$(HANDOFF)/lulua_fec.$(view).lib) LEVEL=lulua_fec LEVEL=lulua_d2d; do \
	  log=$(HANDOFF_CHECK)/sta_$$(basename $${job#*=} .lib).log; \
	  env HANDOFF=$(HANDOFF) $$job $(STA) -no_splash -exit scripts/handoff_readback_sta.tcl > $$log 2>&1 \
	    || { status=1; grep -q '^FAIL' $$log || echo "FAIL $$job: the timer stopped, see $$log"; }; \
	  grep -E '^(PASS|FAIL)' $$log; \
	done; \
	exit $$status

# release 1.2's hand-off is made from both levels' final layouts
.PHONY: handoff

handoff: handoff-folder
