# ------------------------------------------------------------------
# cts.tcl  clock tree settings of release 3.1
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Macro feeds before routing
# ------------------------------------------------------------------

# The placement estimate prices every macro feed at least 14 ps later at
# the fast corner than the routed layout does, so a group may reach the
# mean there. With the 4 ps guard a third root stage, about 15 ps on every
# register, was added for two groups within 1 ps of it.
set feed_fast_guard          0.0

# The feed buffer drives the two macro gates of its channel
set feed_buffer              BUFx12f_ASAP7_75t_L

# Every head size is tried, since BUFx8 is slower than BUFx6f
set feed_trim_best           1

# ------------------------------------------------------------------
# Tree on extracted wires
# ------------------------------------------------------------------

# Both estimates price long clock wires heavier than extraction, so the
# register tree and the feeds are sized once more on the routed layout
set tree_extracted_retune    1
set extracted_balance_moves  40
set extracted_balance_depth  3
set feed_extracted_guard     3.0
set feed_local_reach         10.0
set feed_long_smallest       BUFx12f_ASAP7_75t_L
