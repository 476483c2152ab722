module hilbert_filter (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               sample_valid,
    input  logic signed [17:0] sample,
    output logic signed [35:0] result
);

    localparam logic signed [15:0] H1 = 16'sd20180;
    localparam logic signed [15:0] H3 = 16'sd5560;
    localparam logic signed [15:0] H5 = 16'sd1924;
    localparam logic signed [15:0] H7 = 16'sd720;

    logic signed [17:0] history [14];
    logic signed [18:0] difference1;
    logic signed [18:0] difference3;
    logic signed [18:0] difference5;
    logic signed [18:0] difference7;
    logic signed [34:0] product1;
    logic signed [34:0] product3;
    logic signed [34:0] product5;
    logic signed [34:0] product7;
    logic signed [35:0] partial13;
    logic signed [35:0] partial57;

    // history[k] holds the sample k steps before the newest
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 14; index++) begin
                history[index] <= '0;
            end
        end else if (sample_valid) begin
            history[0] <= sample;
            for (int index = 1; index < 14; index++) begin
                history[index] <= history[index - 1];
            end
        end
    end

    // older minus newer at offsets 1, 3, 5 and 7 from the sample seven steps back
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference1 <= '0;
            difference3 <= '0;
            difference5 <= '0;
            difference7 <= '0;
        end else if (sample_valid) begin
            difference1 <= 19'(history[7]) - 19'(history[5]);
            difference3 <= 19'(history[9]) - 19'(history[3]);
            difference5 <= 19'(history[11]) - 19'(history[1]);
            difference7 <= 19'(history[13]) - 19'(sample);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product1 <= '0;
            product3 <= '0;
            product5 <= '0;
            product7 <= '0;
        end else begin
            product1 <= 35'(difference1) * 35'(H1);
            product3 <= 35'(difference3) * 35'(H3);
            product5 <= 35'(difference5) * 35'(H5);
            product7 <= 35'(difference7) * 35'(H7);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial13 <= '0;
            partial57 <= '0;
        end else begin
            partial13 <= 36'(product1) + 36'(product3);
            partial57 <= 36'(product5) + 36'(product7);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
        end else begin
            result <= partial13 + partial57;
        end
    end

endmodule
