# -----------------------------------------------------------------------------
# repair_options.tcl : laypnr settings for timing repair
# -----------------------------------------------------------------------------

# The flow's constraints time the static test pins, and at 6.666 ns the
# die's budget leaves the partitions' mbist_en pins out of reach. Setup
# repair stops at the worst end unless it is told to close the ends within
# reach, which left a 2.4 mm wire of the sequencer unbuffered.
set_opt_config -close_reachable 1
