FLOW_CORES := 8
FLOW_VT := LVT RVT
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export FLOW_CORES FLOW_VT FLOW_DONT_USE

SLICE_BUILD ?= build/dir_slice
TOP_BUILD ?= build/sifaka_dir
TOP_CORES ?= 6

# slice views that the top's flow reads up to its route stage: the clock tree stage's by default
# ($(SLICE_BUILD)/cts_views), so that the top is placed and routed while the slice is, or the route
# stage's ($(SLICE_BUILD)/route_views), the final views ($(SLICE_BUILD)/views), the placement
# abstract ($(SLICE_BUILD)/abstract), or a copy of any of them. The abstract's obstructions cover
# the whole outline on each layer that they name, so its pins and obstructions are the same in each.
# The clock tree stage's latency differs from the routed slice's, so the top's ECO stage balances
# the trunk again and repairs the slices' ports on the final views, which sign-off reads too.
TOP_SLICE ?= $(SLICE_BUILD)/cts_views
top_slice_stage = $(if $(filter $(abspath $(SLICE_BUILD)/route_views),$(abspath $(TOP_SLICE))),slice-route-views,$(if \
	$(filter $(abspath $(SLICE_BUILD)/views),$(abspath $(TOP_SLICE))),slice-views,$(if \
	$(filter $(abspath $(SLICE_BUILD)/abstract),$(abspath $(TOP_SLICE))),slice-abstract,$(if \
	$(filter $(abspath $(SLICE_BUILD)/cts_views),$(abspath $(TOP_SLICE))),slice-cts-views))))

design_files = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "model" not in f))' designs/$(1).json 2>/dev/null)
rtl_files = $(filter-out %model.v %model.sv,$(wildcard rtl/*.sv rtl/*.v))
SLICE_RTL ?= $(or $(call design_files,dir_slice),$(rtl_files))
TOP_RTL ?= $(or $(call design_files,sifaka_dir),$(rtl_files))

STAGE := flow/stage.sh
openroad_in = env BUILD_DIR=$(abspath $(1)) ASAP7_USE_VT="$(FLOW_VT)" $(FLOW_ENV) openroad -no_init -no_splash -exit -threads $(FLOW_CORES)

# stage NAME, build folder, output, inputs, script
define run_stage
	$(STAGE) $(1) $(2) $(2)/$(3) $(4) flow/common.tcl $(5) -- $(call openroad_in,$(2)) $(5)
endef

# the same for the top, on its own thread count
top_openroad = env BUILD_DIR=$(abspath $(TOP_BUILD)) ASAP7_USE_VT="$(FLOW_VT)" $(TOP_ENV) openroad -no_init -no_splash -exit \
	-threads $(TOP_CORES)
define top_stage
	$(STAGE) $(1) $(TOP_BUILD) $(TOP_BUILD)/$(2) $(3) flow/common.tcl $(4) -- $(top_openroad) $(4)
endef
TOP_ENV = EXTRA_LEFS=$(abspath $(TOP_SLICE)/dir_slice.lef) EXTRA_LIBS=$(abspath $(TOP_SLICE)/dir_slice_SS.lib)
TOP_SLICE_SS := $(TOP_SLICE)/dir_slice.lef $(TOP_SLICE)/dir_slice_SS.lib

SLICE_SETTINGS := flow/dir_slice/settings.tcl
SLICE_TIMING := $(SLICE_SETTINGS) constraints/dir_slice.func.sdc
TOP_SETTINGS := flow/sifaka_dir/settings.tcl constraints/sifaka_dir.func.sdc

.PHONY: slice-synth slice-floorplan slice-macros slice-taps slice-power slice-scan slice-gp \
	slice-resize slice-place slice-abstract top-synth top-floorplan top-place check-floorplan \
	slice-picture top-picture top-segments

# slice
slice-synth:
	$(STAGE) synth $(SLICE_BUILD) $(SLICE_BUILD)/1_synth.v $(SLICE_RTL) flow/dir_slice/config.mk flow/synth.sh \
		constraints/dir_slice.func.sdc -- flow/synth.sh dir_slice $(SLICE_BUILD) $(SLICE_RTL)

slice-floorplan: slice-synth
	$(call run_stage,floorplan,$(SLICE_BUILD),2_floorplan.odb,$(SLICE_BUILD)/1_synth.v $(SLICE_SETTINGS),flow/dir_slice/floorplan.tcl)

slice-macros: slice-floorplan
	$(call run_stage,macros,$(SLICE_BUILD),3_macros.odb,$(SLICE_BUILD)/2_floorplan.odb $(SLICE_SETTINGS),flow/dir_slice/macros.tcl)

slice-taps: slice-macros
	$(call run_stage,taps,$(SLICE_BUILD),4_taps.odb,$(SLICE_BUILD)/3_macros.odb $(SLICE_SETTINGS),flow/dir_slice/taps.tcl)

slice-power: slice-taps
	$(call run_stage,power,$(SLICE_BUILD),5_power.odb,$(SLICE_BUILD)/4_taps.odb $(SLICE_SETTINGS),flow/dir_slice/power.tcl)

slice-scan: slice-power
	$(call run_stage,scan,$(SLICE_BUILD),6_scan.odb,$(SLICE_BUILD)/5_power.odb $(SLICE_SETTINGS),flow/dir_slice/scan_swap.tcl)

slice-gp: slice-scan
	$(call run_stage,global_place,$(SLICE_BUILD),7_global_place.odb,$(SLICE_BUILD)/6_scan.odb $(SLICE_TIMING),flow/dir_slice/global_place.tcl)
	$(call run_stage,gp_checks,$(SLICE_BUILD),reports/gp_checks.txt,$(SLICE_BUILD)/7_global_place.odb $(SLICE_TIMING),flow/dir_slice/gp_checks.tcl)

slice-resize: slice-gp
	$(call run_stage,resize,$(SLICE_BUILD),8_resize.odb,$(SLICE_BUILD)/7_global_place.odb $(SLICE_TIMING),flow/dir_slice/resize.tcl)

slice-place: slice-resize
	$(call run_stage,detail_place,$(SLICE_BUILD),9_detail_place.odb,$(SLICE_BUILD)/8_resize.odb $(SLICE_TIMING),flow/dir_slice/detail_place.tcl)

# one session a corner, so that no view takes another corner's delays
slice-abstract: slice-place
	$(STAGE) abstract $(SLICE_BUILD) $(SLICE_BUILD)/abstract/dir_slice_FF.lib $(SLICE_BUILD)/9_detail_place.odb $(SLICE_TIMING) \
		flow/common.tcl flow/dir_slice/abstract.tcl -- bash -c 'for corner in SS TT FF; do \
		FLOW_CORNER=$$corner $(call openroad_in,$(SLICE_BUILD)) flow/dir_slice/abstract.tcl || exit 1; done'

# layout pictures for the records
# picture DATABASE, PNG, width in pixels, settings of flow/picture.tcl, settings of flow/picture.py
# The boxes and the log of each picture are kept in PICTURE_BUILD under the picture's name. Every
# setting of flow/picture.tcl is given its default first, so that none leaks in from the caller.
PICTURE_BUILD ?= build/pictures
PICTURE_CORES ?= 1
picture_stem = $(PICTURE_BUILD)/$(basename $(notdir $(1)))
picture_defaults = PICTURE_WINDOW= PICTURE_CHANNEL= PICTURE_MACRO_BAND= PICTURE_WIRES= PICTURE_GCELLS=0 \
	PICTURE_CELLS=1 PICTURE_STRAPS="M5 M8 M9" PICTURE_STRAP_STEP=1
define picture
	mkdir -p $(PICTURE_BUILD)
	env BUILD_DIR=$(abspath $(PICTURE_BUILD)) ASAP7_USE_VT="$(FLOW_VT)" PICTURE_ODB=$(1) \
		PICTURE_BOXES=$(call picture_stem,$(2)).boxes $(picture_defaults) $(4) \
		openroad -no_init -no_splash -exit -threads $(PICTURE_CORES) flow/picture.tcl \
		> $(call picture_stem,$(2)).log 2>&1 || { tail -n 20 $(call picture_stem,$(2)).log >&2; exit 1; }
	klayout -zz -r flow/picture.py -rd boxes=$(call picture_stem,$(2)).boxes -rd out=$(2) -rd width=$(3) $(5)
	test -s $(2)
endef

# Pictures of the final databases and of the slice after global route. The databases default to
# this checkout's build, and any other run's can be drawn with SLICE_FINAL_ODB, SLICE_ROUTE_ODB or
# TOP_FINAL_ODB and a name for its pictures (SLICE_PICTURE_NAME, TOP_PICTURE_NAME).
SLICE_FINAL_ODB ?= $(SLICE_BUILD)/12_eco.odb
SLICE_ROUTE_ODB ?= $(SLICE_BUILD)/11_global_route.odb
TOP_FINAL_ODB ?= $(TOP_BUILD)/10_final.odb
SLICE_PICTURE_NAME ?= dir_slice
TOP_PICTURE_NAME ?= sifaka_dir
picture_stage = $(if $(filter $(abspath $(2)),$(abspath $(1))),$(3))

# macro pair whose channel foot is drawn, and the spine window of the top (um) around the mid
# station between slice rows 1 and 2
SLICE_PICTURE_PAIR ?= 1
TOP_SPINE_WINDOW ?= 170 320 250 420

slice-picture: slice-place
	$(call picture,$(SLICE_BUILD)/9_detail_place.odb,runs/dir_slice_place.png,600)

top-picture: top-place
	$(call picture,$(TOP_BUILD)/6_place.odb,runs/sifaka_dir_place.png,400)

check-floorplan:
	env BUILD_DIR=$(abspath $(SLICE_BUILD)) ASAP7_USE_VT="$(FLOW_VT)" openroad -no_init -no_splash -exit -threads $(FLOW_CORES) \
		scripts/check_floorplan.tcl

# top, with the slice views of TOP_SLICE
top-synth:
	$(STAGE) synth $(TOP_BUILD) $(TOP_BUILD)/1_synth.v $(TOP_RTL) flow/sifaka_dir/config.mk flow/synth.sh \
		constraints/sifaka_dir.func.sdc -- env FLOW_CORES=$(TOP_CORES) flow/synth.sh sifaka_dir $(TOP_BUILD) $(TOP_RTL)

top-floorplan: top-synth $(top_slice_stage)
	$(call top_stage,floorplan,2_floorplan.odb,$(TOP_BUILD)/1_synth.v $(TOP_SLICE_SS) $(TOP_SETTINGS),flow/sifaka_dir/floorplan.tcl)

top-place: top-floorplan
	$(call top_stage,power,3_power.odb,$(TOP_BUILD)/2_floorplan.odb $(TOP_SETTINGS),flow/sifaka_dir/power.tcl)
	$(call top_stage,scan,4_scan.odb,$(TOP_BUILD)/3_power.odb $(TOP_SETTINGS),flow/sifaka_dir/scan_swap.tcl)
	$(call top_stage,global_place,5_global_place.odb,$(TOP_BUILD)/4_scan.odb $(TOP_SLICE_SS) $(TOP_SETTINGS) flow/scan_stitch.tcl,flow/sifaka_dir/global_place.tcl)
	$(call top_stage,detail_place,6_place.odb,$(TOP_BUILD)/5_global_place.odb $(TOP_SLICE_SS) $(TOP_SETTINGS),flow/sifaka_dir/detail_place.tcl)

# longest segment of each spine bus, for the bus plan
top-segments: top-place
	$(call top_stage,segments,reports/bus_segments.txt,$(TOP_BUILD)/6_place.odb $(TOP_SLICE_SS) $(TOP_SETTINGS),flow/sifaka_dir/bus_segments.tcl)
