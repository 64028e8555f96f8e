# Physical design targets
FLOW_HOME ?= /opt/orfs/flow
flow_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KIT_DIR := $(flow_root)/build/kit/asap7
FLOW_THREADS ?= 8
FLOW_LEVELS ?= lane projector
VIEW_SOURCE ?= 6_final
VIEW_VARIANT ?= base
IMAGE_STAGE ?= placed
IMAGE_DRC ?=

# DFFHQx4 has no scan twin, and the RTL instantiates its own clock gates, so the list differs
# from the kit's. It must be given on make's command line, where the platform cannot overwrite it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# Macros of each level, for pictures
IMAGE_MACROS_lane := fakeregfile_128x64
IMAGE_MACROS_projector := fakeram_256x64
IMAGE_LEFS_projector = $(LANE_VIEWS)/lane.lef

# Stage stamps. A stage runs only when the content of its inputs differs from the stamp of its last
# run in build/LEVEL/stamps, or its outputs differ from that stamp. File dates play no part, so a
# fresh checkout over a kept build folder redoes nothing.
stamp_script := python3 $(flow_root)/scripts/stage_stamp.py

# Check a stage and run its own target when it is out of date: stamp command, stage, target
staged = $(1) check $(2); case $$? in \
	  0) ;; \
	  1) $(1) clean $(2) && $(MAKE) --no-print-directory -C $(flow_root) $(3) && $(1) write $(2) ;; \
	  *) exit 2 ;; \
	esac

# Run-time kit without the withdrawn macros
stamp_kit = $(stamp_script) --root $(flow_root) --level kit --work $(flow_root)/build/kit \
	--file $(flow_root)/flow/kit_setup.sh --file $(flow_root)/flow/scripts/kit_prune.py \
	--tree $(FLOW_HOME)/platforms/asap7 --output-tree $(KIT_DIR)

.PHONY: kit kit-run
kit:
	@$(call staged,$(stamp_kit),kit,kit-run)

kit-run:
	bash $(flow_root)/flow/kit_setup.sh $(KIT_DIR)

.PHONY: kit-stamps-record
kit-stamps-record:
	$(stamp_kit) record kit

# Stages of one level through OpenROAD-flow-scripts, with a database kept after each. A stage's
# -run target calls the flow's do- steps, which read the results in place without looking at dates.
define flow_level
WORK_$(1) ?= $(flow_root)/build/$(1)
results_$(1) = $$(WORK_$(1))/results/asap7/$(1)/base
orfs_$(1) = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(flow_root)/flow/$(1)/config.mk \
	WORK_HOME=$$(WORK_$(1)) \
	PLATFORM_DIR=$(KIT_DIR) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
stamp_$(1) = $(stamp_script) --root $(flow_root) --level $(1) --work $$(WORK_$(1)) --kit $(KIT_DIR) \
	--config $(flow_root)/flow/$(1)/config.mk --eco-variant $$(ECO_VARIANT) --orfs "$$(orfs_$(1))"

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-global-place $(1)-cts $(1)-route $(1)-final $(1)-stamps-record
.PHONY: $(1)-synth-run $(1)-floorplan-run $(1)-place-run $(1)-cts-run $(1)-route-run $(1)-final-run
.PHONY: $(1)-timing $(1)-image $(1)-check $(1)-pin-order $(1)-withdrawn $(1)-early $(1)-handoff $(1)-handoff-run $(1)-clean

$(1)-synth: kit
	@$$(call staged,$$(stamp_$(1)),synth,$(1)-synth-run)

$(1)-synth-run:
	$$(orfs_$(1)) synth
	cp $$(results_$(1))/1_2_yosys.v $$(WORK_$(1))/synth.v
	cp $$(results_$(1))/1_synth.odb $$(WORK_$(1))/synth.odb

$(1)-floorplan: $(1)-synth
	@$$(call staged,$$(stamp_$(1)),floorplan,$(1)-floorplan-run)

$(1)-floorplan-run:
	$$(orfs_$(1)) do-floorplan
	cp $$(results_$(1))/2_floorplan.odb $$(WORK_$(1))/floorplan.odb

$(1)-place: $(1)-floorplan
	@$$(call staged,$$(stamp_$(1)),place,$(1)-place-run)

$(1)-place-run:
	$$(orfs_$(1)) do-place
	cp $$(results_$(1))/3_place.odb $$(WORK_$(1))/placed.odb
	cp $$(results_$(1))/3_place.sdc $$(WORK_$(1))/placed.sdc

# Global placement alone, for CI. It writes no stamp, so a later $(1)-place redoes it.
$(1)-global-place: $(1)-floorplan
	$$(orfs_$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(1)-cts: $(1)-place
	@$$(call staged,$$(stamp_$(1)),cts,$(1)-cts-run)

$(1)-cts-run:
	$$(orfs_$(1)) do-cts
	cp $$(results_$(1))/4_cts.odb $$(WORK_$(1))/cts.odb

$(1)-route: $(1)-cts
	@$$(call staged,$$(stamp_$(1)),route,$(1)-route-run)

$(1)-route-run:
	$$(orfs_$(1)) NUM_CORES=$$(or $$(GRT_THREADS),$$(FLOW_THREADS)) do-5_1_grt
	$$(orfs_$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $$(results_$(1))/5_route.odb $$(WORK_$(1))/routed.odb

$(1)-final: $(1)-route
	@$$(call staged,$$(stamp_$(1)),final,$(1)-final-run)

$(1)-final-run:
	$$(orfs_$(1)) do-finish do-gds
	cp $$(results_$(1))/6_final.odb $$(WORK_$(1))/final.odb

# Report placed timing at both corners
$(1)-timing:
	$$(orfs_$(1)) run RUN_SCRIPT=$(flow_root)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

# Draw the placed layout, or another kept stage's (IMAGE_STAGE=final), with the router's violations
# when IMAGE_DRC names its report
$(1)-image:
	IMAGE_ODB=$$(WORK_$(1))/$(IMAGE_STAGE).odb IMAGE_DEF=$$(WORK_$(1))/$(IMAGE_STAGE).def \
	  openroad -no_init -no_splash -exit $(flow_root)/flow/scripts/odb_to_def.tcl
	KIT_DIR=$(KIT_DIR) IMAGE_DEF=$$(WORK_$(1))/$(IMAGE_STAGE).def IMAGE_FILE=$$(WORK_$(1))/$(IMAGE_STAGE).png IMAGE_DRC=$(IMAGE_DRC) \
	  IMAGE_MACRO_LEFS="$$(foreach lef,$(IMAGE_MACROS_$(1)),$(KIT_DIR)/lef/$$(lef).lef) $$(IMAGE_LEFS_$(1))" \
	  klayout -b -r $(flow_root)/flow/scripts/layout_image.py

# Hold the databases to the floorplan and scan targets: the floorplan's and the placed database by
# default, or the kept stages that CHECK_STAGES names
CHECK_STAGES ?= floorplan placed
$(1)-check:
	for stage in $$(CHECK_STAGES); do \
	  python3 $(flow_root)/scripts/check_floorplan.py --level $(1) $$(WORK_$(1))/$$$$stage.odb || exit 1; \
	done

# Check the pins against the level's rules and write its pin order page from the final database
PIN_ORDER_DB_$(1) ?= $$(WORK_$(1))/final.odb
$(1)-pin-order:
	openroad -python -no_splash -exit $(flow_root)/scripts/pin_order.py --level $(1) $$(PIN_ORDER_DB_$(1))

# The withdrawn-shape check and the early sign-off read the placed database, or the kept stage
# that EARLY_STAGE names
EARLY_STAGE ?= placed
$(1)-withdrawn:
	python3 $(flow_root)/scripts/check_withdrawn.py $$(WORK_$(1))/synth.v $$(WORK_$(1))/$$(EARLY_STAGE).odb

$(1)-early:
	cd $(flow_root) && signoff run signoff/$(1).toml -j $(FLOW_THREADS) --early $$(WORK_$(1))/$$(EARLY_STAGE).odb --out $$(WORK_$(1))/signoff-early

# Hand-off views: Liberty one corner a session (with several loaded, the fast view gets the slow
# clock-to-output), the abstract, the constraints of each mode, and the netlist, parasitics, the
# flow's constraints and layout when routed.
# VIEW_VARIANT=eco takes them from the ECO'd database.
handoff_stamp_$(1) = $$(stamp_$(1)) --file $(flow_root)/flow/scripts/write_views.tcl \
	--setting VIEW_SOURCE=$$(VIEW_SOURCE) --setting VIEW_VARIANT=$$(VIEW_VARIANT) \
	$$(foreach kind,.lef _slow.lib _fast.lib _typical.lib,--output $$(WORK_$(1))/views/$(1)$$(kind)) \
	$$(if $$(filter 6_final,$$(VIEW_SOURCE)),$$(foreach kind,v spef sdc gds,--output $$(WORK_$(1))/views/$(1).$$(kind)))

$(1)-handoff:
	@$$(call staged,$$(handoff_stamp_$(1)),handoff,$(1)-handoff-run)

$(1)-handoff-run:
	rm -rf $$(WORK_$(1))/views.new
	mkdir -p $$(WORK_$(1))/views.new
	for corner in slow fast typical; do \
	  $$(orfs_$(1)) FLOW_VARIANT=$(VIEW_VARIANT) run RUN_SCRIPT=$(flow_root)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$$$corner \
	    VIEW_SOURCE=$(VIEW_SOURCE) VIEW_DIR=$$(WORK_$(1))/views.new CORNERS=$$$$corner; \
	  test -s $$(WORK_$(1))/views.new/$(1)_$$$$corner.lib || { echo "$(1)-handoff: no $$$$corner view"; exit 1; }; \
	done
	test -s $$(WORK_$(1))/views.new/$(1).lef
	if [ $(VIEW_SOURCE) = 6_final ]; then \
	  for kind in v spef sdc gds; do \
	    cp $$(WORK_$(1))/results/asap7/$(1)/$(VIEW_VARIANT)/6_final.$$$$kind $$(WORK_$(1))/views.new/$(1).$$$$kind || exit 1; \
	  done; \
	fi
	for mode in func shift; do \
	  cp $(flow_root)/flow/$(1)/$$$$mode.sdc $$(WORK_$(1))/views.new/$(1)_$$$$mode.sdc || exit 1; \
	done
	rm -rf $$(WORK_$(1))/views.old
	if [ -d $$(WORK_$(1))/views ]; then mv $$(WORK_$(1))/views $$(WORK_$(1))/views.old; fi
	mv $$(WORK_$(1))/views.new $$(WORK_$(1))/views

# Stamp the stages of a kept build folder from this checkout's inputs, up to the first stage without
# its outputs (make stamps-record)
$(1)-stamps-record:
	for stage in synth floorplan place cts route final; do \
	  $$(stamp_$(1)) record $$$$stage; status=$$$$?; \
	  [ $$$$status -eq 0 ] || break; \
	done; [ $$$$status -le 1 ]
	$$(eco_stamp_$(1)) record eco; [ $$$$? -le 1 ]
	$$(handoff_stamp_$(1)) record handoff; [ $$$$? -le 1 ]

$(1)-clean:
	rm -rf $$(WORK_$(1))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# Pin order pages of every level
.PHONY: pin-orders
pin-orders: $(foreach level,$(FLOW_LEVELS),$(level)-pin-order)

# Timing ECO on the routed lane: useful skew at the capture register of the one setup miss at SS.
# The ECO'd database is a flow variant of its own, and the base result stays as routed. It becomes
# 6_1_fill of that variant only when setup meets at SS and hold at FF keeps the margin, which is left
# for the 4 to 6 ps that the top's flat timing takes from hold inside the lane.
ECO_VARIANT ?= eco
ECO_HOLD_MARGIN ?= 4
eco_results = $(WORK_lane)/results/asap7/lane/$(ECO_VARIANT)
orfs_eco = $(orfs_lane) FLOW_VARIANT=$(ECO_VARIANT)

eco_stamp_lane = $(stamp_lane) --file $(flow_root)/flow/scripts/eco.tcl --file $(flow_root)/flow/scripts/eco_timing.tcl \
	--setting ECO_VARIANT=$(ECO_VARIANT) --setting ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	$(foreach name,6_1_fill.odb 6_final.sdc 6_final.gds,--output $(eco_results)/$(name))

.PHONY: lane-eco lane-eco-run
lane-eco:
	@$(call staged,$(eco_stamp_lane),eco,lane-eco-run)

lane-eco-run:
	test -s $(results_lane)/6_final.odb
	rm -f $(eco_results)/6_*
	$(orfs_eco) run RUN_SCRIPT=$(flow_root)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco_before \
	  ECO_DATABASE=$(results_lane)/6_final.odb
	$(orfs_eco) run RUN_SCRIPT=$(flow_root)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SOURCE=$(results_lane)/6_final.odb
	$(orfs_eco) run RUN_SCRIPT=$(flow_root)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco_after \
	  ECO_DATABASE=$(eco_results)/6_eco.odb ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	cp $(eco_results)/6_eco.odb $(eco_results)/6_1_fill.odb
	cp $(eco_results)/6_eco.sdc $(eco_results)/6_1_fill.sdc
	$(orfs_eco) do-6_report do-gds
	cp $(eco_results)/6_1_fill.sdc $(eco_results)/6_final.sdc
	test -s $(eco_results)/6_final.gds

# Timing ECO on the routed top (flow/projector/eco.tcl): slew, setup and hold repair on the extracted
# wires, written as the flow variant eco beside the routed database. It fails unless the router ends
# without violations within the flow's usual 64 rounds. It runs twice: the router's repair rounds
# reroute parts of the clock trunks as well, which moved 6,339 of 8,166 clk_core register arrivals by
# 1 to 12 ps after the first round, so the second round repairs on the first one's extracted wires,
# changing only threshold voltages for setup (with a 20 ps margin) so that it moves no wire itself.
PROJECTOR_ECO_HOLD_MARGIN ?= 5
PROJECTOR_ECO_ROUTE_END_ITERATION ?= 64
PROJECTOR_ECO_SLEW_MARGIN_2 ?= 3
PROJECTOR_ECO_SETUP_MARGIN_1 ?= 5
PROJECTOR_ECO_SETUP_MARGIN_2 ?= 20
# Slew and capacitance repair: passes of stronger drivers against the libraries' 320 ps limit. Setup
# repair of the first round: threshold swaps and larger sizes, no new nets.
PROJECTOR_ECO_SLEW_PASSES ?= 4
PROJECTOR_ECO_SLEW_LIMIT ?= 320
PROJECTOR_ECO_SETUP_MOVES_1 ?= vt_swap,sizeup
# A third round repairs setup as the first does, with threshold swaps and larger sizes: on the
# rebuilt eleventh route the second round's threshold swaps alone ended at -10.0 ps in its session
# (runs/projector_eco_3.rst)
PROJECTOR_ECO_SETUP_MOVES_3 ?= vt_swap,sizeup
PROJECTOR_ECO_SETUP_MARGIN_3 ?= 15
# A changed net whose incremental global route reaches more than this beyond its pins' box is routed
# inside that box, widened by the halo, about half the bus channel's height (flow/projector/eco.tcl)
PROJECTOR_ECO_DETOUR_LIMIT ?= 20
PROJECTOR_ECO_GUIDE_HALO ?= 6
projector_eco_results = $(WORK_projector)/results/asap7/projector/$(ECO_VARIANT)
orfs_projector_eco = $(orfs_projector) FLOW_VARIANT=$(ECO_VARIANT)

eco_stamp_projector = $(stamp_projector) --file $(flow_root)/flow/projector/eco.tcl \
	--file $(flow_root)/flow/projector/eco_route.tcl \
	--setting ECO_VARIANT=$(ECO_VARIANT) --setting ECO_HOLD_MARGIN=$(PROJECTOR_ECO_HOLD_MARGIN) \
	--setting ECO_ROUTE_END_ITERATION=$(PROJECTOR_ECO_ROUTE_END_ITERATION) --setting ECO_ROUNDS=3 \
	--setting ECO_SETUP_MOVES_3=$(PROJECTOR_ECO_SETUP_MOVES_3) --setting ECO_SETUP_MARGIN_3=$(PROJECTOR_ECO_SETUP_MARGIN_3) --setting ECO_SLEW_PORTS_3=1 \
	--setting ECO_SLEW_MARGIN_2=$(PROJECTOR_ECO_SLEW_MARGIN_2) \
	--setting ECO_SETUP_MARGIN_1=$(PROJECTOR_ECO_SETUP_MARGIN_1) --setting ECO_SETUP_MARGIN_2=$(PROJECTOR_ECO_SETUP_MARGIN_2) \
	--setting ECO_SETUP_MOVES_2=vt_swap \
	--setting ECO_DETOUR_LIMIT=$(PROJECTOR_ECO_DETOUR_LIMIT) --setting ECO_GUIDE_HALO=$(PROJECTOR_ECO_GUIDE_HALO) \
	--setting ECO_SLEW_PASSES=$(PROJECTOR_ECO_SLEW_PASSES) --setting ECO_SLEW_LIMIT=$(PROJECTOR_ECO_SLEW_LIMIT) \
	--setting ECO_SETUP_MOVES_1=$(PROJECTOR_ECO_SETUP_MOVES_1) \
	--file $(flow_root)/flow/projector/eco_blocked_pins.txt \
	$(foreach name,6_1_fill.odb 6_final.sdc 6_final.gds,--output $(projector_eco_results)/$(name))

# Route one round's placed database (flow/projector/eco_route.tcl): round, its source's SDC. A
# session that the router stops on a pin without an access point lists the pin, and the next session
# starts again from the placed database with that pin's cell moved; four sessions at most.
projector_eco_logs = $(WORK_projector)/logs/asap7/projector/$(ECO_VARIANT)
projector_eco_route = rm -f $(projector_eco_results)/6_eco.odb; \
	sed -n 's/^$(1) //p' $(flow_root)/flow/projector/eco_blocked_pins.txt >$(projector_eco_results)/$(1)_blocked.txt; \
	for attempt in 1 2 3 4; do \
	  $(orfs_projector_eco) run RUN_SCRIPT=$(flow_root)/flow/projector/eco_route.tcl RUN_LOG_NAME_STEM=$(1)_route_$$attempt \
	    ECO_BLOCKED_PINS=$(projector_eco_results)/$(1)_blocked.txt ECO_SDC=$(2) \
	    ECO_ROUTE_END_ITERATION=$(PROJECTOR_ECO_ROUTE_END_ITERATION) && break; \
	  if [ $$attempt -eq 4 ] || ! grep -q "now listed in" $(projector_eco_logs)/$(1)_route_$$attempt.log; then exit 1; fi; \
	done; \
	test -s $(projector_eco_results)/6_eco.odb

.PHONY: projector-eco projector-eco-run
projector-eco:
	@$(call staged,$(eco_stamp_projector),eco,projector-eco-run)

projector-eco-run:
	test -s $(results_projector)/6_final.odb
	rm -f $(projector_eco_results)/6_*
	$(orfs_projector_eco) run RUN_SCRIPT=$(flow_root)/flow/projector/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_DETOUR_LIMIT=$(PROJECTOR_ECO_DETOUR_LIMIT) ECO_GUIDE_HALO=$(PROJECTOR_ECO_GUIDE_HALO) \
	  ECO_SLEW_PASSES=$(PROJECTOR_ECO_SLEW_PASSES) ECO_SLEW_LIMIT=$(PROJECTOR_ECO_SLEW_LIMIT) \
	  ECO_SOURCE=$(results_projector)/6_final.odb ECO_HOLD_MARGIN=$(PROJECTOR_ECO_HOLD_MARGIN) \
	  ECO_ROUTE_END_ITERATION=$(PROJECTOR_ECO_ROUTE_END_ITERATION) ECO_SLEW_MARGIN=0 \
	  ECO_SETUP_MARGIN=$(PROJECTOR_ECO_SETUP_MARGIN_1) ECO_SETUP_MOVES=$(PROJECTOR_ECO_SETUP_MOVES_1) ECO_SLEW_PORTS=0
	$(call projector_eco_route,6_eco,$(results_projector)/6_final.sdc)
	cp $(projector_eco_results)/6_eco.odb $(projector_eco_results)/6_1_fill.odb
	cp $(projector_eco_results)/6_eco.sdc $(projector_eco_results)/6_1_fill.sdc
	$(orfs_projector_eco) do-6_report
	cp $(projector_eco_results)/6_1_fill.sdc $(projector_eco_results)/6_final.sdc
	$(orfs_projector_eco) run RUN_SCRIPT=$(flow_root)/flow/projector/eco.tcl RUN_LOG_NAME_STEM=6_eco_2 \
	  ECO_DETOUR_LIMIT=$(PROJECTOR_ECO_DETOUR_LIMIT) ECO_GUIDE_HALO=$(PROJECTOR_ECO_GUIDE_HALO) \
	  ECO_SLEW_PASSES=$(PROJECTOR_ECO_SLEW_PASSES) ECO_SLEW_LIMIT=$(PROJECTOR_ECO_SLEW_LIMIT) \
	  ECO_SOURCE=$(projector_eco_results)/6_final.odb ECO_HOLD_MARGIN=$(PROJECTOR_ECO_HOLD_MARGIN) \
	  ECO_ROUTE_END_ITERATION=$(PROJECTOR_ECO_ROUTE_END_ITERATION) ECO_SLEW_MARGIN=$(PROJECTOR_ECO_SLEW_MARGIN_2) \
	  ECO_SETUP_MARGIN=$(PROJECTOR_ECO_SETUP_MARGIN_2) ECO_SETUP_MOVES=vt_swap ECO_SLEW_PORTS=0
	$(call projector_eco_route,6_eco_2,$(projector_eco_results)/6_final.sdc)
	cp $(projector_eco_results)/6_eco.odb $(projector_eco_results)/6_1_fill.odb
	cp $(projector_eco_results)/6_eco.sdc $(projector_eco_results)/6_1_fill.sdc
	$(orfs_projector_eco) do-6_report
	cp $(projector_eco_results)/6_1_fill.sdc $(projector_eco_results)/6_final.sdc
	$(orfs_projector_eco) run RUN_SCRIPT=$(flow_root)/flow/projector/eco.tcl RUN_LOG_NAME_STEM=6_eco_3 \
	  ECO_DETOUR_LIMIT=$(PROJECTOR_ECO_DETOUR_LIMIT) ECO_GUIDE_HALO=$(PROJECTOR_ECO_GUIDE_HALO) \
	  ECO_SLEW_PASSES=$(PROJECTOR_ECO_SLEW_PASSES) ECO_SLEW_LIMIT=$(PROJECTOR_ECO_SLEW_LIMIT) \
	  ECO_SOURCE=$(projector_eco_results)/6_final.odb ECO_HOLD_MARGIN=$(PROJECTOR_ECO_HOLD_MARGIN) \
	  ECO_ROUTE_END_ITERATION=$(PROJECTOR_ECO_ROUTE_END_ITERATION) ECO_SLEW_MARGIN=$(PROJECTOR_ECO_SLEW_MARGIN_2) \
	  ECO_SETUP_MARGIN=$(PROJECTOR_ECO_SETUP_MARGIN_3) ECO_SETUP_MOVES=$(PROJECTOR_ECO_SETUP_MOVES_3) ECO_SLEW_PORTS=1
	$(call projector_eco_route,6_eco_3,$(projector_eco_results)/6_final.sdc)
	cp $(projector_eco_results)/6_eco.odb $(projector_eco_results)/6_1_fill.odb
	cp $(projector_eco_results)/6_eco.sdc $(projector_eco_results)/6_1_fill.sdc
	$(orfs_projector_eco) do-6_report do-gds
	cp $(projector_eco_results)/6_1_fill.sdc $(projector_eco_results)/6_final.sdc
	test -s $(projector_eco_results)/6_final.gds

# Projector top level: lane views and crossing checks

# Lane views, as the lane flow writes them. A provisional set may be named on the command line.
LANE_VIEWS ?= $(flow_root)/build/lane/views
export LANE_VIEWS

.PHONY: projector-views projector-crossings

# Stop before synthesis when a lane view is missing
projector-views:
	@for view in lane.lef lane_slow.lib lane_fast.lib lane_typical.lib; do \
	  test -f $(LANE_VIEWS)/$$view || { echo "projector-views: $(LANE_VIEWS)/$$view is missing"; exit 1; }; \
	done
	@echo "projector-views: $(LANE_VIEWS)"

projector-synth: projector-views

# Check the top in both modes: constraints complete (functional mode), a bound on every path
# between the two clocks, and each crossing within it. The placed top by default; the routed one with
# CROSSINGS_DB=build/projector/final.odb CROSSINGS_SPEF=build/projector/views/projector.spef.
CROSSINGS_DB ?= $(WORK_projector)/placed.odb
CROSSINGS_SPEF ?=
projector-crossings: projector-views
	for mode in func shift; do \
	  KIT_DIR=$(KIT_DIR) DATABASE=$(CROSSINGS_DB) SPEF=$(CROSSINGS_SPEF) MODE_SDC=$(flow_root)/flow/projector/$$mode.sdc \
	    MODE_CHECK_SETUP=$$([ $$mode = func ] && echo 1 || echo 0) \
	    openroad -exit -no_init -threads $(FLOW_THREADS) $(flow_root)/flow/projector/check_crossings.tcl || exit 1; \
	done

# Lane views for the top, from the lane's final database unless another stage is named
.PHONY: lane-views
lane-views: lane-handoff

# Supply feed points under the assumed bump pads, from the top's M9 straps, for sign-off's drop
# analysis. The output is committed.
.PHONY: projector-sources
projector-sources:
	openroad -no_init -no_splash -exit -python $(flow_root)/scripts/bump_sources.py \
	  $(results_projector)/2_floorplan.odb $(flow_root)/signoff/projector.sources.toml
