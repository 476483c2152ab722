module dragonet_chip (
    input  wire [9:0] adc_data,
    input  wire       vid_clk,
    output wire       adc_clamp,
    output wire [9:0] vout_data,
    output wire       vout_hs,
    output wire       vout_vs,
    output wire       vout_field,
    input  wire       spi_clk,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    input  wire       rst_n,
    output wire       irq,
    input  wire       core_clk,
    input  wire       scan_clk,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire [3:0] scan_in,
    output wire [3:0] scan_out
);

    wire [9:0] adc_data_core;
    wire       vid_clk_core;
    wire       adc_clamp_core;
    wire [9:0] vout_data_core;
    wire       vout_hs_core;
    wire       vout_vs_core;
    wire       vout_field_core;
    wire       spi_clk_core;
    wire       spi_cs_n_core;
    wire       spi_mosi_core;
    wire       spi_miso_core;
    wire       rst_n_core;
    wire       irq_core;
    wire       core_clk_core;
    wire       scan_clk_core;
    wire       test_mode_core;
    wire       scan_en_core;
    wire [3:0] scan_in_core;
    wire [3:0] scan_out_core;

    // pads in ring order, see the pad list
    // north side
    (* keep *) sg13g2_IOPadVdd pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVss pad_vss_n0 ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n ();
    (* keep *) sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
    (* keep *) sg13g2_IOPadOut16mA pad_irq (.pad(irq), .c2p(irq_core));
    (* keep *) sg13g2_IOPadVdd pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVss pad_vss_n1 ();
    (* keep *) sg13g2_IOPadIn pad_spi_clk (.pad(spi_clk), .p2c(spi_clk_core));
    (* keep *) sg13g2_IOPadIn pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
    (* keep *) sg13g2_IOPadVdd pad_vdd_n2 ();
    (* keep *) sg13g2_IOPadVss pad_vss_n2 ();
    (* keep *) sg13g2_IOPadIn pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
    (* keep *) sg13g2_IOPadOut16mA pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
    (* keep *) sg13g2_IOPadIOVss pad_iovss_n ();
    (* keep *) sg13g2_IOPadVdd pad_vdd_n3 ();
    (* keep *) sg13g2_IOPadVss pad_vss_n3 ();

    // east side
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e ();
    (* keep *) sg13g2_IOPadOut16mA pad_vout_hs (.pad(vout_hs), .c2p(vout_hs_core));
    (* keep *) sg13g2_IOPadOut16mA pad_vout_vs (.pad(vout_vs), .c2p(vout_vs_core));
    (* keep *) sg13g2_IOPadOut16mA pad_vout_field (.pad(vout_field), .c2p(vout_field_core));
    (* keep *) sg13g2_IOPadOut16mA pad_vout_data9 (.pad(vout_data[9]), .c2p(vout_data_core[9]));
    (* keep *) sg13g2_IOPadOut16mA pad_vout_data8 (.pad(vout_data[8]), .c2p(vout_data_core[8]));
    (* keep *) sg13g2_IOPadOut16mA pad_vout_data7 (.pad(vout_data[7]), .c2p(vout_data_core[7]));
    (* keep *) sg13g2_IOPadOut16mA pad_vout_data6 (.pad(vout_data[6]), .c2p(vout_data_core[6]));
    (* keep *) sg13g2_IOPadOut16mA pad_vout_data5 (.pad(vout_data[5]), .c2p(vout_data_core[5]));
    (* keep *) sg13g2_IOPadIOVss pad_iovss_x ();
    (* keep *) sg13g2_IOPadOut16mA pad_vout_data4 (.pad(vout_data[4]), .c2p(vout_data_core[4]));
    (* keep *) sg13g2_IOPadOut16mA pad_vout_data3 (.pad(vout_data[3]), .c2p(vout_data_core[3]));
    (* keep *) sg13g2_IOPadOut16mA pad_vout_data2 (.pad(vout_data[2]), .c2p(vout_data_core[2]));
    (* keep *) sg13g2_IOPadOut16mA pad_vout_data1 (.pad(vout_data[1]), .c2p(vout_data_core[1]));
    (* keep *) sg13g2_IOPadOut16mA pad_vout_data0 (.pad(vout_data[0]), .c2p(vout_data_core[0]));
    (* keep *) sg13g2_IOPadIOVss pad_iovss_e ();

    // south side
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s ();
    (* keep *) sg13g2_IOPadIn pad_scan_in0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
    (* keep *) sg13g2_IOPadIn pad_scan_in1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
    (* keep *) sg13g2_IOPadIn pad_scan_in2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
    (* keep *) sg13g2_IOPadIn pad_scan_in3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
    (* keep *) sg13g2_IOPadVdd pad_vdd_s ();
    (* keep *) sg13g2_IOPadIn pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
    (* keep *) sg13g2_IOPadVss pad_vss_s ();
    (* keep *) sg13g2_IOPadIn pad_scan_clk (.pad(scan_clk), .p2c(scan_clk_core));
    (* keep *) sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
    (* keep *) sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
    (* keep *) sg13g2_IOPadOut16mA pad_scan_out0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
    (* keep *) sg13g2_IOPadOut16mA pad_scan_out1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
    (* keep *) sg13g2_IOPadOut16mA pad_scan_out2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
    (* keep *) sg13g2_IOPadOut16mA pad_scan_out3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
    (* keep *) sg13g2_IOPadIOVss pad_iovss_s ();

    // west side
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_w ();
    (* keep *) sg13g2_IOPadOut16mA pad_adc_clamp (.pad(adc_clamp), .c2p(adc_clamp_core));
    (* keep *) sg13g2_IOPadIn pad_adc_data9 (.pad(adc_data[9]), .p2c(adc_data_core[9]));
    (* keep *) sg13g2_IOPadIn pad_adc_data8 (.pad(adc_data[8]), .p2c(adc_data_core[8]));
    (* keep *) sg13g2_IOPadIn pad_adc_data7 (.pad(adc_data[7]), .p2c(adc_data_core[7]));
    (* keep *) sg13g2_IOPadIn pad_adc_data6 (.pad(adc_data[6]), .p2c(adc_data_core[6]));
    (* keep *) sg13g2_IOPadIn pad_adc_data5 (.pad(adc_data[5]), .p2c(adc_data_core[5]));
    (* keep *) sg13g2_IOPadIn pad_vid_clk (.pad(vid_clk), .p2c(vid_clk_core));
    (* keep *) sg13g2_IOPadIn pad_adc_data4 (.pad(adc_data[4]), .p2c(adc_data_core[4]));
    (* keep *) sg13g2_IOPadIn pad_adc_data3 (.pad(adc_data[3]), .p2c(adc_data_core[3]));
    (* keep *) sg13g2_IOPadIn pad_adc_data2 (.pad(adc_data[2]), .p2c(adc_data_core[2]));
    (* keep *) sg13g2_IOPadIn pad_adc_data1 (.pad(adc_data[1]), .p2c(adc_data_core[1]));
    (* keep *) sg13g2_IOPadIn pad_adc_data0 (.pad(adc_data[0]), .p2c(adc_data_core[0]));
    (* keep *) sg13g2_IOPadVdd pad_vdd_w ();
    (* keep *) sg13g2_IOPadVss pad_vss_w ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss_w ();
    dragonet_core u_core (
        .core_clk_in (core_clk_core),
        .vid_clk_in  (vid_clk_core),
        .spi_clk_in  (spi_clk_core),
        .scan_clk    (scan_clk_core),
        .test_mode   (test_mode_core),
        .scan_en     (scan_en_core),
        .rst_n       (rst_n_core),
        .adc_data    (adc_data_core),
        .adc_clamp   (adc_clamp_core),
        .vout_data   (vout_data_core),
        .vout_hs     (vout_hs_core),
        .vout_vs     (vout_vs_core),
        .vout_field  (vout_field_core),
        .spi_cs_n    (spi_cs_n_core),
        .spi_mosi    (spi_mosi_core),
        .spi_miso    (spi_miso_core),
        .irq         (irq_core),
        .scan_in     (scan_in_core),
        .scan_out    (scan_out_core)
    );

endmodule
