# ---------------------------------------------------------------
# eco.mk : ECO 1, metal only, on the released top
# ---------------------------------------------------------------

ECO1         := build/hpe_top_eco1
ECO1_SRC     := $(ECO1)/src
ECO1_PATCHES := $(wildcard eco/eco1_*.patch)

.PHONY: eco1-sources synth-eco1 eco1 gds-eco1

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
