module lms_round (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [41:0] value,
    input  logic [5:0]         shift,
    output logic signed [23:0] result
);

    logic signed [42:0] biased;
    logic signed [42:0] shifted;
    logic [5:0]         shift_delayed;
    logic signed [42:0] half;
    logic               too_high;
    logic               too_low;

    assign half = 43'sd1 <<< (shift - 6'd1);
    assign too_high = !shifted[42] && (shifted[41:23] != '0);
    assign too_low = shifted[42] && (shifted[41:23] != '1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            biased <= '0;
            shift_delayed <= '0;
            shifted <= '0;
            result <= '0;
        end else begin
            biased <= 43'(value) + half;
            shift_delayed <= shift;
            shifted <= biased >>> shift_delayed;
            if (too_high) begin
                result <= 24'sh7fffff;
            end else if (too_low) begin
                result <= {1'b1, 23'd0};
            end else begin
                result <= shifted[23:0];
            end
        end
    end

endmodule
