module async_fifo #(
    parameter int WIDTH      = 8,
    parameter int DEPTH_LOG2 = 4
) (
    input  logic                  wr_clk,
    input  logic                  wr_rst_n,
    input  logic                  wr_en,
    input  logic [WIDTH-1:0]      wr_data,
    output logic                  wr_full,

    input  logic                  rd_clk,
    input  logic                  rd_rst_n,
    input  logic                  rd_en,
    output logic [WIDTH-1:0]      rd_data,
    output logic                  rd_empty,
    output logic [DEPTH_LOG2:0]   rd_level,

    input  logic                  scan_en
);

    localparam int DEPTH = 1 << DEPTH_LOG2;
    localparam logic [DEPTH_LOG2:0] FULL_DIFFERENCE = (DEPTH_LOG2 + 1)'(3) << (DEPTH_LOG2 - 1);

    // Each word is written by a block of its own on its own gated clock, which the simulator
    // reports as several drivers of one array. No word has two drivers.
    /* verilator lint_off MULTIDRIVEN */
    logic [WIDTH-1:0] storage [DEPTH];
    /* verilator lint_on MULTIDRIVEN */

    logic [DEPTH_LOG2:0] wr_binary;
    logic [DEPTH_LOG2:0] wr_gray;
    logic [DEPTH_LOG2:0] wr_binary_next;
    logic [DEPTH_LOG2:0] wr_gray_next;
    logic [DEPTH_LOG2:0] rd_gray_in_wr;
    logic                wr_push;

    logic [DEPTH_LOG2:0] rd_binary;
    logic [DEPTH_LOG2:0] rd_gray;
    logic [DEPTH_LOG2:0] rd_binary_next;
    logic [DEPTH_LOG2:0] rd_gray_next;
    logic [DEPTH_LOG2:0] wr_gray_in_rd;
    logic [DEPTH_LOG2:0] wr_binary_in_rd;
    logic                rd_pop;

    // write side
    assign wr_push        = wr_en && !wr_full;
    assign wr_binary_next = wr_binary + (DEPTH_LOG2 + 1)'(wr_push);
    assign wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= '0;
            wr_gray   <= '0;
        end else begin
            wr_binary <= wr_binary_next;
            wr_gray   <= wr_gray_next;
        end
    end

    // storage, a gated clock for each word
    for (genvar word = 0; word < DEPTH; word++) begin : g_word
        logic word_clk;

        clock_gate u_word_gate (
            .clk         (wr_clk),
            .enable      (!wr_rst_n || (wr_push && (wr_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(word)))),
            .test_enable (scan_en),
            .gclk        (word_clk)
        );

        always_ff @(posedge word_clk or negedge wr_rst_n) begin
            if (!wr_rst_n) begin
                storage[word] <= '0;
            end else begin
                storage[word] <= wr_data;
            end
        end
    end

    synchronizer #(
        .WIDTH (DEPTH_LOG2 + 1)
    ) u_rd_gray_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_in_wr)
    );

    // full when the gray pointers differ in exactly the two top bits
    assign wr_full = ((wr_gray ^ rd_gray_in_wr) == FULL_DIFFERENCE);

    // read side
    assign rd_pop         = rd_en && !rd_empty;
    assign rd_binary_next = rd_binary + (DEPTH_LOG2 + 1)'(rd_pop);
    assign rd_gray_next   = rd_binary_next ^ (rd_binary_next >> 1);

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= '0;
            rd_gray   <= '0;
        end else begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_gray_next;
        end
    end

    synchronizer #(
        .WIDTH (DEPTH_LOG2 + 1)
    ) u_wr_gray_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_in_rd)
    );

    always_comb begin
        wr_binary_in_rd[DEPTH_LOG2] = wr_gray_in_rd[DEPTH_LOG2];
        for (int bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index--) begin
            wr_binary_in_rd[bit_index] = wr_binary_in_rd[bit_index + 1] ^ wr_gray_in_rd[bit_index];
        end
    end

    assign rd_empty = (wr_gray_in_rd == rd_gray);
    assign rd_level = wr_binary_in_rd - rd_binary;
    assign rd_data  = storage[rd_binary[DEPTH_LOG2-1:0]];

endmodule
