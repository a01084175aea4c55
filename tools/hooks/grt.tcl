# PRICE OF SPEED
# Cell area counts for little at a third of the free core, and at the stock
# price the repair on global routes in the partition was taken back with the
# test_mode tree 0.49 ns short.
set_opt_config -area_per_period 10
