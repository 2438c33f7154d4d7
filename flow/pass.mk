# cfr_pass: synthesis, layout and hand-off views (make include; the commands come from tools/tools.mk)

PASS_BUILD := build/cfr_pass
PASS_MODULES := cfr_pass cfr_framing cfr_peak_finder cfr_scalar_unit cfr_rsqrt_table cfr_scalar_select \
  cfr_bank_control cfr_op_ram cfr_lane cfr_product_trunc cfr_delay_line cfr_delay_ram cfr_output_stage \
  cfr_clock_gate
PASS_RTL := $(addprefix rtl/,$(addsuffix .sv,$(PASS_MODULES)))
PASS_SDC := flow/cfr_pass.sdc
PASS_SETTINGS := flow/pass/settings.tcl
PASS_NETLIST := $(PASS_BUILD)/synth/synth.v
PASS_STAMPS := $(PASS_BUILD)/stamps
PASS_LOGS := $(PASS_BUILD)/logs
PASS_ENV := PASS_BUILD=$(PASS_BUILD) PASS_SDC=$(PASS_BUILD)/synth/synth.sdc

.PHONY: synth floorplan place pass-synth pass-floorplan pass-place pass-check pass-image FORCE
.PHONY: pass-cts pass-route pass-final pass-gds pass-views pass-routed-image pass

synth: pass-synth
floorplan: pass-floorplan
place: pass-place
pass-synth: $(PASS_NETLIST)
pass-floorplan: $(PASS_BUILD)/2_3_scan.odb
pass-place: $(PASS_BUILD)/3_place.odb

# Content stamps
# A stamp holds the checksums of a step's inputs and is rewritten only when they change, so a step is redone
# when the content of its inputs changes, not their dates.
define content_stamp
@mkdir -p $(dir $@)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(PASS_STAMPS)/synth.sha: $(PASS_RTL) $(PASS_SDC) $(PASS_SETTINGS) tools/synth.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(PASS_NETLIST): $(PASS_STAMPS)/synth.sha
	rm -f $@
	$(call synthesize,cfr_pass,$(PASS_RTL),$(PASS_SDC),$(PASS_BUILD)/synth,$(PASS_SETTINGS))

# Layout stages
# Each stage reads the previous checkpoint and writes its own, as .odb and DEF.
# $(call pass_stage,stage,script,previous checkpoint)
define pass_stage
$(PASS_STAMPS)/$(1).sha: flow/pass/$(2).tcl flow/pass/open.tcl $(PASS_SETTINGS) $(PASS_NETLIST) $(3) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^))

$(PASS_BUILD)/$(1).odb: $(PASS_STAMPS)/$(1).sha
	rm -f $$@
	mkdir -p $(PASS_BUILD)/reports $(PASS_LOGS)
	$(PASS_ENV) $$(call layout,flow/pass/$(2).tcl,$(PASS_LOGS)/$(1).log)
endef

$(eval $(call pass_stage,2_1_floorplan,floorplan,))
$(eval $(call pass_stage,2_2_grid,grid,$(PASS_BUILD)/2_1_floorplan.odb))
$(eval $(call pass_stage,2_3_scan,scan,$(PASS_BUILD)/2_2_grid.odb))
$(eval $(call pass_stage,3_1_stitch,stitch,$(PASS_BUILD)/2_3_scan.odb))
$(eval $(call pass_stage,3_2_global_place,global_place,$(PASS_BUILD)/3_1_stitch.odb))
$(eval $(call pass_stage,3_3_repair,repair,$(PASS_BUILD)/3_2_global_place.odb))
$(eval $(call pass_stage,3_place,detail_place,$(PASS_BUILD)/3_3_repair.odb))
$(eval $(call pass_stage,4_cts,clock_tree,$(PASS_BUILD)/3_place.odb))
$(eval $(call pass_stage,5_1_global_route,global_route,$(PASS_BUILD)/4_cts.odb))
$(eval $(call pass_stage,5_2_route,detail_route,$(PASS_BUILD)/5_1_global_route.odb))
$(eval $(call pass_stage,6_final,finish,$(PASS_BUILD)/5_2_route.odb))

pass-cts: $(PASS_BUILD)/4_cts.odb
pass-route: $(PASS_BUILD)/5_2_route.odb
pass-final: $(PASS_BUILD)/6_final.odb
pass: pass-gds pass-views pass-image pass-routed-image

# Checks at the stop after placement
# Constraints, macros and supplies, then the floorplan and scan targets, then the placed netlist against
# the RTL.
PASS_LIBRARIES = $(shell tclsh flow/pass/libraries.tcl)

pass-check: $(PASS_BUILD)/3_place.odb
	mkdir -p $(PASS_LOGS)
	$(PASS_ENV) $(call layout,flow/pass/check_stop.tcl,$(PASS_LOGS)/check_stop.log)
	$(PASS_ENV) $(call layout,flow/check_floorplan.tcl,$(PASS_LOGS)/check_floorplan.log)
	$(call equivalence,cfr_pass,$(abspath $(PASS_RTL)),$(PASS_BUILD)/3_place.v,$(PASS_BUILD)/synth/stages,$(PASS_LIBRARIES),$(PASS_BUILD)/equivalence)

# Pictures of the placed and the routed pass, and a small copy of the routed one for the documents
pass-image: $(PASS_BUILD)/placed.png
pass-routed-image: $(PASS_BUILD)/routed.png $(PASS_BUILD)/routed_small.png

PASS_IMAGE_SCRIPT = flow/pass/image.tcl $(PASS_SETTINGS)
draw_pass = IMAGE_DEF=$(1) IMAGE_FILE=$(2) IMAGE_RESOLUTION=$(3) QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_splash flow/pass/image.tcl > $(PASS_LOGS)/$(notdir $(2)).log 2>&1 || \
  { tail -20 $(PASS_LOGS)/$(notdir $(2)).log; exit 1; }

$(PASS_BUILD)/placed.png: $(PASS_BUILD)/3_place.odb $(PASS_IMAGE_SCRIPT)
	$(call draw_pass,$(PASS_BUILD)/3_place.def,$@,0.1)

$(PASS_BUILD)/routed.png: $(PASS_BUILD)/6_final.odb $(PASS_IMAGE_SCRIPT)
	$(call draw_pass,$(PASS_BUILD)/6_final.def,$@,0.05)

$(PASS_BUILD)/routed_small.png: $(PASS_BUILD)/6_final.odb $(PASS_IMAGE_SCRIPT)
	$(call draw_pass,$(PASS_BUILD)/6_final.def,$@,0.25)

# GDS
# The DEF is streamed with the kit's layer map, and each cell takes its layout from the kit's GDS.
PASS_SETTING = $(shell tclsh flow/pass/setting.tcl $(1))

pass-gds: $(PASS_BUILD)/6_final.gds

$(PASS_BUILD)/6_final.gds: $(PASS_BUILD)/6_final.odb flow/pass/merge_gds.py $(PASS_SETTINGS)
	rm -f $@
	klayout -zz -rd def_file=$(PASS_BUILD)/6_final.def -rd gds_file=$@ \
	  -rd lyt=$(call PASS_SETTING,klayout_tech) -rd "lefs=$(call PASS_SETTING,tech_lef cell_lefs macro_lefs)" \
	  -rd "cell_gds=$(call PASS_SETTING,cell_gds)" -rd "black_boxes=$(call PASS_SETTING,macro_names)" \
	  -r flow/pass/merge_gds.py > $(PASS_LOGS)/gds.log 2>&1 || { tail -20 $(PASS_LOGS)/gds.log; exit 1; }

# Hand-off views
# Each corner's timing view comes from a session of its own, with constraints that leave out the driving
# cells. The abstract, netlist and constraints come from the slow corner.
PASS_VIEWS := $(PASS_BUILD)/views
PASS_VIEW_CORNERS := ss tt ff
PASS_VIEW_ENV = $(PASS_ENV) PASS_VIEW_SDC=$(PASS_VIEWS)/timing.sdc
PASS_VIEW_FILES := $(foreach corner,$(PASS_VIEW_CORNERS),$(PASS_VIEWS)/cfr_pass_$(corner).lib $(PASS_VIEWS)/cfr_pass_$(corner).spef) \
  $(PASS_VIEWS)/cfr_pass.lef $(PASS_VIEWS)/cfr_pass.v $(PASS_VIEWS)/cfr_pass.sdc

pass-views: $(PASS_VIEW_FILES)

$(PASS_VIEWS)/timing.sdc: $(PASS_NETLIST)
	mkdir -p $(PASS_VIEWS)
	grep -v 'set_driving_cell' $(PASS_BUILD)/synth/synth.sdc > $@

$(PASS_VIEWS)/cfr_pass_%.lib $(PASS_VIEWS)/cfr_pass_%.spef: $(PASS_BUILD)/6_final.odb $(PASS_VIEWS)/timing.sdc flow/pass/views.tcl $(PASS_SETTINGS)
	$(PASS_VIEW_ENV) PASS_CORNER=$(shell echo $* | tr a-z A-Z) $(call layout,flow/pass/views.tcl,$(PASS_LOGS)/views_$*.log)

$(PASS_VIEWS)/cfr_pass.lef $(PASS_VIEWS)/cfr_pass.v $(PASS_VIEWS)/cfr_pass.sdc &: $(PASS_BUILD)/6_final.odb $(PASS_VIEWS)/timing.sdc flow/pass/abstract.tcl $(PASS_SETTINGS)
	$(PASS_VIEW_ENV) $(call layout,flow/pass/abstract.tcl,$(PASS_LOGS)/abstract.log)
