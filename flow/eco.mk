# The ECO revision: patched sources, and their sign-off descriptions (make include after flow/pass.mk and
# flow/top.mk)

ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb

.PHONY: eco-sources

# Patched copy
# The base revision's sources stay as they are. The ECO's changes are patches in eco/, applied to a copy,
# and the design descriptions of the copy name its files.
eco-sources: $(ECO_BUILD)/cfr_pass.json $(ECO_BUILD)/design.json $(ECO_BUILD)/fast/cfr_pass.json $(ECO_BUILD)/fast/design.json \
  $(ECO_BUILD)/p1/cfr_pass_p1.json $(ECO_BUILD)/p1/cfr_top_p1.json

$(ECO_BUILD)/stamps/sources.sha: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(ECO_SOURCES)/patched: $(ECO_BUILD)/stamps/sources.sha
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

$(ECO_BUILD)/cfr_pass.json: designs/cfr_pass.json $(ECO_SOURCES)/patched
	sed -E 's#"(rtl|model|tb)/#"$(ECO_SOURCES)/\1/#' $< > $@

$(ECO_BUILD)/design.json: design.json $(ECO_SOURCES)/patched
	sed -E 's#"(rtl|model|tb)/#"$(ECO_SOURCES)/\1/#' $< > $@

$(ECO_BUILD)/fast/%.json: $(ECO_BUILD)/%.json scripts/grade_design.py
	mkdir -p $(@D) && python3 -B scripts/grade_design.py $< $(FAST_PERIOD_NS) $@

$(ECO_BUILD)/p1/cfr_pass_p1.json: $(ECO_BUILD)/cfr_pass.json scripts/product_design.py
	mkdir -p $(@D) && python3 -B scripts/product_design.py $< $@

$(ECO_BUILD)/p1/cfr_top_p1.json: $(ECO_BUILD)/design.json scripts/product_design.py
	mkdir -p $(@D) && python3 -B scripts/product_design.py $< $@

# Synthesis of the patched RTL
# The reference of the equivalence proofs and of sign-off's netlist checks. The layout is not made from it.
PASS_ECO_BUILD := build/$(PASS_LEVEL)_eco
PASS_ECO_RTL := $(addprefix $(ECO_SOURCES)/rtl/,$(addsuffix .sv,$(PASS_MODULES)))
PASS_ECO_SETTINGS := flow/eco/settings.tcl
PASS_ECO_NETLIST := $(PASS_ECO_BUILD)/synth/synth.v
PASS_ECO_STAMPS := $(PASS_ECO_BUILD)/stamps
PASS_ECO_LOGS := $(PASS_ECO_BUILD)/logs
PASS_ECO_ENV := FLOW_SETTINGS=$(PASS_ECO_SETTINGS) FLOW_BUILD=$(PASS_ECO_BUILD) \
  FLOW_SDC=$(PASS_ECO_BUILD)/synth/synth.sdc

.PHONY: eco-pass eco-top eco-layouts

$(PASS_ECO_STAMPS)/synth.sha: $(ECO_SOURCES)/patched $(PASS_SDC) $(PASS_SETTINGS) $(FLOW_KIT) tools/synth.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$(PASS_ECO_RTL) $^))

$(PASS_ECO_NETLIST): $(PASS_ECO_STAMPS)/synth.sha
	rm -f $@
	$(call synthesize,$(PASS_MODULE),$(PASS_ECO_RTL),$(PASS_SDC),$(PASS_ECO_BUILD)/synth,$(PASS_SETTINGS))

# ECO stages on the routed base pass
# The start is the base revision's final database as make rebuilds it. The edit stage makes the netlist
# change and places the new cells, the routing stage draws the changed nets again and saves under the name
# of the flow's routing stage, and the flow's own finishing stage, GDS, views and pictures follow.
$(PASS_ECO_BUILD)/eco_base.odb: $(PASS_BUILD)/6_final.odb
	mkdir -p $(PASS_ECO_BUILD)/reports $(PASS_ECO_LOGS)
	cp $(PASS_BUILD)/6_final.odb $@
	cp $(PASS_BUILD)/6_final.def $(PASS_ECO_BUILD)/eco_base.def

$(PASS_ECO_STAMPS)/eco_1_edit.sha: flow/eco/edit.tcl flow/eco/cuts.tcl flow/eco/access.tcl flow/eco/wires.tcl
$(PASS_ECO_STAMPS)/5_2_route.sha: flow/eco/held.tcl flow/eco/held_session.tcl flow/eco/cuts.tcl flow/eco/wires.tcl
$(eval $(call layout_stage,PASS_ECO,eco_1_edit,flow/eco/rounding.tcl,$(PASS_ECO_BUILD)/eco_base.odb))
$(eval $(call layout_stage,PASS_ECO,5_2_route,flow/eco/route.tcl,$(PASS_ECO_BUILD)/eco_1_edit.odb))
$(eval $(call layout_stage,PASS_ECO,6_final,flow/common/finish.tcl,$(PASS_ECO_BUILD)/5_2_route.odb))
$(eval $(call pass_gds,$(PASS_ECO_BUILD)))
$(eval $(call level_views,PASS_ECO,$(PASS_MODULE)))

PASS_ECO_IMAGE_SCRIPTS := flow/common/image.tcl $(PASS_ECO_SETTINGS) $(PASS_SETTINGS) $(FLOW_KIT)

$(PASS_ECO_BUILD)/routed_small.png: $(PASS_ECO_BUILD)/6_final.odb $(PASS_ECO_IMAGE_SCRIPTS)
	$(call draw,$(PASS_ECO_ENV),$(PASS_ECO_BUILD)/6_final.def,$@,0.25,$(PASS_ECO_LOGS))

eco-pass: $(PASS_ECO_BUILD)/6_final.gds $(PASS_ECO_VIEW_FILES) $(PASS_ECO_BUILD)/routed_small.png \
  $(PASS_ECO_BUILD)/eco_region.png

# The top of the ECO revision
# The base top's routed database stands as it is, with the ECO pass in each of its six places: its own
# netlist, parasitics and synthesis are the base top's, and its GDS and views take the ECO pass's.
TOP_ECO_BUILD := build/$(TOP_LEVEL)_eco
TOP_ECO_NETLIST := $(TOP_ECO_BUILD)/synth/synth.v
TOP_ECO_LOGS := $(TOP_ECO_BUILD)/logs
TOP_ECO_ENV := FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_BUILD=$(TOP_ECO_BUILD) FLOW_SDC=$(TOP_ECO_BUILD)/synth/synth.sdc \
  TOP_PASS_VIEWS=$(PASS_ECO_VIEWS)

$(TOP_ECO_NETLIST): $(TOP_NETLIST)
	mkdir -p $(TOP_ECO_BUILD)/synth $(TOP_ECO_LOGS)
	cp $(TOP_BUILD)/synth/synth.v $(TOP_BUILD)/synth/synth.sdc $(TOP_ECO_BUILD)/synth/

$(TOP_ECO_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.odb $(TOP_ECO_NETLIST)
	cp $(addprefix $(TOP_BUILD)/6_final.,odb def v spef) $(TOP_ECO_BUILD)/

$(eval $(call top_gds,$(TOP_ECO_BUILD),$(PASS_ECO_BUILD)/6_final.gds,$(PASS_ECO_VIEWS)))
$(eval $(call level_views,TOP_ECO,$(TOP_MODULE)))

eco-top: $(TOP_ECO_BUILD)/6_final.gds $(TOP_ECO_VIEW_FILES)

eco-layouts: eco-sources eco-pass eco-top

# The project's own checks on the ECO revision, in a folder of their own, after both ECO sign-offs
ECO_CHECK_VARIABLES := CHECKS=build/checks$(PRODUCT_SUFFIX)$(GRADE_SUFFIX)-eco CHECK_PASS_RTL="$(PASS_ECO_RTL)" \
  CHECK_PASS_STAGES=$(PASS_ECO_BUILD)/synth/stages \
  CHECK_PASS_NETLIST=$(PASS_ECO_BUILD)/6_final.v CHECK_PASS_SPEF=$(PASS_ECO_BUILD)/6_final.spef \
  CHECK_PASS_PROOF_NETLIST=$(PASS_ECO_BUILD)/6_final_registers.v \
  CHECK_PASS_LAYOUT=$(PASS_ECO_BUILD)/6_final.odb CHECK_PASS_DEF=$(PASS_ECO_BUILD)/6_final.def \
  CHECK_TOP_NETLIST=$(TOP_ECO_BUILD)/6_final.v CHECK_TOP_SPEF=$(TOP_ECO_BUILD)/6_final.spef \
  CHECK_TOP_LAYOUT=$(TOP_ECO_BUILD)/6_final.odb CHECK_TOP_DEF=$(TOP_ECO_BUILD)/6_final.def \
  CHECK_PASS_REPORT=build/signoff/$(PASS_LEVEL)_eco/report.json CHECK_TOP_REPORT=build/signoff/$(TOP_LEVEL)_eco/report.json

# The ECO's round flops are spares under their own names; the full proof reads a copy of the final netlist in
# which they take the names of the registers they stand for (the ECO stage's map).
$(PASS_ECO_BUILD)/6_final_registers.v: $(PASS_ECO_BUILD)/6_final.odb checks/register_names.py
	python3 -B checks/register_names.py $(PASS_ECO_BUILD)/reports/eco_registers.txt $(PASS_ECO_BUILD)/6_final.v $@

.PHONY: own-checks-eco
own-checks-eco: eco-sources $(PASS_ECO_BUILD)/6_final_registers.v
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARIABLES)

# Sign-off's bench checks of the ECO revision's patched copy, for CI
ECO_BENCH_CHECKS := lock,design,bench

.PHONY: eco-bench eco-bench-base
eco-bench: eco-sources
	signoff run signoff/$(PASS_LEVEL)_eco.toml --only $(ECO_BENCH_CHECKS) --out build/signoff/$(PASS_LEVEL)_eco.bench \
	  -j $(SIGNOFF_JOBS)
	signoff run signoff/$(TOP_LEVEL)_eco.toml --only $(ECO_BENCH_CHECKS) --out build/signoff/$(TOP_LEVEL)_eco.bench \
	  -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory eco-bench-base

# The copied benches in their +base mode on the base revision's RTL, every run of both. They must pass as
# the base benches do, since the patch changes only which rule the copies check by default.
ECO_BASE_RUNS := build/eco/base_runs
ECO_BASE_FLAGS := +base

eco-bench-base: eco-sources
	rm -rf $(ECO_BASE_RUNS)
	python3 checks/bench_lists.py designs/cfr_pass.json build/eco/src $(ECO_BASE_RUNS)/cfr_pass $(ECO_BASE_FLAGS)
	python3 checks/bench_lists.py design.json build/eco/src $(ECO_BASE_RUNS)/cfr_top $(ECO_BASE_FLAGS)
	@failed=0; total=0; \
	for runs in $(ECO_BASE_RUNS)/cfr_pass/runs.txt $(ECO_BASE_RUNS)/cfr_top/runs.txt; do \
	  folder=$$(dirname $$runs); \
	  while read -r name top plusargs; do \
	    total=$$((total + 1)); \
	    if $(call simulate_check,$$folder/$$name.f,$$top,1,$$folder/$$name.log) < /dev/null && \
	       grep -q '^BENCH PASS' $$folder/$$name.log; then \
	      echo "$$folder/$$name PASS $$plusargs"; \
	    else \
	      failed=$$((failed + 1)); echo "$$folder/$$name FAIL $$plusargs"; \
	    fi; \
	  done < $$runs; \
	done; \
	echo "eco-bench-base: $$((total - failed)) of $$total runs pass"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]

# Picture of the ECO's region, with only the new cells, their wires and the macros
$(PASS_ECO_BUILD)/eco_region.png: $(PASS_ECO_BUILD)/6_final.odb flow/eco/image.tcl $(PASS_ECO_IMAGE_SCRIPTS)
	$(PASS_ECO_ENV) IMAGE_DEF=$(PASS_ECO_BUILD)/6_final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.06 \
	  IMAGE_CELLS=$(PASS_ECO_BUILD)/reports/eco_cells.txt QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/eco/image.tcl > $(PASS_ECO_LOGS)/eco_region.png.log 2>&1 || \
	  { tail -20 $(PASS_ECO_LOGS)/eco_region.png.log; exit 1; }

# The mask count of a metal-only change: the ECO pass's configuration with every metal and via layer held,
# for a sign-off run of the frozen check alone, which fails on exactly the layers that the change draws on
# (record eco-masks)
ECO_MASK_LAYERS := "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", \
  "M9", "V9"
.PHONY: eco-mask-configs
eco-mask-configs: build/eco/masks/$(PASS_LEVEL)_eco.toml

build/eco/masks/%.toml: signoff/%.toml
	mkdir -p $(@D)
	sed 's/^layers = .*/layers = [$(ECO_MASK_LAYERS)]/' $< > $@
