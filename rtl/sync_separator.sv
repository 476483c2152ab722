module sync_separator (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       cfg_pal,
    input  logic [9:0] cfg_sync_threshold,
    input  logic [9:0] cfg_ref_line,
    input  logic       in_valid,
    input  logic [9:0] in_sample,
    output logic       ss_valid,
    output logic [9:0] ss_sample,
    output logic [7:0] ss_tags,
    output logic       clamp_gate,
    output logic       sync_locked,
    output logic       event_lock_lost,
    input  logic       scan_en
);

    // slicer
    logic       low;
    logic       previous_low;
    logic [4:0] gap_count;
    logic [8:0] low_count;
    logic       slice_valid;
    logic [9:0] slice_sample;
    logic       slice_edge;
    logic       slice_run_start;
    logic       slice_rise;
    logic       slice_normal;
    logic       slice_broad;
    logic       run_after_gap;
    logic       slice_clk;
    logic       gap_count_load;
    logic       gap_count_clk;
    logic       low_count_load;
    logic       low_count_clk;

    localparam logic [8:0] EDGE_RUN = 9'd48;

    assign low            = in_sample < cfg_sync_threshold;
    assign gap_count_load = in_valid && ((low && (low_count >= EDGE_RUN - 9'd1)) || !gap_count[4]);
    assign low_count_load = in_valid && (!low || (low_count != 9'd511));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slice_valid   <= 1'b0;
            run_after_gap <= 1'b0;
        end else begin
            slice_valid <= in_valid;
            if (in_valid) begin
                if (low && !previous_low) begin
                    run_after_gap <= gap_count[4];
                end
            end
        end
    end

    // slicer outputs
    clock_gate u_slice_gate (
        .clk         (clk),
        .enable      (!rst_n || in_valid),
        .test_enable (scan_en),
        .gclk        (slice_clk)
    );

    always_ff @(posedge slice_clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_low    <= 1'b0;
            slice_sample    <= '0;
            slice_edge      <= 1'b0;
            slice_run_start <= 1'b0;
            slice_rise      <= 1'b0;
            slice_normal    <= 1'b0;
            slice_broad     <= 1'b0;
        end else begin
            slice_sample    <= in_sample;
            // a low run is a sync edge only once it is EDGE_RUN samples long, so that chroma
            // dipping below the slicer level in the picture never realigns the flywheel
            slice_edge      <= low && (low_count == EDGE_RUN - 9'd1) && run_after_gap;
            slice_run_start <= low && !previous_low;
            slice_rise      <= !low && previous_low;
            slice_normal    <= (low_count >= 9'd96) && (low_count <= 9'd191);
            slice_broad     <= low && (low_count == 9'd255);
            previous_low    <= low;
        end
    end

    // the gap counts the samples since the last long run, short runs included
    clock_gate u_gap_count_gate (
        .clk         (clk),
        .enable      (!rst_n || gap_count_load),
        .test_enable (scan_en),
        .gclk        (gap_count_clk)
    );

    always_ff @(posedge gap_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_count <= '0;
        end else if (low && (low_count >= EDGE_RUN - 9'd1)) begin
            gap_count <= '0;
        end else begin
            gap_count <= gap_count + 5'd1;
        end
    end

    // low run length
    clock_gate u_low_count_gate (
        .clk         (clk),
        .enable      (!rst_n || low_count_load),
        .test_enable (scan_en),
        .gclk        (low_count_clk)
    );

    always_ff @(posedge low_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            low_count <= '0;
        end else if (low) begin
            low_count <= low_count + 9'd1;
        end else begin
            low_count <= '0;
        end
    end

    // flywheel
    logic [10:0] line_length;
    logic [10:0] position;
    logic [10:0] predicted;
    logic [10:0] next_position;
    logic        output_odd;
    logic        in_window;
    logic        hunting_free;
    logic        realign;
    logic        hit;
    logic        miss_check;
    logic        miss;
    logic        confirm;
    logic        next_line_start;
    logic        window_seen;
    logic [1:0]  good_count;
    logic [1:0]  miss_count;
    logic        line_locked;
    logic        line_locked_next;
    logic        lock_lost;
    logic        sync_pending;
    logic        sync_hit;
    logic        line_normal;
    logic [9:0]  delay_first;
    logic [9:0]  delay_second;
    logic        flywheel_valid;
    logic [9:0]  flywheel_sample;
    logic        flywheel_clk;

    assign line_length  = cfg_pal ? 11'd1728 : 11'd1716;
    assign predicted    = ((position >= line_length - 11'd1) && !output_odd) ? 11'd0 : position + 11'd1;
    assign in_window    = (predicted >= 11'(EDGE_RUN) - 11'd7) && (predicted <= 11'(EDGE_RUN) + 11'd1);
    assign hunting_free = !line_locked && (good_count == 2'd0);
    assign realign      = slice_edge && (in_window || hunting_free);
    assign hit          = slice_edge && in_window;
    assign miss_check   = predicted == 11'(EDGE_RUN) + 11'd2;
    assign miss         = miss_check && !window_seen;
    assign confirm      = slice_rise && sync_pending && sync_hit && slice_normal;

    // the edge lies EDGE_RUN - 1 samples back, and an edge on an odd sample gives line_start to
    // the sample before it
    always_comb begin
        if (realign) begin
            next_position = output_odd ? 11'(EDGE_RUN) - 11'd3 : 11'(EDGE_RUN) - 11'd2;
        end else begin
            next_position = predicted;
        end
    end

    assign next_line_start = next_position == 11'd0;

    always_comb begin
        line_locked_next = line_locked;
        lock_lost        = 1'b0;
        if (!line_locked) begin
            if (!miss && confirm && (good_count == 2'd3)) begin
                line_locked_next = 1'b1;
            end
        end else if (miss && (miss_count == 2'd3)) begin
            line_locked_next = 1'b0;
            lock_lost        = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_seen    <= 1'b0;
            good_count     <= '0;
            miss_count     <= '0;
            sync_pending   <= 1'b0;
            sync_hit       <= 1'b0;
            line_normal    <= 1'b0;
            flywheel_valid <= 1'b0;
        end else begin
            flywheel_valid <= slice_valid;
            if (slice_valid) begin
                // window check
                if (miss_check) begin
                    window_seen <= realign;
                end else if (realign) begin
                    window_seen <= 1'b1;
                end

                // lock counters
                if (!line_locked) begin
                    if (miss) begin
                        good_count <= '0;
                    end else if (confirm) begin
                        good_count <= good_count + 2'd1;
                    end
                end else if (miss) begin
                    miss_count <= miss_count + 2'd1;
                    good_count <= '0;
                end else if (hit) begin
                    miss_count <= '0;
                end

                // sync pulse of the line
                if (next_line_start) begin
                    line_normal <= 1'b0;
                end else if (slice_rise && sync_pending && slice_normal) begin
                    line_normal <= 1'b1;
                end
                if (realign) begin
                    sync_pending <= 1'b1;
                    sync_hit     <= hit;
                end else if (slice_rise) begin
                    sync_pending <= 1'b0;
                end
            end
        end
    end

    // field
    logic       run_half;
    logic       run_placed;
    logic [10:0] half_line;
    logic       broad;
    logic       field_expected;
    logic       period_known;
    logic [9:0] field_lines;
    logic [2:0] broad_count;
    logic       field_start;
    logic       field_valid;
    logic       field_bit;
    logic       field_pending;
    logic [9:0] line_number;
    logic       line_toggle;
    logic       locked_state;
    logic       field_start_clk;
    logic       line_number_load;
    logic       line_number_clk;

    // a field start needs a broad pulse that begins on a half-line boundary of the flywheel, and
    // once the field length is known, no earlier than two lines before the predicted field end
    assign half_line      = cfg_pal ? 11'd864 : 11'd858;
    assign broad          = slice_broad && run_placed;
    assign field_expected = !period_known || ({1'b0, line_number} + 11'd2 >= {1'b0, field_lines});
    assign field_start    = broad && (broad_count == 3'd0) && field_expected;

    assign line_number_load = slice_valid && (field_start || (next_line_start && field_pending)
                                              || (next_line_start && (line_number != 10'd1023)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_half      <= 1'b0;
            run_placed    <= 1'b0;
            period_known  <= 1'b0;
            broad_count   <= '0;
            field_valid   <= 1'b0;
            field_pending <= 1'b0;
            line_toggle   <= 1'b0;
        end else if (slice_valid) begin
            if (slice_run_start) begin
                run_half   <= (next_position >= 11'd512) && (next_position < 11'd1280);
                run_placed <= (next_position >= line_length - 11'd10) || (next_position <= 11'd6)
                              || ((next_position >= half_line - 11'd10) && (next_position <= half_line + 11'd6));
            end
            if (broad) begin
                broad_count <= 3'd4;
            end else if (next_line_start && (broad_count != 3'd0)) begin
                broad_count <= broad_count - 3'd1;
            end
            // a second field counts from the first full line after its broad pulse starts
            if (lock_lost) begin
                period_known <= 1'b0;
            end else if (field_start) begin
                period_known <= field_valid && (line_number != 10'd1023);
            end
            if (field_start) begin
                field_pending <= run_half;
            end else if (next_line_start && field_pending) begin
                field_pending <= 1'b0;
            end
            if (lock_lost) begin
                field_valid <= 1'b0;
            end else if (field_start && line_locked_next) begin
                field_valid <= 1'b1;
            end
            if (next_line_start) begin
                line_toggle <= !line_toggle;
            end
        end
    end

    // field length and parity
    clock_gate u_field_start_gate (
        .clk         (clk),
        .enable      (!rst_n || (slice_valid && field_start)),
        .test_enable (scan_en),
        .gclk        (field_start_clk)
    );

    always_ff @(posedge field_start_clk or negedge rst_n) begin
        if (!rst_n) begin
            field_lines <= '0;
            field_bit   <= 1'b0;
        end else begin
            field_lines <= line_number;
            field_bit   <= run_half;
        end
    end

    // line counter
    clock_gate u_line_number_gate (
        .clk         (clk),
        .enable      (!rst_n || line_number_load),
        .test_enable (scan_en),
        .gclk        (line_number_clk)
    );

    always_ff @(posedge line_number_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_number <= 10'd1023;
        end else if (field_start) begin
            line_number <= run_half ? 10'd1023 : 10'd0;
        end else if (field_pending) begin
            line_number <= '0;
        end else begin
            line_number <= line_number + 10'd1;
        end
    end

    // flywheel position, lock state and look-ahead
    clock_gate u_flywheel_gate (
        .clk         (clk),
        .enable      (!rst_n || slice_valid),
        .test_enable (scan_en),
        .gclk        (flywheel_clk)
    );

    always_ff @(posedge flywheel_clk or negedge rst_n) begin
        if (!rst_n) begin
            position        <= '0;
            output_odd      <= 1'b0;
            line_locked     <= 1'b0;
            locked_state    <= 1'b0;
            delay_first     <= '0;
            delay_second    <= '0;
            flywheel_sample <= '0;
        end else begin
            position     <= next_position;
            output_odd   <= !output_odd;
            line_locked  <= line_locked_next;
            locked_state <= line_locked_next && !lock_lost && (field_valid || (field_start && line_locked_next));

            // two samples of look-ahead
            delay_first     <= slice_sample;
            delay_second    <= delay_first;
            flywheel_sample <= delay_second;
        end
    end

    // tags
    logic       in_burst;
    logic       in_clamp;
    logic [7:0] tags;
    logic       output_clk;

    always_comb begin
        if (cfg_pal) begin
            in_burst = (position >= 11'd160) && (position <= 11'd203);
        end else begin
            in_burst = (position >= 11'd152) && (position <= 11'd202);
        end
    end

    assign in_clamp = (position >= 11'd220) && (position <= 11'd275);

    always_comb begin
        tags    = '0;
        tags[0] = position == 11'd0;
        if (locked_state) begin
            tags[1] = position <= 11'd126;
            tags[2] = (line_number <= 10'd2) || field_pending;
            tags[3] = field_bit;
            tags[4] = line_normal && in_burst;
            tags[5] = line_number == cfg_ref_line;
            tags[6] = line_toggle || !cfg_pal;
            tags[7] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ss_valid        <= 1'b0;
            event_lock_lost <= 1'b0;
        end else begin
            ss_valid        <= flywheel_valid;
            event_lock_lost <= 1'b0;
            if (flywheel_valid) begin
                event_lock_lost <= sync_locked && !locked_state;
            end
        end
    end

    // output sample
    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (!rst_n || flywheel_valid),
        .test_enable (scan_en),
        .gclk        (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            ss_sample   <= '0;
            ss_tags     <= '0;
            clamp_gate  <= 1'b0;
            sync_locked <= 1'b0;
        end else begin
            ss_sample   <= flywheel_sample;
            ss_tags     <= tags;
            clamp_gate  <= locked_state && line_normal && in_clamp;
            sync_locked <= locked_state;
        end
    end

endmodule
