level,kind,name,mw
rdt_slice,figure,power_mw,29.0735
rdt_slice,figure,macro_power_mw,22.6426
rdt_slice,figure,sequential_power_mw,3.8137
rdt_slice,figure,clock_power_mw,2.0599
rdt_slice,figure,combinational_power_mw,0.5572
rdt_slice,figure,leakage_power_mw,1.0739
rdt_slice,bank,SRAM tag macros (4),11.3204
rdt_slice,bank,SRAM bitmap macros (4),11.3222
rdt_slice,bank,SRAM clock gates (8),0.0000
rdt_slice,bank,SRAM clock buffers (8),0.1467
rdt_slice,bank,"U window bank (u_base, u_bitmap)",0.2005
rdt_slice,bank,"U mask bank (u_psn_bit, u_upper_mask)",0.3288
rdt_slice,bank,Request input station (req_data_q),0.1104
rdt_slice,bank,Result word (result_word),0.0255
rdt_slice,bank,Acknowledgment word (ack_data),0.1600
rdt_slice,bank,Pass-through requests (thru_outer_req_data),0.1189
rdt_slice,bank,Pass-through results (thru_spine_res_data),0.0251
rdt_slice,bank,Pass-through acknowledgments (thru_spine_ack_data),0.1594
plaster_rdt,figure,power_mw,118.7499
plaster_rdt,figure,macro_power_mw,116.2938
plaster_rdt,figure,sequential_power_mw,0.8751
plaster_rdt,figure,clock_power_mw,0.9640
plaster_rdt,figure,combinational_power_mw,0.6170
plaster_rdt,figure,leakage_power_mw,0.0326
