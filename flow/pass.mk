# cfr_pass: synthesis, floorplan and placement (make include; the commands come from tools/tools.mk)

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

# Checks at the stop after placement
# Constraints, macros and supplies, then the floorplan and scan targets, then the placed netlist against
# the RTL.
PASS_LIBRARIES = $(shell tclsh flow/pass/libraries.tcl)

pass-check: $(PASS_BUILD)/3_place.odb
	mkdir -p $(PASS_LOGS)
	$(PASS_ENV) $(call layout,flow/pass/check_stop.tcl,$(PASS_LOGS)/check_stop.log)
	$(PASS_ENV) $(call layout,flow/check_floorplan.tcl,$(PASS_LOGS)/check_floorplan.log)
	$(call equivalence,cfr_pass,$(abspath $(PASS_RTL)),$(PASS_BUILD)/3_place.v,$(PASS_BUILD)/synth/stages,$(PASS_LIBRARIES),$(PASS_BUILD)/equivalence)

# Picture of the placed pass
pass-image: $(PASS_BUILD)/placed.png

$(PASS_BUILD)/placed.png: $(PASS_BUILD)/3_place.odb flow/pass/image.tcl
	PASS_BUILD=$(PASS_BUILD) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/pass/image.tcl \
	  > $(PASS_LOGS)/image.log 2>&1
