# ---------------------------------------------------------------
# equiv.mk : eqcheck of the partition and the top against their RTL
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

# ---------------------------------------------------------------
# Final databases against the RTL
# ---------------------------------------------------------------
# The signed-off netlists (7_eco at each level) are proved against the
# RTL with the same job as the placed partition. At the top, the
# partition and the SRAMs are boxes compared at their pins, and the
# RTL of the partition is left out. The top's own scan outputs come
# from chains that the RTL lacks, so scan_out is taken off both sides.
EQUIV_FINAL   ?= build/equiv/final
EQUIV_BAD     ?= build/equiv/bad
PART_ONLY_RTL  = $(filter rtl/part/%,$(PART_RTL))
TOP_RTL        = $(filter-out $(PART_ONLY_RTL),$(shell grep -v '^\s*\(//\|#\|+\|-\|$$\)' rtl/files.f))
TOP_REF_LIBS   = --lib $(CELL_LIB_SLOW) --lib $(KIT_LIBS)/sg13g2_sram/lib/$(SRAM_1P)_slow_1p08V_125C.lib \
                 --lib $(KIT_LIBS)/sg13g2_sram/lib/$(SRAM_2P)_slow_1p08V_125C.lib --lib $(PART)/hpe_part_slow.lib

# equiv_run: folder, job template, netlist database, top, reference sources, reference libraries
define equiv_run
	rm -rf $(1)
	mkdir -p $(1)/in
	NETLIST_DB=$(3) NETLIST_OUT=$(1)/in/net.v NETLIST_DROP_PORTS='scan_out*' \
	  $(LAYOUT_TOOL) -threads $(EQUIV_THREADS) -no_splash -exit scripts/write_netlist.tcl > $(1)/netlist.log 2>&1
	$(SYNTH_TOOL) ref --top $(4) --threads $(EQUIV_THREADS) $(6) \
	  --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(5) > $(1)/ref.log 2>&1
	sed -e 's|@KIT_LIBS@|$(KIT_LIBS)|g' -e 's|@PART_LIB@|$(realpath $(PART))/hpe_part_slow.lib|g' $(2) > $(1)/job.yaml
endef

define equiv_prove
	cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict\|Found difference\|diagnosis' run.log | tail -12; \
	  echo "eqcheck exit $$status"; exit $$status
endef

.PHONY: equiv-final equiv-final-part equiv-final-top equiv-bad
equiv-final: equiv-final-part equiv-final-top

equiv-final-part: $(PART)/7_eco.odb designs/hpe_part.json tools/equiv_part.yaml scripts/write_netlist.tcl
	$(call equiv_run,$(EQUIV_FINAL)/hpe_part,tools/equiv_part.yaml,$(PART)/7_eco.odb,hpe_part,$(PART_RTL),--lib $(CELL_LIB_SLOW) --lib $(KIT_LIBS)/sg13g2_sram/lib/$(SRAM_1P)_slow_1p08V_125C.lib)
	$(call equiv_prove,$(EQUIV_FINAL)/hpe_part)

equiv-final-top: $(TOP)/7_eco.odb $(PART)/hpe_part_slow.lib rtl/files.f tools/equiv_top.yaml scripts/write_netlist.tcl
	$(call equiv_run,$(EQUIV_FINAL)/hpe_top,tools/equiv_top.yaml,$(TOP)/7_eco.odb,hpe_top,$(TOP_RTL),$(TOP_REF_LIBS))
	$(call equiv_prove,$(EQUIV_FINAL)/hpe_top)

# The proof is seen to fail on a copy of the top's final netlist in
# which one two-input NAND of the register file's logic is drawn as a
# NOR: eqcheck has to end in anything but exit 0.
equiv-bad: $(TOP)/7_eco.odb $(PART)/hpe_part_slow.lib rtl/files.f tools/equiv_top.yaml scripts/write_netlist.tcl
	$(call equiv_run,$(EQUIV_BAD),tools/equiv_top.yaml,$(TOP)/7_eco.odb,hpe_top,$(TOP_RTL),$(TOP_REF_LIBS))
	python3 scripts/swap_cell.py --netlist $(EQUIV_BAD)/in/net.v --from sg13g2_nand2_1 --to sg13g2_nor2_1 \
	  --near u_regs > $(EQUIV_BAD)/swap.txt
	cat $(EQUIV_BAD)/swap.txt
	cd $$(realpath $(EQUIV_BAD)) && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; }; \
	  grep -h 'Verdict' run.log | tail -2; echo "eqcheck exit $$status on the altered netlist"; test $$status -ne 0
