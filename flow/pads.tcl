# north and south run west to east, east and west run north to south

set pad_order(north) {
    pad_vdd_n0 pad_vss_n0 pad_iovdd_n pad_rst_n pad_irq pad_vdd_n1 pad_vss_n1 pad_spi_clk
    pad_spi_cs_n pad_vdd_n2 pad_vss_n2 pad_spi_mosi pad_spi_miso pad_iovss_n pad_vdd_n3 pad_vss_n3
}

set pad_order(east) {
    pad_iovdd_e pad_vout_hs pad_vout_vs pad_vout_field pad_vout_data9 pad_vout_data8 pad_vout_data7
    pad_vout_data6 pad_vout_data5 pad_iovss_x pad_vout_data4 pad_vout_data3 pad_vout_data2
    pad_vout_data1 pad_vout_data0 pad_iovss_e
}

set pad_order(south) {
    pad_iovdd_s pad_scan_in0 pad_scan_in1 pad_scan_in2 pad_scan_in3 pad_vdd_s pad_core_clk pad_vss_s
    pad_scan_clk pad_test_mode pad_scan_en pad_scan_out0 pad_scan_out1 pad_scan_out2 pad_scan_out3
    pad_iovss_s
}

set pad_order(west) {
    pad_iovdd_w pad_adc_clamp pad_adc_data9 pad_adc_data8 pad_adc_data7 pad_adc_data6 pad_adc_data5
    pad_vid_clk pad_adc_data4 pad_adc_data3 pad_adc_data2 pad_adc_data1 pad_adc_data0 pad_vdd_w
    pad_vss_w pad_iovss_w
}
