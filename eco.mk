# ---------------------------------------------------------------
# eco.mk : ECO 1, metal only, on the released top
# ---------------------------------------------------------------

ECO1         := build/hpe_top_eco1
ECO1_SRC     := $(ECO1)/src
ECO1_PATCHES := $(wildcard eco/eco1_*.patch)

.PHONY: eco1-sources synth-eco1 eco1 eco1-timing gds-eco1

# ---------------------------------------------------------------
# Patched copy of the RTL and bench
# ---------------------------------------------------------------
# The released rtl/ and tb/ stay as they are. The patches apply to a
# copy, which the sign-off configuration and the synthesis read.
eco1-sources: $(ECO1_SRC)/files.f

$(ECO1_SRC)/files.f: $(ECO1_PATCHES) rtl/files.f $(RTL_SOURCES) $(wildcard tb/*.sv tb/unit/* tb/checks/*)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SRC) -p1 < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO1_SRC)/rtl/|' rtl/files.f > $@

# ---------------------------------------------------------------
# Reference netlist
# ---------------------------------------------------------------
# The patched RTL is synthesized as the top is, and the ECO's netlist
# is proved equal to it.
synth-eco1: $(ECO1)/synth.v

$(ECO1)/synth.v: private RTL_FILE_LIST = $(ECO1_SRC)/files.f
$(ECO1)/synth.v: $(ECO1_SRC)/files.f $(TOP_SDC) tools/synth.tcl $(PART)/hpe_part_slow.lib \
                 $(PART)/hpe_part_fast.lib $(PART)/hpe_part.lef
	$(call run_synthesis,hpe_top,$(ECO1),$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS),hpe_part)

# ---------------------------------------------------------------
# Metal-only change on the released top
# ---------------------------------------------------------------
# The connections are made on a copy of release 1.0's final top. The
# touched nets are routed in a scratch session in which every other
# net is held, and their wiring is spliced into the connected DEF.
ECO1_FLOW = FLOW_BUILD=$(ECO1) FLOW_SDC=constraints/hpe_top/func.sdc

eco1:     $(ECO1)/7_eco1.odb eco1-timing
gds-eco1: $(ECO1)/7_final.gds

$(ECO1)/7_released.odb: $(TOP)/7_eco.odb
	mkdir -p $(@D)
	cp $< $@

$(ECO1)/7_eco1_connected.def: $(ECO1)/7_released.odb $(TOP_COMMON) flow/hpe_top/eco1.tcl constraints/hpe_top/func.sdc
	$(call run_layout,hpe_top,flow/hpe_top/eco1.tcl,$(ECO1)/7_eco1_connected.log,$(ECO1_FLOW))

$(ECO1)/eco1_changes.txt: $(ECO1)/7_eco1_connected.def

$(ECO1)/7_eco1_routed_nets.def: $(ECO1)/7_eco1_connected.def flow/hpe_top/eco1_route.tcl
	$(call run_layout,hpe_top,flow/hpe_top/eco1_route.tcl,$(ECO1)/7_eco1_route.log,$(ECO1_FLOW))

$(ECO1)/7_eco1.def: $(ECO1)/7_eco1_routed_nets.def scripts/splice_def_nets.py
	python3 scripts/splice_def_nets.py --base $(ECO1)/7_eco1_connected.def --routed $< \
	  --nets $(ECO1)/eco1_changes.txt --out $@

$(ECO1)/7_eco1.odb: $(ECO1)/7_eco1.def flow/hpe_top/eco1_db.tcl
	$(call run_layout,hpe_top,flow/hpe_top/eco1_db.tcl,$(ECO1)/7_eco1_db.log,$(ECO1_FLOW))

$(ECO1)/7_eco1.v: $(ECO1)/7_eco1.odb

# Timing of every mode before and after, with no repair
ECO1_MODES := func mbist shift
eco1-timing: $(foreach mode,$(ECO1_MODES),$(ECO1)/7_eco1_$(mode)_slack.rpt $(ECO1)/7_released_$(mode)_slack.rpt)

$(ECO1)/7_eco1_%_slack.rpt: $(ECO1)/7_eco1.odb flow/hpe_top/eco1_timing.tcl constraints/hpe_top/%.sdc
	$(call run_layout,hpe_top,flow/hpe_top/eco1_timing.tcl,$(ECO1)/7_eco1_$*.log,\
	  FLOW_BUILD=$(ECO1) FLOW_SDC=constraints/hpe_top/$*.sdc FLOW_MODE=$* FLOW_STAGE=7_eco1 \
	  FLOW_OUTPUT=7_eco1_$* FLOW_CORNERS='slow fast')

$(ECO1)/7_released_%_slack.rpt: $(ECO1)/7_released.odb flow/hpe_top/eco1_timing.tcl constraints/hpe_top/%.sdc
	$(call run_layout,hpe_top,flow/hpe_top/eco1_timing.tcl,$(ECO1)/7_released_$*.log,\
	  FLOW_BUILD=$(ECO1) FLOW_SDC=constraints/hpe_top/$*.sdc FLOW_MODE=$* FLOW_STAGE=7_released \
	  FLOW_OUTPUT=7_released_$* FLOW_CORNERS='slow fast')

# GDS as the top's, with the same partition GDS and the same fill
$(ECO1)/7_stream.gds: $(ECO1)/7_eco1.def $(PART)/7_final.gds flow/common/stream_gds.py
	$(call stream_gds,$<,$@,$(TOP_GDS),$(TOP_LEFS))

$(ECO1)/7_final.gds: $(ECO1)/7_stream.gds flow/common/fill_gds.py
	$(call fill_gds,$<,$@,$(FILL_LAYERS),Metal5 TopMetal1 TopMetal2,$(SRAM_1P) $(SRAM_2P),hpe_part,)

# ---------------------------------------------------------------
# Hand-off of release 1.1
# ---------------------------------------------------------------
# The hand-off rules run on the ECO's top and its sign-off run, with
# the partition and its views of release 1.0. The partition's GDS goes
# beside the top's, and the map marks the spares that the ECO took.
HANDOFF_ECO1 := build/handoff_eco1
ECO1_MASKS   := $(ECO1)/changed_masks.txt
ECO1_CHANGES := $(ECO1)/eco1_changes.txt

.PHONY: handoff-eco1 handoff-eco1-masks
handoff-eco1:
	$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_ECO1) HANDOFF_WORK=$(HANDOFF_ECO1)_work \
	  HANDOFF_VERSION=1.1 HANDOFF_TOP_GDS=$(ECO1)/7_final.gds HANDOFF_TOP_DEF=$(ECO1)/7_eco1.def \
	  HANDOFF_TOP_NETLIST=$(ECO1)/7_eco1.v HANDOFF_TOP_CONFIG=signoff/hpe_top_eco1.toml \
	  HANDOFF_TOP_SIGNOFF=build/signoff/hpe_top_eco1 HANDOFF_COPY_PART_GDS=yes \
	  HANDOFF_SPARE_CHANGES=$(ECO1_CHANGES) HANDOFF_EXTRA=handoff-eco1-masks \
	  HANDOFF_EXTRA_INPUTS='$(ECO1_MASKS) $(ECO1_CHANGES)' HANDOFF_BUILDER='the ECO 1 flow'

handoff-eco1-masks:
	python3 scripts/handoff_masks.py --masks $(ECO1_MASKS) --level hpe_top --base 1.0 --release 1.1 \
	  --out $(HANDOFF)/changed_masks.txt

# ---------------------------------------------------------------
# GDS against the release
# ---------------------------------------------------------------
# The ECO's final GDS is compared with the released top's, layer by
# layer. A difference on any layer below the metal stack fails, and
# the metal and via masks that differ are written for the hand-off.
# Neither GDS is a prerequisite, so the check never rebuilds the
# released top, and a missing file fails in the comparison.
ECO1_GDS_CPUS ?= 0-7
ECO1_GDS_PIN  = taskset -c $(ECO1_GDS_CPUS)
ECO1_BAD_GDS  := $(ECO1)/bad_gds

.PHONY: check-eco1-gds check-eco1-gds-bad

check-eco1-gds:
	mkdir -p $(ECO1)
	$(ECO1_GDS_PIN) klayout -zz -r scripts/compare_gds.py -rd reference=$(TOP)/7_final.gds \
	  -rd revised=$(ECO1)/7_final.gds -rd top=hpe_top -rd masks=$(ECO1)/changed_masks.txt \
	  > $(ECO1)/gds_compare.txt 2>&1 || { cat $(ECO1)/gds_compare.txt; exit 1; }
	tail -2 $(ECO1)/gds_compare.txt

# A kit cell moved by 5 um must fail on Activ, GatPoly and Cont. A
# Metal2 square alone must pass with Metal2 as the only changed mask,
# so that a comparison that fails on everything cannot pass here.
check-eco1-gds-bad:
	rm -rf $(ECO1_BAD_GDS)
	mkdir -p $(ECO1_BAD_GDS)
	$(ECO1_GDS_PIN) klayout -zz -r scripts/alter_gds.py -rd gds_in=$(TOP)/7_final.gds \
	  -rd gds_out=$(ECO1_BAD_GDS)/moved_cell.gds -rd top=hpe_top -rd change=move_cell
	! $(ECO1_GDS_PIN) klayout -zz -r scripts/compare_gds.py -rd reference=$(TOP)/7_final.gds \
	  -rd revised=$(ECO1_BAD_GDS)/moved_cell.gds -rd top=hpe_top > $(ECO1_BAD_GDS)/moved_cell.txt 2>&1
	for layer in 'Activ.drawing 1/0' 'GatPoly.drawing 5/0' 'Cont.drawing 6/0'; do \
	  grep -q "FAIL  base layer $$layer differs" $(ECO1_BAD_GDS)/moved_cell.txt \
	  || { echo "moved cell: no failure on $$layer"; exit 1; }; \
	done
	$(ECO1_GDS_PIN) klayout -zz -r scripts/alter_gds.py -rd gds_in=$(TOP)/7_final.gds \
	  -rd gds_out=$(ECO1_BAD_GDS)/added_metal2.gds -rd top=hpe_top -rd change=add_metal2
	$(ECO1_GDS_PIN) klayout -zz -r scripts/compare_gds.py -rd reference=$(TOP)/7_final.gds \
	  -rd revised=$(ECO1_BAD_GDS)/added_metal2.gds -rd top=hpe_top \
	  -rd masks=$(ECO1_BAD_GDS)/added_metal2_masks.txt > $(ECO1_BAD_GDS)/added_metal2.txt 2>&1
	test "$$(cat $(ECO1_BAD_GDS)/added_metal2_masks.txt)" = Metal2
	@echo "BAD GDS: the moved cell failed and the added Metal2 square passed"

# ---------------------------------------------------------------
# Picture
# ---------------------------------------------------------------
# The ECO's nets and spare cells over the south-east of the top, drawn
# by the open viewer from the ECO's DEF (generated file, committed).
ECO1_PICTURE_AREA := 2580 20 3464 400

.PHONY: picture-eco1
picture-eco1: runs/images/eco1_nets.png

runs/images/eco1_nets.png: $(ECO1)/7_eco1.def $(ECO1)/eco1_changes.txt scripts/eco_picture.tcl
	mkdir -p $(PHYS) $(@D)
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE_CHANGES=$(ECO1)/eco1_changes.txt \
	  PICTURE_AREA='$(ECO1_PICTURE_AREA)' PICTURE_OUT=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash scripts/eco_picture.tcl > $(PHYS)/picture_eco1.log 2>&1
