level,kind,name,mw
rdt_slice,figure,power_mw,25.6374
rdt_slice,figure,macro_power_mw,18.8897
rdt_slice,figure,sequential_power_mw,3.8581
rdt_slice,figure,clock_power_mw,2.2266
rdt_slice,figure,combinational_power_mw,0.6630
rdt_slice,figure,leakage_power_mw,1.0893
rdt_slice,bank,SRAM tag macros (4),2.2324
rdt_slice,bank,SRAM bitmap macros (4),1.2973
rdt_slice,bank,SRAM clock gates (8),0.0093
rdt_slice,bank,SRAM clock buffers (8),0.0151
rdt_slice,bank,"U window bank (u_base, u_bitmap)",0.0534
rdt_slice,bank,"U mask bank (u_psn_bit, u_upper_mask)",0.0975
rdt_slice,bank,Request input station (req_data_q),0.1314
rdt_slice,bank,Result word (result_word),0.0080
rdt_slice,bank,Acknowledgment word (ack_data),0.0141
rdt_slice,bank,Pass-through requests (thru_outer_req_data),0.1329
rdt_slice,bank,Pass-through results (thru_spine_res_data),0.0281
rdt_slice,bank,Pass-through acknowledgments (thru_spine_ack_data),0.1881
plaster_rdt,figure,power_mw,105.4815
plaster_rdt,figure,macro_power_mw,102.5498
plaster_rdt,figure,sequential_power_mw,1.0466
plaster_rdt,figure,clock_power_mw,1.1869
plaster_rdt,figure,combinational_power_mw,0.6981
plaster_rdt,figure,leakage_power_mw,0.0319
