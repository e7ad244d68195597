SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
export THREADS

.PHONY: all test bench model clean help signoff top-sources

all: help

help:
	@echo "make test      CI: lock, design, bench, coverage and mutants at both levels, slice through global placement, early checks"
	@echo "make bench     the top-level testbench on the RTL, every run"
	@echo "make model     the Murphi models (outside CI)"
	@echo "make signoff   both levels to GDS and views, then signoff run at each level and the own checks"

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

# every level to GDS, then sign-off, slice first, and the own checks
signoff: slice-final top-final
	bash scripts/signoff_all.sh

# the top's power sources for sign-off, a 50 um bump grid on M9 (committed, regenerated here)
top-sources: top-place
	env SOURCES_ODB=$(TOP_BUILD)/3_power.odb SOURCES_OUT=signoff/sifaka_dir.sources.toml \
		openroad -no_init -no_splash -exit scripts/bump_sources.tcl
	test -s signoff/sifaka_dir.sources.toml
