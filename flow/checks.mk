# The project's own checks, for the targets that sign-off does not measure (make include after flow/pass.mk
# and flow/top.mk; the tools' commands come from tools/tools.mk)

CHECKS ?= build/checks$(PRODUCT_SUFFIX)$(GRADE_SUFFIX)

# Inputs
# The checks run on whatever layouts are current and never rebuild them. A missing input fails its check.
CHECK_PASS_NETLIST ?= $(PASS_BUILD)/6_final.v
# The netlist that the full equivalence proof reads: the final one, or a copy that names registers as the RTL's
CHECK_PASS_PROOF_NETLIST ?= $(CHECK_PASS_NETLIST)
CHECK_PASS_SPEF ?= $(PASS_BUILD)/6_final.spef
CHECK_PASS_LAYOUT ?= $(PASS_BUILD)/6_final.odb
CHECK_PASS_DEF ?= $(PASS_BUILD)/6_final.def
CHECK_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
CHECK_TOP_SPEF ?= $(TOP_BUILD)/6_final.spef
CHECK_TOP_LAYOUT ?= $(TOP_BUILD)/6_final.odb
CHECK_TOP_DEF ?= $(TOP_BUILD)/6_final.def
CHECK_PASS_RTL ?= $(PASS_RTL)
CHECK_PASS_STAGES ?= $(PASS_BUILD)/synth/stages
CHECK_TOP_STAGES ?= $(TOP_BUILD)/synth/stages
# The pass views that the top's equivalence proof reads as black boxes
CHECK_PASS_VIEWS ?= $(TOP_PASS_VIEWS)
CHECK_PASS_REPORT ?= build/signoff/$(PASS_LEVEL)/report.json
CHECK_TOP_REPORT ?= build/signoff/$(TOP_LEVEL)/report.json

OWN_CHECKS := scan_shift_pass scan_shift_top reset_x_pass reset_x_top flat_timing_ss flat_timing_ff \
  slvt_share_pass slvt_share_top utilization_pass channels_top ir_sum equivalence_pass equivalence_top \
  spare_map_pass spare_map_top
CHECK_TARGETS := $(addprefix check-,$(subst _,-,$(OWN_CHECKS)))

.PHONY: own-checks $(CHECK_TARGETS)

# A check runs its commands, shows its verdict line and passes only if every command succeeded and the line
# says PASS. A check that prints no verdict fails.
# $(call judge,name,commands,logs)
define judge
@mkdir -p $(CHECKS)/$(1); rm -f $(3) $(CHECKS)/$(1).txt; \
( $(2) ); status=$$?; \
verdict=$$(cat $(3) 2>/dev/null | grep -m1 -E '^$(1) (PASS|FAIL)( |$$)'); \
[ -n "$$verdict" ] || verdict="$(1) FAIL no verdict, see $(3)"; \
echo "$$verdict" | tee $(CHECKS)/$(1).txt; \
[ $$status -eq 0 ] && [ "$${verdict#$(1) PASS}" != "$$verdict" ]
endef

# Kit cell models
# The kit gives simulation models for its RVT cells only. The LVT and SLVT cells behave alike, so each model
# file is copied once for each Vt with the cell names changed. The primitives they share are guarded by
# defines and compile once.
CHECK_CELLS := $(CHECKS)/cells
KIT_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODELS := tb/models/fakeram7_128x64.sv tb/models/fakeregfile_64x64.sv

$(CHECK_CELLS)/models.f: $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	rm -rf $(CHECK_CELLS) && mkdir -p $(CHECK_CELLS)
	for model in $(KIT_CELL_MODELS); do \
	  for tag in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$tag/g" $$model > $(CHECK_CELLS)/$$(basename $$model .v)_$$tag.v; \
	  done; \
	done
	ls $(CHECK_CELLS)/*.v > $@

# Scan shift
# The chains are traced in the netlist for their lengths and inversions, and a pattern longer than the
# longest chain is shifted through all of them with scan_en (and scan_mode) held at 1.
# $(call scan_shift,level,netlists,trace options)
define scan_shift
$(call judge,scan_shift_$(1),\
  python3 -B checks/scan_chains.py --level $(1) $(3) --output $(CHECKS)/scan_shift_$(1)/chains.f \
    > $(CHECKS)/scan_shift_$(1)/trace.log 2>&1 && \
  cat $(CHECK_CELLS)/models.f > $(CHECKS)/scan_shift_$(1)/files.f && \
  printf '%s\n' $(MACRO_MODELS) $(2) checks/scan_shifter.sv checks/scan_shift_$(1)_tb.sv \
    >> $(CHECKS)/scan_shift_$(1)/files.f && \
  cat $(CHECKS)/scan_shift_$(1)/chains.f >> $(CHECKS)/scan_shift_$(1)/files.f && \
  $(call simulate_netlist_check,$(CHECKS)/scan_shift_$(1)/files.f,scan_shift_$(1)_tb,1,$(CHECKS)/scan_shift_$(1)/sim.log),\
  $(CHECKS)/scan_shift_$(1)/trace.log $(CHECKS)/scan_shift_$(1)/sim.log)
endef

run_scan_shift_pass = $(call scan_shift,pass,$(CHECK_PASS_NETLIST),\
  --pass-module $(PASS_MODULE) --pass-netlist $(CHECK_PASS_NETLIST))
run_scan_shift_top = $(call scan_shift,top,$(CHECK_PASS_NETLIST) $(CHECK_TOP_NETLIST),\
  --pass-module $(PASS_MODULE) --pass-netlist $(CHECK_PASS_NETLIST) \
  --top-module $(TOP_MODULE) --top-netlist $(CHECK_TOP_NETLIST))

# Control outputs after reset
# A short four-state run of each level's RTL from an unknown state, with reset held for its minimum length.
RTL_MODELS := $(wildcard tb/models/*.sv)

# $(call reset_x,level,sources)
define reset_x
$(call judge,reset_x_$(1),\
  printf '%s\n' $(2) $(RTL_MODELS) checks/reset_x_$(1)_tb.sv > $(CHECKS)/reset_x_$(1)/files.f && \
  $(call simulate_check,$(CHECKS)/reset_x_$(1)/files.f,reset_x_$(1)_tb,1,$(CHECKS)/reset_x_$(1)/sim.log),\
  $(CHECKS)/reset_x_$(1)/sim.log)
endef

run_reset_x_pass = $(call reset_x,pass,$(CHECK_PASS_RTL))
run_reset_x_top = $(call reset_x,top,$(TOP_RTL) $(CHECK_PASS_RTL))

# Flat timing
# The top's netlist with each pass's netlist and parasitics under its instance, one corner a session
CHECK_FLAT_ENV = CHECK_THREADS=$(TOOL_THREADS) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) \
  CHECK_PASS_NETLIST=$(CHECK_PASS_NETLIST) CHECK_PASS_SPEF=$(CHECK_PASS_SPEF) CHECK_TOP_SDC=$(TOP_SDC) \
  CHECK_TOP_MODULE=$(TOP_MODULE) CHECK_PASS_MODULE=$(PASS_MODULE)

# $(call flat_timing,corner)
# Setup keeps the goal of release 1.1 (see the specification, "Power"), 10 ps at the fast grade, and hold 0.
FLAT_SETUP_GOAL_PS ?= $(if $(GRADE_SUFFIX),10,15)
define flat_timing
$(call judge,flat_timing_$(1),\
  $(CHECK_FLAT_ENV) CHECK_CORNER=$(shell echo $(1) | tr a-z A-Z) CHECK_SETUP_GOAL_PS=$(FLAT_SETUP_GOAL_PS) \
    CHECK_REPORT=$(CHECKS)/flat_timing_$(1)/paths.txt \
    $(call layout_check,checks/flat_timing.tcl,$(CHECKS)/flat_timing_$(1)/timing.log),\
  $(CHECKS)/flat_timing_$(1)/timing.log)
endef

run_flat_timing_ss = $(call flat_timing,ss)
run_flat_timing_ff = $(call flat_timing,ff)

# SLVT share of the cells at each level
run_slvt_share_pass = $(call judge,slvt_share_pass,\
  python3 -B checks/slvt_share.py --level pass --design $(PASS_MODULE) --pass-module $(PASS_MODULE) \
    $(CHECK_PASS_NETLIST) > $(CHECKS)/slvt_share_pass/share.log 2>&1,\
  $(CHECKS)/slvt_share_pass/share.log)

run_slvt_share_top = $(call judge,slvt_share_top,\
  python3 -B checks/slvt_share.py --level top --design $(TOP_MODULE) --pass-module $(PASS_MODULE) \
    $(CHECK_TOP_NETLIST) > $(CHECKS)/slvt_share_top/share.log 2>&1,\
  $(CHECKS)/slvt_share_top/share.log)

# Utilization of the pass and channels of the top
# The pass holds two operator macros a peak and the delay line.
CHECK_PASS_MACROS := $(shell echo $$((2 * $(PEAKS) + 1)))

run_utilization_pass = $(call judge,utilization_pass,\
  CHECK_LAYOUT=$(CHECK_PASS_LAYOUT) CHECK_DESIGN=$(PASS_MODULE) CHECK_MACROS=$(CHECK_PASS_MACROS) \
    $(call layout_check,checks/utilization.tcl,$(CHECKS)/utilization_pass/utilization.log),\
  $(CHECKS)/utilization_pass/utilization.log)

run_channels_top = $(call judge,channels_top,\
  CHECK_LAYOUT=$(CHECK_TOP_LAYOUT) CHECK_DESIGN=$(TOP_MODULE) CHECK_PASS_MODULE=$(PASS_MODULE) \
    $(call layout_check,checks/channels.tcl,$(CHECKS)/channels_top/channels.log),\
  $(CHECKS)/channels_top/channels.log)

# Static IR drop of both levels added, from their sign-off reports on the current layouts
run_ir_sum = $(call judge,ir_sum,\
  python3 -B checks/ir_sum.py --pass-report $(CHECK_PASS_REPORT) --pass-layout $(CHECK_PASS_DEF) \
    --top-report $(CHECK_TOP_REPORT) --top-layout $(CHECK_TOP_DEF) > $(CHECKS)/ir_sum/ir.log 2>&1,\
  $(CHECKS)/ir_sum/ir.log)

# Spare cells by window
# Every window of the core that holds at least spare_min_logic of the level's own cells must keep a free spare
# of each spare_generic type. The settings are read in the recipe, so that a missing one fails the check.
# $(call spare_map,level,DEF,settings)
define spare_map
$(call judge,spare_map_$(1),\
  { design=$$(tclsh flow/common/setting.tcl $(3) design_name) && \
    window=$$(tclsh flow/common/setting.tcl $(3) spare_window) && \
    minimum=$$(tclsh flow/common/setting.tcl $(3) spare_min_logic) && \
    generic=$$(tclsh flow/common/setting.tcl $(3) spare_generic) && \
    blocks=$$(tclsh flow/common/setting.tcl $(3) macro_names) && \
    lefs=$$(tclsh flow/common/setting.tcl $(3) tech_lef cell_lefs) && \
    python3 -B checks/spare_map.py map --level $(1) --design "$$design" --window "$$window" \
      --min-logic "$$minimum" --generic "$$generic" --blocks "$$blocks" --lefs "$$lefs" $(2); } > $(CHECKS)/spare_map_$(1)/map.log 2>&1,\
  $(CHECKS)/spare_map_$(1)/map.log)
endef

run_spare_map_pass = $(call spare_map,pass,$(CHECK_PASS_DEF),$(PASS_SETTINGS))
run_spare_map_top = $(call spare_map,top,$(CHECK_TOP_DEF),$(TOP_SETTINGS))

# Equivalence of the final netlists
# Sign-off's own proof may leave compare points to random simulation, so each final netlist is also proved
# equal to the RTL in full, scan held off. At the top the passes are compared at their pins, and with two
# clocks glitches on clocks and resets are not looked for.
.PHONY: equivalence-pass-final equivalence-top-final
equivalence-pass-final:
	$(call equivalence,$(PASS_MODULE),$(abspath $(CHECK_PASS_RTL)),$(CHECK_PASS_PROOF_NETLIST),$(CHECK_PASS_STAGES),$(PASS_LIBRARIES),$(CHECKS)/equivalence_pass/work)

CHECK_TOP_LIBRARIES = $(shell TOP_PASS_VIEWS=$(abspath $(CHECK_PASS_VIEWS)) tclsh flow/common/setting.tcl $(TOP_SETTINGS) \
  cell_libs macro_libs)

equivalence-top-final: EQ_CLOCKS := 'core_clk', 'hclk'
equivalence-top-final: EQ_CONSTANTS := scan_en: 0, scan_mode: 0
equivalence-top-final: EQ_CONTROL_RULE := off
equivalence-top-final:
	$(call equivalence,$(TOP_MODULE),$(abspath $(TOP_RTL)),$(CHECK_TOP_NETLIST),$(CHECK_TOP_STAGES),$(CHECK_TOP_LIBRARIES),$(CHECKS)/equivalence_top/work)

# $(call equivalence_check,level)
define equivalence_check
$(call judge,equivalence_$(1),\
  if $(MAKE) --no-print-directory equivalence-$(1)-final > $(CHECKS)/equivalence_$(1)/proof.log 2>&1; \
  then echo "equivalence_$(1) PASS final netlist proved equal to the RTL in full"; \
  else echo "equivalence_$(1) FAIL no full proof (log in $(CHECKS)/equivalence_$(1)/proof.log)"; false; fi \
    > $(CHECKS)/equivalence_$(1)/verdict.log,\
  $(CHECKS)/equivalence_$(1)/verdict.log)
endef

run_equivalence_pass = $(call equivalence_check,pass)
run_equivalence_top = $(call equivalence_check,top)

define newline


endef

# Targets
# check-NAME runs one check. own-checks runs every check, even after one fails, and writes the summary and
# each failing check's line without its verdict word, which is the row that signoff/pending lists under the
# check's name.
$(addprefix check-,$(subst _,-,$(filter scan_shift_%,$(OWN_CHECKS)))): $(CHECK_CELLS)/models.f

$(CHECK_TARGETS):
	$(run_$(subst -,_,$(patsubst check-%,%,$@)))

own-checks: $(CHECK_CELLS)/models.f
	@rm -f $(addprefix $(CHECKS)/,$(addsuffix .txt,$(OWN_CHECKS)))
	$(foreach check,$(OWN_CHECKS),-$(run_$(check))$(newline))
	@for check in $(OWN_CHECKS); do \
	  [ -s $(CHECKS)/$$check.txt ] || echo "$$check FAIL did not run" > $(CHECKS)/$$check.txt; \
	done; \
	cat $(addprefix $(CHECKS)/,$(addsuffix .txt,$(OWN_CHECKS))) > $(CHECKS)/summary.txt; \
	sed -n 's/^\([a-z_]*\) FAIL /\1  /p' $(CHECKS)/summary.txt > $(CHECKS)/pending.txt; \
	passed=$$(grep -c '^[a-z_]* PASS ' $(CHECKS)/summary.txt); \
	echo "own checks: $$passed of $(words $(OWN_CHECKS)) pass"; \
	test $$passed -eq $(words $(OWN_CHECKS))

# Clock gates against release 1.0
# Release 1.0's sources of the gated modules are taken from its commit under new module names, and each
# proof compares the gated modules of rtl/ with them. The proofs named _p1 set PEAKS = 1, with the one
# scalar unit of the one-peak pass, and compare peak 0 alone. gate-proof-bad proves six copies with a wrong
# gate (the running top two blind to an odd candidate, the stage-4 and the stage-6 gate of the scalar units
# and the stage-19 gate of the lanes one cycle early, the one-peak tracker blind to an odd element, and the
# one unit wired with the even candidate flag alone), and passes only if every one of these proofs fails on
# a trace that also fails with real multipliers.
GATE_PROOF := build/gate_proof
GATE_PROOF_RELEASE := 2f3a440
GATE_PROOF_MODULES := peak_finder scalar_unit rsqrt_table scalar_select clock_gate bank_control lane product_trunc
GATE_PROOFS := finder_select lanes assembly finder_select_p1 assembly_p1
GATE_PROOF_NAMES := $(shell echo $(GATE_PROOF_MODULES) | tr ' ' '|')

# The solver cannot tell that two copies of a multiplier agree on operands that are equal only for a
# candidate, so assembly is proved with every multiplication an uninterpreted function of its width.
GATE_PROOF_OPTIONS_assembly := --smtbmc $(abspath checks/gate_proof/uninterpreted_multiply.py)
GATE_PROOF_OPTIONS_assembly_p1 := $(GATE_PROOF_OPTIONS_assembly)

.PHONY: gate-proof gate-proof-release gate-proof-bad

gate-proof-release:
	rm -rf $(GATE_PROOF) && mkdir -p $(GATE_PROOF)/release $(GATE_PROOF)/bad
	for module in $(GATE_PROOF_MODULES); do \
	  git show $(GATE_PROOF_RELEASE):rtl/cfr_$$module.sv | \
	    sed -E 's/\bcfr_($(GATE_PROOF_NAMES))\b/release_\1/g' > $(GATE_PROOF)/release/release_$$module.sv || exit 1; \
	done

# sby exits with 0 only for a proof; a failed, undecided or timed-out proof fails the target.
gate-proof: gate-proof-release
	@failed=0; \
	$(foreach proof,$(GATE_PROOFS),\
	if sby -f $(GATE_PROOF_OPTIONS_$(proof)) -d $(GATE_PROOF)/$(proof) checks/gate_proof/$(proof).sby \
	  > $(GATE_PROOF)/$(proof).log 2>&1; \
	then echo "gate-proof $(proof) PASS in $$(sed -n 's/.*Elapsed clock time.*]: \([0-9:]*\) .*/\1/p' $(GATE_PROOF)/$(proof).log)"; \
	else failed=1; echo "gate-proof $(proof) FAIL: $$(grep -m1 -E 'DONE' $(GATE_PROOF)/$(proof).log)"; fi;) \
	[ $$failed -eq 0 ]

# The bad lines hold commas, so they are passed by name.
GATE_BAD_TOP_OLD := assign top_two_enable = stage2_valid & (stage2_first | candidate_even | candidate_odd);
GATE_BAD_TOP_NEW := assign top_two_enable = stage2_valid \& (stage2_first | candidate_even);
GATE_BAD_STAGE_OLD := assign stage_enable = {candidate_stage, candidate};
GATE_BAD_STAGE4_NEW := assign stage_enable = {candidate_stage[7:4], candidate, candidate};
GATE_BAD_STAGE6_NEW := assign stage_enable = {candidate_stage[7:6], candidate_stage[4], candidate_stage[4:3], candidate};
GATE_BAD_LANE_OLD := stage19_enable      <= stage18_enable;
GATE_BAD_LANE_NEW := stage19_enable      <= read_enable_stage16 | read_enable_stage17 | {PEAKS{stage9_last}};

# The sed expression stands in single quotes, so a dot matches the quote of 2'b00.
GATE_BAD_TRACKER_OLD := code_stage\[8\]\[1:0\] != 2.b00
GATE_BAD_TRACKER_NEW := code_stage[8][1] \& ~code_stage[8][0]
GATE_BAD_CANDIDATE_OLD := (new_candidate_even | new_candidate_odd)
GATE_BAD_CANDIDATE_NEW := (new_candidate_even)

# Each failing trace is replayed on the model with real multipliers, where the witness must force the
# same failure, so that a trace of the uninterpreted multipliers alone does not count.
# $(call gate_proof_bad,copy,proof,source file,original line,bad line)
define gate_proof_bad
mkdir -p $(GATE_PROOF)/bad/$(1)
sed 's/$(4)/$(5)/' $(3) > $(GATE_PROOF)/bad/$(1)/$(notdir $(3))
! cmp -s $(3) $(GATE_PROOF)/bad/$(1)/$(notdir $(3))
sed 's#^$(3)#$(GATE_PROOF)/bad/$(1)/$(notdir $(3))#' checks/gate_proof/$(2).sby > $(GATE_PROOF)/bad/$(1)/$(2).sby
@sby -f $(GATE_PROOF_OPTIONS_$(2)) -d $(GATE_PROOF)/bad/$(1)/proof $(GATE_PROOF)/bad/$(1)/$(2).sby \
  > $(GATE_PROOF)/bad/$(1)/proof.log 2>&1; \
status=$$?; grep -E 'failed assertion|DONE' $(GATE_PROOF)/bad/$(1)/proof.log; \
if [ $$status -ne 2 ]; then echo "gate-proof-bad $(1) FAIL: the proof of the wrong gate did not fail (exit $$status)"; exit 1; fi; \
cd $(GATE_PROOF)/bad/$(1)/proof && yosys-smtbmc -s z3 --yw engine_0/trace.yw --check-witness model/design_smt2.smt2 \
  > replay.log 2>&1; \
if [ $$? -eq 0 ]; then echo "gate-proof-bad $(1) PASS: the wrong gate was found ($(2), trace replayed with real multipliers)"; \
else echo "gate-proof-bad $(1) FAIL: the trace does not fail with real multipliers, see $(GATE_PROOF)/bad/$(1)/proof/replay.log"; exit 1; fi
endef

gate-proof-bad: gate-proof-release
	$(call gate_proof_bad,top_two,finder_select,rtl/cfr_peak_finder.sv,$(GATE_BAD_TOP_OLD),$(GATE_BAD_TOP_NEW))
	$(call gate_proof_bad,stage4,assembly,rtl/cfr_scalar_unit.sv,$(GATE_BAD_STAGE_OLD),$(GATE_BAD_STAGE4_NEW))
	$(call gate_proof_bad,stage6,assembly,rtl/cfr_scalar_unit.sv,$(GATE_BAD_STAGE_OLD),$(GATE_BAD_STAGE6_NEW))
	$(call gate_proof_bad,stage19,lanes,rtl/cfr_bank_control.sv,$(GATE_BAD_LANE_OLD),$(GATE_BAD_LANE_NEW))
	$(call gate_proof_bad,tracker_p1,finder_select_p1,rtl/cfr_scalar_select.sv,$(GATE_BAD_TRACKER_OLD),$(GATE_BAD_TRACKER_NEW))
	$(call gate_proof_bad,candidate_p1,assembly_p1,checks/gate_proof/assembly_p1.sv,$(GATE_BAD_CANDIDATE_OLD),$(GATE_BAD_CANDIDATE_NEW))
