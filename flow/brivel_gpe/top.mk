# ============================================================================
# top.mk : brivel_gpe implementation targets
# ============================================================================

TOP_BUILD   := build/brivel_gpe
TOP_LOGS    := $(TOP_BUILD)/logs
TOP_SETUP   := flow/lib/common.tcl flow/brivel_gpe/setup.tcl
TOP_SDC     := $(wildcard constraints/brivel_gpe/*.sdc)
TOP_VIEWS   ?= build/gpe_pipe/views
TOP_ENV     := env DESIGN=brivel_gpe NUM_STAGES=$(NUM_STAGES) BUILD=$(TOP_BUILD) \
               BLOCK_VIEWS=$(TOP_VIEWS) RTL="$(TOP_RTL)"
TOP_BLOCK   := $(TOP_VIEWS)/gpe_pipe.lef $(foreach corner,ss ff tt,$(TOP_VIEWS)/gpe_pipe_$(corner).lib)

.PHONY: top-synth top-floorplan top-pdn top-global-place top-place top-cts top-global-route top-route \
        top-final top-publish top-bumps top-image top-image-final top-final-check-bad \
        top-flat-eco-check-bad

# Runs one tool into the top's logs and keeps the wall time
define top_run
	@mkdir -p $(TOP_LOGS)
	@echo "$(1): $(TOP_BUILD)"
	@start=$$(date +%s); \
	if $(2) > $(TOP_LOGS)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TOP_LOGS)/times.txt; \
	else \
	  tail -20 $(TOP_LOGS)/$(1).log; echo "$(1) failed, see $(TOP_LOGS)/$(1).log"; exit 1; \
	fi
endef

# ============================================================================
# Synthesis
# ============================================================================

$(TOP_BUILD)/synth/synth.key: $(TOP_RTL) flow/brivel_gpe/synth.tcl $(TOP_SETUP) FORCE
	$(call stage_key,RTL=$(TOP_RTL))

$(TOP_BUILD)/synth/brivel_gpe.v: $(TOP_BUILD)/synth/synth.key
	$(call top_run,1_synth,$(TOP_ENV) NETLIST=$@ SYNTH_REPORT=$(TOP_BUILD)/synth/brivel_gpe.rpt yosys -c flow/brivel_gpe/synth.tcl)

top-synth: $(TOP_BUILD)/synth/brivel_gpe.v

# ============================================================================
# Floorplan and power grid
# ============================================================================

$(TOP_BUILD)/floorplan.key: $(TOP_BUILD)/synth/brivel_gpe.v flow/brivel_gpe/floorplan.tcl flow/lib/top.tcl \
                            flow/lib/scan_swap.tcl flow/brivel_gpe/scan.tcl \
                            $(TOP_BLOCK) $(TOP_SDC) $(TOP_SETUP) FORCE
	$(call stage_key,VIEWS=$(TOP_VIEWS))

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/floorplan.key
	$(call top_run,2_1_floorplan,$(TOP_ENV) NETLIST=$(TOP_BUILD)/synth/brivel_gpe.v $(OPENROAD) flow/brivel_gpe/floorplan.tcl)

$(TOP_BUILD)/pdn.key: $(TOP_BUILD)/2_1_floorplan.odb flow/brivel_gpe/pdn.tcl $(TOP_SETUP) FORCE
	$(call stage_key,)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/pdn.key
	$(call top_run,2_2_pdn,$(TOP_ENV) $(OPENROAD) flow/brivel_gpe/pdn.tcl)

top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-pdn: $(TOP_BUILD)/2_2_pdn.odb

# ============================================================================
# Placement
# ============================================================================

$(TOP_BUILD)/global_place.key: $(TOP_BUILD)/2_2_pdn.odb flow/brivel_gpe/global_place.tcl flow/brivel_gpe/turns.tcl flow/lib/top.tcl \
                               flow/lib/scan.tcl flow/brivel_gpe/scan.tcl \
                               $(TOP_SDC) $(TOP_SETUP) FORCE
	$(call stage_key,)

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/global_place.key
	$(call top_run,3_1_global_place,$(TOP_ENV) $(OPENROAD) flow/brivel_gpe/global_place.tcl)

$(TOP_BUILD)/place.key: $(TOP_BUILD)/3_1_global_place.odb flow/brivel_gpe/place.tcl flow/brivel_gpe/fanout_tree.tcl flow/lib/top.tcl \
                        $(TOP_SDC) $(TOP_SETUP) FORCE
	$(call stage_key,)

$(TOP_BUILD)/3_2_place.odb: $(TOP_BUILD)/place.key
	$(call top_run,3_2_place,$(TOP_ENV) $(OPENROAD) flow/brivel_gpe/place.tcl)

top-global-place: $(TOP_BUILD)/3_1_global_place.odb
top-place: $(TOP_BUILD)/3_2_place.odb

# ============================================================================
# Clock tree and routing
# ============================================================================

# The partition's global route, route and final scripts serve the top,
# whose clock.tcl loads the partitions' views with every stage
$(TOP_BUILD)/cts.key: $(TOP_BUILD)/3_2_place.odb flow/brivel_gpe/cts.tcl flow/brivel_gpe/cts_shift.tcl flow/brivel_gpe/cts_repair.tcl \
                      flow/brivel_gpe/cts_shift_hold.tcl \
                      flow/brivel_gpe/clock.tcl flow/brivel_gpe/clock_trunk.tcl flow/lib/top.tcl \
                      $(TOP_VIEWS)/gpe_pipe_ss.latency $(TOP_SDC) $(TOP_SETUP) FORCE
	$(call stage_key,)

# Four sessions, one for each set of constraints (cts.tcl)
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.key
	$(call top_run,4_0_cts_trees,$(TOP_ENV) $(OPENROAD) flow/brivel_gpe/cts.tcl)
	$(call top_run,4_0_cts_shift,$(TOP_ENV) $(OPENROAD) flow/brivel_gpe/cts_shift.tcl)
	$(call top_run,4_0_cts_repair,$(TOP_ENV) $(OPENROAD) flow/brivel_gpe/cts_repair.tcl)
	$(call top_run,4_cts,$(TOP_ENV) $(OPENROAD) flow/brivel_gpe/cts_shift_hold.tcl)

$(TOP_BUILD)/global_route.key: $(TOP_BUILD)/4_cts.odb flow/lib/global_route.tcl flow/brivel_gpe/clock.tcl \
                               $(TOP_SDC) $(TOP_SETUP) FORCE
	$(call stage_key,)

$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/global_route.key
	$(call top_run,5_1_global_route,$(TOP_ENV) $(OPENROAD) flow/lib/global_route.tcl)

$(TOP_BUILD)/route.key: $(TOP_BUILD)/5_1_global_route.odb flow/lib/route.tcl $(TOP_SETUP) FORCE
	$(call stage_key,)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/route.key
	$(call top_run,5_2_route,$(TOP_ENV) $(OPENROAD) flow/lib/route.tcl)

top-cts: $(TOP_BUILD)/4_cts.odb
$(TOP_BUILD)/route_eco.key: $(TOP_BUILD)/5_2_route.odb flow/lib/route_eco.tcl flow/brivel_gpe/eco.tcl $(TOP_SETUP) FORCE
	$(call stage_key,)

$(TOP_BUILD)/5_3_route_eco.odb: $(TOP_BUILD)/route_eco.key
	$(call top_run,5_3_route_eco,$(TOP_ENV) $(OPENROAD) flow/lib/route_eco.tcl)

# Vt swaps on the routed top from its extracted timing: the extraction,
# the clock pads and the data paths in three sessions (timing_eco.tcl)
$(TOP_BUILD)/timing_eco.key: $(TOP_BUILD)/5_3_route_eco.odb flow/brivel_gpe/timing_eco.tcl flow/brivel_gpe/clock.tcl \
                             flow/brivel_gpe/clock_trunk.tcl flow/lib/top.tcl $(TOP_BLOCK) $(TOP_SDC) $(TOP_SETUP) FORCE
	$(call stage_key,)

$(TOP_BUILD)/5_4_timing_eco.odb: $(TOP_BUILD)/timing_eco.key
	$(call top_run,5_4_timing_eco_extract,$(TOP_ENV) ECO_STEP=extract $(OPENROAD) flow/brivel_gpe/timing_eco.tcl)
	$(call top_run,5_4_timing_eco_pads,$(TOP_ENV) ECO_STEP=pads $(OPENROAD) flow/brivel_gpe/timing_eco.tcl)
	$(call top_run,5_4_timing_eco,$(TOP_ENV) ECO_STEP=paths $(OPENROAD) flow/brivel_gpe/timing_eco.tcl)

# Cells added and removed on the routed top, and their routes: the
# extraction, the functional and shift sessions and the route (cell_eco.tcl)
$(TOP_BUILD)/cell_eco.key: $(TOP_BUILD)/5_4_timing_eco.odb flow/brivel_gpe/cell_eco.tcl flow/brivel_gpe/clock.tcl \
                           flow/lib/top.tcl $(TOP_BLOCK) $(TOP_SDC) $(TOP_SETUP) FORCE
	$(call stage_key,)

$(TOP_BUILD)/5_5_cell_eco.odb: $(TOP_BUILD)/cell_eco.key
	$(call top_run,5_5_cell_eco_extract,$(TOP_ENV) ECO_STEP=extract $(OPENROAD) flow/brivel_gpe/cell_eco.tcl)
	$(call top_run,5_5_cell_eco_func,$(TOP_ENV) ECO_STEP=func $(OPENROAD) flow/brivel_gpe/cell_eco.tcl)
	$(call top_run,5_5_cell_eco_shift,$(TOP_ENV) ECO_STEP=shift $(OPENROAD) flow/brivel_gpe/cell_eco.tcl)
	$(call top_run,5_5_cell_eco,$(TOP_ENV) ECO_STEP=route $(OPENROAD) flow/brivel_gpe/cell_eco.tcl)

# The cell ECO's leftover violations, routed again in a session of their
# own (route_repair.tcl); without any, the database passes through
$(TOP_BUILD)/reports/5_5_cell_eco.drc.rpt: $(TOP_BUILD)/5_5_cell_eco.odb ;

$(TOP_BUILD)/route_repair.key: $(TOP_BUILD)/5_5_cell_eco.odb $(TOP_BUILD)/reports/5_5_cell_eco.drc.rpt \
                               flow/brivel_gpe/route_repair.tcl flow/brivel_gpe/clock.tcl flow/lib/top.tcl \
                               $(TOP_SETUP) FORCE
	$(call stage_key,)

$(TOP_BUILD)/5_6_route_repair.odb: $(TOP_BUILD)/route_repair.key
	$(call top_run,5_6_route_repair,$(TOP_ENV) $(OPENROAD) flow/brivel_gpe/route_repair.tcl)

# Timing, slew and hold repair after the last route, and the check that
# stops the flow on a pin over its slew or capacitance limit
# (final_eco.tcl): the database is published only once the check passes
FINAL_ECO = $(TOP_ENV) ECO_STEP=$(1) MODE=$(2) $(OPENROAD) flow/brivel_gpe/final_eco.tcl

$(TOP_BUILD)/final_eco.key: $(TOP_BUILD)/5_6_route_repair.odb flow/brivel_gpe/final_eco.tcl flow/brivel_gpe/clock.tcl \
                            flow/brivel_gpe/clock_trunk.tcl flow/lib/top.tcl $(TOP_BLOCK) $(TOP_SDC) $(TOP_SETUP) FORCE
	$(call stage_key,)

$(TOP_BUILD)/5_7_final_eco.odb: $(TOP_BUILD)/final_eco.key
	@rm -f $@
	$(call top_run,5_7_final_eco_extract,$(call FINAL_ECO,extract,func))
	@echo "5_7_final_eco_rooms: $(TOP_BUILD)"
	@pids=; for mode in func shift capture bist; do \
	  $(call FINAL_ECO,rooms,$$mode) > $(TOP_LOGS)/5_7_final_eco_rooms_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "5_7_final_eco_rooms failed, see $(TOP_LOGS)/5_7_final_eco_rooms_*.log"; exit 1; fi
	$(call top_run,5_7_final_eco_func,$(call FINAL_ECO,func,func))
	$(call top_run,5_7_final_eco_shift,$(call FINAL_ECO,hold,shift))
	$(call top_run,5_7_final_eco_capture,$(call FINAL_ECO,hold,capture))
	$(call top_run,5_7_final_eco_bist,$(call FINAL_ECO,hold,bist))
	$(call top_run,5_7_final_eco_route,$(call FINAL_ECO,route,func))
	$(call top_run,5_7_final_eco_extract_routed,$(call FINAL_ECO,extract_routed,func))
	$(call top_run,5_7_final_eco_swap,$(call FINAL_ECO,swap,func))
	$(call top_run,5_7_final_eco_check,$(call FINAL_ECO,check,func))
	cp $(TOP_BUILD)/5_7_final_eco_swapped.odb $@

# The check, seen to fail on the route repair's database, whose net17436
# read 0.400 ns at sign-off in run 28
top-final-check-bad: $(TOP_BUILD)/5_6_route_repair.odb
	$(call expect_failure,slew over the limit on the route repair's database,\
	  $(TOP_ENV) ECO_STEP=check MODE=func CHECK_LAYOUT=$< $(OPENROAD) flow/brivel_gpe/final_eco.tcl,\
	  over a slew, capacitance or fanout limit)

# Vt swaps judged by flat timing through the hierarchy (flat_eco.tcl): the
# export, the pads and the plan, eight verify sessions, four at a time, and
# the apply session against the views, which stops the flow on an
# electrical miss. The flat sessions run through scripts/flat_timing.tcl.
FLAT_DIR     ?= build/flat
FLAT_ECO_DIR := $(TOP_BUILD)/flat_eco
FLAT_ECO = env TOP=brivel_gpe CORNER=$(1) MODE=$(2) ECO_STEP=$(3) SPEF_DIR=$(FLAT_DIR) FLAT_ECO_DIR=$(FLAT_ECO_DIR) \
           FLAT_HOOK=flow/brivel_gpe/flat_eco.tcl FLAT_TOP_NETLIST=$(FLAT_ECO_DIR)/brivel_gpe.v \
           FLAT_TOP_SPEF=$(TOP_BUILD)/5_7_final_eco.check.spef $(FLAT_OPENROAD) scripts/flat_timing.tcl
FLAT_ECO_VERIFY := ss_func ss_bist ss_shift ss_capture ff_func ff_bist ff_shift ff_capture

$(TOP_BUILD)/5_7_final_eco.check.spef: $(TOP_BUILD)/5_7_final_eco.odb ;

$(TOP_BUILD)/flat_eco.key: $(TOP_BUILD)/5_7_final_eco.odb $(TOP_BUILD)/5_7_final_eco.check.spef \
                           flow/brivel_gpe/flat_eco.tcl scripts/flat_timing.tcl flow/brivel_gpe/clock.tcl \
                           flow/lib/top.tcl build/gpe_pipe/final/gpe_pipe.v $(FLAT_DIR)/gpe_pipe.spef \
                           flow/gpe_pipe/setup.tcl $(TOP_BLOCK) $(TOP_SDC) $(TOP_SETUP) FORCE
	$(call stage_key,)

$(TOP_BUILD)/5_8_flat_eco.odb: $(TOP_BUILD)/flat_eco.key
	@rm -f $@ $(FLAT_ECO_DIR)/*.swaps $(FLAT_ECO_DIR)/back_*.txt
	$(call top_run,5_8_flat_eco_export,$(TOP_ENV) ECO_STEP=export FLAT_ECO_DIR=$(FLAT_ECO_DIR) $(OPENROAD) flow/brivel_gpe/flat_eco.tcl)
	$(call top_run,5_8_flat_eco_pads,$(call FLAT_ECO,ss,shift,pads))
	$(call top_run,5_8_flat_eco_plan,$(call FLAT_ECO,ss,func,plan))
	@echo "5_8_flat_eco_verify: $(TOP_BUILD)"
	@printf '%s\n' $(FLAT_ECO_VERIFY) | xargs -P 4 -I{} sh -c \
	  'corner=$${1%_*}; mode=$${1#*_}; $(call FLAT_ECO,$$corner,$$mode,verify) > $(TOP_LOGS)/5_8_flat_eco_verify_$$1.log 2>&1' sh {} || \
	  { echo "5_8_flat_eco_verify failed, see $(TOP_LOGS)/5_8_flat_eco_verify_*.log"; exit 1; }
	$(call top_run,5_8_flat_eco,$(TOP_ENV) ECO_STEP=apply FLAT_ECO_DIR=$(FLAT_ECO_DIR) $(OPENROAD) flow/brivel_gpe/flat_eco.tcl)

# The flat ECO's electrical check, seen to fail on the route repair's
# database and the final ECO's extraction of it
top-flat-eco-check-bad: $(TOP_BUILD)/5_7_final_eco.odb
	$(call expect_failure,slew over the limit on the route repair's database,\
	  $(TOP_ENV) ECO_STEP=apply FLAT_ECO_DIR=$(FLAT_ECO_DIR) CHECK_LAYOUT=$(TOP_BUILD)/5_6_route_repair.odb \
	  CHECK_SPEF=$(TOP_BUILD)/final_eco.spef $(OPENROAD) flow/brivel_gpe/flat_eco.tcl,\
	  over a slew, capacitance or fanout limit)

top-global-route: $(TOP_BUILD)/5_1_global_route.odb
top-route: $(TOP_BUILD)/5_8_flat_eco.odb

# ============================================================================
# Final database and GDS
# ============================================================================

# The partitions' GDS comes from their own final stage
TOP_BLOCK_GDS ?= build/gpe_pipe/final/gpe_pipe.gds

$(TOP_BUILD)/final.key: $(TOP_BUILD)/5_8_flat_eco.odb flow/lib/final.tcl flow/lib/gds.sh $(TOP_SETUP) FORCE
	$(call stage_key,)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/final.key
	$(call top_run,6_final,$(TOP_ENV) FINAL_SOURCE=5_8_flat_eco $(OPENROAD) flow/lib/final.tcl)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BLOCK_GDS) flow/lib/gds.sh flow/lib/merge_gds.py
	$(call top_run,6_gds,bash flow/lib/gds.sh brivel_gpe $(TOP_BUILD)/6_final.def $@ $(TOP_BUILD)/gds \
	  $(TOP_VIEWS)/gpe_pipe.lef $(TOP_BLOCK_GDS))

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb ;

top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds

TOP_PUBLISH := build/brivel_gpe/final

$(TOP_PUBLISH)/brivel_gpe.%: $(TOP_BUILD)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(TOP_PUBLISH)/scan_chains.txt: $(TOP_BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/scan_chains.txt $@

# Sign-off reads the bump sources from the committed copy of the grid
# stage's list, which must be the same
top-bumps: $(TOP_BUILD)/2_2_pdn.odb
	@cmp -s $(TOP_BUILD)/bumps.toml signoff/brivel_gpe.bumps.toml || \
	  { echo "signoff/brivel_gpe.bumps.toml differs from $(TOP_BUILD)/bumps.toml: copy it and commit"; exit 1; }

top-publish: $(foreach suffix,odb gds def v,$(TOP_PUBLISH)/brivel_gpe.$(suffix)) $(TOP_PUBLISH)/scan_chains.txt top-bumps

# ============================================================================
# Picture
# ============================================================================

TOP_IMAGE ?= build/flow/brivel_gpe_placed.png
TOP_FINAL_IMAGE ?= build/flow/brivel_gpe_final.png

top-image: $(TOP_BUILD)/3_2_place.odb
	$(call top_run,image_def,env LAYOUT=$< DEF=$(TOP_BUILD)/3_2_place.def $(OPENROAD) flow/lib/image.tcl)
	$(call top_run,image,env DEF=$(TOP_BUILD)/3_2_place.def BLOCK_VIEWS=$(TOP_VIEWS) IMAGE=$(TOP_IMAGE) \
	  klayout -zz -r flow/brivel_gpe/image.py)
	@ls -l $(TOP_IMAGE)

# The final top's cells, from its final DEF
top-image-final: $(TOP_BUILD)/6_final.def
	$(call top_run,image_final,env DEF=$< BLOCK_VIEWS=$(TOP_VIEWS) IMAGE=$(TOP_FINAL_IMAGE) \
	  klayout -zz -r flow/brivel_gpe/image.py)
	@ls -l $(TOP_FINAL_IMAGE)
