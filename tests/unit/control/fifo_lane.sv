`timescale 1ns/1ps

module fifo_lane #(
    parameter int    WIDTH = 8,
    parameter int    DEPTH_LOG2 = 4,
    parameter string NAME = "fifo"
) (
    input  logic wr_clk,
    input  logic rd_clk,
    output logic done,
    output int   errors
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic                  wr_rst_n = 1'b0;
    logic                  rd_rst_n = 1'b0;
    logic                  wr_en = 1'b0;
    logic [WIDTH-1:0]      wr_data = '0;
    logic                  wr_full;
    logic                  rd_en = 1'b0;
    logic [WIDTH-1:0]      rd_data;
    logic                  rd_empty;
    logic [DEPTH_LOG2:0]   rd_level;

    logic [WIDTH-1:0] queue [$];
    int  write_percent = 50;
    int  read_percent = 50;
    int  words_read = 0;
    bit  saw_full = 0;
    bit  saw_level_full = 0;
    bit  saw_empty_after_full = 0;

    async_fifo #(
        .WIDTH      (WIDTH),
        .DEPTH_LOG2 (DEPTH_LOG2)
    ) dut (
        .wr_clk    (wr_clk),
        .wr_rst_n  (wr_rst_n),
        .wr_en     (wr_en),
        .wr_data   (wr_data),
        .wr_full   (wr_full),
        .rd_clk    (rd_clk),
        .rd_rst_n  (rd_rst_n),
        .rd_en     (rd_en),
        .rd_data   (rd_data),
        .rd_empty  (rd_empty),
        .rd_level  (rd_level),
        .scan_en   (1'b0)
    );

    initial begin
        errors = 0;
        done = 1'b0;
    end

    always @(posedge wr_clk) begin
        if (wr_rst_n) begin
            if (wr_en && !wr_full) begin
                queue.push_back(wr_data);
            end
            if (wr_full) begin
                saw_full = 1;
            end
            if (queue.size() > DEPTH) begin
                errors++;
                $display("tb_control: error: %s: %0d words stored", NAME, queue.size());
            end
            wr_en   <= ($urandom_range(99) < write_percent);
            wr_data <= WIDTH'($urandom);
        end
    end

    always @(posedge rd_clk) begin
        if (rd_rst_n) begin
            if (rd_empty != (rd_level == 0) || int'(rd_level) > DEPTH || int'(rd_level) > queue.size()) begin
                errors++;
                $display("tb_control: error: %s: level %0d, empty %0d, %0d words stored", NAME, rd_level, rd_empty, queue.size());
            end
            if (rd_en && !rd_empty) begin
                if (queue.size() == 0) begin
                    errors++;
                    $display("tb_control: error: %s: read from a FIFO that holds nothing", NAME);
                end else if (rd_data !== queue[0]) begin
                    errors++;
                    $display("tb_control: error: %s: read %h, expected %h", NAME, rd_data, queue[0]);
                    void'(queue.pop_front());
                end else begin
                    void'(queue.pop_front());
                end
                words_read++;
            end
            if (int'(rd_level) == DEPTH) begin
                saw_level_full = 1;
            end
            if (saw_level_full && rd_empty) begin
                saw_empty_after_full = 1;
            end
            rd_en <= ($urandom_range(99) < read_percent);
        end else begin
            rd_en <= 1'b0;
        end
    end

    task automatic release_resets();
        @(negedge wr_clk);
        wr_rst_n = 1'b1;
        @(negedge rd_clk);
        rd_rst_n = 1'b1;
    endtask

    initial begin
        #400;
        release_resets();

        // fill, then drain, then balanced traffic
        write_percent = 90;
        read_percent = 5;
        #4000;
        write_percent = 5;
        read_percent = 90;
        #6000;
        write_percent = 60;
        read_percent = 60;
        #6000;

        // both sides reset in mid-traffic
        wr_rst_n = 1'b0;
        rd_rst_n = 1'b0;
        #1;
        queue.delete();
        if (!rd_empty || wr_full || rd_level != 0) begin
            errors++;
            $display("tb_control: error: %s: not empty during reset", NAME);
        end
        #200;
        wr_en = 1'b0;
        rd_en = 1'b0;
        release_resets();
        #6000;
        write_percent = 0;
        read_percent = 100;
        #2000;

        if (!saw_full || !saw_level_full || !saw_empty_after_full || words_read < 50) begin
            errors++;
            $display("tb_control: error: %s: traffic did not reach full and empty (%0d words read)", NAME, words_read);
        end
        if (queue.size() != 0) begin
            errors++;
            $display("tb_control: error: %s: %0d words left after draining", NAME, queue.size());
        end
        done = 1'b1;
    end

endmodule
