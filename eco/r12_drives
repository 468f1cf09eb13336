g_dq[0].u_pad g2d_pad_inout16
g_dq[1].u_pad g2d_pad_inout16
g_dq[2].u_pad g2d_pad_inout16
g_dq[3].u_pad g2d_pad_inout16
g_dq[4].u_pad g2d_pad_inout16
g_dq[5].u_pad g2d_pad_inout16
g_dq[6].u_pad g2d_pad_inout16
g_dq[7].u_pad g2d_pad_inout16
g_dq[8].u_pad g2d_pad_inout16
g_dq[9].u_pad g2d_pad_inout16
g_dq[10].u_pad g2d_pad_inout16
g_dq[11].u_pad g2d_pad_inout16
g_dq[12].u_pad g2d_pad_inout16
g_dq[13].u_pad g2d_pad_inout16
g_dq[14].u_pad g2d_pad_inout16
g_dq[15].u_pad g2d_pad_inout16
g_dqs[0].u_pad g2d_pad_inout16
g_dqs[1].u_pad g2d_pad_inout16
u_pad_psram_ck g2d_pad_out16
u_pad_psram_ce_n g2d_pad_out16
g_panel_data_low[0].u_pad g2d_pad_inout4
g_panel_data_low[1].u_pad g2d_pad_inout4
g_panel_data_low[2].u_pad g2d_pad_inout4
g_panel_data_low[3].u_pad g2d_pad_inout4
g_panel_data_low[4].u_pad g2d_pad_inout4
g_panel_data_low[5].u_pad g2d_pad_inout4
g_panel_data_low[6].u_pad g2d_pad_inout4
g_panel_data_low[7].u_pad g2d_pad_inout4
g_panel_data_high[8].u_pad g2d_pad_out4
g_panel_data_high[9].u_pad g2d_pad_out4
g_panel_data_high[10].u_pad g2d_pad_out4
g_panel_data_high[11].u_pad g2d_pad_out4
g_panel_data_high[12].u_pad g2d_pad_out4
g_panel_data_high[13].u_pad g2d_pad_out4
g_panel_data_high[14].u_pad g2d_pad_out4
g_panel_data_high[15].u_pad g2d_pad_out4
u_pad_panel_pclk g2d_pad_out4
u_pad_panel_hsync g2d_pad_out4
u_pad_panel_vsync g2d_pad_out4
u_pad_panel_de g2d_pad_out4
