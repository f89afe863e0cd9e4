# ---------------------------------------------------------------
# mbist.sdc : block constraints in mode mbist
# ---------------------------------------------------------------

set sdc_mode mbist
source [file join [file dirname [info script]] hpe_top.sdc]
