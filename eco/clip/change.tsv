# Clipped nulling update on the beat's flag bit
# Each lane's beat[39] D becomes overflow | (s5_null_enable & (clip_positive_i | clip_negative_i | clip_positive_q | clip_negative_q)).
# An island beside the update adders joins the saturation selects and the nulling enable, and its buf_8 drives the result to an island beside the beat register, which adds the integrator flag.

# lane 0: join at c0s09, flag at c0s12
net	clip_lane0_positive_none
net	clip_lane0_positive_any
net	clip_lane0_i_not_negative
net	clip_lane0_negative_any
net	clip_lane0_report_n
net	clip_lane0_report_far_n
net	clip_lane0_overflow_n
net	clip_lane0_flag
connect	spare_c0s09_nor2_0/A	_14624_
connect	spare_c0s09_nor2_0/B	_15104_
connect	spare_c0s09_nor2_0/Y	clip_lane0_positive_none
connect	spare_c0s09_inv_0/A	clip_lane0_positive_none
connect	spare_c0s09_inv_0/Y	clip_lane0_positive_any
connect	spare_c0s09_nand2_1/A	_14622_
connect	spare_c0s09_nand2_1/B	_14651_
connect	spare_c0s09_nand2_1/Y	clip_lane0_i_not_negative
connect	spare_c0s09_nand2_0/A	clip_lane0_i_not_negative
connect	spare_c0s09_nand2_0/B	net15997
connect	spare_c0s09_nand2_0/Y	clip_lane0_negative_any
connect	spare_c0s09_oai21_0/A1	clip_lane0_positive_any
connect	spare_c0s09_oai21_0/A2	clip_lane0_negative_any
connect	spare_c0s09_oai21_0/B1	u_lane0.s5_null_enable
connect	spare_c0s09_oai21_0/Y	clip_lane0_report_n
connect	spare_c0s09_buffer_0/A	clip_lane0_report_n
connect	spare_c0s09_buffer_0/X	clip_lane0_report_far_n
connect	spare_c0s12_inv_0/A	_23413_
connect	spare_c0s12_inv_0/Y	clip_lane0_overflow_n
connect	spare_c0s12_nand2_0/A	clip_lane0_overflow_n
connect	spare_c0s12_nand2_0/B	clip_lane0_report_far_n
connect	spare_c0s12_nand2_0/Y	clip_lane0_flag
move	u_lane0.beat\[39\]$_DFF_P_/D	clip_lane0_flag

# lane 1: join at c1n09, flag at c1n11
net	clip_lane1_q_not_positive
net	clip_lane1_q_positive
net	clip_lane1_positive_none
net	clip_lane1_positive_any
net	clip_lane1_negative_any
net	clip_lane1_report_n
net	clip_lane1_report_far_n
net	clip_lane1_overflow_n
net	clip_lane1_flag
connect	spare_c1n09_nand2_0/A	_15809_
connect	spare_c1n09_nand2_0/B	_06319_
connect	spare_c1n09_nand2_0/Y	clip_lane1_q_not_positive
connect	spare_c1n09_nor2_0/A	clip_lane1_q_not_positive
connect	spare_c1n09_nor2_0/B	_16126_
connect	spare_c1n09_nor2_0/Y	clip_lane1_q_positive
connect	spare_c1n09_nor2_1/A	_15675_
connect	spare_c1n09_nor2_1/B	clip_lane1_q_positive
connect	spare_c1n09_nor2_1/Y	clip_lane1_positive_none
connect	spare_c1n09_inv_0/A	clip_lane1_positive_none
connect	spare_c1n09_inv_0/Y	clip_lane1_positive_any
connect	spare_c1n09_nand2_1/A	net15992
connect	spare_c1n09_nand2_1/B	net15978
connect	spare_c1n09_nand2_1/Y	clip_lane1_negative_any
connect	spare_c1n09_oai21_0/A1	clip_lane1_positive_any
connect	spare_c1n09_oai21_0/A2	clip_lane1_negative_any
connect	spare_c1n09_oai21_0/B1	u_lane1.s5_null_enable
connect	spare_c1n09_oai21_0/Y	clip_lane1_report_n
connect	spare_c1n09_buffer_0/A	clip_lane1_report_n
connect	spare_c1n09_buffer_0/X	clip_lane1_report_far_n
connect	spare_c1n11_inv_0/A	_23601_
connect	spare_c1n11_inv_0/Y	clip_lane1_overflow_n
connect	spare_c1n11_nand2_0/A	clip_lane1_overflow_n
connect	spare_c1n11_nand2_0/B	clip_lane1_report_far_n
connect	spare_c1n11_nand2_0/Y	clip_lane1_flag
move	u_lane1.beat\[39\]$_DFF_P_/D	clip_lane1_flag
