# Settings of the fix stage (flow/fix.tcl), by level
#
# They stand apart from the level's settings, which every stage reads, so
# that a change here reruns only the fix stage and those after it.

# Sign-off modes in the order of their sessions. func comes last, so that
# its setup repair sees the hold buffers of every other mode.
set fix_modes {scan_shift scan_capture mbist func}
# Modes in which slew, capacitance and setup are repaired too
set fix_setup_modes {mbist func}
# Setup margin in ps. The stage's extraction is the final stage's, which
# read the shard's one setup miss of run s24 as sign-off did (-13.1 ps).
set fix_setup_margin 5.0
# Routes of the stage's changes, each after the last stopped on pins
# without access points
set fix_route_attempts 4
# Slew margin in percent of the limit and capacitance margin in percent of
# each pin's limit, as the level's ECO
set fix_slew_margin $eco_slew_margin
set fix_cap_margin $eco_cap_margin
# Buffers that the stage's slew repair leaves out (flow/fix_mode.tcl)
set fix_small_buffers {BUFx2_ASAP7* BUFx3_ASAP7* BUFx4_ASAP7* BUFx4f_ASAP7* BUFx5_ASAP7*}
