# Partition views for the top's timing and clock tree

# The plan's clock latency inside a partition, in ps at the slow corner before derate. It
# stands in for the tree of a partition whose views come from its placement.
PARTITION_TREE_LATENCY = 280

# routed partition whose own tree scales that latency to the other corners
TREE_REFERENCE = hes_lane

# The partitions' input budget, as the setup of their inputs in the views that the top's
# layout reads ("Guayas-HES port budgets"): due by 60% of the layout's func period after the
# mean clock arrival of the partition's registers. Scan inputs reach no register in func and
# keep their own setup.
PARTITION_VIEW_BUDGET = --budget-input 0.6 --budget-period $(CORE_PERIOD) --budget-exempt 'scan_*'
