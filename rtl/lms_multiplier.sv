module lms_multiplier #(
    parameter int A_WIDTH = 18,
    parameter int B_WIDTH = 16
) (
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

    // split on b so that each stage stays within one clock period
    logic signed [A_WIDTH+8:0]        low_product;
    logic signed [PRODUCT_WIDTH-9:0]  high_product;
    logic signed [PRODUCT_WIDTH-1:0]  low_extended;
    logic signed [PRODUCT_WIDTH-1:0]  high_extended;

    assign low_extended = PRODUCT_WIDTH'(low_product);
    assign high_extended = PRODUCT_WIDTH'(high_product) <<< 8;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_product <= '0;
            high_product <= '0;
            product <= '0;
        end else begin
            low_product <= (A_WIDTH + 9)'(a) * $signed({(A_WIDTH + 1)'(0), b[7:0]});
            high_product <= (PRODUCT_WIDTH - 8)'(a) * (PRODUCT_WIDTH - 8)'($signed(b[B_WIDTH-1:8]));
            product <= high_extended + low_extended;
        end
    end

endmodule
