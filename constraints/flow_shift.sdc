# The shift mode at the grade that the layout is implemented at, for the flow's hold repair in shift.
source constraints/grade_[expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : "1g25"}].sdc
source constraints/shift.sdc
