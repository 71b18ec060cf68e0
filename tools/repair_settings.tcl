# laypnr's repair settings, sourced after the floorplan and kept in the database for every later stage

# Ends within reach
# The repair goes by the worst end and stops where further steps gain less than they cost, which left 574
# ends failing behind a port path after the tree (run 17's rebuild). With -close_reachable it goes on and
# closes every end that can meet, so that the repair after routing is left with few paths. After the tree
# the worst slack went from -60.3 to -16.4 ps with it (run 19).
#
# The price of speed stays at the default. At 20% of area for 1% of the period (from the floorplan on) the
# repair after the tree took SLVT for 30% of the cells, limit_slvt.tcl took a fifth of them back, and the
# routed layout ended 9 ps worse than at the default (run 19).
set_opt_config -close_reachable 1
