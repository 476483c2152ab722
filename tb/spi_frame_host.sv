`timescale 1ns/1ps

module spi_frame_host (
    output logic spi_clk,
    output logic spi_cs_n,
    output logic spi_mosi,
    input  logic spi_miso
);

    localparam int FRAME_BITS = 56;
    localparam int MAX_BITS = 128;

    real period_ns = 100.0;
    real gap_ns = 100.0;

    // MOSI changes this long after the falling edge, inside the 22 ns input delay
    real mosi_delay_ns = 10.0;

    // With random_timing each frame takes a period from period_ns to slowest_ns and starts
    // up to 10 ns late, so that its edges fall at any phase of the other clocks.
    bit random_timing;
    real fastest_ns = 100.0;
    real slowest_ns = 100.0;

    int frames;
    int bit_index;
    bit in_frame;

    initial begin
        spi_clk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
    end

    // Mode 0 frame of bit_count bits, out_bits[bit_count-1] first. MISO is sampled on each
    // rising edge into the same bit position. spi_cs_n then stays high for gap_ns.
    task automatic transfer(input logic [MAX_BITS-1:0] out_bits, input int bit_count,
                            output logic [MAX_BITS-1:0] in_bits);
        in_bits = '0;
        if (random_timing) begin
            period_ns = fastest_ns + (slowest_ns - fastest_ns) * $urandom_range(0, 1000) / 1000.0;
            gap_ns = period_ns;
            #(0.001 * $urandom_range(0, 10000));
        end
        in_frame = 1;
        bit_index = 0;
        spi_cs_n = 1'b0;
        spi_mosi = out_bits[bit_count-1];
        #(period_ns / 2.0);
        for (int i = 0; i < bit_count; i++) begin
            bit_index = i;
            spi_clk = 1'b1;
            in_bits[bit_count-1-i] = spi_miso;
            #(period_ns / 2.0);
            spi_clk = 1'b0;
            if (i + 1 < bit_count) begin
                #(mosi_delay_ns);
                spi_mosi = out_bits[bit_count-2-i];
                #(period_ns / 2.0 - mosi_delay_ns);
            end
        end
        #(period_ns / 2.0);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        in_frame = 0;
        frames++;
        #(gap_ns);
    endtask

    function automatic logic [FRAME_BITS-1:0] frame(input bit write, input int unsigned address,
                                                    input logic [31:0] data);
        return {write, address[14:0], 8'h00, data};
    endfunction

    task automatic write(input int unsigned address, input logic [31:0] data);
        logic [MAX_BITS-1:0] in_bits;
        transfer(MAX_BITS'(frame(1'b1, address, data)), FRAME_BITS, in_bits);
    endtask

    task automatic read(input int unsigned address, output logic [31:0] data);
        logic [MAX_BITS-1:0] in_bits;
        transfer(MAX_BITS'(frame(1'b0, address, 32'h0)), FRAME_BITS, in_bits);
        data = in_bits[31:0];
        if ($isunknown(in_bits[FRAME_BITS-1:0])) begin
            dragonet_tb_pkg::miss($sformatf("spi_miso unknown in the read of 0x%03h", address));
        end
        if (in_bits[FRAME_BITS-1:32] != '0) begin
            dragonet_tb_pkg::miss($sformatf("spi_miso high outside the data bits in the read of 0x%03h",
                                            address));
        end
    endtask

    // a frame of bit_count bits, cut short by spi_cs_n when bit_count is below 56
    task automatic cut(input bit write, input int unsigned address, input logic [31:0] data,
                       input int bit_count);
        logic [MAX_BITS-1:0] in_bits;
        transfer(MAX_BITS'(frame(write, address, data)) >> (FRAME_BITS - bit_count), bit_count,
                 in_bits);
    endtask

endmodule
