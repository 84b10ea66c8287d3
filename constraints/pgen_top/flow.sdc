# ----------------------------------------------------------------------------
# flow.sdc : pgen_top constraints, implementation variant with test pins free
# ----------------------------------------------------------------------------

set sdc_mode flow
# Built at the faster grade's period, so that the one layout serves both
set sdc_vclk_period 6.666
source [file join [file dirname [info script]] pgen_top.sdc]
