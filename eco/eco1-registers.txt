# Registers whose next state ECO 1 changes, by their RTL names
u_gram_ingest.set_blocks*
u_gram_ingest.set_void*
u_regs.data_write
u_regs.error_second
u_regs.hreadyout
u_regs.hresp
u_regs.hrdata[4]
