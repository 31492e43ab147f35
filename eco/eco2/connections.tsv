# Pin connections of ECO 2 on the final layout of release 1.2, written by flow/eco2_plan.py
# use INSTANCE FUNCTION: a spare and what it does in 1.3
# connect INSTANCE PIN NET: the pin leaves its old net for NET (a net named eco2_* is new)
# An input of a spare leaves its tie net, and a flop D leaves its old D net, which keeps its
# other pins and gains the spare input.

# ctrl_q[0]: OR of its old D and the cfg reset (cfg reset from net817)
use	spare_44_nor2_0	ctrl_q[0] next state, first stage
use	spare_44_inv0	ctrl_q[0] next state, second stage
connect	spare_44_nor2_0	A	_043963_
connect	spare_44_nor2_0	B	net817
connect	spare_44_nor2_0	Y	eco2_ctrl_q_0_inner
connect	spare_44_inv0	A	eco2_ctrl_q_0_inner
connect	spare_44_inv0	Y	eco2_ctrl_q_0_d
connect	u_cfg_regs.ctrl_q[0]$_DFF_P_	D	eco2_ctrl_q_0_d

# ctrl_q[1]: OR of its old D and the cfg reset (cfg reset from net817)
use	spare_52_nor2_0	ctrl_q[1] next state, first stage
use	spare_52_inv0	ctrl_q[1] next state, second stage
connect	spare_52_nor2_0	A	_043964_
connect	spare_52_nor2_0	B	net817
connect	spare_52_nor2_0	Y	eco2_ctrl_q_1_inner
connect	spare_52_inv0	A	eco2_ctrl_q_1_inner
connect	spare_52_inv0	Y	eco2_ctrl_q_1_d
connect	u_cfg_regs.ctrl_q[1]$_DFF_P_	D	eco2_ctrl_q_1_d

# ctrl_q[2]: OR of its old D and the cfg reset (cfg reset from net817)
use	spare_37_nor2_1	ctrl_q[2] next state, first stage
use	spare_37_inv1	ctrl_q[2] next state, second stage
connect	spare_37_nor2_1	A	eco1_hold_net6712
connect	spare_37_nor2_1	B	net817
connect	spare_37_nor2_1	Y	eco2_ctrl_q_2_inner
connect	spare_37_inv1	A	eco2_ctrl_q_2_inner
connect	spare_37_inv1	Y	eco2_ctrl_q_2_d
connect	u_cfg_regs.ctrl_q[2]$_DFF_P_	D	eco2_ctrl_q_2_d

# irq_q: AND of its old D and NOT the write strobe (write strobe from _043998_)
use	spare_22_inv1	irq_q next state, first stage
use	spare_22_nor2_0	irq_q next state, second stage
connect	spare_22_inv1	A	eco1_038339
connect	spare_22_inv1	Y	eco2_irq_q_inner
connect	spare_22_nor2_0	A	eco2_irq_q_inner
connect	spare_22_nor2_0	B	_043998_
connect	spare_22_nor2_0	Y	eco2_irq_q_d
connect	u_cfg_regs.irq_q$_DFF_P_	D	eco2_irq_q_d
