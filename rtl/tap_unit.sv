module tap_unit (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [15:0] c_i,
    input  logic signed [15:0] c_q,
    input  logic signed [15:0] y_i,
    input  logic signed [15:0] y_q,
    output logic signed [24:0] k1_high,
    output logic signed [24:0] k1_low,
    output logic signed [24:0] k2_high,
    output logic signed [24:0] k2_low,
    output logic signed [24:0] k3_high,
    output logic signed [24:0] k3_low
);

    // three real products: k1 = y_i (c_i + c_q), k2 = c_q (y_i + y_q), k3 = c_i (y_q - y_i),
    // so that the real part is k1 - k2 and the imaginary part k1 + k3
    logic signed [15:0] k1_word;
    logic signed [15:0] k2_word;
    logic signed [15:0] k3_word;
    logic signed [16:0] k1_sum;
    logic signed [16:0] k2_sum;
    logic signed [16:0] k3_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            k1_word <= '0;
            k2_word <= '0;
            k3_word <= '0;
            k1_sum  <= '0;
            k2_sum  <= '0;
            k3_sum  <= '0;
        end else begin
            k1_word <= y_i;
            k2_word <= c_q;
            k3_word <= c_i;
            k1_sum  <= 17'(c_i) + 17'(c_q);
            k2_sum  <= 17'(y_i) + 17'(y_q);
            k3_sum  <= 17'(y_q) - 17'(y_i);
        end
    end

    // first multiplier stage, by the signed upper and the unsigned lower byte of the word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            k1_high <= '0;
            k1_low  <= '0;
            k2_high <= '0;
            k2_low  <= '0;
            k3_high <= '0;
            k3_low  <= '0;
        end else begin
            k1_high <= k1_sum * $signed(k1_word[15:8]);
            k1_low  <= k1_sum * $signed({1'b0, k1_word[7:0]});
            k2_high <= k2_sum * $signed(k2_word[15:8]);
            k2_low  <= k2_sum * $signed({1'b0, k2_word[7:0]});
            k3_high <= k3_sum * $signed(k3_word[15:8]);
            k3_low  <= k3_sum * $signed({1'b0, k3_word[7:0]});
        end
    end

endmodule
