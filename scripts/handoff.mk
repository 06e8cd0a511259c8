# hand-off views of the last build, collected in one folder
HANDOFF := $(BUILD)/handoff

handoff: final-top views-fec
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/lulua_d2d/final.gds $(HANDOFF)/lulua_d2d.gds
	cp $(BUILD)/lulua_d2d/final.v $(HANDOFF)/lulua_d2d.v
	cp $(BUILD)/lulua_d2d/parasitics/final.spef $(HANDOFF)/lulua_d2d.spef
	cp $(BUILD)/lulua_fec/final.v $(HANDOFF)/lulua_fec.v
	cp $(FEC_VIEWS)/lulua_fec.lef $(HANDOFF)/lulua_fec.lef
	for corner in $(FEC_CORNERS); do \
	  cp $(FEC_VIEWS)/lulua_fec.$$corner.lib $(FEC_VIEWS)/lulua_fec.$$corner.spef $(HANDOFF)/ || exit 1; \
	done
	cp constraints/*.sdc $(HANDOFF)/
	cp doc/budgets.rst $(HANDOFF)/lulua_fec.budgets.rst
	@ls $(HANDOFF)
