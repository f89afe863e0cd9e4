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
