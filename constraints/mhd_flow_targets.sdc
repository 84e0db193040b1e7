# Limoges-MHD flow targets
#
# Repair in the flow holds nets to these targets, which are tighter than the
# kit's Liberty limits (2.5 ns of slew at slow, and 0.3 pF on a cell of drive
# 1), for the reasons in the specification (flow targets and correlation).
# Sign-off does not read this file.

# Data slew at most 1.0 ns at any corner. A clock-gate enable with a 2.0 ns
# slew cost about a nanosecond of its path, and nets that leave placement near
# the Liberty limit pass it once routed.
set_max_transition 1.0 [current_design]

# Clock slew at most 0.19 ns at slow, under the slow-corner equivalent of
# the sign-off limit of 150 ps at typical on every register clock pin.
set_max_transition -clock_path 0.19 [all_clocks]
