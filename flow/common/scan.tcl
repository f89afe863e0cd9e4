# ---------------------------------------------------------------
# scan.tcl : scan flip-flop swap and chain stitching
# ---------------------------------------------------------------

set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Synchronizer first stages, which no chain may end on
set sync_first_stage {*stage1*}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "port $name not found" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Each plain flip-flop becomes its scan twin under the same name and
# group. The scan data pins stay open until the chains are stitched.
proc swap_scan_flops {enable_port} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} { continue }
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins { [$new findITerm $pin] connect $net }
    [$new findITerm SCE] connect $enable_net
    if {$group ne "NULL"} { $group addInst $new }
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped"
  return $swapped
}

# Chains are cut from one serpentine walk over bands of rows, so each
# chain stays local. Scan outputs lose the tie cells that the RTL's
# constant left on them.
proc stitch_scan_chains {chain_count chain_limit in_port out_port band_height} {
  global sync_first_stage
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $band_height]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} { continue }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  # lsort is stable, so the row sort keeps the order along each band
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set length [expr {int(ceil(double($total) / $chain_count))}]
  if {$length > $chain_limit} {
    puts "scan: warning, $total flip-flops need chains of $length, over the limit of $chain_limit"
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lmap item [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
      lindex $item 2
    }]
    if {![llength $members]} { break }

    # Move a synchronizer's first stage away from the chain's end.
    set last [lindex $members end]
    if {[string match $sync_first_stage [$last getName]] && [llength $members] > 1} {
      set members [linsert [lrange $members 0 end-1] end-1 $last]
    }

    set previous [port_net "$in_port\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_${chain}_[llength [$block getNets]]"]
        $q connect $previous
      }
    }

    set out [$block findBTerm "$out_port\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      set readers 0
      set drivers {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr readers }
      }
      if {$readers == 0 && [llength [$old getBTerms]] == 0} {
        foreach driver $drivers {
          if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
        odb::dbNet_destroy $old
      }
    }
    $out connect $previous
    puts "scan: chain $chain holds [llength $members] flip-flops"
  }
}
