# Afton-TBU global routing layers

# Keep room on M2 and M3 for pin access
# In the first routed block M2 held 38% and M3 49% of their tracks while M4
# to M7 held 9 to 25%, and most of the detailed router's end-of-line and
# spacing faults were on M2 and M3 in the lane columns. The lower layers get
# less of their capacity, so that long wires climb to M4 and above. The
# placer keeps the floorplan's uniform setting.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15
