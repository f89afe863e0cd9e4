# ---------------------------------------------------------------
# Makefile : synthesis and layout of the partition and the top
# ---------------------------------------------------------------

SHELL := /bin/bash

PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIBS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_1P   := RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_2P   := RM_IHPSG13_2P_256x32_c2_bm_bist

RTL_FILE_LIST   ?= rtl/files.f
SIGNOFF_SDC_DIR ?= /opt/signoff

PART := build/hpe_part
TOP  := build/hpe_top
PHYS := build/phys

include tools/flow.mk

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
# The partition is laid out with its functional SDC, the top with
# its layout SDC, which also times port B of the results SRAM on clk
# as in mbist. Until those exist, a scratch file with the clocks alone
# stands in.
PART_SDC ?= $(if $(wildcard constraints/hpe_part/func.sdc),constraints/hpe_part/func.sdc,$(PHYS)/clocks_hpe_part.sdc)
TOP_SDC  ?= $(if $(wildcard constraints/hpe_top/layout.sdc),constraints/hpe_top/layout.sdc,$(PHYS)/clocks_hpe_top.sdc)

$(PHYS)/clocks_hpe_part.sdc:
	mkdir -p $(@D)
	printf '%s\n' \
	  'create_clock -name clk -period 8.47 [get_ports clk]' \
	  'set_clock_uncertainty -setup 0.25 [get_clocks clk]' \
	  'set_clock_uncertainty -hold 0.05 [get_clocks clk]' > $@

$(PHYS)/clocks_hpe_top.sdc:
	mkdir -p $(@D)
	printf '%s\n' \
	  'create_clock -name clk -period 8.47 [get_ports clk]' \
	  'create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]' \
	  'create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]' \
	  'set_clock_groups -asynchronous -group clk -group apb_pclk -group jtag_tck' \
	  'set_clock_uncertainty -setup 0.25 [all_clocks]' \
	  'set_clock_uncertainty -hold 0.05 [all_clocks]' > $@

# ---------------------------------------------------------------
# Views for synthesis
# ---------------------------------------------------------------
CELL_LIB_SLOW := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF      := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM)/lef/sg13g2_stdcell.lef

PART_LIBS := $(CELL_LIB_SLOW) $(KIT_LIBS)/sg13g2_sram/lib/$(SRAM_1P)_slow_1p08V_125C.lib
PART_LEFS := $(TECH_LEF) $(CELL_LEF) $(KIT_LIBS)/sg13g2_sram/lef/$(SRAM_1P).lef
TOP_LIBS  := $(CELL_LIB_SLOW) $(KIT_LIBS)/sg13g2_sram/lib/$(SRAM_1P)_slow_1p08V_125C.lib \
             $(KIT_LIBS)/sg13g2_sram/lib/$(SRAM_2P)_slow_1p08V_125C.lib $(PART)/hpe_part_slow.lib
TOP_LEFS  := $(TECH_LEF) $(CELL_LEF) $(KIT_LIBS)/sg13g2_sram/lef/$(SRAM_1P).lef \
             $(KIT_LIBS)/sg13g2_sram/lef/$(SRAM_2P).lef $(PART)/hpe_part.lef

# Layers that the density fill covers
FILL_LAYERS := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

# Drawn layout of the cells and macros for the GDS
CELL_GDS := $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
PART_GDS := $(CELL_GDS) $(KIT_LIBS)/sg13g2_sram/gds/$(SRAM_1P).gds
TOP_GDS  := $(PART_GDS) $(KIT_LIBS)/sg13g2_sram/gds/$(SRAM_2P).gds $(PART)/7_final.gds

RTL_SOURCES = $(shell test -f $(RTL_FILE_LIST) && grep -v '^\s*\(//\|#\|+\|-\|$$\)' $(RTL_FILE_LIST))

# An ECO session: $(1) build folder, $(2) level, $(3) mode, $(4) stage
# read, $(5) stage written
eco_mode = FLOW_BUILD=$(1) FLOW_SDC=constraints/$(2)/$(3).sdc FLOW_MODE=$(3) FLOW_STAGE=$(4) \
           FLOW_OUTPUT=$(5) FLOW_CORNERS='slow fast'

# ---------------------------------------------------------------
# Partition
# ---------------------------------------------------------------
PART_FLOW = FLOW_BUILD=$(PART) FLOW_SDC=$(PART_SDC)
PART_REPAIR = $(PART_FLOW) FLOW_CORNERS='slow fast'
PART_COMMON = flow/common/setup.tcl flow/common/report.tcl flow/common/rc.tcl tools/layout.tcl flow/hpe_part/settings.tcl

.PHONY: synth-part floorplan-part place-part cts-part route-part eco-part gds-part abstract-part
synth-part:     $(PART)/synth.v
floorplan-part: $(PART)/2_pdn.odb
place-part:     $(PART)/3_place.odb $(PART)/3_place_mbist_slack.rpt
cts-part:       $(PART)/4_cts.odb
route-part:     $(PART)/6_final.odb
eco-part:       $(PART)/7_eco.odb
gds-part:       $(PART)/7_final.gds
abstract-part:  $(PART)/hpe_part.lef $(PART)/hpe_part_slow.lib $(PART)/hpe_part_typ.lib $(PART)/hpe_part_fast.lib

$(PART)/synth.v: $(RTL_FILE_LIST) $(RTL_SOURCES) $(PART_SDC) tools/synth.tcl
	$(call run_synthesis,hpe_part,$(PART),$(PART_SDC),$(PART_LIBS),$(PART_LEFS),)

$(PART)/1_floorplan.odb: $(PART)/synth.v $(PART_COMMON) flow/common/tracks.tcl flow/hpe_part/floorplan.tcl
	$(call run_layout,hpe_part,flow/hpe_part/floorplan.tcl,$(PART)/1_floorplan.log,$(PART_FLOW))

$(PART)/2_pdn.odb: $(PART)/1_floorplan.odb flow/hpe_part/pdn.tcl
	$(call run_layout,hpe_part,flow/hpe_part/pdn.tcl,$(PART)/2_pdn.log,$(PART_FLOW))

$(PART)/3_place.odb: $(PART)/2_pdn.odb flow/common/scan.tcl flow/common/spares.tcl flow/common/buffering.tcl flow/hpe_part/place.tcl
	$(call run_layout,hpe_part,flow/hpe_part/place.tcl,$(PART)/3_place.log,$(PART_FLOW))

$(PART)/4_cts.odb: $(PART)/3_place.odb flow/hpe_part/cts.tcl
	$(call run_layout,hpe_part,flow/hpe_part/cts.tcl,$(PART)/4_cts.log,$(PART_REPAIR))

$(PART)/5_route.odb: $(PART)/4_cts.odb flow/common/decap.tcl flow/common/route.tcl flow/common/buffering.tcl
	$(call run_layout,hpe_part,flow/common/route.tcl,$(PART)/5_route.log,$(PART_REPAIR))

$(PART)/6_final.odb: $(PART)/5_route.odb flow/common/final.tcl
	$(call run_layout,hpe_part,flow/common/final.tcl,$(PART)/6_final.log,$(PART_REPAIR))

$(PART)/6_final.def $(PART)/6_final.v: $(PART)/6_final.odb

# ECO on the routed database, one session a mode in sign-off's order
$(PART)/7_eco_func.odb: $(PART)/6_final.odb flow/hpe_part/eco.tcl constraints/hpe_part/func.sdc constraints/hpe_part/hpe_part.sdc
	$(call run_layout,hpe_part,flow/hpe_part/eco.tcl,$(PART)/7_eco_func.log,$(call eco_mode,$(PART),hpe_part,func,6_final,7_eco_func))

$(PART)/7_eco_mbist.odb: $(PART)/7_eco_func.odb constraints/hpe_part/mbist.sdc
	$(call run_layout,hpe_part,flow/hpe_part/eco.tcl,$(PART)/7_eco_mbist.log,$(call eco_mode,$(PART),hpe_part,mbist,7_eco_func,7_eco_mbist))

$(PART)/7_eco.odb: $(PART)/7_eco_mbist.odb constraints/hpe_part/shift.sdc
	$(call run_layout,hpe_part,flow/hpe_part/eco.tcl,$(PART)/7_eco.log,$(call eco_mode,$(PART),hpe_part,shift,7_eco_mbist,7_eco))

$(PART)/7_eco.def $(PART)/7_eco.v: $(PART)/7_eco.odb

$(PART)/7_stream.gds: $(PART)/7_eco.def flow/common/stream_gds.py
	$(call stream_gds,$<,$@,$(PART_GDS),$(PART_LEFS))

# The banks draw nothing above Metal4, so Metal5 and the top metals
# are filled over them too, which Metal5's density needs. The top's
# TopMetal2 supply straps, 8 um wide, cross the partition on lanes
# that are symmetric about its mid-height, so every orientation sees
# them at the same place. Fill keeps 3 um from each strap (TM2Fil.c)
# and 1 um more. The lanes follow the partition's height, so they are
# read from the top's settings once the abstract gives the outline.
PART_STRAP_LANES = $(shell printf '%s\n' 'source flow/hpe_top/settings.tcl' \
  'puts [format "TopMetal2 %.3f %.3f %.1f" [expr {$$top2_pitch / 2}] $$top2_part_offset [expr {$$top2_width / 2 + 4}]]' | tclsh)

$(PART)/7_final.gds: $(PART)/7_stream.gds $(PART)/hpe_part.lef flow/hpe_top/settings.tcl flow/common/fill_gds.py
	$(call fill_gds,$<,$@,$(FILL_LAYERS),Metal5 TopMetal1 TopMetal2,$(SRAM_1P),,$(PART_STRAP_LANES))

$(PART)/3_place_mbist_slack.rpt: $(PART)/3_place.odb constraints/hpe_part/mbist.sdc flow/common/timing.tcl
	$(call run_layout,hpe_part,flow/common/timing.tcl,$(PART)/3_place_mbist.log,\
	  FLOW_BUILD=$(PART) FLOW_SDC=constraints/hpe_part/mbist.sdc FLOW_STAGE=3_place FLOW_MODE=mbist)

# One session a corner, or every view gets the slow clock-to-output.
$(PART)/hpe_part_%.lib: $(PART)/7_eco.odb flow/hpe_part/abstract.tcl
	$(call run_layout,hpe_part,flow/hpe_part/abstract.tcl,$(PART)/abstract_$*.log,\
	  FLOW_BUILD=$(PART) FLOW_SDC=$(PART_SDC) FLOW_STAGE=7_eco FLOW_CORNER=$*)

$(PART)/hpe_part.lef: $(PART)/hpe_part_slow.lib

# ---------------------------------------------------------------
# Top
# ---------------------------------------------------------------
TOP_FLOW = FLOW_BUILD=$(TOP) FLOW_SDC=$(TOP_SDC)
TOP_REPAIR = $(TOP_FLOW) FLOW_CORNERS='slow fast'
TOP_COMMON = flow/common/setup.tcl flow/common/report.tcl flow/common/rc.tcl tools/layout.tcl flow/hpe_top/settings.tcl

.PHONY: synth-top floorplan-top place-top cts-top route-top eco-top gds-top
synth-top:     $(TOP)/synth.v
floorplan-top: $(TOP)/2_pdn.odb
place-top:     $(TOP)/3_place.odb $(TOP)/3_place_mbist_slack.rpt
cts-top:       $(TOP)/4_cts.odb
route-top:     $(TOP)/6_final.odb
eco-top:       $(TOP)/7_eco.odb
gds-top:       $(TOP)/7_final.gds

# The top's later stages load the partition's fast view too.
$(TOP)/synth.v: $(RTL_FILE_LIST) $(RTL_SOURCES) $(TOP_SDC) tools/synth.tcl $(PART)/hpe_part_slow.lib \
                $(PART)/hpe_part_fast.lib $(PART)/hpe_part.lef
	$(call run_synthesis,hpe_top,$(TOP),$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS),hpe_part)

$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(TOP_COMMON) flow/common/tracks.tcl flow/hpe_top/floorplan.tcl
	$(call run_layout,hpe_top,flow/hpe_top/floorplan.tcl,$(TOP)/1_floorplan.log,$(TOP_FLOW))

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb flow/hpe_top/pdn.tcl
	$(call run_layout,hpe_top,flow/hpe_top/pdn.tcl,$(TOP)/2_pdn.log,$(TOP_FLOW))

$(TOP)/3_place.odb: $(TOP)/2_pdn.odb flow/common/scan.tcl flow/common/spares.tcl flow/common/buffering.tcl flow/hpe_top/place.tcl
	$(call run_layout,hpe_top,flow/hpe_top/place.tcl,$(TOP)/3_place.log,$(TOP_FLOW))

$(TOP)/4_cts.odb: $(TOP)/3_place.odb flow/hpe_top/cts.tcl
	$(call run_layout,hpe_top,flow/hpe_top/cts.tcl,$(TOP)/4_cts.log,$(TOP_REPAIR))

$(TOP)/5_route.odb: $(TOP)/4_cts.odb flow/common/decap.tcl flow/common/route.tcl flow/common/buffering.tcl
	$(call run_layout,hpe_top,flow/common/route.tcl,$(TOP)/5_route.log,$(TOP_REPAIR))

$(TOP)/6_final.odb: $(TOP)/5_route.odb flow/common/final.tcl
	$(call run_layout,hpe_top,flow/common/final.tcl,$(TOP)/6_final.log,$(TOP_REPAIR))

$(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/6_final.odb

# ECO on the routed database, one session a mode in sign-off's order
$(TOP)/7_eco_func.odb: $(TOP)/6_final.odb flow/hpe_top/eco.tcl constraints/hpe_top/func.sdc constraints/hpe_top/hpe_top.sdc
	$(call run_layout,hpe_top,flow/hpe_top/eco.tcl,$(TOP)/7_eco_func.log,$(call eco_mode,$(TOP),hpe_top,func,6_final,7_eco_func))

$(TOP)/7_eco_mbist.odb: $(TOP)/7_eco_func.odb constraints/hpe_top/mbist.sdc
	$(call run_layout,hpe_top,flow/hpe_top/eco.tcl,$(TOP)/7_eco_mbist.log,$(call eco_mode,$(TOP),hpe_top,mbist,7_eco_func,7_eco_mbist))

$(TOP)/7_eco.odb: $(TOP)/7_eco_mbist.odb constraints/hpe_top/shift.sdc
	$(call run_layout,hpe_top,flow/hpe_top/eco.tcl,$(TOP)/7_eco.log,$(call eco_mode,$(TOP),hpe_top,shift,7_eco_mbist,7_eco))

$(TOP)/7_eco.def $(TOP)/7_eco.v: $(TOP)/7_eco.odb

$(TOP)/7_stream.gds: $(TOP)/7_eco.def $(PART)/7_final.gds flow/common/stream_gds.py
	$(call stream_gds,$<,$@,$(TOP_GDS),$(TOP_LEFS))

# The partitions carry their own fill on every layer, and the SRAMs
# draw nothing above Metal4.
$(TOP)/7_final.gds: $(TOP)/7_stream.gds flow/common/fill_gds.py
	$(call fill_gds,$<,$@,$(FILL_LAYERS),Metal5 TopMetal1 TopMetal2,$(SRAM_1P) $(SRAM_2P),hpe_part,)

$(TOP)/3_place_mbist_slack.rpt: $(TOP)/3_place.odb constraints/hpe_top/mbist.sdc flow/common/timing.tcl
	$(call run_layout,hpe_top,flow/common/timing.tcl,$(TOP)/3_place_mbist.log,\
	  FLOW_BUILD=$(TOP) FLOW_SDC=constraints/hpe_top/mbist.sdc FLOW_STAGE=3_place FLOW_MODE=mbist)

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------
# Each level's run goes on whatever the other's verdict, and make
# signoff fails at the end if a run or a check failed. The top's run
# reads the partition's report, so the partition goes first.
SIGNOFF_CPUS ?= 0-7
SIGNOFF_JOBS ?= 8
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the runs' figures.
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-part signoff-top
signoff-part: $(PART)/7_final.gds $(PART)/hpe_part.lef $(PART)/hpe_part_slow.lib \
              $(PART)/hpe_part_typ.lib $(PART)/hpe_part_fast.lib
	mkdir -p build/signoff
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/hpe_part.toml --out build/signoff/hpe_part \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/hpe_part.log 2>&1; echo $$? > build/signoff/hpe_part.status
	tail -1 build/signoff/hpe_part.log

signoff-top: $(TOP)/7_final.gds signoff-part
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/hpe_top.toml --out build/signoff/hpe_top \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/hpe_top.log 2>&1; echo $$? > build/signoff/hpe_top.status
	tail -1 build/signoff/hpe_top.log

# The project's own checks, where the checks' make include is present
-include checks.mk

# The continuous-integration target, make ci
-include ci.mk
SIGNOFF_CHECKS := $(if $(wildcard checks.mk),checks)

signoff: signoff-top
	status=0; \
	for level in hpe_part hpe_top; do \
	  test "$$(cat build/signoff/$$level.status)" = 0 || status=1; \
	done; \
	$(if $(SIGNOFF_CHECKS),$(MAKE) -k $(SIGNOFF_CHECKS) || status=1;) \
	exit $$status

# ---------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------
.PHONY: check-floorplan pictures
check-floorplan: $(PART)/3_place.def $(TOP)/3_place.def
	python3 scripts/check_floorplan.py --level hpe_part --def $(PART)/3_place.def
	python3 scripts/check_floorplan.py --level hpe_top --def $(TOP)/3_place.def

$(PART)/3_place.def: $(PART)/3_place.odb
$(TOP)/3_place.def: $(TOP)/3_place.odb

# The pictures in doc/images are generated, by make pictures. The
# router draws none, so the open viewer renders the placed DEF.
pictures: doc/images/hpe_part_placed.png doc/images/hpe_top_placed.png \
          doc/images/hpe_part_routed.png doc/images/hpe_top_routed.png

doc/images/hpe_%_routed.png: build/hpe_%/7_eco.def scripts/save_picture.tcl
	mkdir -p $(PHYS)
	PICTURE_LEFS="$(if $(findstring top,$*),$(TOP_LEFS),$(PART_LEFS))" PICTURE_DEF=$< PICTURE_OUT=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/save_picture.tcl > $(PHYS)/picture_$*_routed.log 2>&1

doc/images/hpe_part_placed.png: $(PART)/3_place.def scripts/save_picture.tcl
	mkdir -p $(PHYS)
	PICTURE_LEFS="$(PART_LEFS)" PICTURE_DEF=$< PICTURE_OUT=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/save_picture.tcl > $(PHYS)/picture_part.log 2>&1

doc/images/hpe_top_placed.png: $(TOP)/3_place.def scripts/save_picture.tcl
	mkdir -p $(PHYS)
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE_OUT=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/save_picture.tcl > $(PHYS)/picture_top.log 2>&1

# Hand-off views for chip integration
include handoff.mk

# ---------------------------------------------------------------
# Unit benches
# ---------------------------------------------------------------
# Every bench is compiled with the whole RTL and the kit's cell and
# SRAM models. UNIT_FILES_<bench> gives its own files (tb/unit/<bench>_tb.sv
# unless set) and UNIT_RUNS_<bench> its runs. A run is "default", or
# plusargs (+name=value) and parameters of the bench (NAME=value)
# joined by commas.
UNIT_BENCHES ?= apb_reg jtag_tap bist_apb_reset bist_sequencer mbist_engine fft32 ifft8 sideband hpe_part \
                pixel_capture field_combine phase_cordic axis_streamer clock_mux window_router
UNIT_OUT     ?= build/unit
UNIT_MODELS  := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT_LIBS)/sg13g2_sram/verilog/$(SRAM_1P).v \
                $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT_LIBS)/sg13g2_sram/verilog/$(SRAM_2P).v \
                $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

UNIT_FILES_mbist_engine := tb/unit/sram_fault_inject.sv tb/unit/mbist_engine_tb.sv

UNIT_RUNS_apb_reg        := default
UNIT_RUNS_jtag_tap       := default
UNIT_RUNS_bist_apb_reset := default +apb_running
UNIT_RUNS_bist_sequencer := default
UNIT_RUNS_mbist_engine   := default
UNIT_RUNS_fft32          := default +reset_at=300 +test_mode=1 TWIDDLE_WIDTH=12 TWIDDLE_WIDTH=16
UNIT_RUNS_ifft8          := default +reset_at=300 +test_mode=1 TWIDDLE_WIDTH=12 TWIDDLE_WIDTH=16
UNIT_RUNS_sideband       := +case=mixed +case=lit +overlap=1 +overlap=2 +grant_delay=200,+seed=7 \
                            +reset_window=3,+reset_delay=40
UNIT_RUNS_hpe_part       := default +gaps +offset=5,+line_cycles=80
UNIT_RUNS_pixel_capture  := default
UNIT_RUNS_field_combine  := default +same_cycle
UNIT_RUNS_phase_cordic   := default
UNIT_RUNS_axis_streamer  := default
UNIT_RUNS_clock_mux      := default
UNIT_RUNS_window_router  := default

unit_files = $(or $(UNIT_FILES_$(1)),tb/unit/$(1)_tb.sv)

# Every run goes on whatever the others gave, and the target fails at
# the end if one failed, a bench has no runs or none is named.
.PHONY: unit-benches
unit-benches: $(RTL_FILE_LIST) $(RTL_SOURCES)
	@mkdir -p $(UNIT_OUT)
	@: > $(UNIT_OUT)/summary.txt; status=0; \
	$(foreach bench,$(UNIT_BENCHES),\
	  $(if $(UNIT_RUNS_$(bench)),,echo "$(bench): no runs in UNIT_RUNS_$(bench)" | tee -a $(UNIT_OUT)/summary.txt; status=1;) \
	  for run in $(UNIT_RUNS_$(bench)); do \
	    tools/run_unit.sh $(UNIT_OUT)/$(bench) $(bench)_tb $$run $(RTL_SOURCES) $(UNIT_MODELS) \
	      $(call unit_files,$(bench)) | tee -a $(UNIT_OUT)/summary.txt; \
	    [ $${PIPESTATUS[0]} = 0 ] || status=1; \
	  done;) \
	[ -s $(UNIT_OUT)/summary.txt ] || { echo "unit benches: none named in UNIT_BENCHES"; status=1; }; \
	passed=$$(grep -c ' pass ' $(UNIT_OUT)/summary.txt); \
	echo "unit benches: $$passed of $$(wc -l < $(UNIT_OUT)/summary.txt) runs passed"; \
	exit $$status

# ---------------------------------------------------------------
# Earlier releases
# ---------------------------------------------------------------
# make release RELEASE=COMMIT exports that commit into build/release/
# and runs its own make signoff there, or RELEASE_GOAL instead.
include release.mk
