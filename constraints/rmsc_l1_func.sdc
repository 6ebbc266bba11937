# The one-lane derivative rmsc_l1, mode func: the mission's clocks, ports and
# budgets of rmsc, unchanged (specification, section on the derivative).
source [file join [file dirname [info script]] rmsc_func.sdc]
