module halfband_interpolation (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               sample_valid,
    input  logic signed [15:0] sample,
    output logic signed [15:0] centre,
    output logic signed [15:0] interpolated
);

    localparam logic signed [15:0] C1 = 16'sd20325;
    localparam logic signed [15:0] C2 = -16'sd5378;
    localparam logic signed [15:0] C3 = 16'sd2017;
    localparam logic signed [15:0] C4 = -16'sd580;

    localparam logic signed [34:0] ROUNDING = 35'sd16384;
    localparam logic signed [34:0] MAXIMUM  = 35'sd32767;
    localparam logic signed [34:0] MINIMUM  = -35'sd32768;

    logic signed [15:0] history [7];
    logic signed [16:0] pair1;
    logic signed [16:0] pair2;
    logic signed [16:0] pair3;
    logic signed [16:0] pair4;
    logic signed [32:0] product1;
    logic signed [32:0] product2;
    logic signed [32:0] product3;
    logic signed [32:0] product4;
    logic signed [33:0] partial12;
    logic signed [33:0] partial34;
    logic signed [34:0] total;
    logic signed [34:0] shifted;

    // history[k] holds dc[n - k]
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 7; index++) begin
                history[index] <= '0;
            end
        end else if (sample_valid) begin
            history[0] <= sample;
            for (int index = 1; index < 7; index++) begin
                history[index] <= history[index - 1];
            end
        end
    end

    assign centre = history[4];

    // pairs around the point between dc[n - 4] and dc[n - 3], formed as the sample arrives
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair1 <= '0;
            pair2 <= '0;
            pair3 <= '0;
            pair4 <= '0;
        end else if (sample_valid) begin
            pair1 <= 17'(history[2]) + 17'(history[3]);
            pair2 <= 17'(history[1]) + 17'(history[4]);
            pair3 <= 17'(history[0]) + 17'(history[5]);
            pair4 <= 17'(sample) + 17'(history[6]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product1 <= '0;
            product2 <= '0;
            product3 <= '0;
            product4 <= '0;
        end else begin
            product1 <= 33'(pair1) * 33'(C1);
            product2 <= 33'(pair2) * 33'(C2);
            product3 <= 33'(pair3) * 33'(C3);
            product4 <= 33'(pair4) * 33'(C4);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial12 <= '0;
            partial34 <= '0;
        end else begin
            partial12 <= 34'(product1) + 34'(product2);
            partial34 <= 34'(product3) + 34'(product4);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total <= '0;
        end else begin
            total <= 35'(partial12) + 35'(partial34) + ROUNDING;
        end
    end

    // round half up, then saturate to 16 bits
    assign shifted = total >>> 15;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interpolated <= '0;
        end else if (shifted > MAXIMUM) begin
            interpolated <= 16'sh7fff;
        end else if (shifted < MINIMUM) begin
            interpolated <= 16'sh8000;
        end else begin
            interpolated <= shifted[15:0];
        end
    end

endmodule
