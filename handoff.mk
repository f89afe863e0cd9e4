# ---------------------------------------------------------------
# handoff.mk : views for chip integration from the final databases
# ---------------------------------------------------------------

# Nothing here reruns the flow. Every input must already stand in
# build/, and a missing one stops the hand-off with the target that
# builds it, so the views always come from one set of databases.
HANDOFF         := build/handoff
HANDOFF_WORK    := build/handoff_work
HANDOFF_CPUS    ?= 0-7
HANDOFF_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# HANDOFF_RUN names the run in the manifest, such as
# HANDOFF_RUN='make signoff at 1a2b3c4'.
HANDOFF_RUN     ?=
# A release build (HANDOFF_RELEASE=1) refuses a checkout with
# uncommitted changes, before it starts and again at the manifest.
HANDOFF_RELEASE ?=

HANDOFF_PIN     = taskset -c $(HANDOFF_CPUS)
HANDOFF_VIEWS   := $(PART)/hpe_part.lef $(PART)/hpe_part_slow.lib $(PART)/hpe_part_typ.lib $(PART)/hpe_part_fast.lib

# ---------------------------------------------------------------
# Release handed off
# ---------------------------------------------------------------
# Inputs of the release that this tree builds, 1.4. Earlier releases
# are handed off from their own commits (make release).
HANDOFF_VERSION       := 1.4
HANDOFF_TOP_GDS       := $(TOP)/7_final.gds
HANDOFF_TOP_DEF       := $(TOP)/7_eco.def
HANDOFF_TOP_NETLIST   := $(TOP)/7_eco.v
HANDOFF_TOP_CONFIG    := signoff/hpe_top.toml
HANDOFF_TOP_SIGNOFF   := build/signoff/hpe_top
HANDOFF_PART_SIGNOFF  := build/signoff/hpe_part
HANDOFF_COPY_PART_GDS :=
HANDOFF_SPARE_CHANGES :=
HANDOFF_EXTRA         :=
HANDOFF_EXTRA_INPUTS  :=
HANDOFF_BUILDER       := make signoff

HANDOFF_INPUTS  = $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_NETLIST) \
                  $(PART)/7_final.gds $(PART)/7_eco.def $(PART)/7_eco.v $(HANDOFF_VIEWS) $(HANDOFF_EXTRA_INPUTS)

.PHONY: handoff handoff-inputs handoff-gds handoff-views handoff-netlists handoff-spef handoff-sdc \
        handoff-spares handoff-ir handoff-outline

# ---------------------------------------------------------------
# Whole hand-off
# ---------------------------------------------------------------
# Every part runs, so that one failure does not hide the next, and
# the manifest lists what was made. A release build checks the
# checkout before the previous views are removed, so that a refused
# build leaves them as they were.
handoff:
	$(if $(HANDOFF_RELEASE),python3 scripts/handoff_manifest.py --check-clean)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory handoff-inputs
	status=0; \
	$(MAKE) --no-print-directory -k handoff-gds handoff-views handoff-netlists handoff-spef handoff-sdc \
	  handoff-spares handoff-ir handoff-outline $(HANDOFF_EXTRA) || status=1; \
	python3 scripts/handoff_manifest.py --dir $(HANDOFF) --version $(HANDOFF_VERSION) --database $(HANDOFF_TOP_DEF) \
	  --level hpe_part=$(HANDOFF_PART_SIGNOFF) --level hpe_top=$(HANDOFF_TOP_SIGNOFF) \
	  $(if $(HANDOFF_RELEASE),--release) $(if $(HANDOFF_RUN),--run '$(HANDOFF_RUN)') || status=1; \
	if [ $$status = 0 ]; then echo "HANDOFF DONE in $(HANDOFF)"; else echo "HANDOFF INCOMPLETE in $(HANDOFF)"; fi; \
	exit $$status

handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "FAIL  missing $$file ($(HANDOFF_BUILDER) builds it)"; missing=1; }; \
	done; \
	exit $$missing

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------
# The top's final GDS is handed off as it is, once it is shown to be
# filled and to hold the four partition instances with the
# partition's own filled GDS. HANDOFF_COPY_PART_GDS=yes hands off that
# partition GDS beside it.
handoff-gds:
	mkdir -p $(HANDOFF)
	$(HANDOFF_PIN) klayout -zz -r scripts/check_handoff_gds.py -rd gds=$(HANDOFF_TOP_GDS) \
	  -rd part_gds=$(PART)/7_final.gds -rd top=hpe_top -rd block=hpe_part -rd copies=4 \
	  -rd layers='$(FILL_LAYERS)' -rd top_fill_log=$(basename $(HANDOFF_TOP_GDS))_fill.log \
	  -rd part_fill_log=$(PART)/7_final_fill.log > $(HANDOFF)/hpe_top_gds_check.txt 2>&1 \
	  || { cat $(HANDOFF)/hpe_top_gds_check.txt; exit 1; }
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/hpe_top.gds
	$(if $(HANDOFF_COPY_PART_GDS),cp $(PART)/7_final.gds $(HANDOFF)/hpe_part.gds)

# ---------------------------------------------------------------
# Partition abstract and timing model
# ---------------------------------------------------------------
handoff-views:
	mkdir -p $(HANDOFF)
	python3 scripts/check_timing_views.py slow=$(PART)/hpe_part_slow.lib typ=$(PART)/hpe_part_typ.lib \
	  fast=$(PART)/hpe_part_fast.lib > $(HANDOFF)/hpe_part_views_check.txt \
	  || { cat $(HANDOFF)/hpe_part_views_check.txt; exit 1; }
	cp $(HANDOFF_VIEWS) $(HANDOFF)/

# ---------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------
handoff-netlists:
	mkdir -p $(HANDOFF)
	cp $(PART)/7_eco.v $(HANDOFF)/hpe_part.v
	cp $(HANDOFF_TOP_NETLIST) $(HANDOFF)/hpe_top.v
	python3 scripts/block_netlist.py --part $(PART)/7_eco.v --top $(HANDOFF_TOP_NETLIST) --module hpe_part \
	  --out $(HANDOFF)/hpe_block.v

# ---------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------
handoff-spef:
	mkdir -p $(HANDOFF)/spef $(HANDOFF_WORK)
	rm -f $(HANDOFF)/spef/spef_sources.txt
	$(HANDOFF_PIN) python3 scripts/handoff_spef.py --level hpe_part --def $(PART)/7_eco.def \
	  --lefs '$(PART_LEFS)' --rules $(PLATFORM)/rcx_patterns.rules --corners '$(HANDOFF_CORNERS)' \
	  --signoff $(HANDOFF_PART_SIGNOFF) --out $(HANDOFF)/spef --work $(HANDOFF_WORK)
	$(HANDOFF_PIN) python3 scripts/handoff_spef.py --level hpe_top --def $(HANDOFF_TOP_DEF) \
	  --lefs '$(TOP_LEFS)' --rules $(PLATFORM)/rcx_patterns.rules --corners '$(HANDOFF_CORNERS)' \
	  --signoff $(HANDOFF_TOP_SIGNOFF) --out $(HANDOFF)/spef --work $(HANDOFF_WORK)

handoff-sdc:
	python3 scripts/handoff_sdc.py --config signoff/hpe_part.toml --out $(HANDOFF)/sdc/hpe_part
	python3 scripts/handoff_sdc.py --config $(HANDOFF_TOP_CONFIG) --out $(HANDOFF)/sdc/hpe_top

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
# The project's spare check reads the same DEFs, and its figures go
# beside the maps for comparison. With HANDOFF_SPARE_CHANGES, the
# ECO's list of changed instances, both mark the spares that the ECO
# took and hold them to that list.
handoff-spares:
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	SPARE_LEFS='$(PART_LEFS)' SPARE_DEF=$(PART)/7_eco.def SPARE_LEVEL=hpe_part \
	  SPARE_OUT=$(HANDOFF)/spare_map_hpe_part.txt \
	  $(HANDOFF_PIN) openroad -no_splash -exit scripts/spare_map.tcl > $(HANDOFF_WORK)/spare_map_hpe_part.log 2>&1 \
	  || { tail -3 $(HANDOFF_WORK)/spare_map_hpe_part.log; exit 1; }
	SPARE_LEFS='$(TOP_LEFS)' SPARE_DEF=$(HANDOFF_TOP_DEF) SPARE_LEVEL=hpe_top SPARE_PARTITIONS=hpe_part \
	  SPARE_OUT=$(HANDOFF)/spare_map_hpe_top.txt $(if $(HANDOFF_SPARE_CHANGES),SPARE_CHANGES=$(HANDOFF_SPARE_CHANGES)) \
	  $(HANDOFF_PIN) openroad -no_splash -exit scripts/spare_map.tcl > $(HANDOFF_WORK)/spare_map_hpe_top.log 2>&1 \
	  || { tail -3 $(HANDOFF_WORK)/spare_map_hpe_top.log; exit 1; }
	python3 scripts/check_spares.py --def $(PART)/7_eco.def --def $(HANDOFF_TOP_DEF) \
	  $(if $(HANDOFF_SPARE_CHANGES),--eco) \
	  > $(HANDOFF)/spare_check.txt || { cat $(HANDOFF)/spare_check.txt; exit 1; }

# ---------------------------------------------------------------
# Static drop
# ---------------------------------------------------------------
# The picture needs the sign-off's voltage at every cell terminal,
# which only its drop analysis writes.
handoff-ir:
	mkdir -p $(HANDOFF)
	python3 scripts/ir_results.py --level hpe_part=$(HANDOFF_PART_SIGNOFF) --level hpe_top=$(HANDOFF_TOP_SIGNOFF) \
	  --out $(HANDOFF)/ir_results.txt > $(HANDOFF_WORK)/ir_results.log \
	  || { cat $(HANDOFF_WORK)/ir_results.log; exit 1; }
	if [ -s $(HANDOFF_TOP_SIGNOFF)/ir/VDD.voltage.csv ] && [ -s $(HANDOFF_TOP_SIGNOFF)/ir/VSS.voltage.csv ]; then \
	  $(HANDOFF_PIN) python3 scripts/drop_map.py --ir $(HANDOFF_TOP_SIGNOFF)/ir --def $(HANDOFF_TOP_DEF) \
	    --lef $(PART)/hpe_part.lef --config $(HANDOFF_TOP_CONFIG) --out $(HANDOFF)/drop_map_hpe_top.png \
	    --title "hpe_top static drop at the workload's power, sign-off run in $(HANDOFF_TOP_SIGNOFF)"; \
	else \
	  echo "note  no voltage file in $(HANDOFF_TOP_SIGNOFF)/ir, so no drop map"; \
	fi

# ---------------------------------------------------------------
# Outline, grid and pins
# ---------------------------------------------------------------
handoff-outline:
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	OUTLINE_LEFS='$(TOP_LEFS)' OUTLINE_DEF=$(HANDOFF_TOP_DEF) OUTLINE_OUT=$(HANDOFF)/outline_hpe_top.txt \
	  $(HANDOFF_PIN) openroad -no_splash -exit scripts/outline_report.tcl > $(HANDOFF_WORK)/outline_hpe_top.log 2>&1 \
	  || { tail -3 $(HANDOFF_WORK)/outline_hpe_top.log; exit 1; }
	OUTLINE_LEFS='$(PART_LEFS)' OUTLINE_DEF=$(PART)/7_eco.def OUTLINE_OUT=$(HANDOFF)/outline_hpe_part.txt \
	  $(HANDOFF_PIN) openroad -no_splash -exit scripts/outline_report.tcl > $(HANDOFF_WORK)/outline_hpe_part.log 2>&1 \
	  || { tail -3 $(HANDOFF_WORK)/outline_hpe_part.log; exit 1; }
