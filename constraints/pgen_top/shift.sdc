# ----------------------------------------------------------------------------
# shift.sdc : pgen_top constraints, scan shift mode
# ----------------------------------------------------------------------------

set sdc_mode shift
source [file join [file dirname [info script]] pgen_top.sdc]
