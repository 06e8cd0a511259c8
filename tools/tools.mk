# synthesis, layout, simulation and equivalence tools

SYNTH_THREADS := 8
LAYOUT_THREADS := 8
SYNTH_VT := RVT LVT
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_MACRO_LIBS := $(KIT_LIB)/fakeregfile_64x64.lib $(KIT_LIB)/fakeram_256x128.lib

# settings that change a netlist, for the stage stamps
SYNTH_SETTINGS := $(shell gatesyn --version) $(SYNTH_VT) $(SYNTH_MACRO_LIBS)
LAYOUT_SETTINGS := $(shell laypnr -version)

# $(call synthesize,TOP,OUT,FILES,SDC,BLACKBOXES,EXTRA_LIBS,GATE_BITS); GATE_BITS is the
# fewest register bits that share an enable for a clock gate of their own, 0 for none
synthesize = mkdir -p $(2) && SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_GATE_BITS=$(or $(7),0) \
  SYNTH_BLACKBOX="$(5)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS) $(6)" SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_VT="$(SYNTH_VT)" gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; false; }

# $(call layout,SCRIPT,LOG,SETTINGS) with the stage's settings in the environment
layout = mkdir -p $(dir $(2)) && $(3) laypnr -exit -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1) > /dev/null \
  || { tail -20 $(2); false; }

# $(call prove,TOP,NETLIST,STAGES,WORK,CLOCKS,FILES)
prove = mkdir -p $(4) && SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
  tools/equiv.sh $(1) $(2) $(3) $(4) "$(5)" -- $(6) > $(4)/equiv.log 2>&1 \
  || { grep -h Verdict $(4)/equiv.log; tail -5 $(4)/equiv.log; false; }

# unit benches take the simulator's command, or the name of its hook in tools/sim
SIM := poppy sim
SIM_HOOK := poppy

