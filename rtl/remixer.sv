module remixer (
    input  logic        clk,
    // the assertions read rst_n as a level as well
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic [9:0]  cfg_blank_level,
    input  logic        mx_valid,
    input  logic [9:0]  mx_phase,
    input  logic        ip_valid,
    input  logic [15:0] ip_i,
    input  logic [15:0] ip_q,
    // only hs, vs and field are needed here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  ip_tags,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        rm_valid,
    output logic [9:0]  rm_data,
    output logic [2:0]  rm_flags,
    input  logic        scan_en
);

    // ip sample m is paired with mixer sample m - REMIX_DELAY
    localparam int REMIX_DELAY = 8;
    localparam int PHASE_DEPTH = 36;
    localparam logic [5:0] LAST_INDEX = 6'(PHASE_DEPTH - 1);
    localparam logic [5:0] READ_START = 6'(PHASE_DEPTH - REMIX_DELAY);

    localparam logic signed [27:0] PRODUCT_ROUNDING = 28'sd512;
    localparam logic signed [44:0] CODE_ROUNDING    = 45'sd268435456;

    // each entry is written on a gated clock of its own
    /* verilator lint_off MULTIDRIVEN */
    logic [9:0]         phase_memory [PHASE_DEPTH];
    /* verilator lint_on MULTIDRIVEN */
    logic [5:0]         write_index;
    logic [5:0]         read_index;
    logic               write_lap;
    logic               read_lap;
    logic [9:0]         theta;
    logic [11:0]        table_cos;
    logic [11:0]        table_sin;
    logic signed [11:0] carrier;

    logic [9:1]         stage;
    logic signed [15:0] operand;
    logic signed [21:0] product_high;
    logic signed [21:0] product_low;
    logic signed [27:0] product;
    logic signed [27:0] rotation_base;
    logic signed [27:0] rotation;

    logic [2:0]         flag_history [7];
    logic [2:0]         flag_delay [6];

    logic signed [32:0] value;
    // the low 29 bits only carry into the code
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [44:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [15:0] code_wide;

    logic               write_index_clk;
    logic               flag_history_clk;
    logic               output_clk;

    // stage k is the k-th cycle after ip_valid; samples are at least four cycles apart
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[8:1], ip_valid};
        end
    end

    // phase memory, written at every mixer sample
    // The entries are cleared so that ip samples 0 to 7 take phase 0. The lap bits only let the
    // assertions tell a full memory from an empty one.
    for (genvar entry = 0; entry < PHASE_DEPTH; entry++) begin : g_phase_entry
        logic phase_entry_clk;

        clock_gate u_phase_entry_gate (
            .clk         (clk),
            .enable      (!rst_n || (mx_valid && write_index == 6'(entry))),
            .test_enable (scan_en),
            .gclk        (phase_entry_clk)
        );

        always_ff @(posedge phase_entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                phase_memory[entry] <= '0;
            end else begin
                phase_memory[entry] <= mx_phase;
            end
        end
    end

    clock_gate u_write_index_gate (
        .clk         (clk),
        .enable      (!rst_n || mx_valid),
        .test_enable (scan_en),
        .gclk        (write_index_clk)
    );

    always_ff @(posedge write_index_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
        end else if (write_index == LAST_INDEX) begin
            write_index <= '0;
        end else begin
            write_index <= write_index + 6'd1;
        end
    end

    // the lap bit loads only as the index wraps, so it stays on clk
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_lap <= 1'b0;
        end else if (mx_valid) begin
            if (write_index == LAST_INDEX) begin
                write_lap <= !write_lap;
            end
        end
    end

    // the phase of the next ip sample is read from stage 3 on
    logic read_index_clk;

    clock_gate u_read_index_gate (
        .clk         (clk),
        .enable      (!rst_n || stage[2]),
        .test_enable (scan_en),
        .gclk        (read_index_clk)
    );

    always_ff @(posedge read_index_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= READ_START;
            read_lap   <= 1'b1;
        end else if (read_index == LAST_INDEX) begin
            read_index <= '0;
            read_lap   <= !read_lap;
        end else begin
            read_index <= read_index + 6'd1;
        end
    end

    // one table serves both parts: cos theta is sin (theta + 90 degrees)
    // The table takes its angle from a register, so that synthesis keeps a single table.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            theta <= '0;
        end else if (ip_valid || stage[1]) begin
            theta <= phase_memory[read_index] + 10'd256;
        end else begin
            theta <= phase_memory[read_index];
        end
    end

    carrier_table u_table (
        .theta     (theta),
        .cos_value (table_cos),
        .sin_value (table_sin)
    );

    // the carrier register holds sin, cos, cos, sin in stages 1 to 4
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier <= '0;
        end else begin
            carrier <= table_sin;
        end
    end

    // rotation: ip_i * s, ip_q * c, ip_i * c, ip_q * s in stages 1 to 4, each 16 by 12 product
    // split on bit 6 of the carrier value
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand <= '0;
        end else if (stage[1] || stage[3]) begin
            operand <= ip_q;
        end else begin
            operand <= ip_i;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_high <= '0;
            product_low  <= '0;
        end else begin
            product_high <= 22'(operand) * 22'($signed(carrier[11:6]));
            product_low  <= 22'(operand) * $signed({16'd0, carrier[5:0]});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else begin
            product <= (28'(product_high) <<< 6) + 28'(product_low);
        end
    end

    // im = i * s + q * c is complete after stage 4, re = i * c - q * s after stage 6
    assign rotation_base = (stage[3] || stage[5]) ? PRODUCT_ROUNDING : rotation;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotation <= '0;
        end else if (stage[6]) begin
            rotation <= rotation_base - product;
        end else begin
            rotation <= rotation_base + product;
        end
    end

    hilbert_filter u_hilbert (
        .clk       (clk),
        .rst_n     (rst_n),
        .stage     (stage[7:2]),
        .sample    (rotation[27:10]),
        .result    (value),
        .scan_en   (scan_en)
    );

    // flags of ip sample n - 7, taken from their line in stage 3 and carried to stage 9
    clock_gate u_flag_history_gate (
        .clk         (clk),
        .enable      (!rst_n || stage[3]),
        .test_enable (scan_en),
        .gclk        (flag_history_clk)
    );

    always_ff @(posedge flag_history_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 7; index++) begin
                flag_history[index] <= '0;
            end
        end else begin
            flag_history[0] <= ip_tags[3:1];
            for (int index = 1; index < 7; index++) begin
                flag_history[index] <= flag_history[index - 1];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 6; index++) begin
                flag_delay[index] <= '0;
            end
        end else begin
            flag_delay[0] <= flag_history[6];
            for (int index = 1; index < 6; index++) begin
                flag_delay[index] <= flag_delay[index - 1];
            end
        end
    end

    // code = sat10u(round(4 * value * 1025 / 2**31) + blanking level)
    assign scaled    = (45'(value) <<< 10) + 45'(value) + CODE_ROUNDING + {6'd0, cfg_blank_level, 29'd0};
    assign code_wide = scaled[44:29];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rm_valid <= 1'b0;
        end else begin
            rm_valid <= stage[9];
        end
    end

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (!rst_n || stage[9]),
        .test_enable (scan_en),
        .gclk        (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            rm_data  <= '0;
            rm_flags <= '0;
        end else begin
            rm_flags <= flag_delay[5];
            if (code_wide < 16'sd0) begin
                rm_data <= 10'd0;
            end else if (code_wide > 16'sd1023) begin
                rm_data <= 10'd1023;
            end else begin
                rm_data <= code_wide[9:0];
            end
        end
    end

    // the interpolator holds ip_i, ip_q and ip_tags until its next ip_valid, and the rotation
    // reads them in stages 0 to 3
    assert property (@(posedge clk) disable iff (!rst_n)
                     ip_valid |-> !(stage[1] || stage[2] || stage[3]))
        else $error("remixer: ip samples closer than four cycles");

    assert property (@(posedge clk) disable iff (!rst_n)
                     (stage[1] || stage[2] || stage[3]) |-> $stable(ip_i) && $stable(ip_q) && $stable(ip_tags))
        else $error("remixer: ip sample changed while it is rotated");

    // the phase of ip sample m is written before the table first reads it, and not yet overwritten
    // when it is last read in stage 2
    logic [6:0] phases_held;

    assign phases_held = ((write_lap != read_lap) ? 7'(PHASE_DEPTH) : 7'd0) + 7'(write_index) - 7'(read_index);

    assert property (@(posedge clk) disable iff (!rst_n) ip_valid |-> phases_held >= 7'd2)
        else $error("remixer: phase of ip sample not yet written");

    assert property (@(posedge clk) disable iff (!rst_n) stage[2] |-> phases_held <= 7'(PHASE_DEPTH))
        else $error("remixer: phase memory overrun");

endmodule
