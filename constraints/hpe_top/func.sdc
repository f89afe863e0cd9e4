# ---------------------------------------------------------------
# func.sdc : block constraints in mode func
# ---------------------------------------------------------------

set sdc_mode func
source [file join [file dirname [info script]] hpe_top.sdc]
