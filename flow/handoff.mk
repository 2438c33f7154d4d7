# Hand-off folders of both revisions (make include after flow/pass.mk, flow/top.mk and flow/eco.mk)

HANDOFF := build/handoff$(PRODUCT_SUFFIX)$(GRADE_SUFFIX)
HANDOFF_MODES := func shift

.PHONY: handoff handoff-base handoff-eco

handoff: handoff-base handoff-eco

# What each file is, by the part of its name after the design's
HANDOFF_ABOUT_gds := routed layout with every cell below it merged in (memory macros are empty cells)
HANDOFF_ABOUT_lef := abstract with outline, pins and blockages
HANDOFF_ABOUT_v := gate netlist of the routed layout, without taps and filler
HANDOFF_ABOUT_ss.lib := timing view at SS, 0.63 V, 100 C
HANDOFF_ABOUT_tt.lib := timing view at TT, 0.70 V, 25 C
HANDOFF_ABOUT_ff.lib := timing view at FF, 0.77 V, 0 C
HANDOFF_ABOUT_ss.spef := parasitics from the SS session
HANDOFF_ABOUT_tt.spef := parasitics from the TT session
HANDOFF_ABOUT_ff.spef := parasitics from the FF session
HANDOFF_ABOUT_func.sdc := constraints of functional mode, as signed off
HANDOFF_ABOUT_shift.sdc := constraints of scan shift mode, as signed off
HANDOFF_ABOUT_spares.txt := every spare cell with its master, place and use

# One line of the list: path in the revision folder, size in bytes, sha256 and what it is. An empty file
# fails the list.
# $(call handoff_entry,revision folder,path in it)
handoff_about = $(or $(HANDOFF_ABOUT_$(patsubst $(1)_%,%,$(patsubst $(1).%,%,$(2)))),$(error no description for $(2)))
handoff_entry = test -s $(1)/$(2) || { echo "handoff: $(1)/$(2) is empty" >&2; exit 1; }; \
  printf '%-26s %10s  %s  %s\n' $(2) $$(stat -c %s $(1)/$(2)) $$(sha256sum $(1)/$(2) | cut -c1-64) \
  '$(call handoff_about,$(patsubst %/,%,$(dir $(2))),$(notdir $(2)))'

# Files of one level
# The GDS and the views are copies of the level's own, and the spare list is read from its final DEF. The
# constraints of each mode come from a session of their own on the routed database, with SIGNOFF_MODE naming
# the mode as at sign-off, so that the port delays in them name the reference register of this layout and the
# file reads without the flow.
handoff_views = $(1).lef $(1).v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef)
handoff_modes = $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# $(call handoff_level,revision,design,build folder,settings,constraints,pass views or nothing,layouts target)
define handoff_level
$(1)_HANDOFF_FILES += $(addprefix $(2)/,$(2).gds $(call handoff_views,$(2)) $(call handoff_modes,$(2)) $(2)_spares.txt)

$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)/6_final.gds | $(7)
	mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF)/$(1)/$(2)/,$(call handoff_views,$(2))): $(HANDOFF)/$(1)/$(2)/%: $(3)/views/% | $(7)
	mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF)/$(1)/$(2)/,$(call handoff_modes,$(2))): $(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(3)/6_final.odb $(5) \
  $(4) $(FLOW_KIT) flow/common/abstract.tcl $(if $(6),$(6)/$(PASS_MODULE).lef $(6)/$(PASS_MODULE)_ss.lib) | $(7)
	rm -rf $(HANDOFF)/work/$(1)/$(2)_$$*
	mkdir -p $(HANDOFF)/work/$(1)/$(2)_$$*/views $$(@D)
	ln -s $(abspath $(3)/6_final.odb) $(HANDOFF)/work/$(1)/$(2)_$$*/6_final.odb
	FLOW_SETTINGS=$(4) FLOW_BUILD=$(HANDOFF)/work/$(1)/$(2)_$$* $(if $(6),TOP_PASS_VIEWS=$(6)) VIEW_NAME=$(2) \
	  VIEW_SDC=$(5) SIGNOFF_MODE=$$* $$(call layout,flow/common/abstract.tcl,$(HANDOFF)/work/$(1)/$(2)_$$*/session.log)
	cp $(HANDOFF)/work/$(1)/$(2)_$$*/views/$(2).sdc $$@

$(HANDOFF)/$(1)/$(2)/$(2)_spares.txt: $(3)/6_final.odb $(4) $(FLOW_KIT) checks/spare_map.py | $(7)
	mkdir -p $$(@D)
	blocks=$$$$(tclsh flow/common/setting.tcl $(4) macro_names) && \
	  lefs=$$$$(tclsh flow/common/setting.tcl $(4) tech_lef cell_lefs) && \
	  python3 -B checks/spare_map.py list --blocks "$$$$blocks" --lefs "$$$$lefs" --output $$@ $(3)/6_final.def
endef

# Folder of one revision
# The list is written on every call and fails on a file in the folder that it does not name, so that it
# always describes the whole folder.
# $(call handoff_revision,revision,pass build folder,top build folder,layouts target)
define handoff_revision
$(call handoff_level,$(1),$(PASS_MODULE),$(2),$(PASS_SETTINGS),$(PASS_SDC),,$(4))
$(call handoff_level,$(1),$(TOP_MODULE),$(3),$(TOP_SETTINGS),$(TOP_SDC),$(2)/views,$(4))

$(HANDOFF)/$(1)/manifest.txt: $$(addprefix $(HANDOFF)/$(1)/,$$($(1)_HANDOFF_FILES)) FORCE
	{ echo "# Southport-CFR$(if $(PRODUCT_SUFFIX), one-peak derivative) hand-off, $(GRADE) grade, $(1) revision, written by make handoff-$(1) GRADE=$(GRADE)$(if $(PRODUCT_SUFFIX), PEAKS=$(PEAKS)): file, bytes, sha256, contents"; \
	  $$(foreach file,$$($(1)_HANDOFF_FILES),$$(call handoff_entry,$$(@D),$$(file));) } > $$@
	cd $$(@D) && extra=$$$$(find . -type f | sed 's|^\./||' | grep -vxF $$(addprefix -e ,$$($(1)_HANDOFF_FILES) manifest.txt)); \
	  [ -z "$$$$extra" ] || { echo "handoff: $$(@D) holds files that the list leaves out:" $$$$extra >&2; exit 1; }

handoff-$(1): $(HANDOFF)/$(1)/manifest.txt
endef

$(eval $(call handoff_revision,base,$(PASS_BUILD),$(TOP_BUILD),layouts))
$(eval $(call handoff_revision,eco,$(PASS_ECO_BUILD),$(TOP_ECO_BUILD),eco-layouts))
