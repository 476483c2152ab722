`timescale 1ns / 1ps

module tb_canceller;

    parameter int TAPS = 24;

    localparam int MAX_EVENTS = 200;

    logic              clk = 1'b0;
    logic              rst_n = 1'b0;
    logic              coef_rst_n = 1'b0;
    logic              cfg_cancel_enable = 1'b1;
    logic              cfg_freeze = 1'b0;
    logic [9:0]        cfg_win_a = 10'd9;
    logic [9:0]        cfg_win_b = 10'd9;
    logic              cmd_clear_taps = 1'b0;
    logic              dc_valid = 1'b0;
    logic [15:0]       dc_i = '0;
    logic [15:0]       dc_q = '0;
    logic [7:0]        dc_tags = '0;
    logic              y_valid;
    logic [15:0]       y_i;
    logic [15:0]       y_q;
    logic [7:0]        y_tags;
    logic [8*16-1:0]   near_i;
    logic [8*16-1:0]   near_q;
    logic              upd_take;
    logic [3:0]        upd_pos;
    logic              upd_valid;
    logic [4:0]        upd_tap;
    logic [23:0]       upd_inc_i;
    logic [23:0]       upd_inc_q;
    logic              coef_req = 1'b0;
    logic              coef_we = 1'b0;
    logic [5:0]        coef_addr = '0;
    logic [23:0]       coef_wdata = '0;
    logic              coef_ack;
    logic [23:0]       coef_rdata;
    logic              hist_req = 1'b0;
    logic [9:0]        hist_addr = '0;
    logic              hist_ack;
    logic [31:0]       hist_rdata;
    logic              event_saturation;

    always #3.7035 clk = ~clk;

    canceller #(
        .TAPS (TAPS)
    ) dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .coef_rst_n        (coef_rst_n),
        .cfg_cancel_enable (cfg_cancel_enable),
        .cfg_freeze        (cfg_freeze),
        .cfg_win_a         (cfg_win_a),
        .cfg_win_b         (cfg_win_b),
        .cmd_clear_taps    (cmd_clear_taps),
        .dc_valid          (dc_valid),
        .dc_i              (dc_i),
        .dc_q              (dc_q),
        .dc_tags           (dc_tags),
        .y_valid           (y_valid),
        .y_i               (y_i),
        .y_q               (y_q),
        .y_tags            (y_tags),
        .near_i            (near_i),
        .near_q            (near_q),
        .upd_take          (upd_take),
        .upd_pos           (upd_pos),
        .upd_valid         (upd_valid),
        .upd_tap           (upd_tap),
        .upd_inc_i         (upd_inc_i),
        .upd_inc_q         (upd_inc_q),
        .coef_req          (coef_req),
        .coef_we           (coef_we),
        .coef_addr         (coef_addr),
        .coef_wdata        (coef_wdata),
        .coef_ack          (coef_ack),
        .coef_rdata        (coef_rdata),
        .hist_req          (hist_req),
        .hist_addr         (hist_addr),
        .hist_ack          (hist_ack),
        .hist_rdata        (hist_rdata),
        .event_saturation  (event_saturation),
        .scan_en           (1'b0)
    );

    int errors = 0;
    int cycle = 0;

    // counted on the falling edge so that every posedge process reads a settled value
    always @(negedge clk) cycle <= cycle + 1;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // slot starts, seen through the sequencer's start strobe
    int started = 0;
    int last_start = -100;
    int nine_cycle_slots = 0;

    always @(posedge clk) begin
        if (dut.slot_start) begin
            started <= started + 1;
            if (cycle - last_start == 9) begin
                nine_cycle_slots <= nine_cycle_slots + 1;
            end
            last_start <= cycle;
        end
    end

    // gate enables, known from the first clock edge in reset on
    localparam int BANKS = TAPS / 8;

    logic [16*BANKS-1:0] bank_enables;
    logic [12:0]         unit_enables;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_enables
        for (genvar tap = 0; tap < 8; tap++) begin : g_tap_enables
            assign bank_enables[16*bank + 2*tap] = dut.g_coef[bank].u_coefficient_bank.g_tap[tap].u_coef_i_gate.enable;
            assign bank_enables[16*bank + 2*tap + 1] = dut.g_coef[bank].u_coefficient_bank.g_tap[tap].u_coef_q_gate.enable;
        end
    end

    assign unit_enables = {
        dut.g_fifo_entry[0].u_fifo_entry_gate.enable,
        dut.g_fifo_entry[1].u_fifo_entry_gate.enable,
        dut.g_fifo_entry[2].u_fifo_entry_gate.enable,
        dut.g_fifo_entry[3].u_fifo_entry_gate.enable,
        dut.u_slot_start_gate.enable,
        dut.u_result_tags_gate.enable,
        dut.u_increment_gate.enable,
        dut.u_coef_rdata_gate.enable,
        dut.g_y_load[0].u_y_load_gate.enable,
        dut.g_y_load[1].u_y_load_gate.enable,
        dut.g_y_load[2].u_y_load_gate.enable,
        dut.u_loop_age_gate.enable,
        dut.u_history.u_slot_start_gate.enable
    };

    int enable_checks = 0;

    always @(posedge clk) begin
        if (cycle > 0) begin
            enable_checks++;
            if ($isunknown(bank_enables) || $isunknown(unit_enables)) begin
                fail($sformatf("unknown gate enable, banks %b, others %b", bank_enables, unit_enables));
            end
        end
    end

    // update bus responder, one entry for each sample at positions 0 to 8
    logic [3:0]  update_pos [$];
    logic        update_valid [$];
    logic [4:0]  update_tap [$];
    logic [23:0] update_inc_i [$];
    logic [23:0] update_inc_q [$];
    logic        update_freeze [$];
    int          takes = 0;
    int          applied = 0;

    always_comb begin
        upd_valid = 1'b0;
        upd_tap = '0;
        upd_inc_i = '0;
        upd_inc_q = '0;
        if (update_pos.size() > 0) begin
            upd_valid = update_valid[0];
            upd_tap = update_tap[0];
            upd_inc_i = update_inc_i[0];
            upd_inc_q = update_inc_q[0];
        end
    end

    always @(posedge clk) begin
        if (rst_n && (upd_pos != 4'hF)) begin
            if (update_pos.size() == 0) begin
                fail($sformatf("upd_pos %0d with no update due", upd_pos));
            end else if (upd_pos != update_pos[0]) begin
                fail($sformatf("upd_pos %0d, expected %0d", upd_pos, update_pos[0]));
            end
        end
        if (upd_take) begin
            if (update_pos.size() == 0) begin
                fail("upd_take with no update due");
            end else begin
                takes++;
                if (update_valid[0] && !cfg_freeze) begin
                    applied++;
                end
                void'(update_pos.pop_front());
                void'(update_valid.pop_front());
                void'(update_tap.pop_front());
                void'(update_inc_i.pop_front());
                void'(update_inc_q.pop_front());
                void'(update_freeze.pop_front());
            end
        end
    end

    always @(negedge clk) begin
        if (update_freeze.size() > 0) begin
            cfg_freeze <= update_freeze[0];
        end
    end

    // output checker
    logic [15:0] expect_i [$];
    logic [15:0] expect_q [$];
    logic [7:0]  expect_tags [$];
    logic        expect_saturated [$];
    int          expect_sent [$];
    int          latency_min = 1000;
    int          latency_max = 0;
    logic [15:0] near_expect_i [8];
    logic [15:0] near_expect_q [8];
    int          outputs = 0;
    int          saturations = 0;
    logic        clear_near = 1'b1;

    always @(posedge clk) begin
        if (clear_near) begin
            for (int delay = 0; delay < 8; delay++) begin
                near_expect_i[delay] = '0;
                near_expect_q[delay] = '0;
            end
        end
        if (event_saturation && !y_valid) begin
            fail("event_saturation without y_valid");
        end
        if (y_valid) begin
            if (expect_i.size() == 0) begin
                fail("y_valid with no sample due");
            end else begin
                if ((y_i !== expect_i[0]) || (y_q !== expect_q[0]) || (y_tags !== expect_tags[0])) begin
                    fail($sformatf("y %0d: got (%0d, %0d, %02x), expected (%0d, %0d, %02x)", outputs,
                                   $signed(y_i), $signed(y_q), y_tags,
                                   $signed(expect_i[0]), $signed(expect_q[0]), expect_tags[0]));
                end
                if (event_saturation !== expect_saturated[0]) begin
                    fail($sformatf("y %0d: event_saturation %b, expected %b", outputs,
                                   event_saturation, expect_saturated[0]));
                end
                for (int delay = 1; delay <= 8; delay++) begin
                    if ((near_i[16*(delay-1) +: 16] !== near_expect_i[delay-1])
                        || (near_q[16*(delay-1) +: 16] !== near_expect_q[delay-1])) begin
                        fail($sformatf("y %0d: near delay %0d differs", outputs, delay));
                    end
                end
                saturations += int'(expect_saturated[0]);
                if (cycle - expect_sent[0] < latency_min) begin
                    latency_min = cycle - expect_sent[0];
                end
                if (cycle - expect_sent[0] > latency_max) begin
                    latency_max = cycle - expect_sent[0];
                end
                for (int delay = 7; delay > 0; delay--) begin
                    near_expect_i[delay] = near_expect_i[delay-1];
                    near_expect_q[delay] = near_expect_q[delay-1];
                end
                near_expect_i[0] = expect_i[0];
                near_expect_q[0] = expect_q[0];
                void'(expect_i.pop_front());
                void'(expect_q.pop_front());
                void'(expect_tags.pop_front());
                void'(expect_saturated.pop_front());
                void'(expect_sent.pop_front());
            end
            outputs++;
        end
    end

    // vector file
    int file;
    int sample [23];
    int event_word [MAX_EVENTS][5];
    int expected_outputs = 0;

    function automatic int read_line(int count, output int words [23]);
        int got;
        int value;
        string text;
        got = 0;
        while (got < count) begin
            if ($fscanf(file, "%d", value) == 1) begin
                words[got] = value;
                got++;
            end else if ($feof(file)) begin
                return got;
            end else begin
                void'($fgets(text, file));
            end
        end
        return got;
    endfunction

    // register port helpers
    int coef_writes = 0;
    int coef_reads = 0;
    int hist_reads = 0;
    int clears = 0;

    task automatic coef_write(input int tap, input int part, input int value);
        int wait_cycles;
        coef_req <= 1'b1;
        coef_we <= 1'b1;
        coef_addr <= 6'(2 * tap + part);
        coef_wdata <= 24'(value);
        wait_cycles = 0;
        do begin
            @(posedge clk);
            wait_cycles++;
        end while (!coef_ack && wait_cycles < 100);
        if (!coef_ack) begin
            fail("coefficient write not acknowledged");
        end
        coef_req <= 1'b0;
        coef_we <= 1'b0;
        coef_writes++;
    endtask

    task automatic coef_read(input int tap, input int part, input int expected);
        int wait_cycles;
        coef_req <= 1'b1;
        coef_we <= 1'b0;
        coef_addr <= 6'(2 * tap + part);
        wait_cycles = 0;
        do begin
            @(posedge clk);
            wait_cycles++;
        end while (!coef_ack && wait_cycles < 100);
        if (!coef_ack || wait_cycles > 17) begin
            fail($sformatf("coefficient read took %0d cycles", wait_cycles));
        end else if (coef_rdata !== 24'(expected)) begin
            fail($sformatf("coefficient %0d part %0d read %06x, expected %06x", tap, part,
                           coef_rdata, 24'(expected)));
        end
        coef_req <= 1'b0;
        coef_reads++;
    endtask

    // one acknowledgement for each history read, none without a request
    int hist_acks = 0;

    always @(posedge clk) begin
        if (hist_ack) begin
            hist_acks++;
        end
    end

    task automatic hist_read(input int location, input int expected, input int known);
        int wait_cycles;
        hist_req <= 1'b1;
        hist_addr <= 10'(location);
        wait_cycles = 0;
        do begin
            @(posedge clk);
            wait_cycles++;
        end while (!hist_ack && wait_cycles < 100);
        if (!hist_ack || wait_cycles > 30) begin
            fail($sformatf("history read took %0d cycles", wait_cycles));
        end else if (known != 0 && hist_rdata !== 32'(expected)) begin
            fail($sformatf("history location %0d read %08x, expected %08x", location,
                           hist_rdata, 32'(expected)));
        end
        hist_req <= 1'b0;
        hist_reads++;
    endtask

    task automatic pipeline_reset();
        rst_n <= 1'b0;
        clear_near <= 1'b1;
        repeat (32) @(posedge clk);
        clear_near <= 1'b0;
        rst_n <= 1'b1;
    endtask

    task automatic run_event(input int kind, input int a, input int b, input int c);
        case (kind)
            1: coef_write(a, b, c);
            2: coef_read(a, b, c);
            3: begin
                cmd_clear_taps <= 1'b1;
                @(posedge clk);
                cmd_clear_taps <= 1'b0;
                clears++;
            end
            4: cfg_cancel_enable <= (a != 0);
            5: begin
                cfg_win_a <= 10'(a);
                cfg_win_b <= 10'(b);
            end
            6: pipeline_reset();
            7: begin
                coef_rst_n <= 1'b0;
                repeat (4) @(posedge clk);
                coef_rst_n <= 1'b1;
            end
            8: hist_read(a, b, c);
            default: fail($sformatf("unknown event %0d", kind));
        endcase
    endtask

    task automatic send(input int n);
        dc_valid <= 1'b1;
        dc_i <= 16'(sample[5]);
        dc_q <= 16'(sample[6]);
        dc_tags <= 8'(sample[7]);
        if (sample[9] != 0) begin
            update_pos.push_back(4'(sample[8]));
            update_valid.push_back(sample[10] != 0);
            update_tap.push_back(5'(sample[11]));
            update_inc_i.push_back(24'(sample[12]));
            update_inc_q.push_back(24'(sample[13]));
            update_freeze.push_back(sample[14] != 0);
        end
        if (sample[15] != 0) begin
            expect_i.push_back(16'(sample[16]));
            expect_q.push_back(16'(sample[17]));
            expect_tags.push_back(8'(sample[7]));
            expect_saturated.push_back(sample[18] != 0);
            expected_outputs++;
        end
        @(posedge clk);
        if (sample[15] != 0) begin
            expect_sent.push_back(cycle);
        end
        dc_valid <= 1'b0;
    endtask

    task automatic wait_outputs();
        int limit;
        limit = 0;
        while (outputs < expected_outputs && limit < 1000) begin
            @(posedge clk);
            limit++;
        end
        if (outputs < expected_outputs) begin
            fail("outputs missing before an idle event");
        end
        repeat (4) @(posedge clk);
    endtask

    initial begin
        string path;
        int header [23];
        int samples;
        int mode;
        int events;
        int gap;

        if (!$value$plusargs("vectors=%s", path)) begin
            path = "canceller_vectors.txt";
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "FAIL: cannot open %s", path);
        end
        if (read_line(3, header) != 3 || header[0] != 0 || header[1] != TAPS) begin
            $fatal(1, "FAIL: vector header does not match TAPS %0d", TAPS);
        end
        samples = header[2];

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        coef_rst_n <= 1'b1;
        clear_near <= 1'b0;
        repeat (3) @(posedge clk);

        for (int n = 0; n < samples; n++) begin
            if (read_line(19, sample) != 19 || sample[0] != 1 || sample[1] != n) begin
                fail($sformatf("vector file broken at sample %0d", n));
                break;
            end
            gap = sample[2];
            mode = sample[3];
            events = sample[4];
            for (int e = 0; e < events; e++) begin
                int words [23];
                if (read_line(5, words) != 5 || words[0] != 2) begin
                    fail($sformatf("vector file broken at event %0d of sample %0d", e, n));
                end
                for (int w = 0; w < 5; w++) begin
                    event_word[e][w] = words[w];
                end
            end

            if (mode == 1) begin
                wait_outputs();
                for (int e = 0; e < events; e++) begin
                    run_event(event_word[e][1], event_word[e][2], event_word[e][3], event_word[e][4]);
                    repeat (3) @(posedge clk);
                end
                repeat (gap) @(posedge clk);
                send(n);
            end else if (mode == 2) begin
                // the events must land at the boundary before sample n: wait for the slot of
                // sample n-1 to start, then queue sample n behind it
                while (started < n) begin
                    @(posedge clk);
                end
                if (event_word[0][1] == 6) begin
                    repeat (event_word[0][2]) @(posedge clk);
                    pipeline_reset();
                    repeat (gap - 1) @(posedge clk);
                    send(n);
                end else begin
                    int write_event;
                    int hist_event;
                    // a coefficient read waits for its tap on the operand port, so it goes
                    // before the sample, which keeps the boundary from moving under it
                    for (int e = 0; e < events; e++) begin
                        if (event_word[e][1] == 2) begin
                            run_event(2, event_word[e][2], event_word[e][3], event_word[e][4]);
                        end
                    end
                    send(n);
                    write_event = -1;
                    hist_event = -1;
                    for (int e = 0; e < events; e++) begin
                        if (event_word[e][1] == 1) begin
                            write_event = e;
                        end else if (event_word[e][1] == 8) begin
                            hist_event = e;
                        end else if (event_word[e][1] != 2) begin
                            run_event(event_word[e][1], event_word[e][2], event_word[e][3], event_word[e][4]);
                        end
                    end
                    #1;
                    if (started > n) begin
                        fail($sformatf("events before sample %0d came after its slot started", n));
                    end
                    fork
                        if (write_event >= 0) begin
                            run_event(1, event_word[write_event][2], event_word[write_event][3],
                                      event_word[write_event][4]);
                        end
                        if (hist_event >= 0) begin
                            run_event(8, event_word[hist_event][2], event_word[hist_event][3],
                                      event_word[hist_event][4]);
                        end
                    join
                end
            end else begin
                repeat (gap - 1) @(posedge clk);
                send(n);
            end
        end

        wait_outputs();
        repeat (20) @(posedge clk);

        if (expect_i.size() != 0 || update_pos.size() != 0) begin
            fail($sformatf("%0d outputs and %0d updates left over", expect_i.size(), update_pos.size()));
        end
        if (nine_cycle_slots == 0) begin
            fail("no 9-cycle slot was run");
        end
        if (saturations == 0) begin
            fail("no saturated output was seen");
        end
        if (hist_acks != hist_reads) begin
            fail($sformatf("%0d history acknowledgements for %0d reads", hist_acks, hist_reads));
        end

        $display("canceller TAPS=%0d: %0d samples, %0d outputs, %0d nine-cycle slots, %0d saturated",
                 TAPS, samples, outputs, nine_cycle_slots, saturations);
        $display("  dc_valid to y_valid: %0d to %0d cycles", latency_min, latency_max);
        $display("  %0d updates taken, %0d applied, %0d coefficient writes, %0d reads, %0d history reads, %0d clears",
                 takes, applied, coef_writes, coef_reads, hist_reads, clears);
        $display("  %0d gate enables known in %0d cycles", $bits(bank_enables) + $bits(unit_enables), enable_checks);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $error("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
