# UPPER LAYER RESERVE
# M6 and M7 reach no cell pins and carry the long runs between the banks and
# the inner corner. Over a bank the router already halves M6 above the
# bank's M5 obstruction, so the stock quarter on top left about 3 of its 9
# tracks a gcell. They keep 15% instead.
set_global_routing_layer_adjustment M6-M7 0.15
