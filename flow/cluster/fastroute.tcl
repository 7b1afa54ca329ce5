# Signals route on M2 to M7. Clock nets that drive only buffers (the trunk and
# the upper levels of the tap trees) are kept on M6 and M7 with the H-tree.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
