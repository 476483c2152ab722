module front_end_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.7035 clk = !clk;

    // configuration from plusargs
    int unsigned pal;
    int unsigned threshold;
    int unsigned ref_line;
    longint unsigned nco_freq;
    int unsigned kp;
    int unsigned ki;
    int unsigned burst_i;
    int unsigned burst_q;
    int unsigned nco_enable;
    int unsigned blank;
    int unsigned seed;
    string       vectors;

    logic        in_valid;
    logic [9:0]  in_sample;
    logic        ss_valid;
    logic [9:0]  ss_sample;
    logic [7:0]  ss_tags;
    logic        clamp_gate;
    logic        sync_locked;
    logic        event_lock_lost;
    logic        mx_valid;
    logic [15:0] mx_i;
    logic [15:0] mx_q;
    logic [7:0]  mx_tags;
    logic [9:0]  mx_phase;
    logic [1:0]  ref_quadrant;
    logic        nco_locked;
    logic        dc_valid;
    logic [15:0] dc_i;
    logic [15:0] dc_q;
    logic [7:0]  dc_tags;
    logic        y_valid;
    logic [15:0] y_i;
    logic [15:0] y_q;
    logic [7:0]  y_tags;

    sync_separator u_sync_separator (
        .clk                (clk),
        .rst_n              (rst_n),
        .cfg_pal            (pal[0]),
        .cfg_sync_threshold (threshold[9:0]),
        .cfg_ref_line       (ref_line[9:0]),
        .in_valid           (in_valid),
        .in_sample          (in_sample),
        .ss_valid           (ss_valid),
        .ss_sample          (ss_sample),
        .ss_tags            (ss_tags),
        .clamp_gate         (clamp_gate),
        .sync_locked        (sync_locked),
        .event_lock_lost    (event_lock_lost),
        .scan_en            (1'b0)
    );

    carrier_nco u_carrier_nco (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_pal        (pal[0]),
        .cfg_nco_enable (nco_enable[0]),
        .cfg_nco_freq   (nco_freq[31:0]),
        .cfg_kp_shift   (kp[4:0]),
        .cfg_ki_shift   (ki[4:0]),
        .cfg_burst_i    (burst_i[15:0]),
        .cfg_burst_q    (burst_q[15:0]),
        .cfg_blank_level (blank[9:0]),
        .ss_valid       (ss_valid),
        .ss_sample      (ss_sample),
        .ss_tags        (ss_tags),
        .y_valid        (y_valid),
        .y_i            (y_i),
        .y_q            (y_q),
        .y_tags         (y_tags),
        .mx_valid       (mx_valid),
        .mx_i           (mx_i),
        .mx_q           (mx_q),
        .mx_tags        (mx_tags),
        .mx_phase       (mx_phase),
        .ref_quadrant   (ref_quadrant),
        .nco_locked     (nco_locked),
        .scan_en        (1'b0)
    );

    decimator u_decimator (
        .clk       (clk),
        .rst_n     (rst_n),
        .mx_valid  (mx_valid),
        .mx_i      (mx_i),
        .mx_q      (mx_q),
        .mx_tags   (mx_tags),
        .dc_valid  (dc_valid),
        .dc_i      (dc_i),
        .dc_q      (dc_q),
        .dc_tags   (dc_tags),
        .scan_en   (1'b0)
    );

    // zero taps: y is the decimator output a few cycles later
    localparam int Y_DELAY = 6;
    logic        delay_valid [Y_DELAY];
    logic [39:0] delay_data [Y_DELAY];

    always_ff @(posedge clk) begin
        delay_valid[0] <= dc_valid && rst_n;
        delay_data[0]  <= {dc_i, dc_q, dc_tags};
        for (int index = 1; index < Y_DELAY; index++) begin
            delay_valid[index] <= delay_valid[index - 1] && rst_n;
            delay_data[index]  <= delay_data[index - 1];
        end
    end

    assign y_valid = delay_valid[Y_DELAY-1];
    assign y_i     = delay_data[Y_DELAY-1][39:24];
    assign y_q     = delay_data[Y_DELAY-1][23:8];
    assign y_tags  = delay_data[Y_DELAY-1][7:0];

    // expected outputs
    int ss_file;
    int mx_file;
    int dc_file;
    int ss_count;
    int mx_count;
    int dc_count;
    int errors;
    int input_count;
    int lock_samples;
    int carrier_lock_samples;
    int burst_samples;

    task automatic report_error(input string message);
        errors++;
        if (errors <= 20) begin
            $display("MISMATCH %s", message);
        end
    endtask

    always @(posedge clk) begin
        int expected_code;
        int expected_tags;
        int expected_clamp;
        int expected_locked;
        int expected_lost;
        int expected_i;
        int expected_q;
        int expected_phase;
        int expected_nco_locked;
        int expected_quadrant;
        int fields;
        if (rst_n && ss_valid) begin
            fields = $fscanf(ss_file, "%h %h %h %h %h\n", expected_code, expected_tags, expected_clamp,
                             expected_locked, expected_lost);
            if (fields != 5) begin
                report_error($sformatf("ss sample %0d has no expected line", ss_count));
            end else if ((ss_sample != expected_code[9:0]) || (ss_tags != expected_tags[7:0])
                         || (clamp_gate != expected_clamp[0]) || (sync_locked != expected_locked[0])
                         || (event_lock_lost != expected_lost[0])) begin
                report_error($sformatf("ss %0d: got %h %h %b %b %b expected %h %h %0d %0d %0d", ss_count,
                                       ss_sample, ss_tags, clamp_gate, sync_locked, event_lock_lost,
                                       expected_code, expected_tags, expected_clamp, expected_locked,
                                       expected_lost));
            end
            if (sync_locked) begin
                lock_samples++;
            end
            if (ss_tags[4]) begin
                burst_samples++;
            end
            ss_count++;
        end
        if (rst_n && mx_valid) begin
            fields = $fscanf(mx_file, "%h %h %h %h %h %h\n", expected_i, expected_q, expected_tags,
                             expected_phase, expected_nco_locked, expected_quadrant);
            if (fields != 6) begin
                report_error($sformatf("mx sample %0d has no expected line", mx_count));
            end else if ((mx_i != expected_i[15:0]) || (mx_q != expected_q[15:0])
                         || (mx_tags != expected_tags[7:0]) || (mx_phase != expected_phase[9:0])) begin
                report_error($sformatf("mx %0d: got %h %h %h %h expected %h %h %h %h", mx_count, mx_i, mx_q,
                                       mx_tags, mx_phase, expected_i, expected_q, expected_tags,
                                       expected_phase));
            end else if (mx_tags[0] && ((nco_locked != expected_nco_locked[0])
                                        || (ref_quadrant != expected_quadrant[1:0]))) begin
                // status changes only at line_start samples, so it is compared there
                report_error($sformatf("mx %0d: nco_locked %b ref_quadrant %0d expected %0d %0d", mx_count,
                                       nco_locked, ref_quadrant, expected_nco_locked, expected_quadrant));
            end
            if (nco_locked) begin
                carrier_lock_samples++;
            end
            mx_count++;
        end
        if (rst_n && dc_valid) begin
            fields = $fscanf(dc_file, "%h %h %h\n", expected_i, expected_q, expected_tags);
            if (fields != 3) begin
                report_error($sformatf("dc sample %0d has no expected line", dc_count));
            end else if ((dc_i != expected_i[15:0]) || (dc_q != expected_q[15:0])
                         || (dc_tags != expected_tags[7:0])) begin
                report_error($sformatf("dc %0d: got %h %h %h expected %h %h %h", dc_count, dc_i, dc_q, dc_tags,
                                       expected_i, expected_q, expected_tags));
            end
            dc_count++;
        end
    end

    // stimulus with random gaps, back-to-back included
    initial begin
        int input_file;
        int code;
        int gap;
        int burst_left;
        int status;
        int watchdog;

        if (!$value$plusargs("vectors=%s", vectors)) begin
            $fatal(1, "no +vectors=PREFIX");
        end
        if (!$value$plusargs("pal=%d", pal) || !$value$plusargs("threshold=%d", threshold)
            || !$value$plusargs("ref_line=%d", ref_line) || !$value$plusargs("nco_freq=%d", nco_freq)
            || !$value$plusargs("kp=%d", kp) || !$value$plusargs("ki=%d", ki)
            || !$value$plusargs("burst_i=%d", burst_i) || !$value$plusargs("burst_q=%d", burst_q)
            || !$value$plusargs("nco_enable=%d", nco_enable) || !$value$plusargs("blank=%d", blank)
            || !$value$plusargs("seed=%d", seed)) begin
            $fatal(1, "missing configuration plusarg");
        end
        input_file = $fopen({vectors, ".in"}, "r");
        ss_file = $fopen({vectors, ".ss"}, "r");
        mx_file = $fopen({vectors, ".mx"}, "r");
        dc_file = $fopen({vectors, ".dc"}, "r");
        if ((input_file == 0) || (ss_file == 0) || (mx_file == 0) || (dc_file == 0)) begin
            $fatal(1, "cannot open the vector files %s.*", vectors);
        end
        status = $urandom(seed);

        in_valid  = 1'b0;
        in_sample = '0;
        burst_left = 0;
        // reset is released on the falling edge as well, since it opens every clock gate
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // Inputs change on the falling edge. Verilator can apply an assignment made just after a rising
        // edge to the registers of that same edge, and a clock gate sees it only one edge later.
        @(negedge clk);
        while ($fscanf(input_file, "%h\n", code) == 1) begin
            gap = $urandom_range(0, 99);
            if (gap < 10) begin
                gap = 0;
            end else if (gap < 80) begin
                gap = 4;
            end else begin
                gap = $urandom_range(1, 8);
            end

            // every 5,000 samples a pause, ten samples back to back and five at the normal rate, as the
            // input FIFO delivers them after core_clk stopped
            if ((input_count % 5000) == 2500) begin
                burst_left = 15;
                gap = 12;
            end else if (burst_left > 5) begin
                gap = 0;
            end else if (burst_left > 0) begin
                gap = 4;
            end
            if (burst_left > 0) begin
                burst_left--;
            end
            repeat (gap) @(negedge clk);
            in_valid  <= 1'b1;
            in_sample <= code[9:0];
            input_count++;
            @(negedge clk);
            in_valid <= 1'b0;
        end

        watchdog = 0;
        while (((ss_count < input_count) || (mx_count < input_count)) && (watchdog < 200)) begin
            @(posedge clk);
            watchdog++;
        end
        repeat (40) @(posedge clk);

        if ($fscanf(dc_file, "%h", code) == 1) begin
            report_error("expected decimator samples left over");
        end
        $display("inputs %0d, ss %0d, mx %0d, dc %0d, locked samples %0d, burst samples %0d, carrier locked samples %0d",
                 input_count, ss_count, mx_count, dc_count, lock_samples, burst_samples, carrier_lock_samples);
        if ((errors == 0) && (ss_count == input_count) && (mx_count == input_count)) begin
            $display("PASS %s", vectors);
        end else begin
            $display("FAIL %s (%0d mismatches)", vectors, errors);
            $error("front end mismatch");
        end
        $finish;
    end

endmodule
