# ---------------------------------------------------------------
# equiv.mk : eqcheck of the placed partition against its RTL
# ---------------------------------------------------------------

EQUIV_TOOL    ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_PART    ?= build/equiv/hpe_part
PART_RTL       = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/hpe_part.json'))['files']))")

# eqcheck refuses a path through a symbolic link (build is one) and
# inputs in its own working folder, so it runs in the real folder
# with the netlists one level below.
.PHONY: equiv-part
equiv-part: $(PART)/3_place.odb designs/hpe_part.json tools/equiv_part.yaml scripts/write_netlist.tcl
	rm -rf $(EQUIV_PART)
	mkdir -p $(EQUIV_PART)/in

	NETLIST_DB=$(PART)/3_place.odb NETLIST_OUT=$(EQUIV_PART)/in/net.v NETLIST_DROP_PORTS='scan_out*' \
	  $(LAYOUT_TOOL) -threads $(EQUIV_THREADS) -no_splash -exit scripts/write_netlist.tcl > $(EQUIV_PART)/netlist.log 2>&1

	$(SYNTH_TOOL) ref --top hpe_part --threads $(EQUIV_THREADS) \
	  --lib $(CELL_LIB_SLOW) --lib $(KIT_LIBS)/sg13g2_sram/lib/$(SRAM_1P)_slow_1p08V_125C.lib \
	  --remove-port scan_out --findings $(EQUIV_PART)/in/ref.findings \
	  -o $(EQUIV_PART)/in/ref.v $(PART_RTL) > $(EQUIV_PART)/ref.log 2>&1

	sed -e 's|@KIT_LIBS@|$(KIT_LIBS)|g' tools/equiv_part.yaml > $(EQUIV_PART)/job.yaml
	cd $$(realpath $(EQUIV_PART)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict\|Found difference\|diagnosis' run.log | tail -12; \
	  echo "eqcheck exit $$status"; exit $$status
