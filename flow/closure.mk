# Closure record of the routed levels and of both levels timed flat (make include after flow/pass.mk and
# flow/top.mk; the commands come from tools/tools.mk)

# Inputs and output
# The record reads whatever layouts the build folders hold and never rebuilds them, so the same targets
# serve a later revision's folders.
CLOSURE_OUT ?= build/closure$(PRODUCT_SUFFIX)$(GRADE_SUFFIX)
CLOSURE_PASS_BUILD ?= $(PASS_BUILD)
CLOSURE_TOP_BUILD ?= $(TOP_BUILD)
CLOSURE_PASS_VIEWS ?= $(CLOSURE_PASS_BUILD)/views
CLOSURE_PASS_SDC ?= $(CLOSURE_PASS_BUILD)/synth/synth.sdc
CLOSURE_TOP_SDC ?= $(CLOSURE_TOP_BUILD)/synth/synth.sdc

# The boxes of the macro column and the ECO strip, which a revision that keeps the floorplan may take from
# the base pass
CLOSURE_FLOORPLAN ?= $(firstword $(wildcard $(CLOSURE_PASS_BUILD)/reports/floorplan.txt) $(PASS_BUILD)/reports/floorplan.txt)

# Setup at the slow corner and hold at the fast one, each in a session of its own
CLOSURE_CORNERS := SS FF

CLOSURE_PASS_ENV = FLOW_SETTINGS=$(PASS_SETTINGS) FLOW_BUILD=$(CLOSURE_PASS_BUILD) FLOW_SDC=$(CLOSURE_PASS_SDC) \
  CLOSURE_FLOORPLAN=$(CLOSURE_FLOORPLAN)
CLOSURE_TOP_ENV = FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_BUILD=$(CLOSURE_TOP_BUILD) FLOW_SDC=$(CLOSURE_TOP_SDC) \
  TOP_PASS_VIEWS=$(CLOSURE_PASS_VIEWS)
CLOSURE_FLAT_ENV = FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_SDC=$(CLOSURE_TOP_SDC) TOP_PASS_VIEWS=$(CLOSURE_PASS_VIEWS) \
  CLOSURE_TOP_NETLIST=$(CLOSURE_TOP_BUILD)/6_final.v CLOSURE_TOP_SPEF=$(CLOSURE_TOP_BUILD)/6_final.spef \
  CLOSURE_PASS_NETLIST=$(CLOSURE_PASS_BUILD)/6_final.v CLOSURE_PASS_SPEF=$(CLOSURE_PASS_BUILD)/6_final.spef

.PHONY: closure closure-pass closure-top closure-flat

closure: closure-pass closure-top closure-flat

# $(call closure,name,environment)
define closure
rm -rf $(CLOSURE_OUT)/$(1) && mkdir -p $(CLOSURE_OUT)/$(1)
for corner in $(CLOSURE_CORNERS); do \
  $(2) CLOSURE_CORNER=$$corner CLOSURE_OUT=$(CLOSURE_OUT)/$(1) \
    $(call layout,flow/common/closure.tcl,$(CLOSURE_OUT)/$(1)/closure_$$corner.log); \
  grep '^closure:' $(CLOSURE_OUT)/$(1)/closure_$$corner.log; \
done
endef

closure-pass:
	$(call closure,pass,$(CLOSURE_PASS_ENV))

closure-top:
	$(call closure,top,$(CLOSURE_TOP_ENV))

closure-flat:
	$(call closure,flat,$(CLOSURE_FLAT_ENV))
