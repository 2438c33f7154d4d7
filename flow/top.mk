# cfr_top: synthesis, floorplan and placement (make include after flow/pass.mk, whose content stamps it uses;
# the commands come from tools/tools.mk)

TOP_BUILD := build/cfr_top
TOP_MODULES := cfr_top cfr_ahb_slave cfr_bridge_fabric cfr_bridge_core cfr_registers cfr_input_stage \
  cfr_dac_stage cfr_sync cfr_reset_sync
TOP_RTL := $(addprefix rtl/,$(addsuffix .sv,$(TOP_MODULES)))
TOP_SDC := flow/cfr_top.sdc
TOP_SETTINGS := flow/top/settings.tcl flow/common/kit.tcl
TOP_NETLIST := $(TOP_BUILD)/synth/synth.v
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs

# Pass views
# The routed pass's views, which the pass's own rules build. Where the pass is only placed, as in CI, the
# estimates written from the placed pass stand in (TOP_PASS_VIEWS=$(TOP_ESTIMATE)), and every figure of
# the top that rests on them is an estimate.
TOP_ESTIMATE := $(TOP_BUILD)/pass_estimate
TOP_PASS_VIEWS ?= $(PASS_BUILD)/views
TOP_PASS_FILES := $(TOP_PASS_VIEWS)/cfr_pass.lef $(addprefix $(TOP_PASS_VIEWS)/cfr_pass_,ss.lib tt.lib ff.lib)
TOP_ENV := TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_BUILD)/synth/synth.sdc TOP_PASS_VIEWS=$(TOP_PASS_VIEWS)

.PHONY: top-synth top-floorplan top-place top-check top-early top-image top-estimate

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/2_3_scan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-estimate: $(TOP_ESTIMATE)/cfr_pass.lef $(addprefix $(TOP_ESTIMATE)/cfr_pass_,ss.lib tt.lib ff.lib)

# Estimated pass views
# One session a corner, because a session with several corners gives every view the slow corner's delays.
# The LEF comes with the slow corner.
$(TOP_ESTIMATE)/cfr_pass_%.lib: $(PASS_BUILD)/3_place.odb flow/top/pass_estimate.tcl flow/common/kit.tcl $(PASS_SDC)
	mkdir -p $(TOP_ESTIMATE) $(TOP_LOGS)
	cp $(PASS_BUILD)/3_place.odb $(TOP_ESTIMATE)/pass_placed_$*.odb
	ESTIMATE_CORNER=$* ESTIMATE_DIR=$(TOP_ESTIMATE) ESTIMATE_SOURCE=$(TOP_ESTIMATE)/pass_placed_$*.odb \
	  ESTIMATE_SDC=$(PASS_SDC) $(call layout,flow/top/pass_estimate.tcl,$(TOP_LOGS)/pass_estimate_$*.log)
	rm -f $(TOP_ESTIMATE)/pass_placed_$*.odb

$(TOP_ESTIMATE)/cfr_pass.lef: $(TOP_ESTIMATE)/cfr_pass_ss.lib

# Synthesis
# The passes are black boxes, read from their Liberty view.
$(TOP_STAMPS)/synth.sha: $(TOP_RTL) $(TOP_SDC) $(TOP_SETTINGS) tools/synth.tcl $(TOP_PASS_FILES) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_NETLIST): export TOP_PASS_VIEWS := $(TOP_PASS_VIEWS)
$(TOP_NETLIST): $(TOP_STAMPS)/synth.sha
	rm -f $@
	$(call synthesize,cfr_top,$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD)/synth,flow/top/settings.tcl)

# Layout stages
# Each stage reads the previous checkpoint and writes its own, as .odb and DEF.
# $(call top_stage,stage,script,previous checkpoint)
define top_stage
$(TOP_STAMPS)/$(1).sha: flow/top/$(2).tcl flow/top/open.tcl flow/top/summary.tcl flow/common/scan.tcl $(TOP_SETTINGS) $(TOP_NETLIST) $(3) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^))

$(TOP_BUILD)/$(1).odb: $(TOP_STAMPS)/$(1).sha
	rm -f $$@
	mkdir -p $(TOP_BUILD)/reports $(TOP_LOGS)
	$(TOP_ENV) $$(call layout,flow/top/$(2).tcl,$(TOP_LOGS)/$(1).log)
endef

$(eval $(call top_stage,2_1_floorplan,floorplan,))
$(eval $(call top_stage,2_2_grid,grid,$(TOP_BUILD)/2_1_floorplan.odb))
$(eval $(call top_stage,2_3_scan,scan,$(TOP_BUILD)/2_2_grid.odb))
$(eval $(call top_stage,3_1_stitch,stitch,$(TOP_BUILD)/2_3_scan.odb))
$(eval $(call top_stage,3_2_global_place,global_place,$(TOP_BUILD)/3_1_stitch.odb))
$(eval $(call top_stage,3_3_repair,repair,$(TOP_BUILD)/3_2_global_place.odb))
$(eval $(call top_stage,3_place,detail_place,$(TOP_BUILD)/3_3_repair.odb))

# Checks at the stop after placement
# Constraints, passes and supplies, then the floorplan and scan targets.
top-check: $(TOP_BUILD)/3_place.odb
	mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(call layout,flow/top/check_stop.tcl,$(TOP_LOGS)/check_stop.log)
	$(TOP_ENV) $(call layout,flow/top/check_floorplan.tcl,$(TOP_LOGS)/check_floorplan.log)

# Constraints and taps of the placed top at sign-off
top-early: $(TOP_BUILD)/3_place.odb
	signoff run signoff/cfr_top.toml --early $(TOP_BUILD)/3_place.def --out build/signoff/cfr_top.early \
	  -D pass_views=$(TOP_PASS_VIEWS) -j $(SIGNOFF_JOBS)

# Picture of the placed top
top-image: $(TOP_BUILD)/placed.png

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/3_place.odb flow/top/image.tcl
	$(TOP_ENV) IMAGE_DEF=$(TOP_BUILD)/3_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/top/image.tcl > $(TOP_LOGS)/image.log 2>&1

# Clock tree, routing and the final layout
# These stages need the routed pass's views, because the tree is balanced against the passes' insertion
# delay from their timing views.
.PHONY: top-cts top-route top-final top-gds top-routed-image

top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

$(eval $(call top_stage,4_cts,clock_tree,$(TOP_BUILD)/3_place.odb))
$(eval $(call top_stage,5_1_global_route,global_route,$(TOP_BUILD)/4_cts.odb))
$(eval $(call top_stage,5_2_route,detail_route,$(TOP_BUILD)/5_1_global_route.odb))
$(eval $(call top_stage,6_final,finish,$(TOP_BUILD)/5_2_route.odb))

# GDS
# The router's DEF is streamed with the kit's cell layouts and the routed pass's GDS by the pass's own merge
# script, which serves both levels.
TOP_SETTING = $(shell TOP_PASS_VIEWS=$(abspath $(TOP_PASS_VIEWS)) tclsh flow/top/setting.tcl $(1))

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(PASS_BUILD)/6_final.gds flow/pass/merge_gds.py $(TOP_SETTINGS)
	rm -f $@
	klayout -zz -rd def_file=$(TOP_BUILD)/6_final.def -rd gds_file=$@ \
	  -rd lyt=$(call TOP_SETTING,gds_layer_file) -rd "lefs=$(call TOP_SETTING,tech_lef cell_lefs macro_lefs)" \
	  -rd "cell_gds=$(call TOP_SETTING,cell_gds) $(abspath $(PASS_BUILD)/6_final.gds)" -rd black_boxes= \
	  -r flow/pass/merge_gds.py > $(TOP_LOGS)/gds.log 2>&1 || { tail -20 $(TOP_LOGS)/gds.log; exit 1; }

# Picture of the routed top
top-routed-image: $(TOP_BUILD)/routed.png

$(TOP_BUILD)/routed.png: $(TOP_BUILD)/6_final.odb flow/top/image.tcl
	$(TOP_ENV) IMAGE_DEF=$(TOP_BUILD)/6_final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/top/image.tcl > $(TOP_LOGS)/routed_image.log 2>&1
