module decimator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        mx_valid,
    input  logic [15:0] mx_i,
    input  logic [15:0] mx_q,
    input  logic [7:0]  mx_tags,
    output logic        dc_valid,
    output logic [15:0] dc_i,
    output logic [15:0] dc_q,
    output logic [7:0]  dc_tags
);

    localparam int TAPS = 23;
    localparam int CENTRE = 11;

    // input history, entry 0 is the newest sample
    logic signed [15:0] window_i [TAPS];
    logic signed [15:0] window_q [TAPS];
    logic [7:0]         tag_history [CENTRE + 1];
    logic [CENTRE-1:0]  second_history;
    logic               last_was_first;
    logic               sample_first;
    logic               filter_start;

    assign sample_first = mx_tags[0] || !last_was_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < TAPS; index++) begin
                window_i[index] <= '0;
                window_q[index] <= '0;
            end
            for (int index = 0; index <= CENTRE; index++) begin
                tag_history[index] <= '0;
            end
            second_history <= '0;
            last_was_first <= 1'b0;
            filter_start   <= 1'b0;
        end else begin
            filter_start <= mx_valid;
            if (mx_valid) begin
                window_i[0]    <= mx_i;
                window_q[0]    <= mx_q;
                tag_history[0] <= mx_tags;
                for (int index = 1; index < TAPS; index++) begin
                    window_i[index] <= window_i[index - 1];
                    window_q[index] <= window_q[index - 1];
                end
                for (int index = 1; index <= CENTRE; index++) begin
                    tag_history[index] <= tag_history[index - 1];
                end
                second_history <= {second_history[CENTRE-2:0], !sample_first};
                last_was_first <= sample_first;
            end
        end
    end

    // symmetric pre-adds for the pair centred on entry 11. The I sums go straight into the
    // operand registers and the Q sums follow a cycle later, to keep the I/Q select off the multipliers.
    logic               sum_valid;
    logic signed [16:0] operand [6];
    logic signed [15:0] operand_centre;
    logic signed [16:0] held_q [6];
    logic signed [15:0] held_centre_q;
    logic [7:0]         sum_tags;
    logic               sum_load;

    assign sum_load = filter_start && second_history[CENTRE-1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            for (int index = 0; index < 6; index++) begin
                operand[index] <= '0;
                held_q[index]  <= '0;
            end
            operand_centre <= '0;
            held_centre_q  <= '0;
            sum_tags       <= '0;
        end else begin
            sum_valid <= sum_load;
            if (sum_load) begin
                for (int index = 0; index < 6; index++) begin
                    operand[index] <= 17'(window_i[CENTRE - 2 * index - 1]) + 17'(window_i[CENTRE + 2 * index + 1]);
                    held_q[index]  <= 17'(window_q[CENTRE - 2 * index - 1]) + 17'(window_q[CENTRE + 2 * index + 1]);
                end
                operand_centre <= window_i[CENTRE];
                held_centre_q  <= window_q[CENTRE];
                sum_tags       <= {tag_history[CENTRE-1][7:1], tag_history[CENTRE-1][0] || tag_history[CENTRE][0]};
            end else if (sum_valid) begin
                for (int index = 0; index < 6; index++) begin
                    operand[index] <= held_q[index];
                end
                operand_centre <= held_centre_q;
            end
        end
    end

    // weighted sums, I in the first cycle and Q in the next, sharing one set of multipliers
    logic               weigh_second;
    logic signed [31:0] weighted_first;
    logic signed [31:0] weighted_second;
    logic               part_valid;
    logic signed [31:0] part_first_i;
    logic signed [31:0] part_first_q;
    logic signed [31:0] part_second_i;
    logic signed [31:0] part_second_q;
    logic [7:0]         part_tags;

    // the rounding constant rides in the second half
    assign weighted_first  = 32'(operand[0]) * 32'sd10240 - 32'(operand[1]) * 32'sd2925
                             + 32'(operand[2]) * 32'sd1275;
    assign weighted_second = 32'(operand_centre) * 32'sd16384 - 32'(operand[3]) * 32'sd545
                             + 32'(operand[4]) * 32'sd196 - 32'(operand[5]) * 32'sd49 + 32'sd16384;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weigh_second  <= 1'b0;
            part_valid    <= 1'b0;
            part_first_i  <= '0;
            part_first_q  <= '0;
            part_second_i <= '0;
            part_second_q <= '0;
            part_tags     <= '0;
        end else begin
            weigh_second <= sum_valid;
            part_valid   <= weigh_second;
            if (sum_valid) begin
                part_first_i  <= weighted_first;
                part_second_i <= weighted_second;
                part_tags     <= sum_tags;
            end
            if (weigh_second) begin
                part_first_q  <= weighted_first;
                part_second_q <= weighted_second;
            end
        end
    end

    // a new pair while the Q operands are loading would lose them
    always_ff @(posedge clk) begin
        if (sum_load) begin
            assert (!sum_valid)
                else $error("decimator: outputs less than two cycles apart");
        end
    end

    // round and saturate
    /* verilator lint_off UNUSEDSIGNAL */
    // the rounding shift drops the low 15 bits
    logic signed [32:0] total_i;
    logic signed [32:0] total_q;
    /* verilator lint_on UNUSEDSIGNAL */

    assign total_i = 33'(part_first_i) + 33'(part_second_i);
    assign total_q = 33'(part_first_q) + 33'(part_second_q);

    function automatic logic [15:0] saturate_output(input logic signed [17:0] shifted);
        if (shifted > 18'sd32767) begin
            return 16'h7fff;
        end
        if (shifted < -18'sd32768) begin
            return 16'h8000;
        end
        return shifted[15:0];
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dc_valid <= 1'b0;
            dc_i     <= '0;
            dc_q     <= '0;
            dc_tags  <= '0;
        end else begin
            dc_valid <= part_valid;
            if (part_valid) begin
                dc_i    <= saturate_output(total_i[32:15]);
                dc_q    <= saturate_output(total_q[32:15]);
                dc_tags <= part_tags;
            end
        end
    end

endmodule
