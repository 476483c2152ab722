module video_output (
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic       pipe_rst_n,
    input  logic       rm_valid,
    input  logic [9:0] rm_data,
    input  logic [2:0] rm_flags,
    input  logic       vid_clk,
    input  logic       vid_rst_n,
    input  logic       capture_active,
    output logic [9:0] vout_data,
    output logic       vout_hs,
    output logic       vout_vs,
    output logic       vout_field,
    output logic       output_started,
    output logic       event_error,
    input  logic       scan_en
);

    localparam int START_LEVEL = 4;
    localparam int START_DELAY = 25;

    logic [12:0] write_word;
    logic        write_enable;
    logic        fifo_full;
    logic        overflow;
    logic        core_active;
    logic        vid_active_core;
    logic        flushed_core;
    logic        underflow_toggle_core;
    logic        underflow_seen;
    logic        flush_request;
    logic        flush_release;
    logic        pipe_fresh;

    logic        read_enable;
    logic [12:0] read_word;
    logic        fifo_empty;
    logic [4:0]  read_level;
    logic        vid_active;
    logic        core_active_vid;
    logic        flush_vid;
    logic        started;
    logic        flushed;
    logic        underflow_toggle;
    logic        start_now;
    logic        start_ready;
    logic        first_start;
    logic        late_start;
    logic        timed_start;
    logic        pipe_fresh_vid;
    logic [5:0]  start_count;
    logic        start_count_clk;
    logic        underflow;
    logic        deliver;

    // core side
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_active <= 1'b0;
        end else begin
            core_active <= 1'b1;
        end
    end

    synchronizer u_vid_active_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (vid_active),
        .q     (vid_active_core)
    );

    synchronizer u_flushed_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (flushed),
        .q     (flushed_core)
    );

    synchronizer u_started_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (started),
        .q     (output_started)
    );

    synchronizer u_underflow_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (underflow_toggle),
        .q     (underflow_toggle_core)
    );

    // words are taken only while the vid side is out of reset and no flush is in progress
    assign write_word   = {rm_flags, rm_data};
    assign write_enable = rm_valid && core_active && vid_active_core && !flush_request && !flush_release;
    assign overflow     = write_enable && fifo_full;

    // flush handshake after an overflow: request until the vid side reports the fifo drained,
    // then hold writes until it has returned to waiting for the start level
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            flush_request <= 1'b0;
            flush_release <= 1'b0;
        end else if (flush_request) begin
            if (flushed_core) begin
                flush_request <= 1'b0;
                flush_release <= 1'b1;
            end
        end else if (flush_release) begin
            if (!flushed_core) begin
                flush_release <= 1'b0;
            end
        end else if (overflow) begin
            flush_request <= 1'b1;
        end
    end

    // set by the pipeline reset and cleared by its first output word, so that the vid side can
    // tell a video reset with a fresh pipeline from one while the pipeline holds older samples
    always_ff @(posedge core_clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            pipe_fresh <= 1'b1;
        end else if (rm_valid) begin
            pipe_fresh <= 1'b0;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            underflow_seen <= 1'b0;
            event_error    <= 1'b0;
        end else begin
            underflow_seen <= underflow_toggle_core;
            event_error    <= overflow || (underflow_toggle_core != underflow_seen);
        end
    end

    async_fifo #(
        .WIDTH      (13),
        .DEPTH_LOG2 (4)
    ) u_fifo (
        .wr_clk    (core_clk),
        .wr_rst_n  (core_rst_n),
        .wr_en     (write_enable),
        .wr_data   (write_word),
        .wr_full   (fifo_full),
        .rd_clk    (vid_clk),
        .rd_rst_n  (vid_rst_n),
        .rd_en     (read_enable),
        .rd_data   (read_word),
        .rd_empty  (fifo_empty),
        .rd_level  (read_level),
        .scan_en   (scan_en)
    );

    // vid side
    always_ff @(posedge vid_clk or negedge vid_rst_n) begin
        if (!vid_rst_n) begin
            vid_active <= 1'b0;
        end else begin
            vid_active <= 1'b1;
        end
    end

    synchronizer u_core_active_sync (
        .clk   (vid_clk),
        .rst_n (vid_rst_n),
        .d     (core_active),
        .q     (core_active_vid)
    );

    synchronizer u_pipe_fresh_sync (
        .clk   (vid_clk),
        .rst_n (vid_rst_n),
        .d     (pipe_fresh),
        .q     (pipe_fresh_vid)
    );

    synchronizer u_flush_sync (
        .clk   (vid_clk),
        .rst_n (vid_rst_n),
        .d     (flush_request),
        .q     (flush_vid)
    );

    // After a reset that cleared the pipeline as well, the first start comes a fixed count of
    // vid_clk cycles after the first capture, so that a clock stop while the first words arrive
    // cannot move the latency. After a video reset alone the pipeline still holds older samples,
    // so that start, a timed start that finds the fifo empty, and every restart after an
    // underflow or a flush wait for the start level.
    clock_gate u_start_count_gate (
        .clk         (vid_clk),
        .enable      (!vid_rst_n || (capture_active && start_count != 6'(START_DELAY))),
        .test_enable (scan_en),
        .gclk        (start_count_clk)
    );

    always_ff @(posedge start_count_clk or negedge vid_rst_n) begin
        if (!vid_rst_n) begin
            start_count <= '0;
        end else begin
            start_count <= start_count + 6'd1;
        end
    end

    always_ff @(posedge vid_clk or negedge vid_rst_n) begin
        if (!vid_rst_n) begin
            first_start <= 1'b1;
            late_start  <= 1'b0;
            timed_start <= 1'b0;
        end else begin
            if (capture_active && start_count == '0) begin
                timed_start <= pipe_fresh_vid;
            end
            if (started) begin
                first_start <= 1'b0;
            end
            if (first_start && start_count == 6'(START_DELAY) && fifo_empty) begin
                late_start <= 1'b1;
            end
        end
    end

    assign start_ready = first_start && timed_start && !late_start
        ? start_count == 6'(START_DELAY) && !fifo_empty
        : read_level >= 5'(START_LEVEL);
    assign start_now   = !flush_vid && !started && core_active_vid && start_ready;
    assign underflow   = !flush_vid && started && (fifo_empty || !core_active_vid);
    assign deliver     = start_now || (started && !underflow && !flush_vid);
    assign read_enable = deliver || (flush_vid && !fifo_empty);

    always_ff @(posedge vid_clk or negedge vid_rst_n) begin
        if (!vid_rst_n) begin
            started          <= 1'b0;
            flushed          <= 1'b0;
            underflow_toggle <= 1'b0;
        end else begin
            if (flush_vid || underflow) begin
                started <= 1'b0;
            end else if (start_now) begin
                started <= 1'b1;
            end
            if (underflow) begin
                underflow_toggle <= !underflow_toggle;
            end
            flushed <= flush_vid && (flushed || fifo_empty);
        end
    end

    // output registers at the pads
    always_ff @(posedge vid_clk or negedge vid_rst_n) begin
        if (!vid_rst_n) begin
            vout_data  <= '0;
            vout_hs    <= 1'b0;
            vout_vs    <= 1'b0;
            vout_field <= 1'b0;
        end else if (deliver) begin
            vout_data  <= read_word[9:0];
            vout_hs    <= read_word[10];
            vout_vs    <= read_word[11];
            vout_field <= read_word[12];
        end else begin
            vout_data  <= '0;
            vout_hs    <= 1'b0;
            vout_vs    <= 1'b0;
            vout_field <= 1'b0;
        end
    end

endmodule
