# cfr_top: synthesis, layout and GDS (make include after flow/pass.mk, whose content stamps, layout stages,
# pictures and settings it uses; the commands come from tools/tools.mk)

TOP_BUILD := build/$(TOP_LEVEL)
TOP_MODULES := cfr_top cfr_ahb_slave cfr_bridge_fabric cfr_bridge_core cfr_registers cfr_input_stage \
  cfr_dac_stage cfr_sync cfr_reset_sync
TOP_RTL := $(addprefix rtl/,$(addsuffix .sv,$(TOP_MODULES)))
TOP_SDC := flow/cfr_top.sdc
TOP_SETTINGS := flow/top/settings.tcl
TOP_NETLIST := $(TOP_BUILD)/synth/synth.v
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs

# Pass views
# The routed pass's views, which the pass's own rules build. Where the pass is only placed, as in CI, the
# estimates written from the placed pass stand in (TOP_PASS_VIEWS=$(TOP_ESTIMATE)), and every figure of
# the top that rests on them is an estimate.
TOP_ESTIMATE := $(TOP_BUILD)/pass_estimate
TOP_PASS_VIEWS ?= $(PASS_BUILD)/views
TOP_PASS_FILES := $(TOP_PASS_VIEWS)/$(PASS_MODULE).lef $(addprefix $(TOP_PASS_VIEWS)/$(PASS_MODULE)_,ss.lib tt.lib ff.lib)
# The top's layout stages read the pass views, so they follow them.
TOP_STAGE_INPUTS = $(TOP_PASS_FILES)
TOP_ENV := FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_BUILD=$(TOP_BUILD) FLOW_SDC=$(TOP_BUILD)/synth/synth.sdc \
  TOP_PASS_VIEWS=$(TOP_PASS_VIEWS)

.PHONY: top-synth top-floorplan top-place top-check top-early top-image top-estimate

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/2_3_scan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-estimate: $(TOP_ESTIMATE)/$(PASS_MODULE).lef $(addprefix $(TOP_ESTIMATE)/$(PASS_MODULE)_,ss.lib tt.lib ff.lib)

# Estimated pass views
# One session a corner, because a session with several corners gives every view the slow corner's delays.
# The LEF comes with the slow corner.
$(TOP_ESTIMATE)/$(PASS_MODULE)_%.lib: $(PASS_BUILD)/3_place.odb flow/top/pass_estimate.tcl $(FLOW_KIT) $(PASS_SDC)
	mkdir -p $(TOP_ESTIMATE) $(TOP_LOGS)
	cp $(PASS_BUILD)/3_place.odb $(TOP_ESTIMATE)/pass_placed_$*.odb
	ESTIMATE_CORNER=$* ESTIMATE_NAME=$(PASS_MODULE) ESTIMATE_DIR=$(TOP_ESTIMATE) ESTIMATE_SOURCE=$(TOP_ESTIMATE)/pass_placed_$*.odb \
	  ESTIMATE_SDC=$(PASS_SDC) $(call layout,flow/top/pass_estimate.tcl,$(TOP_LOGS)/pass_estimate_$*.log)
	rm -f $(TOP_ESTIMATE)/pass_placed_$*.odb

$(TOP_ESTIMATE)/$(PASS_MODULE).lef: $(TOP_ESTIMATE)/$(PASS_MODULE)_ss.lib

# Synthesis
# The passes are black boxes, read from their Liberty view.
$(TOP_STAMPS)/synth.sha: $(TOP_RTL) $(TOP_SDC) $(TOP_SETTINGS) $(FLOW_KIT) tools/synth.tcl $(TOP_PASS_FILES) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_NETLIST): export TOP_PASS_VIEWS := $(TOP_PASS_VIEWS)
$(TOP_NETLIST): $(TOP_STAMPS)/synth.sha
	rm -f $@
	$(call synthesize,$(TOP_MODULE),$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD)/synth,$(TOP_SETTINGS))

# Layout stages
# The rule of each stage comes from flow/pass.mk.
$(eval $(call layout_stage,TOP,2_1_floorplan,flow/top/floorplan.tcl,))
$(eval $(call layout_stage,TOP,2_2_grid,flow/top/grid.tcl,$(TOP_BUILD)/2_1_floorplan.odb))
$(eval $(call layout_stage,TOP,2_3_scan,flow/common/scan.tcl,$(TOP_BUILD)/2_2_grid.odb))
$(eval $(call layout_stage,TOP,3_1_stitch,flow/top/stitch.tcl,$(TOP_BUILD)/2_3_scan.odb))
$(eval $(call layout_stage,TOP,3_2_global_place,flow/common/global_place.tcl,$(TOP_BUILD)/3_1_stitch.odb))
$(eval $(call layout_stage,TOP,3_3_spares,flow/common/spares.tcl,$(TOP_BUILD)/3_2_global_place.odb))
$(eval $(call layout_stage,TOP,3_4_repair,flow/common/repair.tcl,$(TOP_BUILD)/3_3_spares.odb))
$(eval $(call layout_stage,TOP,3_place,flow/common/detail_place.tcl,$(TOP_BUILD)/3_4_repair.odb))

# Checks at the stop after placement
# Constraints, passes and supplies, then the floorplan and scan targets.
top-check: $(TOP_BUILD)/3_place.odb
	mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(call layout,flow/top/check_stop.tcl,$(TOP_LOGS)/check_stop.log)
	$(TOP_ENV) $(call layout,flow/top/check_floorplan.tcl,$(TOP_LOGS)/check_floorplan.log)

# Constraints and taps of the placed top at sign-off
top-early: grade-designs $(TOP_BUILD)/3_place.odb
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_BUILD)/3_place.def --out build/signoff/$(TOP_LEVEL).early \
	  -D pass_views=$(TOP_PASS_VIEWS) -j $(SIGNOFF_JOBS)

# Picture of the placed top
top-image: $(TOP_BUILD)/placed.png

TOP_IMAGE_SCRIPTS := flow/common/image.tcl $(TOP_SETTINGS) $(FLOW_KIT)

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/3_place.odb $(TOP_IMAGE_SCRIPTS)
	$(call draw,$(TOP_ENV),$(TOP_BUILD)/3_place.def,$@,0.25,$(TOP_LOGS))

# Clock tree, routing and the final layout
# These stages need the routed pass's views, because the tree is balanced against the passes' insertion
# delay from their timing views.
.PHONY: top-cts top-route top-final top-gds top-routed-image

top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

$(eval $(call layout_stage,TOP,4_cts,flow/top/clock_tree.tcl,$(TOP_BUILD)/3_place.odb))
$(eval $(call layout_stage,TOP,5_1_global_route,flow/common/global_route.tcl,$(TOP_BUILD)/4_cts.odb))
$(eval $(call layout_stage,TOP,5_2_route,flow/common/detail_route.tcl,$(TOP_BUILD)/5_1_global_route.odb))
$(eval $(call layout_stage,TOP,6_final,flow/common/finish.tcl,$(TOP_BUILD)/5_2_route.odb))

# GDS
# The router's DEF is streamed with the kit's cell layouts and the routed pass's GDS.
TOP_SETTING = $(shell TOP_PASS_VIEWS=$(abspath $(TOP_PASS_VIEWS)) tclsh flow/common/setting.tcl $(TOP_SETTINGS) $(1))

# $(call top_gds,build folder,pass GDS,pass views)
define top_gds
$(1)/6_final.gds: $(1)/6_final.odb $(2) flow/common/merge_gds.py $(TOP_SETTINGS) $(FLOW_KIT)
	rm -f $$@ && mkdir -p $(1)/logs
	klayout -zz -rd def_file=$(1)/6_final.def -rd gds_file=$$@ \
	  -rd lyt=$$(call TOP_SETTING,klayout_tech) -rd "lefs=$$(shell TOP_PASS_VIEWS=$$(abspath $(3)) tclsh flow/common/setting.tcl $(TOP_SETTINGS) tech_lef cell_lefs macro_lefs)" \
	  -rd "cell_gds=$$(call TOP_SETTING,cell_gds) $$(abspath $(2))" -rd black_boxes= \
	  -r flow/common/merge_gds.py > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
endef

$(eval $(call top_gds,$(TOP_BUILD),$(PASS_BUILD)/6_final.gds,$(TOP_PASS_VIEWS)))

# Picture of the routed top
top-routed-image: $(TOP_BUILD)/routed.png $(TOP_BUILD)/routed_small.png

$(TOP_BUILD)/routed.png: $(TOP_BUILD)/6_final.odb $(TOP_IMAGE_SCRIPTS)
	$(call draw,$(TOP_ENV),$(TOP_BUILD)/6_final.def,$@,0.25,$(TOP_LOGS))

$(TOP_BUILD)/routed_small.png: $(TOP_BUILD)/6_final.odb $(TOP_IMAGE_SCRIPTS)
	$(call draw,$(TOP_ENV),$(TOP_BUILD)/6_final.def,$@,0.39,$(TOP_LOGS))

# Hand-off views of the routed top, by the pass's rules
.PHONY: top-views
$(eval $(call level_views,TOP,$(TOP_MODULE)))

top-views: $(TOP_VIEW_FILES)
