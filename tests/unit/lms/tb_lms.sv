module tb_lms;

    localparam int TAPS = 16;
    localparam int COPIES = 2;

    logic core_clk = 1'b0;
    logic rst_n = 1'b0;

    always #4 core_clk = !core_clk;

    // configuration
    logic        cfg_pal = 1'b0;
    logic        cfg_burst_lms_enable = 1'b0;
    logic        cfg_ref_lms_enable = 1'b0;
    logic [15:0] cfg_burst_i = '0;
    logic [15:0] cfg_burst_q = '0;
    logic [4:0]  cfg_mu_burst = '0;
    logic [9:0]  cfg_win_a = 10'd9;
    logic [9:0]  cfg_win_b = 10'd9;
    logic [9:0]  cfg_ref_w = '0;
    logic [10:0] cfg_ref_s = '0;
    logic [7:0]  cfg_ref_polarity = 8'ha5;
    logic [2:0]  cfg_avg_fields_log2 = 3'd4;

    // stream and update bus
    logic         y_valid = 1'b0;
    logic [15:0]  y_i = '0;
    logic [15:0]  y_q = '0;
    logic [7:0]   y_tags = '0;
    logic [127:0] near_i = '0;
    logic [127:0] near_q = '0;
    logic [1:0]   ref_quadrant = '0;
    logic         nco_locked = 1'b0;
    logic         upd_take = 1'b0;
    logic [3:0]   upd_pos = 4'd15;

    // register port windows, shared by both copies
    logic        wave_req = 1'b0;
    logic        wave_we = 1'b0;
    logic [8:0]  wave_addr = '0;
    logic [23:0] wave_wdata = '0;
    logic        avgmem_req = 1'b0;
    logic [9:0]  avgmem_addr = '0;

    // copy 0 runs on gated clocks, copy 1 on the free clock
    logic        lms_clock_enable [COPIES];
    logic        avg_clock_enable [COPIES];
    logic        lms_clk [COPIES];
    logic        avg_clk [COPIES];
    logic        upd_valid [COPIES];
    logic [4:0]  upd_tap [COPIES];
    logic [23:0] upd_inc_i [COPIES];
    logic [23:0] upd_inc_q [COPIES];
    logic        avg_ready [COPIES];
    logic        avg_consumed [COPIES];
    logic        event_ref_done [COPIES];
    logic        wave_ack [COPIES];
    logic [23:0] wave_rdata [COPIES];
    logic        avgmem_ack [COPIES];
    logic [23:0] avgmem_rdata [COPIES];
    logic        ref_aligned [COPIES];
    logic [4:0]  avg_field_count [COPIES];
    logic        ref_busy [COPIES];
    int          done_count [COPIES];

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
        logic        lms_gate;
        logic        avg_gate;
        logic        avg_req;
        logic        avg_we;
        logic [8:0]  avg_addr;
        logic [47:0] avg_wdata;
        logic        avg_rvalid;
        logic [47:0] avg_rdata;
        logic        lms_wave_req;
        logic [8:0]  lms_wave_addr;
        logic        lms_wave_rvalid;
        logic [23:0] lms_wave_rdata;

        // latch-based clock gate, as the kit's gating cell
        always_latch begin
            if (!core_clk) begin
                lms_gate = copy == 0 ? lms_clock_enable[copy] : 1'b1;
                avg_gate = copy == 0 ? avg_clock_enable[copy] : 1'b1;
            end
        end

        assign lms_clk[copy] = core_clk && lms_gate;
        assign avg_clk[copy] = core_clk && avg_gate;

        lms_engine #(
            .TAPS (TAPS)
        ) u_lms_engine (
            .core_clk             (core_clk),
            .lms_clk              (lms_clk[copy]),
            .rst_n                (rst_n),
            .lms_clock_enable     (lms_clock_enable[copy]),
            .cfg_pal              (cfg_pal),
            .cfg_burst_lms_enable (cfg_burst_lms_enable),
            .cfg_ref_lms_enable   (cfg_ref_lms_enable),
            .cfg_burst_i          (cfg_burst_i),
            .cfg_burst_q          (cfg_burst_q),
            .cfg_mu_burst         (cfg_mu_burst),
            .cfg_win_a            (cfg_win_a),
            .cfg_win_b            (cfg_win_b),
            .cfg_ref_w            (cfg_ref_w),
            .cfg_ref_s            (cfg_ref_s),
            .cfg_avg_fields_log2  (cfg_avg_fields_log2),
            .y_valid              (y_valid),
            .y_i                  (y_i),
            .y_q                  (y_q),
            .y_tags               (y_tags),
            .near_i               (near_i),
            .near_q               (near_q),
            .upd_take             (upd_take),
            .upd_pos              (upd_pos),
            .upd_offer            (upd_valid[copy]),
            .upd_tap              (upd_tap[copy]),
            .upd_inc_i            (upd_inc_i[copy]),
            .upd_inc_q            (upd_inc_q[copy]),
            .avg_ready            (avg_ready[copy]),
            .avg_consumed         (avg_consumed[copy]),
            .avg_req              (avg_req),
            .avg_we               (avg_we),
            .avg_addr             (avg_addr),
            .avg_wdata            (avg_wdata),
            .avg_rvalid           (avg_rvalid),
            .avg_rdata            (avg_rdata),
            .wave_req             (lms_wave_req),
            .wave_addr            (lms_wave_addr),
            .wave_rvalid          (lms_wave_rvalid),
            .wave_rdata           (lms_wave_rdata),
            .event_ref_done       (event_ref_done[copy])
        );

        reference_averager u_reference_averager (
            .core_clk            (core_clk),
            .avg_clk             (avg_clk[copy]),
            .rst_n               (rst_n),
            .avg_clock_enable    (avg_clock_enable[copy]),
            .cfg_ref_lms_enable  (cfg_ref_lms_enable),
            .cfg_ref_w           (cfg_ref_w),
            .cfg_ref_s           (cfg_ref_s),
            .cfg_ref_polarity    (cfg_ref_polarity),
            .cfg_avg_fields_log2 (cfg_avg_fields_log2),
            .ref_quadrant        (ref_quadrant),
            .nco_locked          (nco_locked),
            .y_valid             (y_valid),
            .y_i                 (y_i),
            .y_q                 (y_q),
            .y_tags              (y_tags),
            .avg_ready           (avg_ready[copy]),
            .avg_consumed        (avg_consumed[copy]),
            .lms_avg_req         (avg_req),
            .lms_avg_we          (avg_we),
            .lms_avg_addr        (avg_addr),
            .lms_avg_wdata       (avg_wdata),
            .lms_avg_rvalid      (avg_rvalid),
            .lms_avg_rdata       (avg_rdata),
            .lms_wave_req        (lms_wave_req),
            .lms_wave_addr       (lms_wave_addr),
            .lms_wave_rvalid     (lms_wave_rvalid),
            .lms_wave_rdata      (lms_wave_rdata),
            .wave_req            (wave_req),
            .wave_we             (wave_we),
            .wave_addr           (wave_addr),
            .wave_wdata          (wave_wdata),
            .wave_ack            (wave_ack[copy]),
            .wave_rdata          (wave_rdata[copy]),
            .avgmem_req          (avgmem_req),
            .avgmem_addr         (avgmem_addr),
            .avgmem_ack          (avgmem_ack[copy]),
            .avgmem_rdata        (avgmem_rdata[copy]),
            .ref_aligned         (ref_aligned[copy]),
            .avg_field_count     (avg_field_count[copy]),
            .ref_busy            (ref_busy[copy])
        );

        always @(posedge core_clk) begin
            if (event_ref_done[copy]) begin
                done_count[copy] <= done_count[copy] + 1;
            end
        end
    end

    int errors = 0;
    int takes_checked = 0;
    int increments_seen = 0;
    int status_checked = 0;
    int window_accesses = 0;
    int window_latency_max = 0;
    int gated_cycles = 0;
    int cycles = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t: %s", $time, message);
        end
    endtask

    // gated copy against free-running copy, every cycle
    always @(negedge core_clk) begin
        if (rst_n) begin
            cycles++;
            if (lms_clock_enable[0]) begin
                gated_cycles++;
            end
            if (ref_aligned[0] != ref_aligned[1] || avg_field_count[0] != avg_field_count[1]
                || ref_busy[0] != ref_busy[1] || avg_ready[0] != avg_ready[1]
                || avg_consumed[0] != avg_consumed[1] || event_ref_done[0] != event_ref_done[1]) begin
                fail("gated copy differs from free-running copy in status or events");
            end
        end
    end

    // length of the solve steps and their margin to the next window close, in copy 1
    int  step_cycles = 0;
    int  step_longest = 0;
    int  step_count = 0;
    int  since_step = -1;
    int  margin_least = 1 << 30;
    logic step_busy;

    assign step_busy = int'(g_copy[1].u_lms_engine.ref_state) >= 2 && int'(g_copy[1].u_lms_engine.ref_state) <= 5;

    always @(posedge core_clk) begin
        if (rst_n) begin
            if (step_busy) begin
                step_cycles++;
                since_step = -1;
            end else if (step_cycles != 0) begin
                step_count++;
                if (step_cycles > step_longest) begin
                    step_longest = step_cycles;
                end
                step_cycles = 0;
                since_step = 0;
            end else if (since_step >= 0) begin
                since_step++;
            end
            if (g_copy[1].u_lms_engine.window_close && since_step >= 0) begin
                if (since_step < margin_least) begin
                    margin_least = since_step;
                end
                since_step = -1;
            end
        end
    end

    // register-port access queue
    typedef struct {
        byte   kind;
        int    address;
        int    data;
    } access_t;

    access_t queue [$];

    task automatic window_access(input access_t access);
        int latency;
        latency = 0;
        @(negedge core_clk);
        if (access.kind == "A") begin
            avgmem_req = 1'b1;
            avgmem_addr = access.address[9:0];
        end else begin
            wave_req = 1'b1;
            wave_we = access.kind == "W";
            wave_addr = access.address[8:0];
            wave_wdata = access.data[23:0];
        end
        forever begin
            @(negedge core_clk);
            latency++;
            if (access.kind == "A" ? avgmem_ack[0] : wave_ack[0]) begin
                break;
            end
            if (latency > 60) begin
                fail($sformatf("window access %c %0d not acknowledged within 60 cycles", access.kind, access.address));
                break;
            end
        end
        for (int copy = 0; copy < COPIES; copy++) begin
            if (access.kind == "A" && (!avgmem_ack[copy] || avgmem_rdata[copy] != access.data[23:0])) begin
                fail($sformatf("avgmem %0d copy %0d read %06x expected %06x", access.address, copy,
                               avgmem_rdata[copy], access.data[23:0]));
            end
            if (access.kind == "R" && (!wave_ack[copy] || wave_rdata[copy] != access.data[23:0])) begin
                fail($sformatf("wave %0d copy %0d read %06x expected %06x", access.address, copy,
                               wave_rdata[copy], access.data[23:0]));
            end
        end
        if (latency > window_latency_max) begin
            window_latency_max = latency;
        end
        window_accesses++;
        @(negedge core_clk);
        avgmem_req = 1'b0;
        wave_req = 1'b0;
        wave_we = 1'b0;
    endtask

    initial begin
        forever begin
            wait (queue.size() != 0);
            window_access(queue[0]);
            void'(queue.pop_front());
        end
    end

    // stimulus
    string path;
    int    file;
    string kind;
    string key;
    int    value;
    int    code;
    int    position;
    int    present;
    int    sample_i;
    int    sample_q;
    int    tags;
    int    quadrant;
    int    carrier_locked;
    int    expected_valid;
    int    expected_tap;
    int    expected_inc_i;
    int    expected_inc_q;
    int    expected_aligned;
    int    expected_count;
    int    expected_ready;
    int    expected_done;
    int    previous_done;
    logic [15:0] history_i [8];
    logic [15:0] history_q [8];
    access_t access;

    task automatic apply_config(input string name, input int setting);
        case (name)
            "pal": cfg_pal = setting[0];
            "burst_lms_enable": cfg_burst_lms_enable = setting[0];
            "ref_lms_enable": cfg_ref_lms_enable = setting[0];
            "burst_i": cfg_burst_i = setting[15:0];
            "burst_q": cfg_burst_q = setting[15:0];
            "mu_burst": cfg_mu_burst = setting[4:0];
            "win_a": cfg_win_a = setting[9:0];
            "win_b": cfg_win_b = setting[9:0];
            "ref_w": cfg_ref_w = setting[9:0];
            "ref_s": cfg_ref_s = setting[10:0];
            "ref_polarity": cfg_ref_polarity = setting[7:0];
            "avg_fields_log2": cfg_avg_fields_log2 = setting[2:0];
            default: fail({"unknown configuration key ", name});
        endcase
    endtask

    task automatic run_slot();
        for (int cycle = 0; cycle < 10; cycle++) begin
            @(negedge core_clk);
            upd_take = 1'b0;
            y_valid = 1'b0;
            if (cycle == 0) begin
                upd_pos = position[3:0];
                ref_quadrant = quadrant[1:0];
                nco_locked = carrier_locked[0];
            end
            if (cycle == 3 && position <= 8) begin
                upd_take = 1'b1;
                takes_checked++;
                for (int copy = 0; copy < COPIES; copy++) begin
                    if (upd_valid[copy] != expected_valid[0]) begin
                        fail($sformatf("copy %0d position %0d upd_valid %0d expected %0d", copy, position,
                                       upd_valid[copy], expected_valid));
                    end else if (expected_valid != 0 && (upd_tap[copy] != expected_tap[4:0]
                        || upd_inc_i[copy] != expected_inc_i[23:0] || upd_inc_q[copy] != expected_inc_q[23:0])) begin
                        fail($sformatf("copy %0d position %0d tap %0d inc %06x %06x expected tap %0d inc %06x %06x",
                                       copy, position, upd_tap[copy], upd_inc_i[copy], upd_inc_q[copy],
                                       expected_tap, expected_inc_i, expected_inc_q));
                    end
                end
                if (expected_valid != 0 && (expected_inc_i != 0 || expected_inc_q != 0)) begin
                    increments_seen++;
                end
            end
            if (cycle == 4) begin
                status_checked++;
                if (ref_aligned[1] != expected_aligned[0] || avg_field_count[1] != expected_count[4:0]
                    || avg_ready[1] != expected_ready[0]) begin
                    fail($sformatf("status aligned %0d count %0d ready %0d expected %0d %0d %0d",
                                   ref_aligned[1], avg_field_count[1], avg_ready[1],
                                   expected_aligned, expected_count, expected_ready));
                end
            end
            if (cycle == 5 && present != 0) begin
                y_valid = 1'b1;
                y_i = sample_i[15:0];
                y_q = sample_q[15:0];
                y_tags = tags[7:0];
                for (int d = 0; d < 8; d++) begin
                    near_i[16*d +: 16] = history_i[d];
                    near_q[16*d +: 16] = history_q[d];
                end
            end
            if (cycle == 9) begin
                for (int copy = 0; copy < COPIES; copy++) begin
                    if (done_count[copy] != expected_done) begin
                        fail($sformatf("copy %0d reference rounds done %0d expected %0d", copy, done_count[copy],
                                       expected_done));
                    end
                end
            end
        end
        if (present != 0) begin
            for (int d = 7; d > 0; d--) begin
                history_i[d] = history_i[d - 1];
                history_q[d] = history_q[d - 1];
            end
            history_i[0] = sample_i[15:0];
            history_q[0] = sample_q[15:0];
        end
    endtask

    initial begin
        for (int d = 0; d < 8; d++) begin
            history_i[d] = '0;
            history_q[d] = '0;
        end
        for (int copy = 0; copy < COPIES; copy++) begin
            done_count[copy] = 0;
        end
        previous_done = 0;
        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors= given");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        repeat (5) @(negedge core_clk);
        rst_n = 1'b1;
        repeat (5) @(negedge core_clk);

        while (!$feof(file)) begin
            code = $fscanf(file, "%s", kind);
            if (code != 1) begin
                break;
            end
            if (kind == "C") begin
                code = $fscanf(file, "%s %d", key, value);
                apply_config(key, value);
            end else if (kind == "W" || kind == "R" || kind == "A") begin
                code = $fscanf(file, "%d %d", access.address, access.data);
                access.kind = kind[0];
                queue.push_back(access);
            end else if (kind == "S") begin
                code = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", position, present, sample_i,
                               sample_q, tags, quadrant, expected_valid, expected_tap, expected_inc_i,
                               expected_inc_q, expected_aligned, expected_count, expected_ready, expected_done,
                               carrier_locked);
                if (code != 15) begin
                    $fatal(1, "unparsed slot line in %s", path);
                end
                run_slot();
                previous_done = expected_done;
            end else if (kind == "E") begin
                code = $fscanf(file, "%d", value);
                if (value != previous_done) begin
                    fail("end count differs");
                end
            end else begin
                $fatal(1, "unknown line kind %s in %s", kind, path);
            end
        end
        wait (queue.size() == 0);
        repeat (20) @(negedge core_clk);

        $display("checked %0d take slots (%0d nonzero increments), %0d status points, %0d window accesses",
                 takes_checked, increments_seen, status_checked, window_accesses);
        $display("longest window access %0d cycles, reference rounds done %0d, LMS clock enabled %0d of %0d cycles",
                 window_latency_max, done_count[0], gated_cycles, cycles);
        $display("%0d solve steps, longest %0d cycles, least margin to the next window close %0d cycles",
                 step_count, step_longest, margin_least);
        if (errors != 0 || takes_checked == 0 || window_accesses == 0) begin
            $fatal(1, "FAIL: %0d errors", errors);
        end
        $display("PASS");
        $finish;
    end

endmodule
