# the project's own checks, beside signoff run

CHECKS_BUILD ?= build/checks
SIGNOFF_OUT ?= build/signoff
export CHECKS_BUILD

# final netlists and parasitics as sign-off extracted them
# The corner names of the SPEF files are those of signoff's own run (parasitics/SS.spef and FF.spef).
CHECK_SLICE_NETLIST ?= $(SIGNOFF_OUT)/dir_slice/layout/final.v
CHECK_TOP_NETLIST ?= $(SIGNOFF_OUT)/sifaka_dir/layout/final.v
CHECK_SPEF_CORNER_SS ?= SS
CHECK_SPEF_CORNER_FF ?= FF
CHECK_SLICE_CHAINS ?= build/dir_slice/reports/scan_chains.txt
FLAT_TIMING_SECONDS ?= 1800

.PHONY: checks xcheck vt-share flat-timing ir-total scan-shift bench-figures

checks: xcheck vt-share flat-timing ir-total scan-shift bench-figures

# four-state simulation of the RTL, then of the final netlists once both exist
xcheck:
	CHECKS_BUILD=$(CHECKS_BUILD)/rtl bash scripts/xcheck.sh
	@if [ -s $(CHECK_TOP_NETLIST) ] && [ -s $(CHECK_SLICE_NETLIST) ]; then \
		CHECKS_BUILD=$(CHECKS_BUILD)/final bash scripts/xcheck.sh $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST); \
	else \
		echo "xcheck netlist FAIL: not run, $(CHECK_TOP_NETLIST) or $(CHECK_SLICE_NETLIST) is not built"; \
		exit 1; \
	fi

vt-share:
	status=0; \
	tclsh scripts/vt_share.tcl dir_slice $(CHECK_SLICE_NETLIST) || status=1; \
	tclsh scripts/vt_share.tcl sifaka_dir $(CHECK_TOP_NETLIST) || status=1; \
	exit $$status

# one sta session for each mode and corner
flat-timing:
	mkdir -p $(CHECKS_BUILD)
	status=0; \
	for mode in func shift; do \
		for corner in SS FF; do \
			spef=$$([ $$corner = SS ] && echo $(CHECK_SPEF_CORNER_SS) || echo $(CHECK_SPEF_CORNER_FF)); \
			env FLAT_MODE=$$mode FLAT_CORNER=$$corner \
				FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
				FLAT_SLICE_SPEF=$(SIGNOFF_OUT)/dir_slice/parasitics/$$spef.spef \
				FLAT_TOP_SPEF=$(SIGNOFF_OUT)/sifaka_dir/parasitics/$$spef.spef \
				FLAT_REPORTS=$(CHECKS_BUILD)/flat_timing \
				timeout $(FLAT_TIMING_SECONDS) sta -no_splash -exit scripts/flat_timing.tcl \
				>$(CHECKS_BUILD)/flat_timing.$$mode.$$corner.log 2>&1; \
			result=$$?; \
			if [ $$result -eq 124 ]; then \
				echo "flat_timing $$mode $$corner FAIL: timed out after $(FLAT_TIMING_SECONDS) s"; \
			else \
				tail -1 $(CHECKS_BUILD)/flat_timing.$$mode.$$corner.log; \
			fi; \
			[ $$result -eq 0 ] || status=1; \
		done; \
	done; \
	exit $$status

ir-total:
	python3 scripts/ir_total.py $(SIGNOFF_OUT)/dir_slice/report.json $(SIGNOFF_OUT)/sifaka_dir/report.json

# the slice alone with the flow's chain report, then the top through its slices
scan-shift:
	status=0; \
	CHECKS_BUILD=$(CHECKS_BUILD)/dir_slice bash scripts/scan_shift.sh $(CHECK_SLICE_NETLIST) $(CHECK_SLICE_CHAINS) || status=1; \
	SCAN_SECONDS=3600 CHECKS_BUILD=$(CHECKS_BUILD)/sifaka_dir bash scripts/scan_shift.sh $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) || status=1; \
	exit $$status

bench-figures:
	python3 scripts/bench_figures.py $(SIGNOFF_OUT)/sifaka_dir
