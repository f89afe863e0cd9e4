# ---------------------------------------------------------------
# layout.sdc : block constraints for placement and routing
# ---------------------------------------------------------------
# Function, with the results port B timed on both of its clocks. The
# March's paths into port B exist only in mbist, whose hold times at
# the macro reach 0.72 ns, so repair must see them as well.

set sdc_mode layout
source [file join [file dirname [info script]] hpe_top.sdc]
