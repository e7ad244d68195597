TOP_BACKEND := flow/sifaka_dir/backend.tcl $(TOP_SETTINGS)
TOP_SLICE_CORNERS := $(TOP_SLICE)/dir_slice_SS.lib $(TOP_SLICE)/dir_slice_FF.lib
TOP_ENV += TOP_SLICE_DIR=$(abspath $(TOP_SLICE))

# slice layout that the top's GDS takes in: the routed slice's by default
TOP_SLICE_GDS ?= $(SLICE_BUILD)/dir_slice.gds
top_slice_gds_stage = $(if $(filter $(abspath $(SLICE_BUILD)/dir_slice.gds),$(abspath $(TOP_SLICE_GDS))),slice-gds)
TOP_LEFS := $(SLICE_LEFS) $(abspath $(TOP_SLICE)/dir_slice.lef)

# slice views from the ECO stage on: the slice's final views by default, so that the ECO stage
# measures the trunk and repairs the slices' ports against what sign-off reads, or another set
# (TOP_SLICE_ECO=...). The slice's outline and pins are fixed at its floorplan, so its abstract's
# pins are the same in each; the check below stops on any difference outside the obstructions,
# which follow the slice's wires.
TOP_SLICE_ECO ?= $(SLICE_BUILD)/views
top_slice_eco_stage = $(if $(filter $(abspath $(SLICE_BUILD)/views),$(abspath $(TOP_SLICE_ECO))),slice-views)
TOP_ECO_CORNERS := $(TOP_SLICE_ECO)/dir_slice_SS.lib $(TOP_SLICE_ECO)/dir_slice_FF.lib
top_eco_openroad = env BUILD_DIR=$(abspath $(TOP_BUILD)) ASAP7_USE_VT="$(FLOW_VT)" $(TOP_ENV) \
	EXTRA_LIBS=$(abspath $(TOP_SLICE_ECO)/dir_slice_SS.lib) TOP_SLICE_DIR=$(abspath $(TOP_SLICE_ECO)) \
	openroad -no_init -no_splash -exit -threads $(TOP_CORES)
define top_eco_stage
	cmp <(sed '/^  OBS/,/^  END/d' $(TOP_SLICE)/dir_slice.lef) <(sed '/^  OBS/,/^  END/d' $(TOP_SLICE_ECO)/dir_slice.lef)
	$(STAGE) $(1) $(TOP_BUILD) $(TOP_BUILD)/$(2) $(3) flow/common.tcl $(4) -- $(top_eco_openroad) $(4)
endef

.PHONY: top-cts top-route top-route-gds top-eco top-names top-gds top-views top-final top-route-picture \
	top-picture-final

top-cts: top-place
	$(call top_stage,cts,7_cts.odb,$(TOP_BUILD)/6_place.odb $(TOP_SLICE_CORNERS) $(TOP_BACKEND),flow/sifaka_dir/cts.tcl)

top-route: top-cts
	$(call top_stage,global_route,8_global_route.odb,$(TOP_BUILD)/7_cts.odb $(TOP_SLICE_CORNERS) $(TOP_BACKEND),flow/sifaka_dir/global_route.tcl)
	$(call top_stage,route,8_route.odb,$(TOP_BUILD)/8_global_route.odb $(TOP_SLICE_CORNERS) $(TOP_BACKEND),flow/sifaka_dir/route.tcl)

top-eco: top-route $(top_slice_eco_stage)
	$(call top_eco_stage,eco,9_eco.odb,$(TOP_BUILD)/8_route.odb $(TOP_BUILD)/8_route.spef $(TOP_ECO_CORNERS) $(TOP_BACKEND) flow/route_violations.tcl,flow/sifaka_dir/eco.tcl)

# the ECO stage's database with no net named like a cell
top-names: top-eco
	$(call top_eco_stage,names,10_final.odb,$(TOP_BUILD)/9_eco.odb $(TOP_ECO_CORNERS) $(TOP_BACKEND),flow/sifaka_dir/names.tcl)

# stage NAME, routed DEF, GDS: the top's layout with the slice's GDS merged in
define top_gds_stage
	$(STAGE) $(1) $(TOP_BUILD) $(TOP_BUILD)/$(3) $(TOP_BUILD)/$(2) $(TOP_SLICE_GDS) $(TOP_SLICE)/dir_slice.lef \
		flow/sifaka_dir/gds.py -- klayout -zz -r flow/sifaka_dir/gds.py -rd def_file=$(TOP_BUILD)/$(2) \
		-rd out=$(TOP_BUILD)/$(3) -rd top=sifaka_dir -rd lefs="$(TOP_LEFS)" -rd gds_files="$(SLICE_CELL_GDS)" \
		-rd blocks="$(TOP_SLICE_GDS)"
endef

top-gds: top-names $(top_slice_gds_stage)
	$(call top_gds_stage,gds,10_final.def,sifaka_dir.gds)

# the routed top ahead of the ECO stage, for a first sign-off run
top-route-gds: top-route $(top_slice_gds_stage)
	$(call top_gds_stage,route_gds,8_route.def,8_route.gds)

# one session a corner, so that no view takes another corner's delays
top-views: top-names
	$(STAGE) views $(TOP_BUILD) $(TOP_BUILD)/views/sifaka_dir_FF.lib $(TOP_BUILD)/10_final.odb $(TOP_BUILD)/10_final.spef \
		$(TOP_SLICE_ECO)/dir_slice_TT.lib $(TOP_ECO_CORNERS) $(TOP_BACKEND) constraints/sifaka_dir.shift.sdc \
		flow/sifaka_dir/views.tcl -- bash -c 'for corner in SS TT FF; do \
		FLOW_CORNER=$$corner $(top_eco_openroad) flow/sifaka_dir/views.tcl || exit 1; done'

top-final: top-gds top-views

top-route-picture: top-names
	$(call picture,$(TOP_BUILD)/10_final.odb,runs/sifaka_dir_route.png,400)

# the spine's cells and its M6 and M7 wires over the slice outlines, the M8 and M9 grid thinned to
# every twelfth strap of a net, and the spine around its mid station without the grid
top-picture-final: $(call picture_stage,$(TOP_FINAL_ODB),$(TOP_BUILD)/10_final.odb,top-names)
	$(call picture,$(TOP_FINAL_ODB),runs/$(TOP_PICTURE_NAME)_final.png,1200,PICTURE_WIRES="M6 M7" \
		PICTURE_STRAPS="M8 M9" PICTURE_STRAP_STEP=12,-rd labels=macro)
	$(call picture,$(TOP_FINAL_ODB),runs/$(TOP_PICTURE_NAME)_spine.png,1200,PICTURE_WIRES="M6 M7" \
		PICTURE_STRAPS= PICTURE_WINDOW="$(TOP_SPINE_WINDOW)")
