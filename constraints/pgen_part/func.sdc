# ----------------------------------------------------------------------------
# func.sdc : pgen_part constraints, functional mode
# ----------------------------------------------------------------------------

set sdc_mode func
source [file join [file dirname [info script]] pgen_part.sdc]
