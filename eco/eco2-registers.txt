# Registers whose next state ECO 2 changes: the read data bit of COUNT_WRAP, and the spare flop that
# becomes the flag
u_regs.hrdata[5]
spare_31_flop0
