# Commands of the synthesis, layout, simulation and equivalence tools (make include)

TOOL_THREADS ?= 4

# Synthesis: gatesyn runs tools/synth.tcl, which takes its inputs from the environment.
# $(call synthesize,top,sources,sdc,output folder,flow settings)
define synthesize
mkdir -p $(4)
SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) FLOW_SETTINGS=$(5) \
  SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_THREADS=$(TOOL_THREADS) gatesyn tools/synth.tcl > $(4)/synth.log 2>&1 || \
  { tail -20 $(4)/synth.log; exit 1; }
endef

# Layout: laypnr runs one OpenROAD script and exits; a failing command ends the run with an error.
# $(call layout,script,log), one shell line, so that environment settings ahead of it apply
layout = laypnr -exit $(1) > $(2) 2>&1 || { grep -v '^read ' $(2) | tail -30; exit 1; }

# Simulation: Poppy compiles and runs at once, in four states. Every run takes the product's defines, so that
# a bench picks the module that the RTL or the netlist names by the same define.
SIMULATE_DEFINES = $(addprefix -D ,$(SYNTH_DEFINES))

# $(call simulate,file list,top,seed,log)
define simulate
poppy sim $(SIMULATE_DEFINES) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

# Equivalence: the netlist against a reference written from the RTL by gatesyn, with the synthesis
# stages as hints. Scan is held off, and the scan outputs leave both designs, because the chains exist
# only in the netlist. eqcheck refuses symbolic links in its paths and inputs in its working folder, so it
# runs in the real folder with the inputs one folder below. Only exit 0 passes.
# The clocks, the inputs held constant and the control rule come from EQ_CLOCKS, EQ_CONSTANTS and
# EQ_CONTROL_RULE. With several clocks the control rule is off, so glitches on clocks and resets go unchecked.
# $(call equivalence,top,sources,netlist,stages folder,libraries,work folder)
EQ_CLOCKS ?= 'core_clk'
EQ_CONSTANTS ?= scan_en: 0
EQ_CONTROL_RULE ?= on
define equivalence
rm -rf $(6) && mkdir -p $(6)/inputs
gatesyn ref --top $(1) --unit-per-file $(addprefix -D ,$(SYNTH_DEFINES)) $(addprefix --lib ,$(5)) --remove-port scan_out \
  --findings $(6)/inputs/findings.txt -o $(6)/inputs/ref.v $(2) > $(6)/ref.log 2>&1 || \
  { tail -20 $(6)/ref.log; exit 1; }
tclsh tools/eqcheck/drop_ports.tcl $(3) $(6)/inputs/net.v scan_out
cp -r $(4) $(6)/inputs/stages
sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(5)))|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
  -e "s|@CLOCKS@|$(EQ_CLOCKS)|" -e 's|@CONSTANTS@|$(EQ_CONSTANTS)|' -e 's|@CONTROL_RULE@|$(EQ_CONTROL_RULE)|' \
  tools/eqcheck/job.yaml > $(6)/job.yaml
cd $$(realpath $(6)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  tail -5 eqcheck.log; exit $$status
endef
empty :=
space := $(empty) $(empty)
comma := ,

# Own checks
# Each runs one tool command with its output in a log, and the check reads its verdict from there.
# $(call simulate_check,file list,top,seed,log): four-state simulation of RTL from an unknown state
simulate_check = poppy sim --threads $(TOOL_THREADS) $(SIMULATE_DEFINES) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# $(call simulate_netlist_check,file list,top,seed,log): a netlist with the kit's cell models, whose timing
# is left out so that the cells switch at once
simulate_netlist_check = poppy sim -nospecify --threads $(TOOL_THREADS) $(SIMULATE_DEFINES) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# $(call layout_check,script,log): laypnr runs one OpenROAD script and exits with its status
layout_check = laypnr -exit $(1) > $(2) 2>&1

# The four tools must be installed; CI calls this before its steps.
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck
.PHONY: tools-present
tools-present:
	@status=0; for command in $(TOOL_COMMANDS); do \
	  command -v $$command >/dev/null || { echo "tools: $$command is not installed"; status=1; }; \
	done; exit $$status
