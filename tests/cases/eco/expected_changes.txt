sequential cell added: eco_spare_latch (sg13g2_dllrq_1)
sequential cell removed: u_engine.g_pair[0].u_operand_gate.u_cell (sg13g2_slgcp_1)
sequential cell resized: u_coarse.coarse_data[0]$_DFF_P_ (sg13g2_sdfrbpq_
sequential cell reconnected: u_coarse.coarse_data[10]$_DFF_P_ at D
1,537 cells changed, more than the 1,500 that an ECO may change
