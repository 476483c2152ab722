module interpolator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        y_valid,
    input  logic [15:0] y_i,
    input  logic [15:0] y_q,
    input  logic [7:0]  y_tags,
    output logic        ip_valid,
    output logic [15:0] ip_i,
    output logic [15:0] ip_q,
    output logic [7:0]  ip_tags
);

    localparam logic [2:0] STEP_IDLE   = 3'd0;
    localparam logic [2:0] STEP_CENTRE = 3'd1;
    localparam logic [2:0] STEP_LAST   = 3'd6;

    logic [2:0]         step;
    logic [7:0]         tag_history [5];
    logic signed [15:0] centre_i;
    logic signed [15:0] centre_q;
    logic signed [15:0] interpolated_i;
    logic signed [15:0] interpolated_q;

    halfband_interpolation u_filter_i (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_valid (y_valid),
        .sample       (y_i),
        .centre       (centre_i),
        .interpolated (interpolated_i)
    );

    halfband_interpolation u_filter_q (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_valid (y_valid),
        .sample       (y_q),
        .centre       (centre_q),
        .interpolated (interpolated_q)
    );

    // tags of dc[n - 4] go with both outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 5; index++) begin
                tag_history[index] <= '0;
            end
        end else if (y_valid) begin
            tag_history[0] <= y_tags;
            for (int index = 1; index < 5; index++) begin
                tag_history[index] <= tag_history[index - 1];
            end
        end
    end

    // output sequence: centre sample one cycle after y_valid, interpolated sample five cycles later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
        end else if (y_valid) begin
            step <= STEP_CENTRE;
        end else if (step == STEP_LAST) begin
            step <= STEP_IDLE;
        end else if (step != STEP_IDLE) begin
            step <= step + 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ip_valid <= 1'b0;
            ip_i     <= '0;
            ip_q     <= '0;
            ip_tags  <= '0;
        end else if (step == STEP_CENTRE) begin
            ip_valid <= 1'b1;
            ip_i     <= centre_i;
            ip_q     <= centre_q;
            ip_tags  <= tag_history[4];
        end else if (step == STEP_LAST) begin
            ip_valid <= 1'b1;
            ip_i     <= interpolated_i;
            ip_q     <= interpolated_q;
            ip_tags  <= {tag_history[4][7:1], 1'b0};
        end else begin
            ip_valid <= 1'b0;
        end
    end

    // a new sample while the pair is still going out would drop an output
    always_ff @(posedge clk) begin
        if (y_valid) begin
            assert (step == STEP_IDLE || step == STEP_LAST)
                else $error("interpolator: y_valid while the previous pair is going out");
        end
    end

endmodule
