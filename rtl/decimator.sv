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
    output logic [7:0]  dc_tags,
    input  logic        scan_en
);

    localparam int TAPS = 23;
    localparam int CENTRE = 11;
    localparam int DEPTH = 2 * TAPS - 1;
    localparam int GATE_WORDS = 8;
    localparam int HISTORY_GATES = (DEPTH + GATE_WORDS - 1) / GATE_WORDS;

    // I and Q history, interleaved. I enters with mx_valid and Q one cycle later, so after either
    // shift the even entries hold one component, entry 2 * j being input n - j.
    logic               q_pending;
    logic [15:0]        q_held;
    logic               shift;
    // one block per history word on the gated clock of its bank, which lint reports as several
    // drivers of the array
    /* verilator lint_off MULTIDRIVEN */
    logic signed [15:0] history [DEPTH];
    /* verilator lint_on MULTIDRIVEN */
    logic signed [15:0] history_next [DEPTH];
    logic               history_clk [HISTORY_GATES];
    logic [7:0]         tag_history [CENTRE];
    logic               older_line_start;
    logic [CENTRE-1:0]  second_history;
    logic               last_was_first;
    logic               sample_first;
    logic               sample_clk;

    assign shift        = mx_valid || q_pending;
    assign sample_first = mx_tags[0] || !last_was_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q_pending <= 1'b0;
            q_held    <= '0;
        end else begin
            q_pending <= mx_valid;
            q_held    <= mx_q;
        end
    end

    // history shift, eight words to a gate
    always_comb begin
        history_next[0] = mx_valid ? mx_i : q_held;
        for (int index = 1; index < DEPTH; index++) begin
            history_next[index] = history[index - 1];
        end
    end

    for (genvar bank = 0; bank < HISTORY_GATES; bank++) begin : g_history_gate
        clock_gate u_history_gate (
            .clk         (clk),
            .enable      (!rst_n || shift),
            .test_enable (scan_en),
            .gclk        (history_clk[bank])
        );
    end

    for (genvar word = 0; word < DEPTH; word++) begin : g_history
        always_ff @(posedge history_clk[word / GATE_WORDS] or negedge rst_n) begin
            if (!rst_n) begin
                history[word] <= '0;
            end else begin
                history[word] <= history_next[word];
            end
        end
    end

    // tags and pair flags, one step per sample
    clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (!rst_n || mx_valid),
        .test_enable (scan_en),
        .gclk        (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < CENTRE; index++) begin
                tag_history[index] <= '0;
            end
            older_line_start <= 1'b0;
            second_history <= '0;
            last_was_first <= 1'b0;
        end else begin
            tag_history[0] <= mx_tags;
            for (int index = 1; index < CENTRE; index++) begin
                tag_history[index] <= tag_history[index - 1];
            end
            older_line_start <= tag_history[CENTRE-1][0];
            second_history <= {second_history[CENTRE-2:0], !sample_first};
            last_was_first <= sample_first;
        end
    end

    // filter over the pair centred on input entry 11, pre-adds in the cycle after a shift and the
    // weighted sum in the next, so I and Q follow each other through both stages.
    logic signed [16:0] pair [6];
    logic signed [15:0] centre;
    /* verilator lint_off UNUSEDSIGNAL */
    // the rounding shift drops the low 15 bits
    logic signed [32:0] filtered;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [17:0] shifted;
    logic [15:0]        saturated;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 6; index++) begin
                pair[index] <= '0;
            end
            centre <= '0;
        end else begin
            for (int index = 0; index < 6; index++) begin
                pair[index] <= 17'(history[2 * (CENTRE - 2 * index - 1)]) + 17'(history[2 * (CENTRE + 2 * index + 1)]);
            end
            centre <= history[2 * CENTRE];
        end
    end

    // the rounding constant rides in the sum
    assign filtered = 33'(centre) * 33'sd16384
                      + 33'(pair[0]) * 33'sd10240
                      - 33'(pair[1]) * 33'sd2925
                      + 33'(pair[2]) * 33'sd1275
                      - 33'(pair[3]) * 33'sd545
                      + 33'(pair[4]) * 33'sd196
                      - 33'(pair[5]) * 33'sd49
                      + 33'sd16384;

    always_comb begin
        if (shifted > 18'sd32767) begin
            saturated = 16'h7fff;
        end else if (shifted < -18'sd32768) begin
            saturated = 16'h8000;
        end else begin
            saturated = shifted[15:0];
        end
    end

    // output stages, written every cycle and read in the cycle that dc_valid marks
    logic [2:0]  output_stage;
    logic [15:0] saturated_i;
    logic [7:0]  tags_delayed [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_stage    <= '0;
            shifted         <= '0;
            saturated_i     <= '0;
            tags_delayed[0] <= '0;
            tags_delayed[1] <= '0;
            dc_valid        <= 1'b0;
            dc_i            <= '0;
            dc_q            <= '0;
            dc_tags         <= '0;
        end else begin
            output_stage    <= {output_stage[1:0], q_pending && second_history[CENTRE-1]};
            shifted         <= filtered[32:15];
            saturated_i     <= saturated;
            tags_delayed[0] <= {tag_history[CENTRE-1][7:1], tag_history[CENTRE-1][0] || older_line_start};
            tags_delayed[1] <= tags_delayed[0];
            dc_valid        <= output_stage[2];
            dc_i            <= saturated_i;
            dc_q            <= saturated;
            dc_tags         <= tags_delayed[1];
        end
    end

    // each input takes two cycles of the history
    always_ff @(posedge clk) begin
        if (mx_valid) begin
            assert (!q_pending)
                else $error("decimator: mx_valid in consecutive cycles");
        end
    end

endmodule
