# ---------------------------------------------------------------
# shift.sdc : block constraints in mode shift
# ---------------------------------------------------------------

set sdc_mode shift
source [file join [file dirname [info script]] hpe_top.sdc]
