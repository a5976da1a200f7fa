# The shift mode at the grade that the layout is implemented at, for the flow's hold repair in shift.
source constraints/grade_1g25.sdc
source constraints/shift.sdc
