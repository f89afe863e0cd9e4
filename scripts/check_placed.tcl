# ---------------------------------------------------------------
# check_placed.tcl : placed database against its constraints
# ---------------------------------------------------------------

# The stage's database and FLOW_SDC are loaded by the setup. Every
# finding is printed as a CHECK line and the session ends in an error
# if there is any, so the make target fails.
set stage_input [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "3_place"}]
source flow/common/setup.tcl

set findings 0
proc finding {kind text} {
  global findings
  puts "CHECK $kind: $text"
  incr findings
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
# The setup has read the SDC once already. It is read again here
# with the timer's messages captured, because a name that matches
# nothing is only a warning there.
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|STA-0471} $line]} {
    finding sdc "[file tail $sdc_file]: $line"
  }
}

sta::redirect_string_begin
set setup_clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]
set setup_messages [sta::redirect_string_end]
if {!$setup_clean} {
  foreach line [lrange [split [string trim $setup_messages] "\n"] 0 19] {
    finding endpoints $line
  }
}

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set legal_orient {R0 {} MX X MY Y R180 XY}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set name [$inst getName]
  lappend macros $inst

  if {![$inst isPlaced]} {
    finding macro "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding macro "$name lies outside the core"
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
    finding macro "$name is off the manufacturing grid at $origin"
  }

  # An orientation needs the master's symmetry
  set orient [$inst getOrient]
  set needs [expr {[dict exists $legal_orient $orient] ? [dict get $legal_orient $orient] : "R90"}]
  if {([string match *X* $needs] && ![$master getSymmetryX]) ||
      ([string match *Y* $needs] && ![$master getSymmetryY]) ||
      ($needs eq "R90" && ![$master getSymmetryR90])} {
    finding macro "$name has orientation $orient, which its master does not allow"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      finding macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ---------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 20} {
        finding supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 20} {
  finding supply "[expr {$open_supplies - 20}] more supply pins are open"
}

foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  set type [$net getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} { continue }
  if {[llength [$net getSWires]] == 0} {
    finding supply "[$net getName] has no grid"
  }
}

# ---------------------------------------------------------------
# Placement and verdict
# ---------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  finding placement $message
}

if {$findings} {
  error "check_placed: $findings findings in $stage_input with [file tail $sdc_file]"
}
puts "check_placed: $stage_input with [file tail $sdc_file] is clean"
