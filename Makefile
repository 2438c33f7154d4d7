# Southport-CFR build
# The tools' commands come from tools/tools.mk; each level's stages from its own include under flow/.

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/pass.mk
include flow/top.mk
include flow/checks.mk

SIGNOFF_JOBS ?= 4

.PHONY: all bench early ci clean

all: pass-place

# Sign-off checks of the sources alone, at both levels
bench:
	signoff run signoff/cfr_pass.toml --only lock,design,bench --out build/signoff/cfr_pass.bench -j $(SIGNOFF_JOBS)
	signoff run signoff/cfr_top.toml --only lock,design,bench --out build/signoff/cfr_top.bench -j $(SIGNOFF_JOBS)

# Constraints and taps of the placed pass, and of the top's synthesized netlist
early: pass-place
	signoff run signoff/cfr_pass.toml --early $(PASS_BUILD)/3_place.def --out build/signoff/cfr_pass.early -j $(SIGNOFF_JOBS)

# What CI runs on every landing
ci: bench pass-check early

clean:
	rm -rf build/cfr_pass build/cfr_top build/signoff
