SLICE_BACKEND := flow/dir_slice/backend.tcl $(SLICE_TIMING)
SLICE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(FLOW_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
SLICE_CELL_GDS := $(foreach vt,$(FLOW_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

.PHONY: slice-cts slice-cts-views slice-global-route slice-route slice-route-gds slice-eco slice-gds slice-views slice-route-views slice-final slice-route-picture \
	slice-picture-final slice-congestion-picture

slice-cts: slice-place
	$(call run_stage,cts,$(SLICE_BUILD),10_cts.odb,$(SLICE_BUILD)/9_detail_place.odb $(SLICE_BACKEND),flow/dir_slice/cts.tcl)

slice-global-route: slice-cts
	$(call run_stage,global_route,$(SLICE_BUILD),11_global_route.odb,$(SLICE_BUILD)/10_cts.odb $(SLICE_BACKEND),flow/dir_slice/global_route.tcl)

slice-route: slice-global-route
	$(call run_stage,route,$(SLICE_BUILD),11_route.odb,$(SLICE_BUILD)/11_global_route.odb $(SLICE_BACKEND),flow/dir_slice/route.tcl)

# The route stage leaves violations at the foot of the macro channels that no number of passes has
# cleared, so the ECO stage's router stops after a fixed number of passes.
SLICE_ECO_PASSES := 12
# The trim round (eco_trim.tcl) runs in a session of its own after the repair round, so that the
# two routers never hold memory together. It is off until it has run on a routed slice
# (runs/slice_input_window); SLICE_ECO_TRIM = 1 adds it.
SLICE_ECO_TRIM ?= 0
slice_eco_session = env ECO_PASSES=$(SLICE_ECO_PASSES) $(call openroad_in,$(SLICE_BUILD))
slice-eco: slice-route
	$(STAGE) eco $(SLICE_BUILD) $(SLICE_BUILD)/12_eco.odb $(SLICE_BUILD)/11_route.odb $(SLICE_BUILD)/11_route.spef \
		$(SLICE_BACKEND) flow/route_violations.tcl flow/common.tcl flow/dir_slice/eco.tcl flow/dir_slice/eco_trim.tcl -- \
		bash -c '$(slice_eco_session) flow/dir_slice/eco.tcl$(if $(filter 1,$(SLICE_ECO_TRIM)), && \
		$(slice_eco_session) flow/dir_slice/eco_trim.tcl)'

slice-gds: slice-eco
	$(STAGE) gds $(SLICE_BUILD) $(SLICE_BUILD)/dir_slice.gds $(SLICE_BUILD)/12_eco.def flow/dir_slice/gds.py -- \
		klayout -zz -r flow/dir_slice/gds.py -rd def_file=$(SLICE_BUILD)/12_eco.def -rd out=$(SLICE_BUILD)/dir_slice.gds \
		-rd top=dir_slice -rd lefs="$(SLICE_LEFS)" -rd gds_files="$(SLICE_CELL_GDS)"

# the routed slice ahead of the ECO stage, for a first sign-off run
slice-route-gds: slice-route
	$(STAGE) route_gds $(SLICE_BUILD) $(SLICE_BUILD)/11_route.gds $(SLICE_BUILD)/11_route.def flow/dir_slice/gds.py -- \
		klayout -zz -r flow/dir_slice/gds.py -rd def_file=$(SLICE_BUILD)/11_route.def -rd out=$(SLICE_BUILD)/11_route.gds \
		-rd top=dir_slice -rd lefs="$(SLICE_LEFS)" -rd gds_files="$(SLICE_CELL_GDS)"

# one session a corner, so that no view takes another corner's delays
slice-views: slice-eco
	$(STAGE) views $(SLICE_BUILD) $(SLICE_BUILD)/views/dir_slice_FF.lib $(SLICE_BUILD)/12_eco.odb $(SLICE_BUILD)/12_eco.spef \
		$(SLICE_BACKEND) flow/dir_slice/views.tcl -- bash -c 'for corner in SS TT FF; do \
		FLOW_CORNER=$$corner $(call openroad_in,$(SLICE_BUILD)) flow/dir_slice/views.tcl || exit 1; done'

# the same from the route stage, for the top's flow
# The ECO stage adds hold buffers inside the slice and leaves its clock tree, so the top can be built
# on these while the slice's ECO stage runs. Sign-off and flat timing read the final views.
slice-route-views: slice-route
	$(STAGE) route_views $(SLICE_BUILD) $(SLICE_BUILD)/route_views/dir_slice_FF.lib $(SLICE_BUILD)/11_route.odb \
		$(SLICE_BUILD)/11_route.spef $(SLICE_BACKEND) flow/dir_slice/views.tcl -- bash -c 'for corner in SS TT FF; do \
		FLOW_CORNER=$$corner VIEW_STAGE=11_route VIEW_DIR=route_views $(call openroad_in,$(SLICE_BUILD)) \
		flow/dir_slice/views.tcl || exit 1; done'

# the same from the clock tree stage, wires estimated from placement, for an early top run;
# its clock latency differs from the routed slice's, so the top's trunk is balanced again on the
# final views in the top's ECO stage
slice-cts-views: slice-cts
	$(STAGE) cts_views $(SLICE_BUILD) $(SLICE_BUILD)/cts_views/dir_slice_FF.lib $(SLICE_BUILD)/10_cts.odb \
		$(SLICE_BACKEND) flow/dir_slice/views.tcl -- bash -c 'for corner in SS TT FF; do \
		FLOW_CORNER=$$corner VIEW_STAGE=10_cts VIEW_DIR=cts_views $(call openroad_in,$(SLICE_BUILD)) \
		flow/dir_slice/views.tcl || exit 1; done'

slice-route-picture: slice-eco
	$(call picture,$(SLICE_BUILD)/12_eco.odb,runs/dir_slice_route.png,600)

# The full view draws the channel wires only down to 15 um below the macros, so that the cells
# under them stay visible. The M5 straps are thinned to every fourth.
slice-picture-final: $(call picture_stage,$(SLICE_FINAL_ODB),$(SLICE_BUILD)/12_eco.odb,slice-eco)
	$(call picture,$(SLICE_FINAL_ODB),runs/$(SLICE_PICTURE_NAME)_final.png,1200,PICTURE_WIRES="M3 M4 M5" \
		PICTURE_MACRO_BAND=15 PICTURE_STRAPS=M5 PICTURE_STRAP_STEP=4)
	$(call picture,$(SLICE_FINAL_ODB),runs/$(SLICE_PICTURE_NAME)_channel.png,1200,PICTURE_WIRES="M2 M3 M4 M5" \
		PICTURE_CHANNEL=$(SLICE_PICTURE_PAIR) PICTURE_STRAPS=M5)

slice-congestion-picture: $(call picture_stage,$(SLICE_ROUTE_ODB),$(SLICE_BUILD)/11_global_route.odb,slice-global-route)
	$(call picture,$(SLICE_ROUTE_ODB),runs/$(SLICE_PICTURE_NAME)_congestion.png,1200,PICTURE_CELLS=0 PICTURE_STRAPS= \
		PICTURE_GCELLS=1)

slice-final: slice-gds slice-views
