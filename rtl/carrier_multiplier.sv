module carrier_multiplier #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16
) (
    input  logic                               clk,
    input  logic                               rst_n,
    input  logic signed [A_WIDTH-1:0]          a,
    input  logic signed [B_WIDTH-1:0]          b,
    output logic signed [A_WIDTH+B_WIDTH-1:0]  product
);

    localparam int LOW_WIDTH  = B_WIDTH / 2;
    localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

    logic signed [HIGH_WIDTH-1:0]        b_high;
    logic signed [LOW_WIDTH:0]           b_low;
    logic signed [A_WIDTH+HIGH_WIDTH-1:0] partial_high;
    logic signed [A_WIDTH+LOW_WIDTH:0]    partial_low;

    // split b so that each stage holds half of the partial products
    assign b_high = b[B_WIDTH-1:LOW_WIDTH];
    assign b_low  = {1'b0, b[LOW_WIDTH-1:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_high <= '0;
            partial_low  <= '0;
            product      <= '0;
        end else begin
            partial_high <= a * b_high;
            partial_low  <= a * b_low;
            product      <= ((A_WIDTH+B_WIDTH)'(partial_high) <<< LOW_WIDTH) + (A_WIDTH+B_WIDTH)'(partial_low);
        end
    end

endmodule
