# ----------------------------------------------------------------------------
# mbist.sdc : pgen_part constraints, at-speed memory BIST mode
# ----------------------------------------------------------------------------

set sdc_mode mbist
source [file join [file dirname [info script]] pgen_part.sdc]
