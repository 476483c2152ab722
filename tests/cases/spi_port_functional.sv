// The SPI port in functional mode, with scan_en low, for the proofs of its mutants. With scan_en
// high the clock gates stay open and req_wdata takes data_shift at every edge.
module spi_port_functional (
    input  logic        spi_clk, spi_rst_n, spi_cs_n, spi_mosi, ack_toggle,
    input  logic [31:0] ack_rdata,
    output logic        spi_miso, req_toggle, req_write,
    output logic [14:0] req_addr,
    output logic [31:0] req_wdata
);
    spi_port u_port (.spi_clk, .spi_rst_n, .spi_cs_n, .spi_mosi, .spi_miso, .req_toggle, .req_write,
                     .req_addr, .req_wdata, .ack_toggle, .ack_rdata, .scan_en (1'b0));
endmodule
