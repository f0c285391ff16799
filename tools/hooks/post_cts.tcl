# even out the tree's branches after it is built
repair_clock_tree -max_skew 0
