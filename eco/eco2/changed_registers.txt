# Registers of release 1.2 whose next state ECO 2 changes
u_cfg_regs.ctrl_q[0]$_DFF_P_
u_cfg_regs.ctrl_q[1]$_DFF_P_
u_cfg_regs.ctrl_q[2]$_DFF_P_
u_cfg_regs.irq_q$_DFF_P_
