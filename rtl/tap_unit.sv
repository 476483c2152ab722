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
            ii_high  <= c_i * $signed(y_i[15:8]);
            ii_low   <= c_i * $signed({1'b0, y_i[7:0]});
            qq_high  <= c_q * $signed(y_q[15:8]);
            qq_low   <= c_q * $signed({1'b0, y_q[7:0]});
            iq_high  <= c_i * $signed(y_q[15:8]);
            iq_low   <= c_i * $signed({1'b0, y_q[7:0]});
            qi_high  <= c_q * $signed(y_i[15:8]);
            qi_low   <= c_q * $signed({1'b0, y_i[7:0]});
            s1_valid <= in_valid;
            s1_first <= in_first;
        end
    end

    // multiplier stage 2
    logic signed [31:0] ii_product;
    logic signed [31:0] qq_product;
    logic signed [31:0] iq_product;
    logic signed [31:0] qi_product;
    logic               s2_valid;
    logic               s2_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ii_product <= '0;
            qq_product <= '0;
            iq_product <= '0;
            qi_product <= '0;
            s2_valid   <= 1'b0;
            s2_first   <= 1'b0;
        end else begin
            ii_product <= 32'(ii_high) * 32'sd256 + 32'(ii_low);
            qq_product <= 32'(qq_high) * 32'sd256 + 32'(qq_low);
            iq_product <= 32'(iq_high) * 32'sd256 + 32'(iq_low);
            qi_product <= 32'(qi_high) * 32'sd256 + 32'(qi_low);
            s2_valid   <= s1_valid;
            s2_first   <= s1_first;
        end
    end

    // complex combine
    logic signed [32:0] product_i;
    logic signed [32:0] product_q;
    logic               s3_valid;
    logic               s3_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_i <= '0;
            product_q <= '0;
            s3_valid  <= 1'b0;
            s3_first  <= 1'b0;
        end else begin
            product_i <= 33'(ii_product) - 33'(qq_product);
            product_q <= 33'(iq_product) + 33'(qi_product);
            s3_valid  <= s2_valid;
            s3_first  <= s2_first;
        end
    end

    // accumulate, subtracting each product
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_i <= '0;
            acc_q <= '0;
        end else if (s3_valid) begin
            acc_i <= (s3_first ? init_i : acc_i) - 40'(product_i);
            acc_q <= (s3_first ? init_q : acc_q) - 40'(product_q);
        end
    end

endmodule
