# Repairs and reports read timing as sign-off will: the data take sign-off's
# factors on top of the constraints' derates, and port budgets follow the tree.
# The port delays are fixed budgets, not shares of the period, so they do not
# grow with a missed clock (-ports 0).
set_signoff_aim -ports 0
