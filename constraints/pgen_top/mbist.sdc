# ----------------------------------------------------------------------------
# mbist.sdc : pgen_top constraints, at-speed memory BIST mode
# ----------------------------------------------------------------------------

set sdc_mode mbist
source [file join [file dirname [info script]] pgen_top.sdc]
