# ---------------------------------------------------------------
# flow.mk : synthesis, layout and equivalence tool commands
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Tools
# ---------------------------------------------------------------
SYNTH_TOOL     ?= gatesyn
LAYOUT_TOOL    ?= laypnr
SYNTH_THREADS  ?= 4
LAYOUT_THREADS ?= 8
# Cores that a layout run is pinned to; a second run beside it takes
# another set, such as LAYOUT_CPUS=8-14 LAYOUT_THREADS=7.
LAYOUT_CPUS    ?= 0-7

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
# $(1) top module, $(2) output folder, $(3) constraints,
# $(4) Liberty files, $(5) LEF files, $(6) black boxes
define run_synthesis
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT_DIR='$(2)' SYNTH_SDC='$(3)' \
	SYNTH_LIBS='$(4)' SYNTH_LEFS='$(5)' SYNTH_BLACKBOXES='$(6)' \
	SYNTH_FILE_LIST='$(RTL_FILE_LIST)' SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1
endef

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------
# $(1) level, $(2) stage script, $(3) log file, $(4) settings of
# the stage as VARIABLE=value words
define run_layout
	mkdir -p $(dir $(3))
	FLOW_LEVEL=$(1) $(4) taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit $(2) > $(3) 2>&1
endef

# ---------------------------------------------------------------
# GDS
# ---------------------------------------------------------------
# $(1) DEF, $(2) GDS, $(3) GDS files of the cells and macros, $(4) LEF
# files
define stream_gds
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(1) -rd out=$(2) \
	  -rd tech=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lefs='$(4)' -rd gds='$(3)' > $(2:.gds=_gds.log) 2>&1
endef

# $(1) GDS in, $(2) GDS out, $(3) layers to fill, $(4) layers that
# are filled over macros too, $(5) macro cells, $(6) cells kept clear
# on every layer, $(7) lanes kept clear (layer, pitch, first centre
# and half width in um)
define fill_gds
	klayout -zz -r flow/common/fill_gds.py -rd gds_in=$(1) -rd gds_out=$(2) \
	  -rd layers='$(3)' -rd over_macros='$(4)' -rd macros='$(5)' \
	  -rd blocks='$(6)' -rd keep_lanes='$(7)' > $(2:.gds=_fill.log) 2>&1
endef
