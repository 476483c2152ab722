module video_input_tb;

    logic vid_clk = 1'b0;
    logic core_clk = 1'b0;
    logic core_clock_run = 1'b1;
    logic vid_rst_n = 1'b0;
    logic core_rst_n = 1'b0;

    always #18.5185 vid_clk = !vid_clk;

    initial begin
        #1.3;
        forever begin
            #3.7035;
            if (core_clock_run) begin
                core_clk = !core_clk;
            end
        end
    end

    logic [9:0] adc_data;
    logic       clamp_gate;
    logic       adc_clamp;
    logic       in_valid;
    logic [9:0] in_sample;
    logic       event_overflow;

    video_input u_video_input (
        .vid_clk        (vid_clk),
        .vid_rst_n      (vid_rst_n),
        .adc_data       (adc_data),
        .clamp_gate     (clamp_gate),
        .adc_clamp      (adc_clamp),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .in_valid       (in_valid),
        .in_sample      (in_sample),
        .event_overflow (event_overflow),
        .capture_active (),
        .scan_en        (1'b0)
    );

    int errors;
    int received;
    int overflow_events;
    int gaps;
    int allowed_gaps;
    int first_allowed;
    logic [9:0] last_sample;
    logic       have_last;
    logic [9:0] adc_counter;

    task automatic report_error(input string message);
        errors++;
        if (errors <= 20) begin
            $display("MISMATCH %0t %s", $time, message);
        end
    endtask

    // adc codes count up, one per vid_clk cycle
    always @(posedge vid_clk) begin
        adc_counter <= adc_counter + 10'd1;
        adc_data    <= adc_counter;
    end

    // received codes must be consecutive except where a gap is allowed
    always @(posedge core_clk) begin
        logic [9:0] distance;
        if (core_rst_n && in_valid) begin
            distance = in_sample - first_allowed[9:0];
            if (!have_last) begin
                // first code after a reset: captured after both resets ended
                if (distance >= 10'd512) begin
                    report_error($sformatf("code %0d was captured before the reset ended (first allowed %0d)",
                                           in_sample, first_allowed));
                end
            end else if (in_sample != last_sample + 10'd1) begin
                gaps++;
                if (gaps > allowed_gaps) begin
                    report_error($sformatf("code %0d follows %0d", in_sample, last_sample));
                end
            end
            last_sample <= in_sample;
            have_last   <= 1'b1;
            received++;
        end
        if (core_rst_n && event_overflow) begin
            $display("overflow event at %0t", $time);
            overflow_events++;
        end
    end

    // adc_clamp is clamp_gate two vid_clk edges earlier
    logic [2:0] clamp_history;
    int         clamp_settle;

    always @(posedge vid_clk or negedge vid_rst_n) begin
        if (!vid_rst_n) begin
            clamp_settle <= 0;
        end else if (clamp_settle < 3) begin
            clamp_settle <= clamp_settle + 1;
        end
    end

    always @(posedge vid_clk) begin
        clamp_history <= {clamp_history[1:0], clamp_gate};
        if (vid_rst_n && (clamp_settle == 3) && (clamp_history[1] !== adc_clamp)
            && (clamp_history[2] !== adc_clamp)) begin
            report_error($sformatf("adc_clamp %b, clamp_gate two and three edges back %b %b", adc_clamp,
                                   clamp_history[1], clamp_history[2]));
        end
    end

    always @(posedge core_clk) begin
        if ($urandom_range(0, 30) == 0) begin
            clamp_gate <= !clamp_gate;
        end
    end

    task automatic expect_flow(input int vid_cycles, input string phase);
        int start_count;
        start_count = received;
        repeat (vid_cycles) @(posedge vid_clk);
        if (received - start_count < vid_cycles - 8) begin
            report_error($sformatf("%s: %0d codes in %0d vid_clk cycles", phase, received - start_count, vid_cycles));
        end
    endtask

    task automatic joint_reset(input int core_extra, input int vid_extra);
        // both sides assert together, as the clock and reset unit does
        vid_rst_n  = 1'b0;
        core_rst_n = 1'b0;
        have_last  = 1'b0;
        repeat (2) @(posedge vid_clk);
        fork
            begin
                repeat (core_extra) @(posedge core_clk);
                @(posedge core_clk);
                core_rst_n <= 1'b1;
            end
            begin
                repeat (vid_extra) @(posedge vid_clk);
                @(posedge vid_clk);
                vid_rst_n <= 1'b1;
            end
        join
        first_allowed = int'(adc_counter);
    endtask

    initial begin
        int seed;
        int status;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        status = $urandom(seed);
        adc_counter   = '0;
        adc_data      = '0;
        clamp_gate    = 1'b0;
        clamp_history = '0;
        have_last     = 1'b0;

        // start from reset, core side released first and then vid side first
        joint_reset(3, 1);
        expect_flow(400, "after the first reset");
        joint_reset(0, 12);
        expect_flow(400, "vid side released later");
        joint_reset(40, 0);
        expect_flow(400, "core side released later");

        // core clock stopped: the fifo overflows once, one gap in the codes
        if (overflow_events != 0) begin
            report_error("overflow event without an overflow");
        end
        allowed_gaps = gaps + 1;
        core_clock_run = 1'b0;
        repeat (30) @(posedge vid_clk);
        core_clock_run = 1'b1;
        expect_flow(400, "after the overflow");
        if (overflow_events != 1) begin
            report_error($sformatf("%0d overflow events for one overflow", overflow_events));
        end

        // reset of the core side alone, longer than four vid_clk cycles
        $display("core side reset at %0t", $time);
        core_rst_n = 1'b0;
        have_last  = 1'b0;
        repeat (7) @(posedge vid_clk);
        @(posedge core_clk);
        core_rst_n <= 1'b1;
        first_allowed = int'(adc_counter);
        expect_flow(400, "after a core side reset");
        if (overflow_events > 2) begin
            report_error($sformatf("%0d overflow events after a core side reset", overflow_events - 1));
        end

        // reset of the vid_clk side alone
        $display("vid_clk side reset at %0t", $time);
        vid_rst_n = 1'b0;
        have_last = 1'b0;
        repeat (5) @(posedge vid_clk);
        vid_rst_n <= 1'b1;
        first_allowed = int'(adc_counter);
        expect_flow(400, "after a vid_clk side reset");
        if (overflow_events > 3) begin
            report_error("more than one overflow event after a vid_clk side reset");
        end

        $display("received %0d codes, %0d gaps, %0d overflow events", received, gaps, overflow_events);
        if (errors == 0) begin
            $display("PASS video_input");
        end else begin
            $display("FAIL video_input (%0d mismatches)", errors);
            $error("video input mismatch");
        end
        $finish;
    end

endmodule
