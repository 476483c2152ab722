`timescale 1ps / 1ps

module tb_back_end;

    localparam int CORE_PERIOD = 7407;
    localparam int RESET_CYCLES = 32;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        y_valid = 1'b0;
    logic [15:0] y_i = '0;
    logic [15:0] y_q = '0;
    logic [7:0]  y_tags = '0;
    logic        mx_valid = 1'b0;
    logic [9:0]  mx_phase = '0;
    logic        ip_valid;
    logic [15:0] ip_i;
    logic [15:0] ip_q;
    logic [7:0]  ip_tags;
    logic        rm_valid;
    logic [9:0]  rm_data;
    logic [2:0]  rm_flags;
    logic [9:0]  blank_level = 10'd240;

    interpolator u_interpolator (
        .clk       (clk),
        .rst_n     (rst_n),
        .y_valid   (y_valid),
        .y_i       (y_i),
        .y_q       (y_q),
        .y_tags    (y_tags),
        .ip_valid  (ip_valid),
        .ip_i      (ip_i),
        .ip_q      (ip_q),
        .ip_tags   (ip_tags),
        .scan_en   (1'b0)
    );

    remixer u_remixer (
        .clk      (clk),
        .rst_n    (rst_n),
        .cfg_blank_level (blank_level),
        .mx_valid (mx_valid),
        .mx_phase (mx_phase),
        .ip_valid (ip_valid),
        .ip_i     (ip_i),
        .ip_q     (ip_q),
        .ip_tags  (ip_tags),
        .rm_valid (rm_valid),
        .rm_data  (rm_data),
        .rm_flags (rm_flags),
        .scan_en   (1'b0)
    );

    always #(CORE_PERIOD / 2) clk = !clk;

    // vectors
    int segment_count;
    int y_count [8];
    int phase_count [8];
    int ip_count [8];
    int cut_count [8];
    int blank_count [8];
    int lead_count [8];
    logic [39:0] y_vector [$];
    logic [9:0]  phase_vector [$];
    logic [39:0] ip_vector [$];
    logic [12:0] rm_vector [$];

    task automatic load_vectors(input string folder);
        int file;
        int fields;
        int a;
        int b;
        int c;
        int d;
        int e;
        int f;
        file = $fopen({folder, "/segments.txt"}, "r");
        if (file == 0) $fatal(1, "cannot open %s/segments.txt", folder);
        segment_count = 0;
        while (!$feof(file)) begin
            fields = $fscanf(file, "%d %d %d %d %d %d\n", a, b, c, d, e, f);
            if (fields == 6) begin
                y_count[segment_count] = a;
                phase_count[segment_count] = b;
                ip_count[segment_count] = c;
                cut_count[segment_count] = d;
                blank_count[segment_count] = e;
                lead_count[segment_count] = f;
                segment_count++;
            end else if (fields != -1) begin
                $fatal(1, "unparsed line in segments.txt");
            end
        end
        $fclose(file);

        file = $fopen({folder, "/y.hex"}, "r");
        if (file == 0) $fatal(1, "cannot open y.hex");
        while ($fscanf(file, "%h %h %h\n", a, b, c) == 3) y_vector.push_back({8'd0, a[15:0], b[15:0]} | 40'(c[7:0]) << 32);
        $fclose(file);

        file = $fopen({folder, "/phase.hex"}, "r");
        if (file == 0) $fatal(1, "cannot open phase.hex");
        while ($fscanf(file, "%h\n", a) == 1) phase_vector.push_back(a[9:0]);
        $fclose(file);

        file = $fopen({folder, "/ip.hex"}, "r");
        if (file == 0) $fatal(1, "cannot open ip.hex");
        while ($fscanf(file, "%h %h %h\n", a, b, c) == 3) ip_vector.push_back({c[7:0], a[15:0], b[15:0]});
        $fclose(file);

        file = $fopen({folder, "/rm.hex"}, "r");
        if (file == 0) $fatal(1, "cannot open rm.hex");
        while ($fscanf(file, "%h %h\n", a, b) == 2) rm_vector.push_back({b[2:0], a[9:0]});
        $fclose(file);
    endtask

    // latency from the cycle after y_valid of sample j to the rm sample 2 * j + 15 that carries it
    longint cycle = 0;
    longint y_cycle [8192];
    longint latency_min = 1000;
    longint latency_max = 0;
    int     carried;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // checking
    int ip_checked = 0;
    int rm_checked = 0;
    int mismatches = 0;
    int ip_base = 0;
    int ip_seen = 0;
    int rm_seen = 0;
    logic [39:0] ip_expected;
    logic [12:0] rm_expected;

    // outputs are sampled half a cycle after the edge, away from the stimulus updates
    always @(negedge clk) begin
        if (!rst_n && (ip_valid || rm_valid)) begin
            $error("output strobe during reset");
            mismatches++;
        end
        if (rst_n && ip_valid) begin
            ip_expected = ip_vector[ip_base + ip_seen];
            if ({ip_tags, ip_i, ip_q} !== ip_expected) begin
                if (mismatches < 10) begin
                    $display("ip %0d: got %h %h %h expected %h %h %h", ip_seen, ip_i, ip_q, ip_tags,
                             ip_expected[31:16], ip_expected[15:0], ip_expected[39:32]);
                end
                mismatches++;
            end
            ip_seen++;
            ip_checked++;
        end
        if (rst_n && rm_valid) begin
            rm_expected = rm_vector[ip_base + rm_seen];
            if ({rm_flags, rm_data} !== rm_expected) begin
                if (mismatches < 10) begin
                    $display("rm %0d: got %h %h expected %h %h", rm_seen, rm_data, rm_flags,
                             rm_expected[9:0], rm_expected[12:10]);
                end
                mismatches++;
            end
            if (rm_seen >= 15 && (rm_seen - 7) % 2 == 0) begin
                carried = (rm_seen - 7) / 2 - 4;
                if (cycle - y_cycle[carried % 8192] < latency_min) latency_min = cycle - y_cycle[carried % 8192];
                if (cycle - y_cycle[carried % 8192] > latency_max) latency_max = cycle - y_cycle[carried % 8192];
            end
            rm_seen++;
            rm_checked++;
        end
    end

    // stimulus: mixer phases every five cycles, and canceller samples at least nine cycles apart,
    // each only after the mixer sample that the decimator would need for it
    // y[k] waits for mixer sample 2 * k + lead, which sets how many phases the remixer holds.
    // +lead= and +gap= override the segment's lead and the shortest canceller slot, which the
    // assertion checks are seen to catch.
    int y_base = 0;
    int phase_base = 0;
    int lead_override = 0;
    int shortest_gap = 9;

    task automatic run_segment(input int segment);
        int y_index;
        int phase_index;
        int since_y;
        int since_phase;
        int gap;
        int lead;
        lead = (lead_override != 0) ? lead_override : lead_count[segment];
        y_index = 0;
        phase_index = 0;
        since_y = 100;
        since_phase = 100;
        gap = shortest_gap;
        ip_seen = 0;
        rm_seen = 0;
        while (y_index < cut_count[segment] || (cut_count[segment] == y_count[segment]
               && rm_seen < ip_count[segment])) begin
            @(posedge clk);
            mx_valid <= 1'b0;
            y_valid <= 1'b0;
            since_y++;
            since_phase++;
            if (phase_index < phase_count[segment] && since_phase >= 5) begin
                mx_valid <= 1'b1;
                mx_phase <= phase_vector[phase_base + phase_index];
                phase_index++;
                since_phase = ($urandom_range(0, 7) == 0) ? 1 : 0;
            end
            if (y_index < cut_count[segment] && since_y >= gap && phase_index >= 2 * y_index + lead) begin
                {y_tags, y_i, y_q} = {y_vector[y_base + y_index][39:32], y_vector[y_base + y_index][31:0]};
                y_valid <= 1'b1;
                y_cycle[y_index % 8192] = cycle;
                y_index++;
                since_y = 0;
                gap = shortest_gap + $urandom_range(0, 1);
            end
        end
        @(posedge clk);
        mx_valid <= 1'b0;
        y_valid <= 1'b0;
        y_base += y_count[segment];
        phase_base += phase_count[segment];
    endtask

    initial begin
        string folder;
        if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit_back_end/vectors";
        void'($value$plusargs("lead=%d", lead_override));
        void'($value$plusargs("gap=%d", shortest_gap));
        load_vectors(folder);
        $display("loaded %0d segments", segment_count);

        // The reset is asserted with a falling edge, as the reset synchronizers give it in the
        // chip. A gated register gets no clock edge while its gate is closed, so a reset held
        // low from time 0 would never clear it in simulation.
        rst_n <= 1'b0;
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;

        for (int segment = 0; segment < segment_count; segment++) begin
            blank_level = blank_count[segment][9:0];
            run_segment(segment);
            if (cut_count[segment] != y_count[segment]) begin
                $display("segment %0d: pipeline reset after %0d samples, %0d outputs compared", segment,
                         cut_count[segment], rm_seen);
            end else if (rm_seen != ip_count[segment] || ip_seen != ip_count[segment]) begin
                $error("segment %0d: %0d ip and %0d rm outputs, expected %0d", segment, ip_seen, rm_seen,
                       ip_count[segment]);
                mismatches++;
            end

            // pipeline reset between segments, the next segment starts in the first cycle after it
            rst_n <= 1'b0;
            repeat (RESET_CYCLES) @(posedge clk);
            rst_n <= 1'b1;
            ip_base += ip_count[segment];
        end

        $display("FIGURE back_end_latency_core_cycles min %0d max %0d", latency_min, latency_max);
        $display("ip samples compared %0d, rm samples compared %0d, mismatches %0d", ip_checked, rm_checked,
                 mismatches);
        if (mismatches != 0 || rm_checked == 0) begin
            $display("FAIL");
            $fatal(1, "back end data path mismatches");
        end
        $display("PASS");
        $finish;
    end

endmodule
