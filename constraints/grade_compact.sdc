# The compact outline runs at the standard grade's clocks, crossing bound and port budgets.
source constraints/grade_standard.sdc
