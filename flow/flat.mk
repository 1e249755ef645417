# ============================================================================
# flat.mk : flat timing of the whole hierarchy
# ============================================================================

FLAT_TOP      ?= brivel_gpe
FLAT_DIR      ?= build/flat
FLAT_CORNERS  ?= ss ff
FLAT_MODES    := func bist shift capture
FLAT_LEVELS   := gpe_pipe $(filter-out gpe_pipe,$(FLAT_TOP))
FLAT_SPEFS    := $(foreach level,$(FLAT_LEVELS),$(FLAT_DIR)/$(level).spef)
FLAT_RUNS     := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(FLAT_TOP)/$(corner)_$(mode).log))
FLAT_HOOK_BAD := tests/cases/flat_late_clock.tcl

# Each session takes one thread, so that make -j2 runs two side by side
FLAT_OPENROAD := openroad -no_init -exit -threads 1

.PHONY: flat-timing flat-timing-bad flat-spef

# ============================================================================
# Parasitics
# ============================================================================

# The final databases are not prerequisites, because the publish rules would
# then rebuild a level whose flow inputs have changed. A SPEF is extracted
# again only when it is older than its database.
$(FLAT_DIR)/%.spef: FORCE
	@layout=build/$*/final/$*.odb; \
	if [ -f $$layout ] && [ $@ -nt $$layout ] && [ $@ -nt scripts/extract_spef.tcl ]; then exit 0; fi; \
	mkdir -p $(@D); \
	echo "extract $*: $@"; \
	env LAYOUT=$$layout SPEF=$@ $(FLAT_OPENROAD) scripts/extract_spef.tcl > $(FLAT_DIR)/$*.extract.log 2>&1 || \
	  { tail -5 $(FLAT_DIR)/$*.extract.log; echo "extract $* failed, see $(FLAT_DIR)/$*.extract.log"; exit 1; }

flat-spef: $(FLAT_SPEFS)

# ============================================================================
# Sessions
# ============================================================================

# One session for each corner and mode. A session records its exit status
# and never stops make, so that every verdict is printed below.
$(FLAT_DIR)/$(FLAT_TOP)/%.log: $(FLAT_SPEFS) scripts/flat_timing.tcl FORCE
	@mkdir -p $(@D)
	@echo "flat $(FLAT_TOP) $*"
	@env TOP=$(FLAT_TOP) CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) SPEF_DIR=$(FLAT_DIR) \
	  $(FLAT_OPENROAD) scripts/flat_timing.tcl > $@ 2>&1; echo $$? > $(@:.log=.status)

flat-timing: $(FLAT_RUNS)
	@failed=0; \
	for log in $(FLAT_RUNS); do \
	  echo "== $$(basename $$log .log)"; \
	  $(VERDICTS) $$log; \
	  [ "$$(cat $${log%.log}.status)" = 0 ] || { echo "exit status $$(cat $${log%.log}.status), see $$log"; failed=1; }; \
	done; \
	exit $$failed

# ============================================================================
# Bad input
# ============================================================================

# One slow clock leaf in a partition must fail hold and skew
FLAT_BAD := env TOP=$(FLAT_TOP) CORNER=ff MODE=func SPEF_DIR=$(FLAT_DIR) FLAT_HOOK=$(FLAT_HOOK_BAD) \
            $(FLAT_OPENROAD) scripts/flat_timing.tcl

flat-timing-bad: $(FLAT_SPEFS)
	$(call expect_failure,flat hold,$(FLAT_BAD),hold_func *FAIL)
	$(call expect_failure,flat skew,$(FLAT_BAD),skew_core_clk *FAIL)
	@echo "flat timing failed on its bad input"
