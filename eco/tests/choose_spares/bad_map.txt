# Bad input for eco/choose_spares.py --check, written by hand: a clk_ring
# flip-flop for a clk_core register, a spare of the wrong kind, a spare used twice
bit_q0 spare_00_dff_1
bit_q1 spare_00_nand2_0
gate_0 spare_00_dff_1
