# ---------------------------------------------------------------
# eco_picture.tcl : an ECO's nets and spare cells over the layout
# ---------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Every net and spare cell that the change list names
set changes [open $::env(PICTURE_CHANGES)]
set nets {}
set cells {}
while {[gets $changes line] >= 0} {
  switch -- [lindex $line 0] {
    spare   { lappend cells [lindex $line 1] }
    net     { lappend nets [lindex $line 1] }
    branch  { lappend nets [lindex $line 1] }
  }
}
close $changes
foreach name [lsort -unique $nets] {
  select -type Net -name $name -highlight 0
}
foreach name $cells {
  select -type Inst -name $name -highlight 1
}

save_image -area $::env(PICTURE_AREA) -width 1200 $::env(PICTURE_OUT)
exit
