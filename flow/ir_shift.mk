# ============================================================================
# ir_shift.mk : static IR drop of both levels in scan shift
# ============================================================================

IR_SHIFT_OUT     ?= build/ir_shift
IR_SHIFT_THREADS ?= 2
IR_PIPE_LAYOUT   ?= build/gpe_pipe/final/gpe_pipe.odb
IR_TOP_LAYOUT    ?= build/brivel_gpe/final/brivel_gpe.odb
IR_TOP_BUMPS     ?= build/brivel_gpe/bumps.toml
IR_TOP_VIEWS     ?= build/gpe_pipe/views

IR_OPENROAD      := openroad -no_init -exit -threads $(IR_SHIFT_THREADS)

# Each level's share of the drop limit, from its sign-off limits
ir_limit = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(1).limits.toml)

IR_PIPE_ENV := env DESIGN=gpe_pipe NUM_STAGES=$(NUM_STAGES) BUILD=build/flow/gpe_pipe/S$(NUM_STAGES) \
               LAYOUT=$(IR_PIPE_LAYOUT) LIMIT_PCT=$(call ir_limit,gpe_pipe)
IR_TOP_ENV  := env DESIGN=brivel_gpe NUM_STAGES=$(NUM_STAGES) BUILD=build/brivel_gpe \
               BLOCK_VIEWS=$(IR_TOP_VIEWS) LAYOUT=$(IR_TOP_LAYOUT) LIMIT_PCT=$(call ir_limit,brivel_gpe) \
               BUMPS=$(IR_TOP_BUMPS) BLOCK_POWER=$(IR_SHIFT_OUT)/gpe_pipe/shift_power.txt

.PHONY: ir-shift ir-shift-top ir-shift-bad ir-shift-top-bad

# Runs one level into its log and shows the verdicts
define ir_shift_run
	@mkdir -p $(IR_SHIFT_OUT)/$(1)
	@output=$$($(2) IR_OUT=$(IR_SHIFT_OUT)/$(1) $(IR_OPENROAD) scripts/ir_shift.tcl 2>&1); status=$$?; \
	echo "$$output" > $(IR_SHIFT_OUT)/$(1)/ir_shift.log; \
	$(VERDICTS) <<< "$$output"; \
	exit $$status
endef

ir-shift:
	$(call ir_shift_run,gpe_pipe,$(IR_PIPE_ENV))

# The top draws each partition's power from the partition's own run
ir-shift-top: ir-shift
	$(call ir_shift_run,brivel_gpe,$(IR_TOP_ENV))

ir-shift-bad:
	$(call expect_failure,shift drop on one supply pin,$(IR_PIPE_ENV) IR_OUT=$(IR_SHIFT_OUT)/bad \
	  IR_HOOK=tests/cases/ir_one_supply_pin.tcl $(IR_OPENROAD) scripts/ir_shift.tcl,drop_VSS       FAIL)

# The top's bump points must lie on their straps
ir-shift-top-bad: ir-shift
	$(call expect_failure,top bump point off its strap,$(patsubst BUMPS=%,BUMPS=tests/cases/bumps_off_strap.toml,$(IR_TOP_ENV)) \
	  IR_OUT=$(IR_SHIFT_OUT)/top_bad $(IR_OPENROAD) scripts/ir_shift.tcl,sources_VSS    FAIL)
