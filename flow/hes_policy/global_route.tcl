# Before global routing: the reserve on M5 and M6

# Over the SRAMs, which cover two thirds of the policy, M5 and M6 carry straight wires with
# no pin to reach, and the cut through list pair 3 and header banks 2 and 3 is crossed by
# about 1,400 nets, nearly all on M6. Global routing therefore keeps back 10% of M5 and
# M6 instead of the platform's 25%. M2 to M4, where the cells' pins are, keep 25%.
set_global_routing_layer_adjustment M5-M6 0.10
