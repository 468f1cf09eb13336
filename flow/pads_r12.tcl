# In revision 1.2 the core ground pad of east slot 11 and the I/O ground pad of north slot 20
# change places, so that the PSRAM drivers have an I/O ground pad on their own side.
set pad_sides {
  north {- vdd_n0 host_sclk host_cs_n host_io[0] host_io[1] host_io[2] host_io[3] host_irq vss_n0
         clk rst_n vdd_n1 - - - psram_ck psram_ce_n iovdd_n0 vss_n1}
  east  {psram_dq[0] psram_dq[1] psram_dq[2] psram_dq[3] psram_dq[4] psram_dq[5] psram_dq[6] psram_dq[7]
         psram_dqs[0] vdd_e0 iovss_e0 psram_dqs[1] psram_dq[8] psram_dq[9] psram_dq[10] psram_dq[11]
         psram_dq[12] psram_dq[13] psram_dq[14] psram_dq[15]}
  south {vdd_s0 vss_s0 panel_data[0] panel_data[1] panel_data[2] panel_data[3] panel_data[4] panel_data[5]
         panel_data[6] panel_data[7] panel_data[8] panel_data[9] panel_data[10] panel_data[11] panel_data[12]
         panel_data[13] panel_data[14] panel_data[15] iovdd_s0 iovss_s0}
  west  {- - - - - - panel_pclk panel_hsync panel_vsync panel_de vdd_w0 jtag_tck jtag_tms vss_w0
         jtag_tdi jtag_tdo iovdd_w0 iovss_w0 jtag_trst_n vss_w1}
}

# psram_ck and psram_ce_n reach their pads through the test-mode gates of revision 1.1
set strip_through_gates 1
