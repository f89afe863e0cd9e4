# ---------------------------------------------------------------
# eco1_db.tcl : ECO 1's spliced DEF as database and netlist
# ---------------------------------------------------------------

set level     $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_libs  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/$level/settings.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit_libs/sg13g2_sram/lef/$master.lef
}
foreach block_master $block_masters {
  read_lef build/$block_master/$block_master.lef
}
read_def $build_dir/7_eco1.def

check_antennas -report_file $build_dir/7_eco1_db_antenna.rpt
write_db $build_dir/7_eco1.odb
write_verilog $build_dir/7_eco1.v
