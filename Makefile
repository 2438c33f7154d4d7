# Southport-CFR build
# The tools' commands come from tools/tools.mk; each level's stages from its own include under flow/.

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# Speed grade
# The standard grade runs the core clock at 1.125 GHz, the fast grade at 1.25 GHz, from the same RTL and
# floorplan. GRADE=fast builds the fast grade's levels in folders of their own (build/cfr_pass_fast and so
# on), and the constraints learn the grade from SPEED_GRADE, as sign-off's modes of those levels set it.
GRADE ?= standard
GRADE_SUFFIX := $(if $(filter fast,$(GRADE)),_fast)
ifeq ($(filter standard fast,$(GRADE)),)
$(error GRADE must be standard or fast, not $(GRADE))
endif
export SPEED_GRADE := $(GRADE)

# Product
# PEAKS=1 builds the one-peak derivative from the same sources with CFR_ONE_PEAK defined, which names its
# pass cfr_pass_p1 and its top cfr_top_p1, at the standard grade alone and in folders of its own
# (build/cfr_pass_p1 and so on). The layout settings learn the product from CFR_PEAKS.
PEAKS ?= 2
ifeq ($(filter 1 2,$(PEAKS)),)
$(error PEAKS must be 1 or 2, not $(PEAKS))
endif
PRODUCT_SUFFIX := $(if $(filter 1,$(PEAKS)),_p1)
ifeq ($(PRODUCT_SUFFIX)$(GRADE_SUFFIX),_p1_fast)
$(error the one-peak derivative has no fast grade)
endif
export CFR_PEAKS := $(PEAKS)
SYNTH_DEFINES := $(if $(PRODUCT_SUFFIX),CFR_ONE_PEAK=1)
PASS_MODULE := cfr_pass$(PRODUCT_SUFFIX)
TOP_MODULE := cfr_top$(PRODUCT_SUFFIX)
PASS_LEVEL := $(PASS_MODULE)$(GRADE_SUFFIX)
TOP_LEVEL := $(TOP_MODULE)$(GRADE_SUFFIX)

# The fast grade's design descriptions are the standard grade's with the core clock at 0.8 ns, which
# sign-off passes to the bench runs as +period_ns.
FAST_PERIOD_NS := 0.8
FAST_DESIGNS := build/fast

include tools/tools.mk
include flow/pass.mk
include flow/top.mk
include flow/eco.mk
include flow/handoff.mk
include flow/checks.mk
include flow/closure.mk

SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

.PHONY: all top layouts doc-images bench early ci signoff clean grade-designs

all: layouts

grade-designs: $(FAST_DESIGNS)/cfr_pass.json $(FAST_DESIGNS)/design.json product-designs

$(FAST_DESIGNS)/cfr_pass.json: designs/cfr_pass.json scripts/grade_design.py
	mkdir -p $(@D) && python3 -B scripts/grade_design.py $< $(FAST_PERIOD_NS) $@

$(FAST_DESIGNS)/design.json: design.json scripts/grade_design.py
	mkdir -p $(@D) && python3 -B scripts/grade_design.py $< $(FAST_PERIOD_NS) $@

# The one-peak derivative's design descriptions are the two-peak product's with CFR_ONE_PEAK defined.
PRODUCT_DESIGNS := build/p1

.PHONY: product-designs
product-designs: $(PRODUCT_DESIGNS)/cfr_pass_p1.json $(PRODUCT_DESIGNS)/cfr_top_p1.json

$(PRODUCT_DESIGNS)/cfr_pass_p1.json: designs/cfr_pass.json scripts/product_design.py
	mkdir -p $(@D) && python3 -B scripts/product_design.py $< $@

$(PRODUCT_DESIGNS)/cfr_top_p1.json: design.json scripts/product_design.py
	mkdir -p $(@D) && python3 -B scripts/product_design.py $< $@

top: top-gds top-views top-routed-image

# Both levels from synthesis to GDS; the top is built on the routed pass's views
layouts: grade-designs pass top

# The small routed pictures in doc/images are copies of the ones that the layouts make, named by grade
doc-images: layouts eco-layouts
	cp $(PASS_BUILD)/routed_small.png doc/images/$(PASS_LEVEL).png
	cp $(TOP_BUILD)/routed_small.png doc/images/$(TOP_LEVEL).png
	cp $(PASS_ECO_BUILD)/eco_region.png doc/images/$(PASS_LEVEL)_eco_region.png

# Sign-off checks of the sources alone, at both levels: benches, coverage and mutants
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench: grade-designs
	signoff run signoff/$(PASS_LEVEL).toml --only $(BENCH_CHECKS) --out build/signoff/$(PASS_LEVEL).bench -j $(SIGNOFF_JOBS)
	signoff run signoff/$(TOP_LEVEL).toml --only $(BENCH_CHECKS) --out build/signoff/$(TOP_LEVEL).bench -j $(SIGNOFF_JOBS)

# Constraints and taps of the placed pass, and of the top's synthesized netlist
early: grade-designs pass-place
	signoff run signoff/$(PASS_LEVEL).toml --early $(PASS_BUILD)/3_place.def --out build/signoff/$(PASS_LEVEL).early \
	  -j $(SIGNOFF_JOBS)

# Whole sign-off of every level of both revisions of one grade, each pass before its top, then the project's
# own scripts on each revision and the hand-off folders. Every step runs, and the target fails if any of them
# failed. SIGNOFF_FLAGS=--release holds every run to the release bars.
SIGNOFF_GRADES := standard fast

.PHONY: signoff-grade
signoff-grade: layouts eco-layouts
	status=0; \
	for design in $(PASS_LEVEL) $(TOP_LEVEL) $(PASS_LEVEL)_eco $(TOP_LEVEL)_eco; do \
	  signoff run signoff/$$design.toml $(SIGNOFF_FLAGS) --out build/signoff/$$design -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k own-checks-eco || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# Both grades of the two-peak product, one after the other, then the one-peak derivative at the standard grade
signoff:
	status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) PEAKS=2 GRADE=$$grade signoff-grade || status=1; \
	done; \
	$(MAKE) PEAKS=1 GRADE=standard signoff-grade || status=1; \
	exit $$status

# What CI runs on every landing. The top is placed on views estimated from the placed pass, so CI needs no
# routed pass. The fast grade's pass is placed and checked as well, and the one-peak pass with the bench runs
# of both one-peak levels. Every step runs; the last line counts them.
CI_STEPS := bench eco-bench pass-check early "top-check top-early TOP_PASS_VIEWS=$(TOP_ESTIMATE)" \
  "pass-check early GRADE=fast" "bench PEAKS=1 BENCH_CHECKS=lock,design,bench" "pass-check PEAKS=1"

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: make $$step"; \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: make $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/cfr_pass* build/cfr_top* build/eco build/handoff* build/closure* build/checks* build/signoff
