# Southport-CFR build
# The tools' commands come from tools/tools.mk; each level's stages from its own include under flow/.

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/pass.mk
include flow/top.mk
include flow/eco.mk
include flow/handoff.mk
include flow/checks.mk
include flow/closure.mk

SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

.PHONY: all top layouts doc-images bench early ci signoff clean

all: layouts

top: top-gds top-views top-routed-image

# Both levels from synthesis to GDS; the top is built on the routed pass's views
layouts: pass top

# The small routed pictures in doc/images are copies of the ones that the layouts make
doc-images: layouts eco-layouts
	cp $(PASS_BUILD)/routed_small.png doc/images/cfr_pass.png
	cp $(TOP_BUILD)/routed_small.png doc/images/cfr_top.png
	cp $(PASS_ECO_BUILD)/eco_region.png doc/images/cfr_pass_eco_region.png

# Sign-off checks of the sources alone, at both levels: benches, coverage and mutants
BENCH_CHECKS := lock,design,bench,coverage,mutants

bench:
	signoff run signoff/cfr_pass.toml --only $(BENCH_CHECKS) --out build/signoff/cfr_pass.bench -j $(SIGNOFF_JOBS)
	signoff run signoff/cfr_top.toml --only $(BENCH_CHECKS) --out build/signoff/cfr_top.bench -j $(SIGNOFF_JOBS)

# Constraints and taps of the placed pass, and of the top's synthesized netlist
early: pass-place
	signoff run signoff/cfr_pass.toml --early $(PASS_BUILD)/3_place.def --out build/signoff/cfr_pass.early -j $(SIGNOFF_JOBS)

# Whole sign-off of every level of both revisions, each pass before its top, then the project's own
# scripts on each revision and the hand-off folders. Every step runs, and the target fails if any of them
# failed. SIGNOFF_FLAGS=--release holds every run to the release bars.
signoff: layouts eco-layouts
	status=0; \
	for design in cfr_pass cfr_top cfr_pass_eco cfr_top_eco; do \
	  signoff run signoff/$$design.toml $(SIGNOFF_FLAGS) --out build/signoff/$$design -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k own-checks-eco || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# What CI runs on every landing. The top is placed on views estimated from the placed pass, so CI needs no
# routed pass. Every step runs; the last line counts them.
CI_STEPS := bench eco-bench pass-check early "top-check top-early TOP_PASS_VIEWS=$(TOP_ESTIMATE)"

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: make $$step"; \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: make $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/cfr_pass build/cfr_top build/eco build/cfr_pass_eco build/cfr_top_eco build/handoff build/closure build/signoff
