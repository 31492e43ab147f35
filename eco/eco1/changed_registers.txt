# Registers of the release whose next state ECO 1 changes
# The read data, the read and write responses and irq take the new
# register NONFINITE_ROW, CTRL[2] and IRQ_STATUS[2].
u_cfg_regs.axi_rdata*
u_cfg_regs.axi_rresp*
u_cfg_regs.axi_bresp*
u_cfg_regs.irq_q*
