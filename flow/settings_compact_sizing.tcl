# Trial on the compact block: release 3.0's settings, and in the ECO stage
# the cells of the worst SMPCLK path of half mode at the slow corner sized
# one at a time while that clock's worst slack is under 1.2 ns on the
# flow's extraction, for at most ten rounds. Release 3.0 itself does not
# use it; run 21 records the trial (make compact-sizing-trial).
source $flow_dir/settings_compact.tcl
lappend variant_settings(route) eco_path_sizing {half_slow SMPCLK 1.2 10}
