# ---------------------------------------------------------------
# checks.mk : the project's own checks beside sign-off
# ---------------------------------------------------------------

CHECKS_BUILD := build/checks
CHECK_CASES  := tests/cases/checks

.PHONY: checks check-scan check-reset check-reset-netlist check-gates check-cells check-spares \
        check-decap check-ir check-flat-timing check-flat-timing-placed check-scan-enable check-fill-drc \
        check-bad-inputs fill-timing power-breakdown

checks: check-scan check-reset check-reset-netlist check-gates check-cells check-spares check-decap \
        check-ir check-flat-timing check-scan-enable check-fill-drc equiv-final

# ---------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------
# The top's shift also runs the partition's chains, so it reads the
# partition netlist that the first run writes.
check-scan:
	python3 scripts/scan_shift_sim.py --level hpe_part --work $(CHECKS_BUILD)/scan_hpe_part
	python3 scripts/scan_shift_sim.py --level hpe_top --work $(CHECKS_BUILD)/scan_hpe_top \
	  --partition $(CHECKS_BUILD)/scan_hpe_part/hpe_part.v

check-reset:
	python3 scripts/four_state_reset.py --work $(CHECKS_BUILD)/reset_rtl

RESET_TOP_NETLIST  ?= $(firstword $(wildcard build/signoff/hpe_top/layout/final.v) $(CHECKS_BUILD)/scan_hpe_top/hpe_top.v)
RESET_PART_NETLIST ?= $(firstword $(wildcard build/signoff/hpe_part/layout/final.v) $(CHECKS_BUILD)/scan_hpe_part/hpe_part.v)

check-reset-netlist:
	python3 scripts/four_state_reset.py --work $(CHECKS_BUILD)/reset_netlist \
	  --netlist $(RESET_TOP_NETLIST) --partition $(RESET_PART_NETLIST)

check-gates:
	python3 scripts/gate_enables.py --work $(CHECKS_BUILD)/gates

# ---------------------------------------------------------------
# Placed database
# ---------------------------------------------------------------
check-cells:
	python3 scripts/count_cells.py

check-spares:
	python3 scripts/check_spares.py

check-decap:
	python3 scripts/check_decap.py

# ---------------------------------------------------------------
# Sign-off results
# ---------------------------------------------------------------
check-ir:
	python3 scripts/check_ir.py

check-flat-timing:
	python3 scripts/flat_timing.py --work $(CHECKS_BUILD)/flat_timing

check-flat-timing-placed:
	python3 scripts/flat_timing.py --source placed --work $(CHECKS_BUILD)/flat_timing_placed

# scan_en in shift, freed from its case analysis and given the scan
# ports' budget, at the partition, the top and flat
check-scan-enable:
	python3 scripts/scan_enable_timing.py --work $(CHECKS_BUILD)/scan_enable

# The kit's fill rules on each level's filled GDS, the partitions merged
# into the top's: every fill table of the kit's DRC runner on the whole
# GDS, failing on any marker. Sign-off's drc at the top does not count a
# marker inside a hardened partition's outline, where the top's wires
# meet the partition's own fill, so this check stands in for it there
# (signoff/pending, fill-drc).
check-fill-drc:
	python3 scripts/fill_drc.py --gds $(PART)/7_final.gds --top hpe_part --work $(CHECKS_BUILD)/fill_drc/hpe_part
	python3 scripts/fill_drc.py --gds $(TOP)/7_final.gds --top hpe_top --work $(CHECKS_BUILD)/fill_drc/hpe_top

# Slack with the GDS's metal fill against the routed database, which
# sign-off times without it. It is a measurement and neither passes
# nor fails.
fill-timing:
	python3 scripts/fill_timing.py --work $(CHECKS_BUILD)/fill_timing

# Power of each level by unit and class, from the sign-off's power
# results. POWER_BASELINE names another run's sign-off folder (such as
# a release's build/signoff) to compare with. It is a measurement and
# fails only on results that it cannot read.
POWER_SIGNOFF  ?= build/signoff
POWER_BASELINE ?=
POWER_DEPTH    ?= 1
POWER_TOP_RUN  ?= hpe_top

power-breakdown:
	python3 scripts/power_breakdown.py --signoff $(POWER_SIGNOFF)/hpe_part --depth $(POWER_DEPTH) \
	  $(if $(POWER_BASELINE),--baseline $(POWER_BASELINE)/hpe_part)
	python3 scripts/power_breakdown.py --signoff $(POWER_SIGNOFF)/$(POWER_TOP_RUN) --depth $(POWER_DEPTH) \
	  --block hpe_part=$(POWER_SIGNOFF)/hpe_part \
	  $(if $(POWER_BASELINE),--baseline $(POWER_BASELINE)/$(POWER_TOP_RUN) --baseline-block hpe_part=$(POWER_BASELINE)/hpe_part)

# ---------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------
# Each check must fail on its own bad case, for the reason given. Each
# gate fault names the report it must give on its own line.
GATE_FAULTS := gate_line_buffer_pair gate_fft32_busy gate_ifft8_drain gate_bank_output gate_sram_read \
               gate_sideband_crop gate_write_queue gate_combine gate_region gate_bist_capture \
               gate_fft32_ring gate_fft32_line gate_fft32_bank gate_bank_command

check-bad-inputs:
	python3 scripts/scan_shift_sim.py --level hpe_part --netlist $(CHECK_CASES)/scan_inverted_link.v \
	  --chains 0-1 --work $(CHECKS_BUILD)/bad_scan 2>&1 | grep -q 'FAIL  chain 1 is broken'
	python3 scripts/scan_shift_sim.py --level hpe_part --netlist $(CHECK_CASES)/scan_lockup_latches.v \
	  --chains 0-2 --work $(CHECKS_BUILD)/bad_lockup > $(CHECKS_BUILD)/bad_lockup.txt 2>&1; \
	  grep -q 'FAIL  chain 1: lock-up latch scan_lockup_b (sg13g2_dlhq_1) is open while its clock is high' \
	    $(CHECKS_BUILD)/bad_lockup.txt && \
	  grep -q 'FAIL  chain 2: lock-up latch scan_lockup_c is clocked from clk' $(CHECKS_BUILD)/bad_lockup.txt && \
	  grep -q '^    0       2        1  clk        pass' $(CHECKS_BUILD)/bad_lockup.txt
	python3 scripts/scan_shift_sim.py --level hpe_part --netlist build/hpe_part/synth.v \
	  --work $(CHECKS_BUILD)/bad_scan_synth 2>&1 | grep -q 'are not stitched'
	rm -rf $(CHECKS_BUILD)/bad_reset
	mkdir -p $(CHECKS_BUILD)/bad_reset
	cp -r rtl $(CHECKS_BUILD)/bad_reset/
	patch -s -d $(CHECKS_BUILD)/bad_reset -p1 < $(CHECK_CASES)/reset_x_pslverr.patch
	sed 's|^rtl/|$(CHECKS_BUILD)/bad_reset/rtl/|' rtl/files.f > $(CHECKS_BUILD)/bad_reset/files.f
	python3 scripts/four_state_reset.py --files $(CHECKS_BUILD)/bad_reset/files.f \
	  --work $(CHECKS_BUILD)/bad_reset/run 2>&1 | grep -q '^apb_pslverr  unknown'
	for fault in $(GATE_FAULTS); do \
	  rm -rf $(CHECKS_BUILD)/bad_$$fault && mkdir -p $(CHECKS_BUILD)/bad_$$fault && \
	  cp -r rtl $(CHECKS_BUILD)/bad_$$fault/ && \
	  patch -s -d $(CHECKS_BUILD)/bad_$$fault -p1 < $(CHECK_CASES)/$$fault.patch && \
	  sed 's|^rtl/|$(CHECKS_BUILD)/bad_'$$fault'/rtl/|' rtl/files.f > $(CHECKS_BUILD)/bad_$$fault/files.f && \
	  { python3 scripts/gate_enables.py --files $(CHECKS_BUILD)/bad_$$fault/files.f --runs workload \
	      --work $(CHECKS_BUILD)/bad_$$fault/run > $(CHECKS_BUILD)/bad_$$fault/report.txt; true; } && \
	  grep -q "$$(sed -n 's/^Expected report: //p' $(CHECK_CASES)/$$fault.patch)" $(CHECKS_BUILD)/bad_$$fault/report.txt \
	  || { echo "$$fault: the gate check did not fail as expected"; exit 1; }; \
	done
	python3 scripts/count_cells.py --only hpe_part --part $(CHECK_CASES)/cells_low_util.def \
	  | grep -q 'utilization 6.00% outside'
	mkdir -p $(CHECKS_BUILD)/bad_cells
	awk '/^COMPONENTS/ { print "COMPONENTS 26501 ;"; \
	  for (i = 0; i < 26501; i++) printf "    - cell_%d sg13g2_inv_1 + PLACED ( 0 0 ) N ;\n", i; next } \
	  /^    - cell_/ { next } { print }' $(CHECK_CASES)/cells_low_util.def > $(CHECKS_BUILD)/bad_cells/over_ceiling.def
	python3 scripts/count_cells.py --only hpe_part --part $(CHECKS_BUILD)/bad_cells/over_ceiling.def \
	  | grep -q 'hpe_part has 26,501 placed cells, over its ceiling of 26,500'
	python3 scripts/check_spares.py --def $(CHECK_CASES)/spares_far_flop.def \
	  | grep -q 'FAIL  1 flip-flops lie farther than 80 um'
	python3 scripts/check_decap.py --def $(CHECK_CASES)/spares_far_flop.def \
	  | grep -q 'decap is 0.00% of standard-cell area'
	python3 scripts/check_ir.py --report hpe_part=$(CHECK_CASES)/ir_part_report.json \
	  --report hpe_top=$(CHECK_CASES)/ir_top_over_report.json | grep -q 'VDD drops 1.250% in hpe_top'
	python3 scripts/flat_timing.py --source placed --modes test --work $(CHECKS_BUILD)/bad_flat \
	  | grep -q 'missing constraints/hpe_top/test.sdc'
	python3 scripts/scan_enable_timing.py --levels hpe_part --corners slow --extra-ns 41 \
	  --work $(CHECKS_BUILD)/bad_scan_enable | grep -q 'FAIL  hpe_part slow: scan_en setup -[0-9.]* ns, [0-9]* pins negative'
	mkdir -p $(CHECKS_BUILD)/bad_handoff
	! SPARE_LEFS='$(TECH_LEF) $(CELL_LEF)' SPARE_DEF=$(CHECK_CASES)/spares_far_flop.def SPARE_LEVEL=hpe_part \
	  SPARE_OUT=$(CHECKS_BUILD)/bad_handoff/spare_map.txt openroad -no_splash -exit scripts/spare_map.tcl > /dev/null 2>&1
	grep -q 'flip-flops beyond 80 um    1' $(CHECKS_BUILD)/bad_handoff/spare_map.txt
	$(MAKE) --no-print-directory equiv-bad
	klayout -zz -r scripts/check_handoff_gds.py -rd gds=$(TOP)/7_stream.gds -rd part_gds=$(PART)/7_final.gds \
	  -rd top=hpe_top -rd block=hpe_part -rd copies=4 -rd layers='$(FILL_LAYERS)' \
	  -rd top_fill_log=$(TOP)/7_final_fill.log -rd part_fill_log=$(PART)/7_final_fill.log \
	  | grep -q 'FAIL  Activ fill in hpe_top: 0 shapes, its fill step laid'
	python3 scripts/check_timing_views.py slow=$(PART)/hpe_part_slow.lib typ=$(PART)/hpe_part_slow.lib \
	  fast=$(PART)/hpe_part_fast.lib | grep -q 'delays do not fall from slow to typ to fast'
	python3 scripts/block_netlist.py --part $(TOP)/7_eco.v --top $(TOP)/7_eco.v --module hpe_part \
	  --out $(CHECKS_BUILD)/bad_handoff/block.v | grep -q "defines \['hpe_top'\], not hpe_part alone"
	python3 scripts/ir_results.py --signoff $(CHECKS_BUILD)/bad_handoff --out $(CHECKS_BUILD)/bad_handoff/ir.txt \
	  | grep -q 'missing $(CHECKS_BUILD)/bad_handoff/hpe_part/ir/VDD.log'
	python3 scripts/power_breakdown.py --signoff $(CHECK_CASES)/power_no_column \
	  | grep -q 'power/instances.tsv has no column switching_w'
	python3 scripts/power_breakdown.py --signoff $(CHECK_CASES)/power_unparsed \
	  | grep -q 'power/instances.tsv:3: unparsed line'
	python3 scripts/power_breakdown.py --signoff $(CHECK_CASES)/power_totals \
	  | grep -q 'power_mw sums to 0.0110 mW over the table, but the report gives 12.0000 mW'
	python3 scripts/power_breakdown.py --signoff $(CHECKS_BUILD)/bad_power_missing \
	  | grep -q 'missing $(CHECKS_BUILD)/bad_power_missing/power/instances.tsv'
	mkdir -p $(CHECKS_BUILD)/bad_fill
	klayout -zz -r $(CHECK_CASES)/tm2_over_fill.py -rd gds_in=$(PART)/7_final.gds \
	  -rd gds_out=$(CHECKS_BUILD)/bad_fill/tm2_over_fill.gds > /dev/null
	python3 scripts/fill_drc.py --gds $(CHECKS_BUILD)/bad_fill/tm2_over_fill.gds --top hpe_part \
	  --tables topmetal2filler --jobs 1 --work $(CHECKS_BUILD)/bad_fill/run \
	  | grep -q 'FAIL  TM2Fil.c: 1 markers in hpe_part'
	@echo "BAD INPUTS: every check failed as it should"

