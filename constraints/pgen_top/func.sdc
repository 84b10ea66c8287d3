# ----------------------------------------------------------------------------
# func.sdc : pgen_top constraints, functional mode
# ----------------------------------------------------------------------------

set sdc_mode func
source [file join [file dirname [info script]] pgen_top.sdc]
