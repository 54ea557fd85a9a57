# Partition views for the top's timing and clock tree

# The plan's clock latency inside a partition, in ps at the slow corner before derate. It
# stands in for the tree of a partition whose views come from its placement.
PARTITION_TREE_LATENCY = 280

# routed partition whose own tree scales that latency to the other corners
TREE_REFERENCE = hes_lane
