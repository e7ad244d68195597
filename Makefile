SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
export THREADS

.PHONY: all test bench model clean help signoff handoff top-sources size

all: help

help:
	@echo "make test      CI: lock, design, bench, coverage and mutants at both levels, slice through global placement, early checks"
	@echo "make bench     the top-level testbench on the RTL, every run"
	@echo "make model     the Murphi models (outside CI)"
	@echo "make signoff   both levels to GDS and views, then signoff run at each level, the hand-off and the own checks"
	@echo "make handoff   both levels to GDS and views, copied with their checksums to $(HANDOFF_DIR)"
	@echo "make size      the plan's table of cells by unit from SLICE_BUILD and TOP_BUILD"

include flow/flow.mk
include flow/backend.mk
include flow/top_backend.mk
include scripts/checks.mk

bench:
	signoff run signoff/sifaka_dir.toml --only lock,design,bench

model:
	$(MAKE) -C model

test:
	bash scripts/ci_test.sh

clean:
	rm -rf $(BUILD)/*

# every level to GDS, then sign-off, the hand-off and the own checks
# The slice and the top are built side by side (the top takes the slice's clock tree views until its
# ECO stage, which reads the final ones), the slice is signed off while the top's flow goes on, and
# the top after it, since the top's levels check reads the slice's verdict. The hand-off's stages
# are among those of signoff-sifaka_dir, so its script runs directly; a failed hand-off fails the
# target but leaves the own checks to run.
SIGNOFF_JOBS ?= 3
SLICE_SIGNOFF_CORES ?= 8
TOP_SIGNOFF_CORES ?= 12
signoff:
	$(MAKE) -j$(SIGNOFF_JOBS) signoff-sifaka_dir
	status=0; \
	$(handoff_views) || status=1; \
	bash scripts/signoff_all.sh checks || status=1; \
	exit $$status

.PHONY: signoff-dir_slice signoff-sifaka_dir
signoff-dir_slice: slice-final
	bash scripts/signoff_all.sh dir_slice $(SLICE_SIGNOFF_CORES)

signoff-sifaka_dir: top-final signoff-dir_slice
	bash scripts/signoff_all.sh sifaka_dir $(TOP_SIGNOFF_CORES)

# views for chip integration, from the same stages that sign-off reads
HANDOFF_DIR ?= $(BUILD)/handoff
handoff_views = bash scripts/handoff.sh $(SLICE_BUILD) $(TOP_BUILD) $(HANDOFF_DIR)
handoff: slice-views top-final
	$(handoff_views)

# the top's power sources for sign-off, a 50 um bump grid on M9 (committed, regenerated here)
top-sources: top-place
	env SOURCES_ODB=$(TOP_BUILD)/3_power.odb SOURCES_OUT=signoff/sifaka_dir.sources.toml \
		openroad -no_init -no_splash -exit scripts/bump_sources.tcl
	test -s signoff/sifaka_dir.sources.toml

# cells by unit for the plan, from the synthesized netlists and latest placed databases of both levels
SIZE_CORES ?= 2
SIZE_ARGS ?=
size:
	env FLOW_CORES=$(SIZE_CORES) python3 scripts/size_by_unit.py --slice $(SLICE_BUILD) --top $(TOP_BUILD) \
		--output doc/size_by_unit.inc $(SIZE_ARGS)
