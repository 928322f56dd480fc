# spares that the ECO uses, as eco/eco_bind.tcl binds them to the patch's gates
# cell	type	tied inputs	use
spare_top_g078_inv_0	inv	-	eco_16933 -> eco_net_01507
spare_top_g070_inv_0	inv	-	eco_31194 -> eco_net_15775
spare_top_g078_nand2_0	nand2	-	eco_31195 -> eco_net_15776
spare_top_g078_a21oi_0	a21oi	-	eco_31196 -> eco_net_15777
spare_top_g078_nand2_1	nand2	-	eco_17168 -> eco_net_01742
spare_top_g078_nor2_1	nor2	-	eco_17169 -> eco_net_01743
spare_top_g070_nor2_1	nor2	-	eco_17170 -> eco_net_01744
spare_top_g050_inv_0	inv	-	eco_17171 -> eco_net_01745
spare_top_g070_nand2_1	nand2	-	eco_17172 -> eco_net_01746
spare_top_g070_nor2_0	nor2	-	eco_17173 -> eco_net_01747
spare_top_g078_o21ai_0	o21ai	-	eco_17174 -> eco_net_01748
spare_top_g070_a21oi_0	a21oi	-	eco_16552 -> eco_net_01109
spare_top_g070_nand2_0	nand2	-	eco_16553 -> eco_net_01110
spare_top_g050_nand2_0	nand2	-	eco_17175 -> eco_net_01749
spare_top_g050_nand2_1	nand2	-	eco_31197 -> eco_net_15778
spare_top_g078_nor2_0	nor2	-	eco_31198 -> eco_net_15779
spare_top_g050_nor2_0	nor2	-	eco_31199 -> eco_net_15780
spare_top_g071_nand2_0	nand2	-	eco_31200 -> eco_net_15781
spare_top_g050_a21oi_0	a21oi	-	eco_31201 -> eco_net_15782
spare_top_g071_nand2_1	nand2	-	eco_31202 -> eco_net_15783
spare_top_g050_nor2_1	nor2	-	eco_31203 -> eco_net_15784
spare_top_g083_nand2_1	nand2	-	eco_31204 -> eco_net_15785
spare_top_g071_a21oi_0	a21oi	-	eco_31205 -> eco_net_15786
spare_top_g050_o21ai_0	o21ai	-	eco_31206 -> eco_net_15787
spare_top_g070_mux2_0	mux2	-	eco_u_apb_slave_error_state_next -> eco_net_u_apb_slave_error_state_next
