==============================
Run 07: RTL freeze and outline
==============================

The RTL is frozen at commit ``9407646``, the last change to ``rtl/``. The
bench, coverage and mutant checks passed on it at both levels, the first
whole sign-off of the partition found no fault in the RTL, and the flat
timing, scan, X and equivalence checks passed on its layout. Later RTL
changes need a reason from a report, a review or a failing test.

The outline follows from the measured areas at the 62% starting
utilization of each level.

=========  ===================  ==========  ===========================
level      die (um)             area (mm2)  starting utilization
=========  ===================  ==========  ===========================
pgen_part  880.0 x 1,392.3      1.225       62.0% of the core
pgen_top   3,600.0 x 1,896.3    6.827       47% of the top's own region
=========  ===================  ==========  ===========================

The die is 1.9 : 1 and stays within the 7 mm2 ceiling. Its width is the four
partitions with 20 um channels and 10 um margins. Its height is the partition
plus the top strip of 494 um, whose height is set by the two fail log SRAMs
standing one above the other with a 90 um channel between their pins (run
02). The top logic needs only 47% of that strip, so the top's 62% start is
not met. A lower strip would need the fail log SRAMs side by side, which
does not fit east of the keep-out.
