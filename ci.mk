# ---------------------------------------------------------------
# ci.mk : checks run on every landing
# ---------------------------------------------------------------

ifndef CI_MK
CI_MK := 1

include tools/equiv.mk

CI_OUT    ?= build/ci
CI_JOBS   ?= 4
# The sign-off's simulations repeat exactly at any job count, so its
# steps take up to 8 cores where the machine has them. The layout keeps
# CI_JOBS threads, whose count its results depend on.
CI_SIGNOFF_JOBS ?= $(shell n=$$(nproc); echo $$(( n < 8 ? n : 8 )))
# Mutants are drawn at the top only: its draw spans the partition's
# modules too, and a second draw would double the step's time. Coverage
# joins both levels from RTL freeze on.
CI_CHECKS_PART ?= lock,design,bench,coverage
CI_CHECKS_TOP  ?= lock,design,bench,coverage,mutants
CI_MAKE    = $(MAKE) --no-print-directory -f Makefile -f ci.mk \
             SYNTH_THREADS=$(CI_JOBS) LAYOUT_THREADS=$(CI_JOBS)
# Unit benches of the units that release 1.2 changes, of the BIST units,
# the clock multiplexer and the window router. The partition bench
# covers the line buffer, and the TAP-started BIST with the APB side in
# reset covers the reset tree of the top.
CI_UNIT_BENCHES ?= apb_reg jtag_tap phase_cordic field_combine ifft8 fft32 sideband pixel_capture \
                   axis_streamer hpe_part bist_apb_reset bist_sequencer mbist_engine clock_mux \
                   window_router

# Each step appends its name, time and exit status to the times file.
# Every step runs, so that one failure does not hide the next, and the
# run fails at the end if any step did.
define ci_step
	@echo "=== $(1)"; start=$$(date +%s); $(2); status=$$?; \
	  printf '%-12s %5d s   exit %d\n' '$(1)' $$(($$(date +%s) - start)) $$status | tee -a $(CI_OUT)/times.txt
endef

# ---------------------------------------------------------------
# Whole run
# ---------------------------------------------------------------
.PHONY: ci
ci:
	@mkdir -p $(CI_OUT) && : > $(CI_OUT)/times.txt
	$(call ci_step,model,python3 -m pytest -q model/test_model.py)
	$(call ci_step,unit,$(CI_MAKE) unit-benches UNIT_BENCHES='$(CI_UNIT_BENCHES)' UNIT_OUT=$(CI_OUT)/unit)
	$(call ci_step,bench-part,signoff run -j $(CI_SIGNOFF_JOBS) signoff/hpe_part.toml --only $(CI_CHECKS_PART) --out $(CI_OUT)/hpe_part_bench)
	$(call ci_step,bench-top,signoff run -j $(CI_SIGNOFF_JOBS) signoff/hpe_top.toml --only $(CI_CHECKS_TOP) --out $(CI_OUT)/hpe_top_bench)
	$(call ci_step,place-part,$(CI_MAKE) place-part check-placed-part)
	$(call ci_step,equiv-part,$(CI_MAKE) equiv-part EQUIV_PART=$(CI_OUT)/equiv_part)
	$(call ci_step,early-part,signoff run -j $(CI_SIGNOFF_JOBS) signoff/hpe_part.toml --early $(PART)/3_place.def --out $(CI_OUT)/hpe_part_early)
	$(call ci_step,synth-top,$(CI_MAKE) abstract-part synth-top)
	$(call ci_step,early-top,signoff run -j $(CI_SIGNOFF_JOBS) signoff/hpe_top.toml --early $(TOP)/synth.v --out $(CI_OUT)/hpe_top_early)
	$(call ci_step,floorplan,$(CI_MAKE) check-floorplan)
	@echo "=== steps"; cat $(CI_OUT)/times.txt; ! grep -q 'exit [1-9]' $(CI_OUT)/times.txt

# ---------------------------------------------------------------
# Placed partition
# ---------------------------------------------------------------
# The placed database is held to each mode's constraints: no
# unconstrained endpoint, no name that matches nothing, legal macros
# and every supply pin on the grid.
CHECK_MODES := func mbist shift

.PHONY: check-placed-part
check-placed-part: $(PART)/3_place.odb scripts/check_placed.tcl
	mkdir -p $(CI_OUT)
	for mode in $(CHECK_MODES); do \
	  FLOW_LEVEL=hpe_part FLOW_BUILD=$(PART) FLOW_STAGE=3_place FLOW_SDC=constraints/hpe_part/$$mode.sdc \
	    $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit scripts/check_placed.tcl \
	    > $(CI_OUT)/check_placed_$$mode.log 2>&1 \
	    || { grep -h '^CHECK\|^Error' $(CI_OUT)/check_placed_$$mode.log; exit 1; }; \
	  grep -h '^check_placed' $(CI_OUT)/check_placed_$$mode.log; \
	done

endif
