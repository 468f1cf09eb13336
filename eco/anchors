u_core.u_test.u_scan_en_buf.u_cell
u_core.u_test.u_test_mode_buf.u_cell
