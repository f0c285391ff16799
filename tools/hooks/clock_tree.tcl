# The router's own tree options. A skew limit of 0 asks for no skew on
# purpose, so that the repairs after the tree keep it as the balance step
# leaves it. One tree from the root is balanced across the clock gates, and
# hold is repaired afterwards instead of by delaying a later tree.
set ::clock_tree_options [list -max_skew 0 -no_tree_balance]
