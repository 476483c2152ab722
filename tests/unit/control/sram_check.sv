`timescale 1ns/1ps

module sram_check (
    input  logic clk,
    output logic done,
    output int   errors
);

    logic        en = 1'b0;
    logic        we = 1'b0;
    logic [7:0]  addr = '0;
    logic [47:0] wdata = '0;
    logic [47:0] wmask = '0;
    logic [31:0] rdata32;
    logic [47:0] rdata48;

    logic [47:0] shadow [256];
    logic [47:0] expected [$];
    int          due [$];
    int          cycle = 0;
    int          reads = 0;

    sram_256x32 u_sram32 (
        .clk   (clk),
        .en    (en),
        .we    (we),
        .addr  (addr),
        .wdata (wdata[31:0]),
        .wmask (wmask[31:0]),
        .rdata (rdata32)
    );

    sram_256x48 u_sram48 (
        .clk   (clk),
        .en    (en),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .wmask (wmask),
        .rdata (rdata48)
    );

    initial begin
        errors = 0;
        done = 1'b0;
    end

    // a read presented in cycle t is checked in cycle t + 2
    always @(posedge clk) begin
        cycle++;
        #0.1;
        while (due.size() > 0 && due[0] == cycle) begin
            if (rdata48 !== expected[0] || rdata32 !== expected[0][31:0]) begin
                errors++;
                $display("tb_control: error: sram: read %h and %h, expected %h", rdata48, rdata32, expected[0]);
            end
            void'(due.pop_front());
            void'(expected.pop_front());
            reads++;
        end
    end

    task automatic issue(input logic write, input logic [7:0] address, input logic [47:0] data, input logic [47:0] mask);
        @(posedge clk);
        #0.2;
        en    = 1'b1;
        we    = write;
        addr  = address;
        wdata = data;
        wmask = mask;
        if (write) begin
            shadow[address] = (shadow[address] & ~mask) | (data & mask);
        end else begin
            expected.push_back(shadow[address]);
            due.push_back(cycle + 2);
        end
    endtask

    initial begin
        #200;
        for (int index = 0; index < 32; index++) begin
            shadow[index] = '0;
            issue(1'b1, 8'(index), {$urandom, $urandom}, '1);
        end
        for (int step = 0; step < 400; step++) begin
            case ($urandom_range(2))
                0: issue(1'b1, 8'($urandom_range(31)), {$urandom, $urandom}, {$urandom, $urandom});
                1: issue(1'b0, 8'($urandom_range(31)), '0, '0);
                default: begin
                    @(posedge clk);
                    #0.2;
                    en = 1'b0;
                end
            endcase
        end
        @(posedge clk);
        #0.2;
        en = 1'b0;
        repeat (4) @(posedge clk);
        if (reads < 100) begin
            errors++;
            $display("tb_control: error: sram: only %0d reads checked", reads);
        end
        done = 1'b1;
    end

endmodule
