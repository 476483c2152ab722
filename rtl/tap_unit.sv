module tap_unit (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               in_valid,
    input  logic               in_first,
    input  logic signed [15:0] c_i,
    input  logic signed [15:0] c_q,
    input  logic signed [15:0] y_i,
    input  logic signed [15:0] y_q,
    input  logic signed [39:0] init_i,
    input  logic signed [39:0] init_q,
    output logic signed [39:0] acc_i,
    output logic signed [39:0] acc_q
);

    // operand registers, so that the multipliers start from flops and not from the operand select
    logic signed [15:0] operand_c_i;
    logic signed [15:0] operand_c_q;
    logic signed [15:0] operand_y_i;
    logic signed [15:0] operand_y_q;
    logic               s0_valid;
    logic               s0_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_c_i <= '0;
            operand_c_q <= '0;
            operand_y_i <= '0;
            operand_y_q <= '0;
            s0_valid    <= 1'b0;
            s0_first    <= 1'b0;
        end else begin
            operand_c_i <= c_i;
            operand_c_q <= c_q;
            operand_y_i <= y_i;
            operand_y_q <= y_q;
            s0_valid    <= in_valid;
            s0_first    <= in_first;
        end
    end

    // multiplier stage 1, with y split into a signed upper and an unsigned lower byte
    logic signed [23:0] ii_high;
    logic signed [24:0] ii_low;
    logic signed [23:0] qq_high;
    logic signed [24:0] qq_low;
    logic signed [23:0] iq_high;
    logic signed [24:0] iq_low;
    logic signed [23:0] qi_high;
    logic signed [24:0] qi_low;
    logic               s1_valid;
    logic               s1_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ii_high  <= '0;
            ii_low   <= '0;
            qq_high  <= '0;
            qq_low   <= '0;
            iq_high  <= '0;
            iq_low   <= '0;
            qi_high  <= '0;
            qi_low   <= '0;
            s1_valid <= 1'b0;
            s1_first <= 1'b0;
        end else begin
            ii_high  <= operand_c_i * $signed(operand_y_i[15:8]);
            ii_low   <= operand_c_i * $signed({1'b0, operand_y_i[7:0]});
            qq_high  <= operand_c_q * $signed(operand_y_q[15:8]);
            qq_low   <= operand_c_q * $signed({1'b0, operand_y_q[7:0]});
            iq_high  <= operand_c_i * $signed(operand_y_q[15:8]);
            iq_low   <= operand_c_i * $signed({1'b0, operand_y_q[7:0]});
            qi_high  <= operand_c_q * $signed(operand_y_i[15:8]);
            qi_low   <= operand_c_q * $signed({1'b0, operand_y_i[7:0]});
            s1_valid <= s0_valid;
            s1_first <= s0_first;
        end
    end

    // multiplier stage 2 and complex combine in one sum
    logic signed [32:0] product_i;
    logic signed [32:0] product_q;
    logic               s2_valid;
    logic               s2_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_i <= '0;
            product_q <= '0;
            s2_valid  <= 1'b0;
            s2_first  <= 1'b0;
        end else begin
            product_i <= 33'(ii_high) * 33'sd256 + 33'(ii_low) - 33'(qq_high) * 33'sd256 - 33'(qq_low);
            product_q <= 33'(iq_high) * 33'sd256 + 33'(iq_low) + 33'(qi_high) * 33'sd256 + 33'(qi_low);
            s2_valid  <= s1_valid;
            s2_first  <= s1_first;
        end
    end

    // accumulate, subtracting each product
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_i <= '0;
            acc_q <= '0;
        end else if (s2_valid) begin
            acc_i <= (s2_first ? init_i : acc_i) - 40'(product_i);
            acc_q <= (s2_first ? init_q : acc_q) - 40'(product_q);
        end
    end

endmodule
