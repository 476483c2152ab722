module hilbert_filter (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [6:1]         stage,
    input  logic signed [17:0] sample,
    output logic signed [32:0] result,
    input  logic               scan_en
);

    // the rows are written by blocks of their own on two gated clocks
    /* verilator lint_off MULTIDRIVEN */
    logic signed [17:0] im_history [14];
    /* verilator lint_on MULTIDRIVEN */
    logic signed [17:0] re_history [7];
    logic signed [17:0] older;
    logic signed [17:0] newer;
    logic signed [18:0] difference;

    logic [5:0]         next_high;
    logic [6:0]         next_low;
    logic [5:0]         coefficient_high;
    logic [6:0]         coefficient_low;
    logic signed [24:0] product_high;
    logic signed [25:0] product_low;
    logic signed [32:0] product;
    logic signed [32:0] accumulator_base;

    logic               im_newer_clk;
    logic               im_older_clk;
    logic               re_history_clk;

    // im[n] comes in stage 4 and re[n] in stage 6, each shifted into its own line
    // The im line holds 252 bits, so rows 0 to 6 and rows 7 to 13 take a gate each.
    clock_gate u_im_newer_gate (
        .clk         (clk),
        .enable      (!rst_n || stage[4]),
        .test_enable (scan_en),
        .gclk        (im_newer_clk)
    );

    clock_gate u_im_older_gate (
        .clk         (clk),
        .enable      (!rst_n || stage[4]),
        .test_enable (scan_en),
        .gclk        (im_older_clk)
    );

    // im line, one block per row
    for (genvar row = 0; row < 14; row++) begin : g_im_row
        logic signed [17:0] row_input;
        logic               row_clk;

        if (row == 0) begin : g_first
            assign row_input = sample;
        end else begin : g_next
            assign row_input = im_history[row - 1];
        end

        assign row_clk = (row < 7) ? im_newer_clk : im_older_clk;

        always_ff @(posedge row_clk or negedge rst_n) begin
            if (!rst_n) begin
                im_history[row] <= '0;
            end else begin
                im_history[row] <= row_input;
            end
        end
    end

    clock_gate u_re_history_gate (
        .clk         (clk),
        .enable      (!rst_n || stage[6]),
        .test_enable (scan_en),
        .gclk        (re_history_clk)
    );

    always_ff @(posedge re_history_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 7; index++) begin
                re_history[index] <= '0;
            end
        end else begin
            re_history[0] <= sample;
            for (int index = 1; index < 7; index++) begin
                re_history[index] <= re_history[index - 1];
            end
        end
    end

    // differences im[n - 7 - k] - im[n - 7 + k]
    // Before stage 4 the line holds im[n - 1] to im[n - 14], so k = 1, 3, 5 go first and k = 7
    // takes im[n] from the input as it arrives.
    always_comb begin
        case (1'b1)
            stage[1]: begin
                older = im_history[7];
                newer = im_history[5];
            end
            stage[2]: begin
                older = im_history[9];
                newer = im_history[3];
            end
            stage[3]: begin
                older = im_history[11];
                newer = im_history[1];
            end
            default: begin
                older = im_history[13];
                newer = sample;
            end
        endcase
    end

    // h_k / 4 (4984, 1716, 613, 450 for k = 1, 3, 5, 7), split at bit 7, one product each
    always_comb begin
        case (1'b1)
            stage[1]: begin
                next_high = 6'd38;
                next_low  = 7'd120;
            end
            stage[2]: begin
                next_high = 6'd13;
                next_low  = 7'd52;
            end
            stage[3]: begin
                next_high = 6'd4;
                next_low  = 7'd101;
            end
            default: begin
                next_high = 6'd3;
                next_low  = 7'd66;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference       <= '0;
            coefficient_high <= '0;
            coefficient_low  <= '0;
        end else begin
            difference       <= 19'(older) - 19'(newer);
            coefficient_high <= next_high;
            coefficient_low  <= next_low;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_high <= '0;
            product_low  <= '0;
        end else begin
            product_high <= 25'(difference) * $signed({19'd0, coefficient_high});
            product_low  <= 26'(difference) * $signed({19'd0, coefficient_low});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else begin
            product <= (33'(product_high) <<< 7) + 33'(product_low);
        end
    end

    // result = (re[n - 7] * 2**15 - H[n]) / 4, built in stages 4 to 7
    assign accumulator_base = stage[4] ? (33'(re_history[6]) <<< 13) : result;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
        end else begin
            result <= accumulator_base - product;
        end
    end

endmodule
