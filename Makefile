# ============================================================================
# Makefile : implementation flow of Brivel-GPE
# ============================================================================

DESIGN     ?= gpe_pipe
NUM_STAGES ?= 5
THREADS    ?= 4

SHELL      := /bin/bash
BUILD      := build/flow/$(DESIGN)/S$(NUM_STAGES)
LOGS       := $(BUILD)/logs

PIPE_RTL   := rtl/gpe_pkg.sv \
              $(addprefix rtl/,gpe_clock_gate.sv gpe_sram_rule.sv gpe_sram_matrix.sv \
                gpe_sram_counter.sv gpe_rule_match.sv gpe_rule_stage.sv gpe_front.sv \
                gpe_admission.sv gpe_command.sv gpe_counter.sv gpe_verdict_queue.sv \
                gpe_bist.sv gpe_pipe.sv)
TOP_RTL    := $(PIPE_RTL) \
              $(addprefix rtl/,gpe_sync.sv gpe_reset_sync.sv gpe_clock_mux.sv gpe_shift_gen.sv \
                gpe_reg_slice.sv gpe_tap.sv gpe_bist_ctrl.sv gpe_ahb_slave.sv gpe_cmd_fabric.sv \
                gpe_cmd_core.sv brivel_gpe.sv)
RTL        ?= $(if $(filter brivel_gpe,$(DESIGN)),$(TOP_RTL),$(PIPE_RTL))

SETUP      := flow/lib/common.tcl flow/$(DESIGN)/setup.tcl
SDC        := $(wildcard constraints/$(DESIGN)/*.sdc)
MODES      := func bist shift capture

export DESIGN NUM_STAGES THREADS BUILD RTL

OPENROAD   := openroad -no_init -exit -threads $(THREADS)

.PHONY: all synth synth-sweep floorplan pdn global-place place cts global-route route final publish views ci-place \
        check-place check-floorplan check-final check-floorplan-bad gds-merge-bad test-checks signoff sim-reset sim-netlist sim-netlist-place sim-netlist-bad \
        image clean FORCE

all: place

# ============================================================================
# Stage keys
# ============================================================================

# A key holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns only when its inputs differ in content.
define stage_key
	@mkdir -p $(@D)
	@{ echo '$(1)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one tool into its log and keeps the wall time
define run
	@mkdir -p $(LOGS)
	@echo "$(1): $(BUILD)"
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt; \
	else \
	  tail -20 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; \
	fi
endef

# ============================================================================
# Synthesis
# ============================================================================

$(BUILD)/synth.key: $(RTL) flow/lib/synth.tcl $(SETUP) FORCE
	$(call stage_key,S=$(NUM_STAGES) RTL=$(RTL))

$(BUILD)/1_synth.v: $(BUILD)/synth.key
	$(call run,1_synth,env NETLIST=$@ SYNTH_REPORT=$(BUILD)/1_synth.rpt yosys -c flow/lib/synth.tcl)

synth: $(BUILD)/1_synth.v

# The partition at every stage count, for the cell counts
synth-sweep:
	$(MAKE) -j3 $(foreach stages,3 4 5,build/flow/$(DESIGN)/S$(stages)/1_synth.v)
	@for stages in 3 4 5; do \
	  grep -E '^(design|logic_cells|flops|buffers|ties|macros)' build/flow/$(DESIGN)/S$$stages/1_synth.rpt; \
	done | tee build/flow/$(DESIGN)/synth_sweep.txt

build/flow/$(DESIGN)/S%/1_synth.v: FORCE
	@if [ "$*" != "$(NUM_STAGES)" ]; then $(MAKE) --no-print-directory NUM_STAGES=$* synth; fi

# ============================================================================
# Floorplan and power grid
# ============================================================================

$(BUILD)/floorplan.key: $(BUILD)/1_synth.v flow/lib/floorplan.tcl flow/lib/scan_swap.tcl flow/$(DESIGN)/floorplan.tcl \
                        $(SDC) $(SETUP) FORCE
	$(call stage_key,)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.key
	$(call run,2_1_floorplan,env NETLIST=$(BUILD)/1_synth.v $(OPENROAD) flow/lib/floorplan.tcl)

$(BUILD)/pdn.key: $(BUILD)/2_1_floorplan.odb flow/lib/pdn.tcl $(SETUP) FORCE
	$(call stage_key,)

$(BUILD)/2_2_pdn.odb: $(BUILD)/pdn.key
	$(call run,2_2_pdn,$(OPENROAD) flow/lib/pdn.tcl)

floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb

# ============================================================================
# Placement
# ============================================================================

$(BUILD)/global_place.key: $(BUILD)/2_2_pdn.odb flow/lib/global_place.tcl flow/lib/scan.tcl $(SDC) $(SETUP) FORCE
	$(call stage_key,)

$(BUILD)/3_1_global_place.odb: $(BUILD)/global_place.key
	$(call run,3_1_global_place,$(OPENROAD) flow/lib/global_place.tcl)

$(BUILD)/place.key: $(BUILD)/3_1_global_place.odb flow/lib/place.tcl $(SDC) $(SETUP) FORCE
	$(call stage_key,)

$(BUILD)/3_2_place.odb: $(BUILD)/place.key
	$(call run,3_2_place,$(OPENROAD) flow/lib/place.tcl)

global-place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_2_place.odb

# ============================================================================
# Clock tree
# ============================================================================

$(BUILD)/cts.key: $(BUILD)/3_2_place.odb flow/lib/cts.tcl flow/lib/scan.tcl flow/lib/port_clock.tcl flow/$(DESIGN)/clock.tcl $(SDC) $(SETUP) FORCE
	$(call stage_key,)

$(BUILD)/4_cts.odb: $(BUILD)/cts.key
	$(call run,4_cts,$(OPENROAD) flow/lib/cts.tcl)

cts: $(BUILD)/4_cts.odb

# ============================================================================
# Routing
# ============================================================================

$(BUILD)/global_route.key: $(BUILD)/4_cts.odb flow/lib/global_route.tcl flow/$(DESIGN)/clock.tcl $(SDC) $(SETUP) FORCE
	$(call stage_key,)

$(BUILD)/5_1_global_route.odb: $(BUILD)/global_route.key
	$(call run,5_1_global_route,$(OPENROAD) flow/lib/global_route.tcl)

$(BUILD)/route.key: $(BUILD)/5_1_global_route.odb flow/lib/route.tcl $(SETUP) FORCE
	$(call stage_key,)

$(BUILD)/5_2_route.odb: $(BUILD)/route.key
	$(call run,5_2_route,$(OPENROAD) flow/lib/route.tcl)

$(BUILD)/route_eco.key: $(BUILD)/5_2_route.odb flow/lib/route_eco.tcl flow/$(DESIGN)/eco.tcl $(SETUP) FORCE
	$(call stage_key,)

$(BUILD)/5_3_route_eco.odb: $(BUILD)/route_eco.key
	$(call run,5_3_route_eco,$(OPENROAD) flow/lib/route_eco.tcl)

global-route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_3_route_eco.odb

# ============================================================================
# Final database and GDS
# ============================================================================

$(BUILD)/final.key: $(BUILD)/5_3_route_eco.odb flow/lib/final.tcl flow/lib/gds.sh $(SETUP) FORCE
	$(call stage_key,)

$(BUILD)/6_final.odb: $(BUILD)/final.key
	$(call run,6_final,$(OPENROAD) flow/lib/final.tcl)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(call run,6_gds,bash flow/lib/gds.sh $(DESIGN) $(BUILD)/6_final.def $@ $(BUILD)/gds)

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb ;

final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds

# ============================================================================
# Copies at fixed paths
# ============================================================================

# CI and sign-off read the netlist and the placed database from here
PUBLISH := build/$(DESIGN)

$(PUBLISH)/synth/$(DESIGN).v: $(BUILD)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

$(PUBLISH)/place/$(DESIGN).gpl.odb: $(BUILD)/3_1_global_place.odb
	@mkdir -p $(@D)
	cp $< $@

# Sign-off reads the final database and GDS, the shift simulation the chains
$(PUBLISH)/final/$(DESIGN).%: $(BUILD)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(PUBLISH)/final/scan_chains.txt: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/scan_chains.cts.txt $@

publish: $(foreach suffix,odb gds def v,$(PUBLISH)/final/$(DESIGN).$(suffix)) $(PUBLISH)/final/scan_chains.txt

# ============================================================================
# Views of a hardened block
# ============================================================================

ABSTRACT_SOURCE ?= 6_final
VIEWS           := $(PUBLISH)/views
CORNERS         := ss ff tt

$(BUILD)/views.key: $(BUILD)/$(ABSTRACT_SOURCE).odb flow/lib/abstract.tcl $(SDC) $(SETUP) FORCE
	$(call stage_key,SOURCE=$(ABSTRACT_SOURCE))

$(VIEWS)/$(DESIGN).lef: $(BUILD)/views.key
	$(call run,views_lef,env ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEWS=$(VIEWS) $(OPENROAD) flow/lib/abstract.tcl)

# One session for each corner, with that corner alone loaded. For a routed
# block it also writes the registers' mean clock arrival, which the top's
# tree balance takes for the partition's own share.
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.latency: $(BUILD)/views.key
	$(call run,views_$*,env ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNER=$* VIEWS=$(VIEWS) $(OPENROAD) flow/lib/abstract.tcl)

# Only a routed block has a built tree whose arrival the top balances
VIEW_LATENCY := $(if $(filter 5_2_% 6_%,$(ABSTRACT_SOURCE)),$(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).latency))

views: $(VIEWS)/$(DESIGN).lef $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(VIEW_LATENCY)
	@ls -l $^

# ============================================================================
# Checks
# ============================================================================

LAYOUT ?= $(BUILD)/3_1_global_place.odb

VERDICTS := grep -E '^[a-z_A-Z]+ +(pass|FAIL|open|note) |failed$$|Error'

# Constraints in every mode, with macro legality and supplies once
check-place: $(LAYOUT)
	@for mode in $(MODES); do \
	  checks=constraints; [ $$mode = func ] && checks="constraints macros supplies"; \
	  echo "== $$mode"; \
	  output=$$(env LAYOUT=$(LAYOUT) SDC=constraints/$(DESIGN)/$$mode.sdc CHECKS="$$checks" \
	    $(OPENROAD) flow/lib/check_place.tcl 2>&1); status=$$?; \
	  $(VERDICTS) <<< "$$output"; \
	  [ $$status = 0 ] || exit 1; \
	done

check-floorplan: $(LAYOUT)
	@output=$$(env LAYOUT=$(LAYOUT) $(OPENROAD) scripts/check_floorplan.tcl 2>&1); status=$$?; \
	$(VERDICTS) <<< "$$output"; \
	exit $$status

# Hold buffers, flavours, utilization, channels and chains of a routed block
FINAL_LAYOUT ?= $(PUBLISH)/final/$(DESIGN).odb
FINAL_CHAINS ?= $(PUBLISH)/final/scan_chains.txt

check-final:
	@output=$$(env LAYOUT=$(FINAL_LAYOUT) CHAINS=$(FINAL_CHAINS) $(OPENROAD) scripts/check_final.tcl 2>&1); status=$$?; \
	$(VERDICTS) <<< "$$output"; \
	exit $$status

ci-place: $(PUBLISH)/synth/$(DESIGN).v $(PUBLISH)/place/$(DESIGN).gpl.odb
	$(MAKE) --no-print-directory check-place check-floorplan LAYOUT=$(PUBLISH)/place/$(DESIGN).gpl.odb

# Each check must fail on its bad input, with the reason named
BAD_FLOORPLAN := tests/cases/macro_r180.def

define expect_failure
	@echo "expect $(1) to fail with '$(3)'"
	@if output=$$($(2) 2>&1); then \
	  echo "$$output" | tail -5; echo "$(1) passed a bad input"; exit 1; \
	elif ! grep -q -- "$(3)" <<< "$$output"; then \
	  echo "$$output" | tail -5; echo "$(1) failed for another reason"; exit 1; \
	fi
endef

test-checks: $(BUILD)/3_1_global_place.odb
	$(call expect_failure,unmatched constraint,env LAYOUT=$< SDC=tests/cases/unmatched_port.sdc CHECKS=constraints $(OPENROAD) flow/lib/check_place.tcl,match nothing)
	$(call expect_failure,missing output delay,env LAYOUT=$< SDC=tests/cases/missing_output_delay.sdc CHECKS=constraints $(OPENROAD) flow/lib/check_place.tcl,constrained  FAIL)
	$(call expect_failure,illegal macro,env LAYOUT=$(BAD_FLOORPLAN) CHECKS=macros $(OPENROAD) flow/lib/check_place.tcl,R180)
	$(call expect_failure,unconnected supply,env LAYOUT=$(BAD_FLOORPLAN) CHECKS=supplies $(OPENROAD) flow/lib/check_place.tcl,supply_pins  FAIL)
	@$(MAKE) --no-print-directory check-floorplan-bad
	env LAYOUT=$< CHAINS=$(BUILD)/scan_chains.txt BAD=$(BUILD)/bad_final.odb $(OPENROAD) tests/cases/make_bad_final.tcl > /dev/null
	$(call expect_failure,final hold buffers,env LAYOUT=$(BUILD)/bad_final.odb CHAINS=$(BUILD)/scan_chains.txt $(OPENROAD) scripts/check_final.tcl,hold_buffers   FAIL)
	$(call expect_failure,final flavours,env LAYOUT=$(BUILD)/bad_final.odb CHAINS=$(BUILD)/scan_chains.txt $(OPENROAD) scripts/check_final.tcl,slvt           FAIL)
	$(call expect_failure,final utilization,env LAYOUT=$(BUILD)/bad_final.odb CHAINS=$(BUILD)/scan_chains.txt $(OPENROAD) scripts/check_final.tcl,utilization    FAIL)
	$(call expect_failure,floorplan chains,env LAYOUT=$(BUILD)/bad_final.odb $(OPENROAD) scripts/check_floorplan.tcl,1 not ending on their scan_out)
	$(call expect_failure,final chains,env LAYOUT=$(BUILD)/bad_final.odb CHAINS=$(BUILD)/scan_chains.txt $(OPENROAD) scripts/check_final.tcl,1 not ending on their own scan_out)
	$(call expect_failure,reset unknown,scripts/sim_reset.sh --level pipe --pipe tests/cases/reset_unreset_credit.v,verdict_valid from credit_reg)
	$(call expect_failure,reset cell models,scripts/sim_reset.sh --level pipe --cells tests/cases/reset_xhide_cells.v,hide an unknown)
	@echo "every check failed on its bad input"

# Shift through every chain and BIST of every macro with a defect, on the
# final netlist, and on the placed database where no final one is needed
sim-netlist: $(PUBLISH)/final/$(DESIGN).v $(PUBLISH)/final/scan_chains.txt
	python3 scripts/sim_netlist.py $^ --out build/netsim/final --jobs 8

sim-netlist-place: $(BUILD)/3_1_global_place.odb
	python3 scripts/sim_netlist.py $< $(BUILD)/scan_chains.txt --out build/netsim/place --jobs 8

sim-netlist-bad: $(BUILD)/3_1_global_place.odb
	python3 scripts/sim_netlist.py $< $(BUILD)/scan_chains.txt --bad --jobs 8

# Four-state reset of both levels, from the synthesized netlists
sim-reset: $(BUILD)/1_synth.v
	scripts/sim_reset.sh --pipe $(BUILD)/1_synth.v --top build/brivel_gpe/synth/brivel_gpe.v

# The top's GDS merge compares each block's tree with the block's own GDS
gds-merge-bad: build/gpe_pipe/final/gpe_pipe.gds
	@mkdir -p build/tests
	klayout -zz -rd in_gds=$< -rd out_gds=build/tests/gpe_pipe_doubled.gds -r tests/cases/gds_doubled_cell.py
	$(call expect_failure,block GDS comparison,klayout -zz -rd verify_only=1 -rd in_gds=build/tests/gpe_pipe_doubled.gds \
	  -rd blocks=gpe_pipe=$(abspath $<) -r flow/lib/merge_gds.py,shapes differ)

check-floorplan-bad:
	$(call expect_failure,floorplan orientation,env LAYOUT=$(BAD_FLOORPLAN) $(OPENROAD) scripts/check_floorplan.tcl,orientation  FAIL)
	$(call expect_failure,floorplan pin side,env LAYOUT=$(BAD_FLOORPLAN) $(OPENROAD) scripts/check_floorplan.tcl,desc_valid on east)

# ============================================================================
# Whole sign-off
# ============================================================================

# Every level to GDS, the sign-off command on each, and the own scripts.
# Each step runs even when an earlier one failed, and the target fails if
# any did.
signoff:
	@failed=0; \
	run() { echo "== $$*"; "$$@" || { echo "FAILED: $$*"; failed=1; }; }; \
	run $(MAKE) --no-print-directory final publish views build/gpe_pipe/synth/gpe_pipe.v; \
	run signoff run signoff/gpe_pipe.toml -j $(THREADS) --out build/signoff/gpe_pipe; \
	run $(MAKE) --no-print-directory check-final sim-netlist; \
	run $(MAKE) --no-print-directory top-publish; \
	run signoff run signoff/brivel_gpe.toml -j $(THREADS) --out build/signoff/brivel_gpe; \
	run $(MAKE) --no-print-directory check-final DESIGN=brivel_gpe FINAL_LAYOUT=build/brivel_gpe/final/brivel_gpe.odb \
	  FINAL_CHAINS=build/brivel_gpe/final/scan_chains.txt; \
	run scripts/sim_reset.sh --pipe build/gpe_pipe/final/gpe_pipe.v --top build/brivel_gpe/final/brivel_gpe.v; \
	run $(MAKE) --no-print-directory -j2 flat-timing; \
	run $(MAKE) --no-print-directory flat-timing-bad; \
	run $(MAKE) --no-print-directory ir-shift-top; \
	run $(MAKE) --no-print-directory ir-shift-bad; \
	run $(MAKE) --no-print-directory ir-shift-top-bad; \
	run $(MAKE) --no-print-directory sim-netlist-top; \
	run $(MAKE) --no-print-directory sim-netlist-top-bad; \
	run $(MAKE) --no-print-directory gds-merge-bad; \
	exit $$failed

# ============================================================================
# Pictures and cleanup
# ============================================================================

IMAGE ?= build/flow/$(DESIGN)_placed.png

image: $(BUILD)/3_2_place.odb
	$(call run,image_def,env LAYOUT=$< DEF=$(BUILD)/3_2_place.def $(OPENROAD) flow/lib/image.tcl)
	$(call run,image,env DEF=$(BUILD)/3_2_place.def IMAGE=$(IMAGE) klayout -zz -r flow/lib/image.py)
	@ls -l $(IMAGE)

clean:
	rm -rf $(BUILD)

FORCE:

# Top level
include flow/brivel_gpe/top.mk
include flow/flat.mk
include flow/ir_shift.mk
include flow/sim_top.mk

# ============================================================================
# Landing checks
# ============================================================================

.PHONY: check
check:
	@bash scripts/run_checks.sh
