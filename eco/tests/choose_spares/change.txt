# Test input for eco/choose_spares.py, written by hand: two register bits on
# clk_core by the register block, and one gate by the adder
cell bit_q0 dff near u_regs/mask_anchor[0]$_DFF_P_ clock clk_core
cell bit_q1 dff near u_regs/mask_anchor[0]$_DFF_P_ clock clk_core
cell gate_0 nand2 near u_adder/valid_anchor[0]$_DFF_P_
