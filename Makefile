SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
export THREADS

.PHONY: all test bench model clean help

all: help

help:
	@echo "make test      CI: lock, design, bench and mutants at both levels, slice through global placement, early checks"
	@echo "make bench     the top-level testbench on the RTL, every run"
	@echo "make model     the Murphi models (outside CI)"

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk

bench:
	signoff run signoff/sifaka_dir.toml --only lock,design,bench

model:
	$(MAKE) -C model

test:
	bash scripts/ci_test.sh

clean:
	rm -rf $(BUILD)/*
