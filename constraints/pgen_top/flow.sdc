# ----------------------------------------------------------------------------
# flow.sdc : pgen_top constraints, implementation variant with test pins free
# ----------------------------------------------------------------------------

set sdc_mode flow
source [file join [file dirname [info script]] pgen_top.sdc]
