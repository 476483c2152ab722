module interpolator (
    input  logic        clk,
    // the assertions read rst_n as a level as well
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        y_valid,
    input  logic [15:0] y_i,
    input  logic [15:0] y_q,
    input  logic [7:0]  y_tags,
    output logic        ip_valid,
    output logic [15:0] ip_i,
    output logic [15:0] ip_q,
    // bits 7 to 1 are on the tag gate and bit 0 on the output gate
    /* verilator lint_off MULTIDRIVEN */
    output logic [7:0]  ip_tags,
    /* verilator lint_on MULTIDRIVEN */
    input  logic        scan_en
);

    localparam logic [3:0] STEP_IDLE = 4'd0;
    localparam logic [3:0] STEP_LAST = 4'd8;

    localparam logic [1:0] TERM_CENTRE = 2'd0;
    localparam logic [1:0] TERM_NEAR   = 2'd1;
    localparam logic [1:0] TERM_FAR    = 2'd2;
    localparam logic [1:0] TERM_OUTER  = 2'd3;

    localparam logic signed [31:0] ROUNDING = 32'sd16384;

    logic [3:0]         step;
    logic signed [15:0] history_i [7];
    logic signed [15:0] history_q [8];
    logic [7:0]         tag_history [4];

    logic               operand_valid;
    logic               operand_q;
    logic               operand_first;
    logic [1:0]         operand_term;
    logic signed [15:0] operand_a;
    logic signed [15:0] operand_b;
    logic signed [16:0] pair;
    logic               pair_valid;
    logic               pair_q;
    logic               pair_first;

    logic [1:0]         pair_term;
    logic signed [7:0]  coefficient_high;
    logic [7:0]         coefficient_low;
    logic signed [24:0] product_high;
    logic signed [25:0] product_low;
    logic               product_valid;
    logic               product_q;
    logic               product_first;

    logic signed [31:0] product;
    logic               sum_valid;
    logic               sum_q;
    logic               sum_first;
    logic signed [31:0] sum_base;
    logic signed [31:0] sum;
    logic signed [31:0] total_i;
    logic signed [31:0] total_q;
    logic signed [15:0] result_i;
    logic signed [15:0] result_q;

    logic               history_i_clk;
    logic               history_q_clk;
    logic               tag_clk;
    logic               output_clk;

    // slot steps: step k is the k-th cycle after y_valid
    // The counter runs in nine cycles of each ten, so it stays on clk.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
        end else if (y_valid) begin
            step <= 4'd1;
        end else if (step == STEP_LAST) begin
            step <= STEP_IDLE;
        end else if (step != STEP_IDLE) begin
            step <= step + 4'd1;
        end
    end

    // history[k] holds dc[n - k] once dc[n] is in, the tags from dc[n] to dc[n - 3]
    // three gates on y_valid, at most 128 bits each
    clock_gate u_history_i_gate (
        .clk         (clk),
        .enable      (!rst_n || y_valid),
        .test_enable (scan_en),
        .gclk        (history_i_clk)
    );

    clock_gate u_history_q_gate (
        .clk         (clk),
        .enable      (!rst_n || y_valid),
        .test_enable (scan_en),
        .gclk        (history_q_clk)
    );

    clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (!rst_n || y_valid),
        .test_enable (scan_en),
        .gclk        (tag_clk)
    );

    always_ff @(posedge history_i_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 7; index++) begin
                history_i[index] <= '0;
            end
        end else begin
            history_i[0] <= y_i;
            for (int index = 1; index < 7; index++) begin
                history_i[index] <= history_i[index - 1];
            end
        end
    end

    always_ff @(posedge history_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 8; index++) begin
                history_q[index] <= '0;
            end
        end else begin
            history_q[0] <= y_q;
            for (int index = 1; index < 8; index++) begin
                history_q[index] <= history_q[index - 1];
            end
        end
    end

    always_ff @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 4; index++) begin
                tag_history[index] <= '0;
            end
            ip_tags[7:1] <= '0;
        end else begin
            tag_history[0] <= y_tags;
            for (int index = 1; index < 4; index++) begin
                tag_history[index] <= tag_history[index - 1];
            end
            ip_tags[7:1] <= tag_history[3][7:1];
        end
    end

    // operand schedule
    // The outer pair of dc[n] closes the sum of sample n in the y_valid cycle (I) and the next (Q).
    // The other three pairs of sample n + 1 follow in steps 3 to 8, so they are summed before
    // dc[n + 1] arrives. The I outer pair is formed from y_i before the shift, so history_i
    // needs no eighth entry.
    always_comb begin
        operand_valid = 1'b1;
        operand_q     = !step[0];
        operand_first = 1'b0;
        operand_term  = TERM_CENTRE;
        operand_a     = '0;
        operand_b     = '0;
        if (y_valid) begin
            operand_q    = 1'b0;
            operand_term = TERM_OUTER;
            operand_a    = y_i;
            operand_b    = history_i[6];
        end else begin
            case (step)
                4'd1: begin
                    operand_q    = 1'b1;
                    operand_term = TERM_OUTER;
                    operand_a    = history_q[0];
                    operand_b    = history_q[7];
                end
                4'd3, 4'd4: begin
                    operand_first = 1'b1;
                    operand_term  = TERM_CENTRE;
                    operand_a     = step[0] ? history_i[2] : history_q[2];
                    operand_b     = step[0] ? history_i[3] : history_q[3];
                end
                4'd5, 4'd6: begin
                    operand_term = TERM_NEAR;
                    operand_a    = step[0] ? history_i[1] : history_q[1];
                    operand_b    = step[0] ? history_i[4] : history_q[4];
                end
                4'd7, 4'd8: begin
                    operand_term = TERM_FAR;
                    operand_a    = step[0] ? history_i[0] : history_q[0];
                    operand_b    = step[0] ? history_i[5] : history_q[5];
                end
                default: begin
                    operand_valid = 1'b0;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair       <= '0;
            pair_valid <= 1'b0;
            pair_q     <= 1'b0;
            pair_first <= 1'b0;
            pair_term  <= TERM_CENTRE;
        end else begin
            pair       <= 17'(operand_a) + 17'(operand_b);
            pair_valid <= operand_valid;
            pair_q     <= operand_q;
            pair_first <= operand_first;
            pair_term  <= operand_term;
        end
    end

    // coefficient split into a signed upper and an unsigned lower byte, one product each
    always_comb begin
        case (pair_term)
            TERM_CENTRE: begin
                coefficient_high = 8'sd79;
                coefficient_low  = 8'd101;
            end
            TERM_NEAR: begin
                coefficient_high = -8'sd22;
                coefficient_low  = 8'd254;
            end
            TERM_FAR: begin
                coefficient_high = 8'sd7;
                coefficient_low  = 8'd225;
            end
            default: begin
                coefficient_high = -8'sd3;
                coefficient_low  = 8'd188;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_high  <= '0;
            product_low   <= '0;
            product_valid <= 1'b0;
            product_q     <= 1'b0;
            product_first <= 1'b0;
        end else begin
            product_high  <= 25'(pair) * 25'(coefficient_high);
            product_low   <= 26'(pair) * $signed({18'd0, coefficient_low});
            product_valid <= pair_valid;
            product_q     <= pair_q;
            product_first <= pair_first;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product   <= '0;
            sum_valid <= 1'b0;
            sum_q     <= 1'b0;
            sum_first <= 1'b0;
        end else begin
            product   <= (32'(product_high) <<< 8) + 32'(product_low);
            sum_valid <= product_valid;
            sum_q     <= product_q;
            sum_first <= product_first;
        end
    end

    // sums of I and Q, started with the rounding constant by the first pair of a sample
    assign sum_base = sum_first ? ROUNDING : (sum_q ? total_q : total_i);
    assign sum      = sum_base + product;

    // the history before reset is zero, so the first sample's sums start at the rounding constant
    logic total_i_clk;
    logic total_q_clk;

    clock_gate u_total_i_gate (
        .clk         (clk),
        .enable      (!rst_n || (sum_valid && !sum_q)),
        .test_enable (scan_en),
        .gclk        (total_i_clk)
    );

    clock_gate u_total_q_gate (
        .clk         (clk),
        .enable      (!rst_n || (sum_valid && sum_q)),
        .test_enable (scan_en),
        .gclk        (total_q_clk)
    );

    always_ff @(posedge total_i_clk or negedge rst_n) begin
        if (!rst_n) begin
            total_i <= ROUNDING;
        end else begin
            total_i <= sum;
        end
    end

    always_ff @(posedge total_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            total_q <= ROUNDING;
        end else begin
            total_q <= sum;
        end
    end

    // shift right by 15 and saturate to 16 bits
    assign result_i = (total_i[31] != total_i[30]) ? {total_i[31], {15{!total_i[31]}}} : total_i[30:15];
    assign result_q = (total_q[31] != total_q[30]) ? {total_q[31], {15{!total_q[31]}}} : total_q[30:15];

    // outputs: dc[n - 4] in the cycle after y_valid, the interpolated sample five cycles later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ip_valid <= 1'b0;
        end else begin
            ip_valid <= y_valid || step == 4'd5;
        end
    end

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (!rst_n || (y_valid || step == 4'd5)),
        .test_enable (scan_en),
        .gclk        (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            ip_i       <= '0;
            ip_q       <= '0;
            ip_tags[0] <= 1'b0;
        end else if (y_valid) begin
            ip_i       <= history_i[3];
            ip_q       <= history_q[3];
            ip_tags[0] <= tag_history[3][0];
        end else begin
            ip_i       <= result_i;
            ip_q       <= result_q;
            ip_tags[0] <= 1'b0;
        end
    end

    // a new sample before the last step would overwrite pairs still in use
    always_ff @(posedge clk) begin
        if (rst_n && y_valid) begin
            assert (step == STEP_IDLE)
                else $error("interpolator: y_valid within nine cycles of the previous one");
        end
    end

endmodule
