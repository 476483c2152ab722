`timescale 1ps / 1ps

module tb_video_output;

    localparam int CORE_PERIOD = 7407;
    localparam int PIPELINE_CYCLES = 40;
    localparam int RESET_CYCLES = 32;

    int vid_period = 37035;

    logic       core_clk = 1'b0;
    logic       vid_clk = 1'b0;
    logic       core_rst_n = 1'b0;
    logic       vid_rst_n = 1'b0;
    logic       rm_valid = 1'b0;
    logic [9:0] rm_data = '0;
    logic [2:0] rm_flags = '0;
    logic [9:0] vout_data;
    logic       vout_hs;
    logic       vout_vs;
    logic       vout_field;
    logic       output_started;
    logic       event_error;

    video_output u_dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .rm_valid       (rm_valid),
        .rm_data        (rm_data),
        .rm_flags       (rm_flags),
        .vid_clk        (vid_clk),
        .vid_rst_n      (vid_rst_n),
        .vout_data      (vout_data),
        .vout_hs        (vout_hs),
        .vout_vs        (vout_vs),
        .vout_field     (vout_field),
        .output_started (output_started),
        .event_error    (event_error),
        .scan_en        (1'b0)
    );

    always #(CORE_PERIOD / 2) core_clk = !core_clk;

    initial begin
        #(1234);
        forever begin
            #(vid_period / 2) vid_clk = 1'b1;
            #(vid_period - vid_period / 2) vid_clk = 1'b0;
        end
    end

    // source: one sample index per vid_clk cycle, crossed into core_clk by a toggle and two flops,
    // then written after a pipeline delay with up to six cycles of jitter, as the data path does
    int          vid_cycle = 0;
    int          source_index = 0;
    bit          source_paused = 0;
    logic        source_toggle = 1'b0;
    logic [2:0]  toggle_core = '0;
    int          generated_at [8192];
    int          core_cycle = 0;
    int          due_queue [$];
    int          index_queue [$];
    int          last_due = 0;
    int          extra_words = 0;
    int          extra_index = 0;

    always @(posedge vid_clk) begin
        vid_cycle <= vid_cycle + 1;
        if (!source_paused) begin
            generated_at[source_index % 8192] = vid_cycle;
            index_queue.push_back(source_index);
            source_index = source_index + 1;
            source_toggle <= !source_toggle;
        end
    end

    always @(posedge core_clk) begin
        int due;
        core_cycle <= core_cycle + 1;
        toggle_core <= {toggle_core[1:0], source_toggle};
        rm_valid <= 1'b0;
        if (toggle_core[2] != toggle_core[1]) begin
            due = core_cycle + PIPELINE_CYCLES + $urandom_range(0, 6);
            if (due <= last_due) due = last_due + 1;
            last_due = due;
            due_queue.push_back(due);
        end
        if (extra_words > 0) begin
            rm_valid <= 1'b1;
            rm_data <= 10'(extra_index);
            rm_flags <= 3'(extra_index >> 10);
            extra_words = extra_words - 1;
        end else if (due_queue.size() > 0 && due_queue[0] <= core_cycle) begin
            void'(due_queue.pop_front());
            extra_index = index_queue.pop_front();
            rm_valid <= 1'b1;
            rm_data <= 10'(extra_index);
            rm_flags <= 3'(extra_index >> 10);
        end
    end

    // checker on vid_clk: zero before start, then consecutive indices at one latency
    int  errors = 0;
    int  error_events = 0;
    int  latency_first = -1;
    int  latency_now;
    int  expected_index = -1;
    int  delivered = 0;
    int  starts = 0;
    bit  was_running = 0;
    // words injected to force an overflow reach the output until the flush
    bit  overflow_window = 0;
    logic [12:0] word;

    // time from the write edge to the vid_clk edge that loads the output register
    realtime     written_at [8192];
    real         fifo_latency;
    real         fifo_latency_min = 1.0e9;
    real         fifo_latency_max = 0.0;

    always @(negedge core_clk) begin
        if (u_dut.write_enable) written_at[{rm_flags, rm_data}] = $realtime + CORE_PERIOD / 2;
    end

    always @(negedge vid_clk) begin
        word = {vout_field, vout_vs, vout_hs, vout_data};
        if (!vid_rst_n) begin
            was_running = 0;
        end
        if (was_running && !overflow_window) begin
            fifo_latency = ($realtime - vid_period / 2 - written_at[word]) / vid_period;
            if (fifo_latency < fifo_latency_min) fifo_latency_min = fifo_latency;
            if (fifo_latency > fifo_latency_max) fifo_latency_max = fifo_latency;
        end
        if (was_running && expected_index >= 0) begin
            if (word != 13'(expected_index) && !overflow_window) begin
                if (errors < 10) $display("vid cycle %0d: word %0d expected %0d", vid_cycle, word, 13'(expected_index));
                errors++;
            end
            expected_index++;
            delivered++;
        end else if (was_running) begin
            // first word after a start: the arrival jitter allows one cycle either way at a restart
            latency_now = vid_cycle - generated_at[word];
            starts++;
            overflow_window = 0;
            if (latency_first < 0) begin
                latency_first = latency_now;
            end else if (latency_now < latency_first - 1 || latency_now > latency_first + 1) begin
                $display("start %0d: latency %0d vid cycles, first start %0d", starts, latency_now, latency_first);
                errors++;
            end
            expected_index = word + 1;
        end else if (word != 0) begin
            $display("vid cycle %0d: output %h before start", vid_cycle, word);
            errors++;
        end
        if (!u_dut.deliver) expected_index = -1;
        was_running = u_dut.deliver;
    end

    always @(negedge core_clk) begin
        if (event_error) error_events++;
        if ((!core_rst_n || !vid_rst_n) && u_dut.write_enable) begin
            $display("write while a reset is active");
            errors++;
        end
        if (u_dut.flushed && u_dut.write_enable) begin
            $display("write while the vid side reports the fifo flushed");
            errors++;
        end
    end

    always @(negedge vid_clk) begin
        if ((!core_rst_n || !vid_rst_n) && u_dut.read_enable) begin
            $display("read while a reset is active");
            errors++;
        end
    end

    task automatic expect_events(input int count, input string what);
        if (error_events != count) begin
            $display("%s: %0d error events, expected %0d", what, error_events, count);
            errors++;
        end
        error_events = 0;
    endtask

    task automatic video_reset();
        @(posedge core_clk);
        core_rst_n <= 1'b0;
        vid_rst_n <= 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
        repeat (2) @(posedge vid_clk);
        vid_rst_n <= 1'b1;
    endtask

    initial begin
        if ($value$plusargs("vid_period=%d", vid_period)) $display("vid_clk period %0d ps", vid_period);

        // start-up
        repeat (10) @(posedge core_clk);
        core_rst_n <= 1'b1;
        repeat (2) @(posedge vid_clk);
        vid_rst_n <= 1'b1;
        repeat (3000) @(posedge vid_clk);
        if (!output_started) begin
            $display("output_started low after start-up");
            errors++;
        end
        expect_events(0, "steady operation");
        $display("start-up latency %0d vid cycles from generation, %0d words checked", latency_first, delivered);

        // underflow: the source stops for 20 cycles
        source_paused = 1;
        repeat (20) @(posedge vid_clk);
        if (output_started) begin
            @(posedge core_clk);
        end
        source_paused = 0;
        repeat (500) @(posedge vid_clk);
        expect_events(1, "underflow");

        // overflow: 20 words beyond the stream
        @(posedge core_clk);
        overflow_window = 1;
        extra_index = 1000;
        extra_words = 20;
        repeat (500) @(posedge vid_clk);
        expect_events(1, "overflow");

        // video reset in mid-traffic, then steady again
        video_reset();
        repeat (500) @(posedge vid_clk);
        expect_events(0, "video reset");

        // both resets asserted together at different phases, each released in its own domain
        for (int phase = 0; phase < 5; phase++) begin
            @(posedge vid_clk);
            #(phase * vid_period / 5 + 100);
            core_rst_n = 1'b0;
            vid_rst_n = 1'b0;
            repeat (RESET_CYCLES) @(posedge core_clk);
            core_rst_n <= 1'b1;
            repeat (2) @(posedge vid_clk);
            vid_rst_n <= 1'b1;
            repeat (300) @(posedge vid_clk);
            expect_events(0, "video reset");
        end

        if (starts != 9) begin
            $display("%0d starts, expected 9", starts);
            errors++;
        end
        if (fifo_latency_max > 7.0) begin
            $display("write to output register %.2f vid cycles, above 7", fifo_latency_max);
            errors++;
        end
        $display("FIGURE output_fifo_latency_vid_cycles min %.2f max %.2f", fifo_latency_min, fifo_latency_max);
        $display("source to output latency at the first start %0d vid cycles", latency_first);
        $display("starts %0d, words checked %0d, errors %0d", starts, delivered, errors);
        if (errors != 0) begin
            $display("FAIL");
            $fatal(1, "video output errors");
        end
        $display("PASS");
        $finish;
    end

endmodule
