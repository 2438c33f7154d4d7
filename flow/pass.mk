# cfr_pass: synthesis, layout and hand-off views (make include; the commands come from tools/tools.mk)

PASS_BUILD := build/$(PASS_LEVEL)
PASS_MODULES := cfr_pass cfr_framing cfr_peak_finder cfr_scalar_unit cfr_rsqrt_table cfr_scalar_select \
  cfr_bank_control cfr_op_ram cfr_lane cfr_product_trunc cfr_delay_line cfr_delay_ram cfr_output_stage \
  cfr_clock_gate
PASS_RTL := $(addprefix rtl/,$(addsuffix .sv,$(PASS_MODULES)))
PASS_SDC := flow/cfr_pass.sdc
PASS_SETTINGS := flow/pass/settings.tcl
PASS_NETLIST := $(PASS_BUILD)/synth/synth.v
PASS_STAMPS := $(PASS_BUILD)/stamps
PASS_LOGS := $(PASS_BUILD)/logs
PASS_ENV := FLOW_SETTINGS=$(PASS_SETTINGS) FLOW_BUILD=$(PASS_BUILD) FLOW_SDC=$(PASS_BUILD)/synth/synth.sdc

# Scripts in flow/common that serve both levels
FLOW_KIT := flow/common/kit.tcl
FLOW_STAGE_SCRIPTS := flow/common/open.tcl flow/common/stage.tcl flow/common/chains.tcl flow/common/summary.tcl \
  flow/common/finish.tcl $(FLOW_KIT)

.PHONY: synth floorplan place pass-synth pass-floorplan pass-place pass-check pass-image FORCE
.PHONY: pass-cts pass-route pass-recover pass-final pass-gds pass-views pass-routed-image pass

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
$(PASS_STAMPS)/synth.sha: $(PASS_RTL) $(PASS_SDC) $(PASS_SETTINGS) $(FLOW_KIT) tools/synth.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(PASS_NETLIST): $(PASS_STAMPS)/synth.sha
	rm -f $@
	$(call synthesize,$(PASS_MODULE),$(PASS_RTL),$(PASS_SDC),$(PASS_BUILD)/synth,$(PASS_SETTINGS))

# Layout stages
# Each stage reads the previous checkpoint and writes its own, as .odb and DEF. The scripts in flow/common
# serve both levels and learn the level's settings, build folder and constraints from FLOW_SETTINGS,
# FLOW_BUILD and FLOW_SDC.
# $(call layout_stage,level,stage,script,previous checkpoint), level PASS or TOP
# Each stage also depends on the level's constraints as synthesis wrote them, and on $(level)_STAGE_INPUTS.
define layout_stage
$($(1)_STAMPS)/$(2).sha: $(3) $(FLOW_STAGE_SCRIPTS) $($(1)_SETTINGS) $($(1)_NETLIST) $(dir $($(1)_NETLIST))synth.sdc \
  $($(1)_STAGE_INPUTS) $(4) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^))

$($(1)_BUILD)/$(2).odb: $($(1)_STAMPS)/$(2).sha
	rm -f $$@
	mkdir -p $($(1)_BUILD)/reports $($(1)_LOGS)
	$($(1)_ENV) $$(call layout,$(3),$($(1)_LOGS)/$(2).log)
endef

$(eval $(call layout_stage,PASS,2_1_floorplan,flow/pass/floorplan.tcl,))
$(eval $(call layout_stage,PASS,2_2_grid,flow/pass/grid.tcl,$(PASS_BUILD)/2_1_floorplan.odb))
$(eval $(call layout_stage,PASS,2_3_scan,flow/common/scan.tcl,$(PASS_BUILD)/2_2_grid.odb))
$(eval $(call layout_stage,PASS,3_1_stitch,flow/pass/stitch.tcl,$(PASS_BUILD)/2_3_scan.odb))
$(eval $(call layout_stage,PASS,3_2_global_place,flow/common/global_place.tcl,$(PASS_BUILD)/3_1_stitch.odb))
$(eval $(call layout_stage,PASS,3_3_spares,flow/common/spares.tcl,$(PASS_BUILD)/3_2_global_place.odb))
$(eval $(call layout_stage,PASS,3_4_repair,flow/common/repair.tcl,$(PASS_BUILD)/3_3_spares.odb))
$(eval $(call layout_stage,PASS,3_place,flow/common/detail_place.tcl,$(PASS_BUILD)/3_4_repair.odb))
$(PASS_STAMPS)/4_cts.sha: flow/common/hold_threshold.tcl
$(eval $(call layout_stage,PASS,4_cts,flow/pass/clock_tree.tcl,$(PASS_BUILD)/3_place.odb))
$(eval $(call layout_stage,PASS,5_1_global_route,flow/common/global_route.tcl,$(PASS_BUILD)/4_cts.odb))
$(eval $(call layout_stage,PASS,5_2_route,flow/common/detail_route.tcl,$(PASS_BUILD)/5_1_global_route.odb))
$(eval $(call layout_stage,PASS,5_3_recover,flow/common/vt_recover.tcl,$(PASS_BUILD)/5_2_route.odb))
$(eval $(call layout_stage,PASS,6_final,flow/pass/finish.tcl,$(PASS_BUILD)/5_3_recover.odb))

pass-cts: $(PASS_BUILD)/4_cts.odb
pass-route: $(PASS_BUILD)/5_2_route.odb
pass-recover: $(PASS_BUILD)/5_3_recover.odb
pass-final: $(PASS_BUILD)/6_final.odb
pass: pass-gds pass-views pass-image pass-routed-image

# Settings for commands outside the layout scripts
# $(call setting,settings file,names)
setting = $(shell tclsh flow/common/setting.tcl $(1) $(2))
PASS_SETTING = $(call setting,$(PASS_SETTINGS),$(1))

# Checks at the stop after placement
# Constraints, macros and supplies, then the floorplan and scan targets, then the placed netlist against
# the RTL.
PASS_LIBRARIES = $(call PASS_SETTING,cell_libs macro_libs)

pass-check: $(PASS_BUILD)/3_place.odb
	mkdir -p $(PASS_LOGS)
	$(PASS_ENV) $(call layout,flow/pass/check_stop.tcl,$(PASS_LOGS)/check_stop.log)
	$(PASS_ENV) $(call layout,flow/pass/check_floorplan.tcl,$(PASS_LOGS)/check_floorplan.log)
	$(call equivalence,$(PASS_MODULE),$(abspath $(PASS_RTL)),$(PASS_BUILD)/3_place.v,$(PASS_BUILD)/synth/stages,$(PASS_LIBRARIES),$(PASS_BUILD)/equivalence)

# Pictures
# $(call draw,environment,DEF,picture,um a pixel,log folder)
draw = $(1) IMAGE_DEF=$(2) IMAGE_FILE=$(3) IMAGE_RESOLUTION=$(4) QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_splash flow/common/image.tcl > $(5)/$(notdir $(3)).log 2>&1 || \
  { tail -20 $(5)/$(notdir $(3)).log; exit 1; }

# The placed and the routed pass, and a small copy of the routed one for the documents
pass-image: $(PASS_BUILD)/placed.png
pass-routed-image: $(PASS_BUILD)/routed.png $(PASS_BUILD)/routed_small.png

PASS_IMAGE_SCRIPTS := flow/common/image.tcl $(PASS_SETTINGS) $(FLOW_KIT)

$(PASS_BUILD)/placed.png: $(PASS_BUILD)/3_place.odb $(PASS_IMAGE_SCRIPTS)
	$(call draw,$(PASS_ENV),$(PASS_BUILD)/3_place.def,$@,0.1,$(PASS_LOGS))

$(PASS_BUILD)/routed.png: $(PASS_BUILD)/6_final.odb $(PASS_IMAGE_SCRIPTS)
	$(call draw,$(PASS_ENV),$(PASS_BUILD)/6_final.def,$@,0.05,$(PASS_LOGS))

$(PASS_BUILD)/routed_small.png: $(PASS_BUILD)/6_final.odb $(PASS_IMAGE_SCRIPTS)
	$(call draw,$(PASS_ENV),$(PASS_BUILD)/6_final.def,$@,0.25,$(PASS_LOGS))

# GDS
# The DEF is streamed with the kit's layer map, and each cell takes its layout from the kit's GDS.
pass-gds: $(PASS_BUILD)/6_final.gds

# $(call pass_gds,build folder)
define pass_gds
$(1)/6_final.gds: $(1)/6_final.odb flow/common/merge_gds.py $(PASS_SETTINGS) $(FLOW_KIT)
	rm -f $$@ && mkdir -p $(1)/logs
	klayout -zz -rd def_file=$(1)/6_final.def -rd gds_file=$$@ \
	  -rd lyt=$$(call PASS_SETTING,klayout_tech) -rd "lefs=$$(call PASS_SETTING,tech_lef cell_lefs macro_lefs)" \
	  -rd "cell_gds=$$(call PASS_SETTING,cell_gds)" -rd "black_boxes=$$(call PASS_SETTING,macro_names)" \
	  -r flow/common/merge_gds.py > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
endef

$(eval $(call pass_gds,$(PASS_BUILD)))

# Hand-off views
# Each corner's timing view comes from a session of its own, with constraints that leave out the driving
# cells. The abstract, netlist and constraints come from the slow corner. The scripts serve both levels.
VIEW_CORNERS := ss tt ff

# $(call level_views,level,design), level PASS or TOP
define level_views
$(1)_VIEWS := $($(1)_BUILD)/views
$(1)_VIEW_ENV = $($(1)_ENV) VIEW_NAME=$(2) VIEW_SDC=$($(1)_BUILD)/views/timing.sdc
$(1)_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$($(1)_BUILD)/views/$(2)_$(corner).lib $($(1)_BUILD)/views/$(2)_$(corner).spef) \
  $($(1)_BUILD)/views/$(2).lef $($(1)_BUILD)/views/$(2).v $($(1)_BUILD)/views/$(2).sdc

$($(1)_BUILD)/views/timing.sdc: $($(1)_NETLIST)
	mkdir -p $($(1)_BUILD)/views
	grep -v 'set_driving_cell' $($(1)_BUILD)/synth/synth.sdc > $$@

$($(1)_BUILD)/views/$(2)_%.lib $($(1)_BUILD)/views/$(2)_%.spef: $($(1)_BUILD)/6_final.odb $($(1)_BUILD)/views/timing.sdc flow/common/views.tcl $($(1)_SETTINGS) $(FLOW_KIT)
	$$($(1)_VIEW_ENV) VIEW_CORNER=$$(shell echo $$* | tr a-z A-Z) $$(call layout,flow/common/views.tcl,$($(1)_LOGS)/views_$$*.log)

$($(1)_BUILD)/views/$(2).lef $($(1)_BUILD)/views/$(2).v $($(1)_BUILD)/views/$(2).sdc &: $($(1)_BUILD)/6_final.odb $($(1)_BUILD)/views/timing.sdc flow/common/abstract.tcl $($(1)_SETTINGS) $(FLOW_KIT)
	$$($(1)_VIEW_ENV) $$(call layout,flow/common/abstract.tcl,$($(1)_LOGS)/abstract.log)
endef

$(eval $(call level_views,PASS,$(PASS_MODULE)))

pass-views: $(PASS_VIEW_FILES)
