module lms_multiplier (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [17:0] a,
    input  logic signed [15:0] b,
    output logic signed [33:0] product
);

    // split on b so that each stage stays within one clock period
    logic signed [26:0] low_product;
    logic signed [25:0] high_product;
    logic signed [33:0] low_extended;
    logic signed [33:0] high_extended;

    assign low_extended = 34'(low_product);
    assign high_extended = 34'(high_product) <<< 8;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_product <= '0;
            high_product <= '0;
            product <= '0;
        end else begin
            low_product <= 27'(a) * $signed({19'd0, b[7:0]});
            high_product <= 26'(a) * 26'($signed(b[15:8]));
            product <= high_extended + low_extended;
        end
    end

endmodule
