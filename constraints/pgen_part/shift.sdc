# ----------------------------------------------------------------------------
# shift.sdc : pgen_part constraints, scan shift mode
# ----------------------------------------------------------------------------

set sdc_mode shift
source [file join [file dirname [info script]] pgen_part.sdc]
