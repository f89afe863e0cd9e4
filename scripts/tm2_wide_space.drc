# ---------------------------------------------------------------
# tm2_wide_space.drc : TM2.bR with and without shielding
# ---------------------------------------------------------------

# The kit's deck runs TM2.bR shielded, and it passed the ring's two
# sides at 2 um, which the same separation reports when unshielded.
# Run: klayout -b -r scripts/tm2_wide_space.drc -rd input=GDS
#      -rd topcell=hpe_top -rd report=FILE.lyrdb

source($input, $topcell)
deep
report("TopMetal2 wide-line space", $report)

tm2  = input(134, 0)
wide = tm2.sized(-2.5.um).sized(2.5.um)
run  = projection_limits(50.001.um, nil)

tm2.sep(wide, 5.um, run).output("TM2.bR", "shielded, as the kit's deck")
tm2.sep(wide, 5.um, run, transparent).output("TM2.bR.unshielded", "without shielding")
