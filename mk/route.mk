# Timing repair on the built tree, routing, the final database, GDS and hand-off views.
# The stages read the clock tree of CLOCK_BUILD and write to FLOW_BUILD, where the
# sign-off configuration finds 6_final.odb and 6_final.gds.

FLOW_BUILD ?= build/flow
CLOCK_BUILD ?= build/clock

route_flow_dir := $(abspath $(FLOW_BUILD))
route_clock_dir := $(abspath $(CLOCK_BUILD))
route_stamp = $(shell scripts/content_stamp.sh $(route_flow_dir)/stamps/$(1) "" $(2))$(route_flow_dir)/stamps/$(1)
route_common := flow/setup.tcl flow/slacks.tcl constraints/samburu_rpe_func.sdc
timing_repair_stamp := $(call route_stamp,timing_repair,$(route_common) flow/timing_repair.tcl)
global_route_stamp := $(call route_stamp,global_route,$(route_common) flow/global_route.tcl)
detail_route_stamp := $(call route_stamp,detail_route,flow/setup.tcl flow/detail_route.tcl)
hold_stamp := $(call route_stamp,hold,$(route_common) flow/net_names.tcl flow/eco_hold.tcl \
	flow/eco_guides.tcl flow/eco_route.tcl)
slew_stamp := $(call route_stamp,slew,$(route_common) flow/slew_pins.tcl flow/eco_slew.tcl \
	flow/eco_guides.tcl flow/eco_slew_route.tcl scripts/route_attempts.sh)
flavour_stamp := $(call route_stamp,flavour,$(route_common) flow/slew_pins.tcl flow/eco_flavour.tcl)
function_stamp := $(call route_stamp,function,$(route_common) flow/eco_function.tcl flow/eco_function_edits.py \
	flow/eco_guides.tcl flow/eco_slew_route.tcl scripts/route_attempts.sh)
final_stamp := $(call route_stamp,final,flow/setup.tcl flow/net_names.tcl flow/final.tcl constraints/samburu_rpe_shift.sdc)
two_corners := FLOW_CORNERS="slow fast" CLOCK_BUILD=$(route_clock_dir)

.PHONY: timing-repair global-route detail-route hold slew flavour final gds route

timing-repair: $(route_flow_dir)/4_2_timing_repair.odb
global-route: $(route_flow_dir)/5_1_global_route.odb
detail-route: $(route_flow_dir)/5_2_detail_route.odb
hold: $(route_flow_dir)/5_3_hold.odb
slew: $(route_flow_dir)/5_4_slew.odb
flavour: $(route_flow_dir)/5_5_flavour.odb
final: $(route_flow_dir)/6_final.odb
gds: $(route_flow_dir)/6_final.gds
route: gds

$(route_flow_dir)/4_2_timing_repair.odb: $(route_clock_dir)/4_1_clock_tree.odb $(timing_repair_stamp)
	$(call run_stage,flow/timing_repair.tcl,4_2_timing_repair,$(two_corners))

$(route_flow_dir)/5_1_global_route.odb: $(route_flow_dir)/4_2_timing_repair.odb $(global_route_stamp)
	$(call run_stage,flow/global_route.tcl,5_1_global_route,$(two_corners))

$(route_flow_dir)/5_2_detail_route.odb: $(route_flow_dir)/5_1_global_route.odb $(detail_route_stamp)
	$(call run_stage,flow/detail_route.tcl,5_2_detail_route)

# The routed ECO reads the routed database from before the fillers (5_2_routed.odb), which
# the detailed-route stage writes with 5_2_detail_route.odb. It runs in three sessions:
# the repairs on the extraction, a scratch global route for the guides of the nets that
# they changed, and the detailed route of every net on its guide.
$(route_flow_dir)/5_3_hold.odb: $(route_flow_dir)/5_2_detail_route.odb $(hold_stamp)
	$(call run_stage,flow/eco_hold.tcl,5_3_hold_eco,$(two_corners))
	$(call run_stage,flow/eco_guides.tcl,5_3_hold_guides)
	$(call run_stage,flow/eco_route.tcl,5_3_hold,$(two_corners))

# The routed slew repair: each net with a load over the slew limit on the ECO route's
# extraction is split between its driver and clones of it, and only the changed nets are
# routed again, beside the kept wires. Three sessions, as the hold ECO; the route session
# runs up to three times when the router stops on a pin without an access point
# (scripts/route_attempts.sh).
$(route_flow_dir)/5_4_slew.odb: $(route_flow_dir)/5_3_hold.odb $(slew_stamp)
	$(call run_stage,flow/eco_slew.tcl,5_4_slew_eco,$(two_corners))
	$(call run_stage,flow/eco_guides.tcl,5_4_slew_guides,ECO_PREFIX=5_4_slew_eco)
	start=$$(date +%s); \
	scripts/route_attempts.sh $(route_flow_dir)/5_4_slew_access_pins.txt $(flow_logs)/5_4_slew.log \
		env FLOW_BUILD=$(flow_dir) FLOW_THREADS=$(FLOW_THREADS) $(two_corners) \
		openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/eco_slew_route.tcl; \
	status=$$?; \
	echo "stage 5_4_slew: $$(( $$(date +%s) - start )) s" | tee -a $(flow_logs)/5_4_slew.log; \
	exit $$status

# Functional ECO
# The layout is the routed slew stage of commit LAYOUT_BASE, with this commit's RTL change
# made in its netlist (flow/eco_function.tcl). The base is checked out in
# LAYOUT_BASE_TREE and built there to the slew stage by its own make, with this make's
# thread counts and none of its other settings. With LAYOUT_BASE empty, the flavour stage
# reads this tree's own slew stage instead.
LAYOUT_BASE ?= 1d081c8
LAYOUT_BASE_TREE ?= build/layout_base
base_tree := $(abspath $(LAYOUT_BASE_TREE))
base_build := $(base_tree)/build/flow
flavour_input := $(if $(LAYOUT_BASE),5_4_function,5_4_slew)
# the scan chains are the base's, which the ECO does not touch
scan_chains := $(if $(LAYOUT_BASE),$(base_tree)/build/scan,build/scan)/scan_chains.rpt

.PHONY: layout-base function
layout-base: $(base_build)/5_4_slew.odb
function: $(route_flow_dir)/5_4_function.odb

$(base_tree)/.git:
	git worktree add --detach $(base_tree) $(LAYOUT_BASE)

# The base's make decides what it must redo; this rule runs it every time.
$(base_build)/5_4_slew.odb $(base_build)/1_synth.v $(base_build)/2_5_pdn.odb &: $(base_tree)/.git FORCE
	test "$$(git -C $(base_tree) rev-parse HEAD)" = "$$(git rev-parse $(LAYOUT_BASE)^{commit})"
	MAKEFLAGS= $(MAKE) --no-print-directory -C $(base_tree) slew THREADS=$(THREADS) \
		FLOW_THREADS=$(FLOW_THREADS) CLOCK_THREADS=$(CLOCK_THREADS) SCAN_THREADS=$(SCAN_THREADS)

.PHONY: FORCE
FORCE:

$(route_flow_dir)/5_4_function.odb: $(base_build)/5_4_slew.odb $(base_build)/1_synth.v \
		$(route_flow_dir)/1_synth.v $(function_stamp)
	$(call run_stage,flow/eco_function.tcl,5_4_function_eco,$(two_corners) LAYOUT_BASE_BUILD=$(base_build))
	$(call run_stage,flow/eco_guides.tcl,5_4_function_guides,ECO_PREFIX=5_4_function_eco)
	start=$$(date +%s); \
	scripts/route_attempts.sh $(route_flow_dir)/5_4_function_access_pins.txt $(flow_logs)/5_4_function.log \
		env FLOW_BUILD=$(flow_dir) FLOW_THREADS=$(FLOW_THREADS) $(two_corners) \
		ECO_PREFIX=5_4_function_eco ECO_OUT=5_4_function MARKER_REPORT=$(base_build)/reports/5_4_slew_drc.rpt \
		openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/eco_slew_route.tcl; \
	status=$$?; \
	echo "stage 5_4_function: $$(( $$(date +%s) - start )) s" | tee -a $(flow_logs)/5_4_function.log; \
	exit $$status

# The last setup, hold and slew misses of the routed ECO, mended by swapping cells between
# threshold flavours on its extraction; no cell or wire moves.
$(route_flow_dir)/5_5_flavour.odb: $(route_flow_dir)/$(flavour_input).odb $(flavour_stamp)
	$(call run_stage,flow/eco_flavour.tcl,5_5_flavour,$(two_corners) FLAVOUR_INPUT=$(flavour_input))

$(route_flow_dir)/6_final.odb: $(route_flow_dir)/5_5_flavour.odb $(final_stamp)
	$(call run_stage,flow/final.tcl,6_final)
	klayout -zz -r scripts/layout_image.py -rd def=$(route_flow_dir)/6_final.def \
		-rd image=$(route_flow_dir)/6_final.png

# GDS
# The platform's KLayout technology carries its layer map. Its LEF paths are written
# relative to the folder of the DEF, as the stream script reads them from there. The
# SRAMs have no GDS in the kit, so their cells stay empty (the flow's own allowance).
platform := $(FLOW_HOME)/platforms/asap7
stream_lefs := $(platform)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram_256x64,$(platform)/lef/$(macro).lef)
stream_gds := $(foreach vt,L R SL,$(platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(route_flow_dir)/klayout.lyt:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(platform)/KLayout/asap7.lyt \
		--output $@ --lef-files $(stream_lefs) --reference-dir $(route_flow_dir)

$(route_flow_dir)/6_final.gds: $(route_flow_dir)/6_final.odb $(route_flow_dir)/klayout.lyt
	set -o pipefail; cd $(route_flow_dir) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=samburu_rpe \
		-rd in_def=6_final.def -rd in_files="$(stream_gds)" -rd seal_file="" \
		-rd out_file=6_final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee logs/6_gds.log

# IR-drop feed points
# bumps-check writes them from the grid stage into the build, where sign-off compares
# them with the committed copy; bumps renews the committed copy.
.PHONY: bumps bumps-check
bumps_pdn := $(if $(LAYOUT_BASE),$(base_build),$(route_flow_dir))/2_5_pdn.odb
$(route_flow_dir)/bumps.toml: $(bumps_pdn) scripts/bump_sources.tcl
	set -o pipefail; PDN_DB=$< openroad -no_init -no_splash -exit scripts/bump_sources.tcl 2>&1 \
		| sed -n '/^# Generated/,$$p' > $@.tmp
	mv $@.tmp $@

bumps-check: $(route_flow_dir)/bumps.toml

bumps: $(route_flow_dir)/bumps.toml
	cp $< signoff/samburu_rpe.bumps.toml

# An earlier stage's database for sign-off, as build/flow/STAGE_copy.odb:
# make stage-copy STAGE=5_1_global_route, then signoff run ... -D stage=5_1_global_route_copy
.PHONY: stage-copy
stage-copy:
	STAGE_DB=$(route_flow_dir)/$(STAGE).odb COPY_DB=$(route_flow_dir)/$(STAGE)_copy.odb \
		openroad -no_init -no_splash -exit scripts/stage_copy.tcl
