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
