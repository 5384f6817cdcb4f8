# Test input for eco/choose_spares.py: a spare list in the hand-off format, written by hand
# group kind instance cell x_um y_um orientation tie_nets clock chain position
0 dff spare_00_dff_0 SDFHx1_ASAP7_75t_L 10.000 10.000 R0 spare_00_tie_low_net clk_core 0 5
0 dff spare_00_dff_1 SDFHx1_ASAP7_75t_L 12.000 10.000 R0 spare_00_tie_low_net clk_ring 7 9
0 nand2 spare_00_nand2_0 NAND2x1_ASAP7_75t_L 14.000 10.000 R0 spare_00_tie_high_net - - -
0 inv spare_00_inv_0 INVx2_ASAP7_75t_L 16.000 10.000 R0 spare_00_tie_low_net - - -
0 tie_low spare_00_tie_low TIELOx1_ASAP7_75t_L 18.000 10.000 R0 spare_00_tie_low_net - - -
1 dff spare_01_dff_0 SDFHx1_ASAP7_75t_L 100.000 10.000 R0 spare_01_tie_low_net clk_core 1 5
1 nand2 spare_01_nand2_0 NAND2x1_ASAP7_75t_L 104.000 10.000 R0 spare_01_tie_high_net - - -
1 inv spare_01_inv_0 INVx2_ASAP7_75t_L 106.000 10.000 R0 spare_01_tie_low_net - - -
