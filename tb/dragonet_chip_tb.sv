`timescale 1ns/1ps

module dragonet_chip_tb;

    import dragonet_tb_pkg::*;

    // Model output sample k carries input sample k - 17: two samples in the sync separator,
    // eight from the mixer to the interpolator output and seven in the Hilbert transformer.
    localparam int MODEL_DELAY = 17;

    // After vid_clk starts with the video input in reset, the first code written into the input
    // FIFO is the one captured on this rising edge, counted from 1.
    localparam int FIRST_WRITTEN_EDGE = 5;

    localparam int LATENCY_LIMIT = 48;
    localparam real CYCLES_PER_SAMPLE_LIMIT = 10.0;
    localparam int SYNC_THRESHOLD = 128;

    // clocks

    // With none of the drift plusargs, vid_clk runs at exactly five core_clk periods on one
    // edge schedule. Otherwise each clock keeps its own period and a start phase drawn from
    // the seed, so the phase between them moves through every value.
    localparam real DRIFT_TOLERANCE_PPM = 2000.0;
    localparam real DRIFT_MARGIN_PPM = 10000.0;
    real core_period_ns = 7.407;
    real vid_period_ns;
    real vid_phase_ns = 2.9;
    real core_phase_ns;
    real core_offset_ppm;
    bit drift;
    bit clocks_configured;
    bit vid_running;
    bit core_paused;
    logic core_clk = 1'b0;
    logic vid_clk = 1'b0;
    longint vid_slot;

    task automatic configure_clocks(input real nominal_ns);
        real value;
        vid_period_ns = 5.0 * nominal_ns;
        core_period_ns = nominal_ns;
        if ($value$plusargs("vid_period_ns=%f", value)) begin
            vid_period_ns = value;
            drift = 1;
        end
        if ($value$plusargs("core_offset_ppm=%f", core_offset_ppm)) begin
            core_period_ns = vid_period_ns / 5.0 / (1.0 + core_offset_ppm * 1.0e-6);
            drift = 1;
        end
        if ($value$plusargs("core_period_ns=%f", value)) begin
            core_period_ns = value;
            core_offset_ppm = (vid_period_ns / 5.0 / core_period_ns - 1.0) * 1.0e6;
            drift = 1;
        end
        if ($value$plusargs("spi_period_ns=%f", value)) begin
            spi.period_ns = value;
            spi.gap_ns = value;
            drift = 1;
        end
        if (core_period_ns <= 0.0 || vid_period_ns <= 0.0 || spi.period_ns <= 0.0) begin
            $fatal(1, "clock periods must be positive");
        end
        core_phase_ns = core_period_ns / 2.0;
        if (drift) begin
            core_phase_ns = 0.001 * $urandom_range(1, int'(core_period_ns * 1000.0));
            vid_phase_ns = 0.001 * $urandom_range(1, int'(vid_period_ns * 1000.0));
        end
    endtask

    initial begin : core_clock
        realtime next_edge;
        wait (clocks_configured);
        next_edge = core_phase_ns;
        forever begin
            #(next_edge - $realtime);
            if (core_clk || !core_paused) begin
                core_clk = ~core_clk;
            end
            next_edge += core_period_ns / 2.0;
        end
    end

    // vid_clk edges stay on one grid whether or not the clock runs, and it restarts only on a
    // rising slot. While it is stopped the grid can be moved by whole core_clk periods, so that
    // it restarts at another core_clk cycle of the vid_clk period on the fixed schedule, or by
    // any time on the drift schedule.
    int vid_move_cycles;
    real vid_move_ns;

    initial begin : vid_clock
        realtime next_edge;
        wait (clocks_configured);
        next_edge = vid_phase_ns;
        forever begin
            #(next_edge - $realtime);
            if (vid_clk) begin
                vid_clk = 1'b0;
            end
            else if (vid_running && vid_slot % 2 == 0) begin
                vid_clk = 1'b1;
            end
            vid_slot++;
            next_edge += vid_period_ns / 2.0;
            if (!vid_running) begin
                next_edge += vid_move_cycles * core_period_ns + vid_move_ns;
                vid_move_cycles = 0;
                vid_move_ns = 0.0;
            end
        end
    end

    // pins

    logic rst_n = 1'b0;
    logic scan_clk = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [3:0] scan_in = 4'h0;
    wire [3:0] scan_out;
    wire [9:0] adc_data;
    wire adc_clamp;
    wire [9:0] vout_data;
    wire vout_hs;
    wire vout_vs;
    wire vout_field;
    wire spi_clk;
    wire spi_cs_n;
    wire spi_mosi;
    wire spi_miso;
    wire irq;

    dragonet_chip dut (
        .adc_data   (adc_data),
        .vid_clk    (vid_clk),
        .adc_clamp  (adc_clamp),
        .vout_data  (vout_data),
        .vout_hs    (vout_hs),
        .vout_vs    (vout_vs),
        .vout_field (vout_field),
        .spi_clk    (spi_clk),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .rst_n      (rst_n),
        .irq        (irq),
        .core_clk   (core_clk),
        .scan_clk   (scan_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    video_source source (
        .vid_clk  (vid_clk),
        .adc_data (adc_data)
    );

    video_output_checker monitor (
        .vid_clk    (vid_clk),
        .core_clk   (core_clk),
        .vout_data  (vout_data),
        .vout_hs    (vout_hs),
        .vout_vs    (vout_vs),
        .vout_field (vout_field)
    );

    spi_frame_host spi (
        .spi_clk  (spi_clk),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    // watchdog

    real deadline_ns = 2.0e6;

    initial begin : watchdog
        wait (clocks_configured);
        while ($realtime < deadline_ns) begin
            #(10000.0);
        end
        miss($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, deadline_ns));
        finish_run();
    end

    // helpers

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_vid(input int cycles);
        repeat (cycles) @(posedge vid_clk);
    endtask

    task automatic reg_write(input int unsigned address, input logic [31:0] data);
        spi.write(address, data);
    endtask

    task automatic reg_read(input int unsigned address, output logic [31:0] data);
        spi.read(address, data);
    endtask

    task automatic reg_expect(input int unsigned address, input logic [31:0] expected,
                              input string what);
        logic [31:0] value;
        spi.read(address, value);
        if (value !== expected) begin
            miss($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, value, address,
                           expected));
        end
    endtask

    task automatic reset_pulse(input real length_ns);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
    endtask

    task automatic check_outputs_known(input string when);
        if ($isunknown({vout_data, vout_hs, vout_vs, vout_field, adc_clamp, irq, spi_miso})) begin
            miss($sformatf("an output pin is unknown %s", when));
        end
    endtask

    // The ID register reports TAPS in its low byte, which sizes the coefficient window.
    int taps;
    logic [31:0] id_value;

    task automatic read_id();
        logic [31:0] value;
        reg_read(REG_ID, value);
        if (value[31:8] != ID_DEVICE[31:8] || !(value[7:0] inside {8'd16, 8'd24, 8'd32})) begin
            miss($sformatf("ID reads 0x%08h, expected 0x444701 and a tap count of 16, 24 or 32", value));
        end
        else if (taps == 0) begin
            taps = value[7:0];
            id_value = value;
        end
        else if (value != id_value) begin
            miss($sformatf("ID reads 0x%08h, against 0x%08h before", value, id_value));
        end
    endtask

    function automatic logic [31:0] sign_extend24(input logic [23:0] value);
        return {{8{value[23]}}, value};
    endfunction

    // vector sets

    localparam int MAX_WRITES = 2048;
    logic [47:0] register_writes[MAX_WRITES];
    int write_count;

    string vector_folder = "tb/vectors";

    function automatic string vector_path(input string set, input string kind);
        return $sformatf("%s/%s_%s.hex", vector_folder, set, kind);
    endfunction

    task automatic load_register_writes(input string set);
        for (int i = 0; i < MAX_WRITES; i++) begin
            register_writes[i] = '1;
        end
        $readmemh(vector_path(set, "registers"), register_writes);
        write_count = 0;
        while (write_count < MAX_WRITES && register_writes[write_count] !== '1) begin
            write_count++;
        end
        if (write_count == 0) begin
            miss($sformatf("no register writes read from %s", vector_path(set, "registers")));
        end
    endtask

    task automatic apply_register_writes();
        for (int i = 0; i < write_count; i++) begin
            reg_write(register_writes[i][46:32], register_writes[i][31:0]);
        end
    endtask

    logic [23:0] expected_words[1024];
    int expected_word_count;

    task automatic load_words(input string path, input int size);
        for (int i = 0; i < 1024; i++) begin
            expected_words[i] = 'x;
        end
        $readmemh(path, expected_words);
        expected_word_count = 0;
        while (expected_word_count < size && !$isunknown(expected_words[expected_word_count])) begin
            expected_word_count++;
        end
        if (expected_word_count != size) begin
            miss($sformatf("%s holds %0d words, expected %0d", path, expected_word_count, size));
        end
    endtask

    // Starts the pipeline at sample 0 of the set: vid_clk is held low through reset and the
    // register writes, so the core takes no sample before the set's first one.
    task automatic start_vector_set(input string set);
        vid_running = 0;
        rst_n = 1'b0;
        source.load(vector_path(set, "adc"));
        monitor.load(vector_path(set, "expected"));
        load_register_writes(set);
        #(400.0);
        rst_n = 1'b1;
        wait_core(8);
        check_outputs_known("after reset");
        read_id();
        apply_register_writes();
        source.start(FIRST_WRITTEN_EDGE);
        monitor.arm(source.capture_edge(0), 1);
        vid_running = 1;
    endtask

    // Stops vid_clk after the edge that writes the last code into the input FIFO, so that the
    // core takes exactly the samples of the set, and waits for the pipeline to settle.
    task automatic stop_after_last_sample();
        longint last_write;
        last_write = source.capture_edge(source.sample_count - 1) + 1;
        while (source.edge_count < last_write) begin
            @(negedge vid_clk);
        end
        vid_running = 0;
        monitor.disarm();
        wait_core(400);
    endtask

    task automatic check_latency_and_throughput(input bit print_figures);
        longint latency;
        real cycles_per_sample;
        if (!monitor.aligned) begin
            miss("the run ended before the output was aligned with the expected samples");
            return;
        end
        latency = monitor.offset + MODEL_DELAY;

        // On the drift schedule the figure is scaled to five core_clk periods a vid_clk period,
        // so that it counts against the sample rate, and the window's ends may fall anywhere in
        // a core_clk cycle, which the limit allows for with one cycle at each end.
        cycles_per_sample = monitor.cycles_per_sample();
        if (drift) begin
            cycles_per_sample *= 5.0 * core_period_ns / vid_period_ns;
        end
        $display("pad-to-pad latency %0d vid_clk cycles, %0.3f core_clk cycles per complex sample over %0d output samples",
                 latency, cycles_per_sample, monitor.checked);
        if (print_figures) begin
            $display("FIGURE latency_vid_cycles %0d", latency);
            $display("FIGURE core_cycles_per_sample %0.3f", cycles_per_sample);
        end
        if (latency > LATENCY_LIMIT || latency < MODEL_DELAY) begin
            miss($sformatf("pad-to-pad latency %0d vid_clk cycles is outside %0d to %0d", latency,
                           MODEL_DELAY, LATENCY_LIMIT));
        end
        if (monitor.checked < 1000) begin
            miss($sformatf("only %0d output samples were compared", monitor.checked));
        end
        else if (cycles_per_sample > CYCLES_PER_SAMPLE_LIMIT + (drift ? 4.0 / monitor.checked : 0.0)) begin
            miss($sformatf("%0.3f core_clk cycles per complex sample, above %0.1f", cycles_per_sample,
                           CYCLES_PER_SAMPLE_LIMIT));
        end
    endtask

    task automatic check_taps(input string set);
        logic [31:0] value;
        load_words(vector_path(set, "taps"), 2 * taps);
        for (int i = 0; i < 2 * taps; i++) begin
            reg_read(WIN_COEF + i, value);
            if (value !== sign_extend24(expected_words[i])) begin
                miss($sformatf("tap %0d %s is 0x%06h, the model has 0x%06h", i / 2, i % 2 ? "Q" : "I",
                               value[23:0], expected_words[i]));
            end
        end
    endtask

    // Every step-th word is read, moved on by 0 to 3 words in turn, so that I and Q words of
    // both average banks are read (the bank is bit 1 of the word address).
    task automatic check_average(input string set, input int step);
        logic [31:0] value;
        int word;
        load_words(vector_path(set, "average"), 1024);
        for (int i = 0; i < 1024; i += step) begin
            word = i + (i / step) % 4;
            reg_read(WIN_AVERAGE + word, value);
            if (value !== sign_extend24(expected_words[word])) begin
                miss($sformatf("average %0d %s is 0x%06h, the model has 0x%06h", word / 2,
                               word % 2 ? "Q" : "I", value[23:0], expected_words[word]));
            end
        end
    endtask

    // Both soft resets with vid_clk stopped put the video interface and the pipeline where
    // rst_n leaves them, with the registers and coefficients kept, so the set plays again from
    // sample 0 against the same expected samples.
    task automatic restart_vector_set(input string set);
        logic [31:0] control;
        control = 32'h42;
        for (int i = 0; i < write_count; i++) begin
            if (register_writes[i][46:32] == REG_CONTROL) begin
                control = register_writes[i][31:0];
            end
        end
        vid_running = 0;
        reg_write(REG_CONTROL, control | CTRL_SOFT_RESET_VIDEO | CTRL_SOFT_RESET_PIPELINE);
        reg_expect(REG_CONTROL, control, "CONTROL after both soft resets");
        source.start(FIRST_WRITTEN_EDGE);
        monitor.arm(source.capture_edge(0), 1);
        vid_running = 1;
    endtask

    task automatic finish_vector_set(input string set, input bit print_figures);
        logic [31:0] status;
        stop_after_last_sample();
        monitor.report();
        check_latency_and_throughput(print_figures);
        check_taps(set);
        reg_read(REG_STATUS, status);
        if ((status & (STAT_SYNC_LOCKED | STAT_OUTPUT_STARTED)) != (STAT_SYNC_LOCKED | STAT_OUTPUT_STARTED)) begin
            miss($sformatf("STATUS is 0x%08h at the end of the set, expected sync_locked and output_started",
                           status));
        end
    endtask

    task automatic run_vector_set(input string set, input bit print_figures);
        start_vector_set(set);
        finish_vector_set(set, print_figures);
    endtask

    // Holds core_clk low from the first core_clk edge after the capture of the given sample
    // for a number of vid_clk cycles, while the video keeps coming.
    task automatic pause_core(input int sample, input int vid_cycles);
        while (source.edge_count < source.capture_edge(sample)) begin
            @(posedge vid_clk);
        end
        @(posedge core_clk);
        core_paused = 1;
        wait_vid(vid_cycles);
        core_paused = 0;
    endtask

    // Holds core_clk low for a number of its cycles, from the given core_clk cycle after the
    // capture of a sample. The release falls between two edge slots of core_clk, so that the
    // clock resumes on a rising slot.
    task automatic hold_core(input int sample, input int delay, input int cycles);
        while (source.edge_count < source.capture_edge(sample)) begin
            @(posedge vid_clk);
        end
        wait_core(delay);
        @(posedge core_clk);
        core_paused = 1;
        #((cycles + 0.25) * core_period_ns);
        core_paused = 0;
    endtask

    // Stops vid_clk low after the edge that captures a sample, for a number of vid_clk periods,
    // and restarts it moved on by a number of core_clk periods. The checker leaves the core_clk
    // cycles of the stop out of the throughput.
    task automatic stop_vid(input int sample, input int periods, input int move);
        while (source.edge_count < source.capture_edge(sample)) begin
            @(posedge vid_clk);
        end
        @(negedge vid_clk);
        vid_running = 0;
        monitor.held = 1;
        vid_move_cycles = move;
        #(periods * vid_period_ns);
        vid_running = 1;
        @(posedge vid_clk);
        monitor.held = 0;
    endtask

    task automatic expect_irq_status(input logic [31:0] mask, input logic [31:0] expected,
                                     input string when);
        logic [31:0] value;
        reg_read(REG_IRQ_STATUS, value);
        if ((value & mask) != expected) begin
            miss($sformatf("IRQ_STATUS is 0x%02h %s, expected 0x%02h under the mask 0x%02h", value,
                           when, expected, mask));
        end
    endtask

    // runs

    initial begin : run
        string name;
        int seed;
        if ($value$plusargs("period_ns=%f", core_period_ns)) begin
            if (core_period_ns <= 0.0) begin
                $fatal(1, "+period_ns must be positive");
            end
        end
        if (!$value$plusargs("test=%s", name)) begin
            name = "workload";
        end
        void'($value$plusargs("vectors=%s", vector_folder));
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        test_name = name;
        configure_clocks(core_period_ns);
        clocks_configured = 1;
        $display("run %s, core_clk %0.3f ns, vid_clk %0.3f ns, seed %0d", name, core_period_ns,
                 vid_period_ns, seed);
        if (drift) begin
            $display("drift schedule: core_clk %0.6f ns (%0.1f ppm against five vid_clk periods) from %0.3f ns, vid_clk %0.6f ns from %0.3f ns, spi_clk %0.1f ns",
                     core_period_ns, core_offset_ppm, core_phase_ns, vid_period_ns, vid_phase_ns, spi.period_ns);
        end

        case (name)
            "workload": run_workload();
            "pal": run_pal();
            "windows": run_windows();
            "saturation": run_saturation();
            "average_ntsc": run_average("average_ntsc", 1);
            "average_pal": run_average("average_pal", 0);
            "spi": run_spi();
            "resets": run_resets();
            "reset_sweep": run_reset_sweep();
            "starts": run_starts();
            "drift": run_drift();
            "drift_trial": run_drift_trial();
            "output_fifo": run_output_fifo();
            "solve_pal": run_solve_pal();
            default: miss($sformatf("unknown run %s", name));
        endcase
        finish_run();
    end

    task automatic run_workload();
        deadline_ns = 8.0e6;
        run_vector_set("workload_ntsc", 1);
    endtask

    // DR-3: with no echo the near taps stay within the model case's 0.02 of zero
    localparam int NEAR_TAP_LIMIT = 167772;

    task automatic run_pal();
        logic [31:0] value;
        deadline_ns = 8.0e6;
        run_vector_set("pal", 0);
        for (int i = 0; i < 16; i++) begin
            reg_read(WIN_COEF + i, value);
            if ($signed(value) > NEAR_TAP_LIMIT || $signed(value) < -NEAR_TAP_LIMIT) begin
                miss($sformatf("near tap %0d %s is %0d, beyond 0.02 of 1.0 with no echo", i / 2,
                               i % 2 ? "Q" : "I", $signed(value)));
            end
        end
    endtask

    // vid_clk stops in the first pass: sample after which it stops, length in vid_clk periods,
    // and the core_clk periods by which its edges move on at the restart. The set starts at
    // position 300 of a line, so that sample n lies at position (n + 300) mod 1716.
    localparam int VID_STOPS = 8;
    localparam int VID_STOP_SAMPLE[VID_STOPS] = '{5000, 6501, 8000, 11003, 16890, 20443, 24725, 28856};
    localparam int VID_STOP_PERIODS[VID_STOPS] = '{1, 2, 40, 5400, 40, 300, 40, 1000};
    localparam int VID_STOP_MOVE[VID_STOPS] = '{0, 1, 2, 3, 4, 1, 3, 2};

    // A core_clk hold of 6 cycles while the first words reach the output FIFO must leave the
    // latency at 43, since the output start is timed from the first capture, and the vid_clk
    // stops after it must lose nothing.
    localparam int START_HOLD_EDGE = 24;
    localparam int START_HOLD_CYCLES = 6;
    localparam int FULL_STOPS = 4;
    localparam int FULL_STOP_SAMPLE[FULL_STOPS] = '{9000, 12001, 15002, 18003};
    localparam int SECOND_PASS_LATENCY = 43;

    task automatic run_windows();
        logic [31:0] status;
        deadline_ns = 8.0e6;
        start_vector_set("windows");
        for (int i = 0; i < VID_STOPS; i++) begin
            stop_vid(VID_STOP_SAMPLE[i], VID_STOP_PERIODS[i], VID_STOP_MOVE[i]);
        end
        finish_vector_set("windows", 0);
        expect_irq_status(IRQ_INPUT_OVERFLOW | IRQ_OUTPUT_ERROR, 0, "after the vid_clk stops of the first pass");

        // the same set after both soft resets, with a core_clk hold in the output's start
        restart_vector_set("windows");
        wait_vid(START_HOLD_EDGE);
        @(posedge core_clk);
        core_paused = 1;
        #((START_HOLD_CYCLES + 0.25) * core_period_ns);
        core_paused = 0;
        for (int i = 0; i < FULL_STOPS; i++) begin
            stop_vid(FULL_STOP_SAMPLE[i], 100 + i, i);
        end
        stop_after_last_sample();
        monitor.report();
        check_latency_and_throughput(0);
        if (monitor.offset + MODEL_DELAY != SECOND_PASS_LATENCY) begin
            miss($sformatf("the second pass runs at a latency of %0d, against %0d after a core_clk hold in the output's start",
                           monitor.offset + MODEL_DELAY, SECOND_PASS_LATENCY));
        end
        check_taps("windows");
        reg_read(REG_STATUS, status);
        expect_irq_status(IRQ_INPUT_OVERFLOW | IRQ_OUTPUT_ERROR, 0, "after the vid_clk stops of the second pass");
    endtask

    // The stop ends 120 samples into line 20, just ahead of its burst. The input FIFO then
    // hands its backlog to the carrier unit in consecutive cycles, which queues two samples,
    // and the canceller catches up with short slots in the burst gate. Three cycles are the
    // most that the output FIFO covers without running dry.
    localparam int PAUSE_SAMPLE = 20 * 1716 + 120;
    localparam int PAUSE_VID_CYCLES = 3;

    // the largest burst step on a phasor of -1.0, so that the increments saturate at 24 bits,
    // with core_clk stopped once and every sample still in place
    // core_clk holds of the longest allowed length, 15 cycles, each started in another core_clk
    // cycle of a sample pair, 8 samples ahead of a line start so that the catch-up meets the
    // burst update slots. The last hold follows the one before it by the shortest allowed gap
    // of 40 vid_clk cycles.
    localparam int CORE_HOLDS = 11;
    localparam int CORE_HOLD_CYCLES = 15;
    localparam int CORE_HOLD_GAP = 40;

    task automatic run_saturation();
        int sample;
        deadline_ns = 8.0e6;
        start_vector_set("saturation");
        for (int i = 0; i < CORE_HOLDS; i++) begin
            sample = (4 + i) * 1716 - 8;
            if (i == CORE_HOLDS - 1) begin
                sample = (3 + i) * 1716 - 8 + CORE_HOLD_CYCLES / 5 + 2 + CORE_HOLD_GAP;
            end
            hold_core(sample, i % 10, CORE_HOLD_CYCLES);
        end
        pause_core(PAUSE_SAMPLE, PAUSE_VID_CYCLES);
        finish_vector_set("saturation", 0);
        expect_irq_status(IRQ_INPUT_OVERFLOW | IRQ_OUTPUT_ERROR, 0, "after the core_clk holds and stop");
        sweep_freeze_clear();
    endtask

    // One CONTROL write that sets freeze and clear_taps must leave every tap at zero, whichever
    // slot boundary it meets: a boundary's increment is either dropped by the clear or applied
    // ahead of a later clear, and freeze stops the rest. Each pass lands the write at another
    // core_clk cycle of the catch-up after a hold at a line start, where samples wait and the
    // burst increments are offered up to seven cycles ahead of their slots. The passes replay
    // lines 19 to 22 of the set, where the burst LMS offers increments, and go back by whole
    // line pairs so that sync and the carrier stay locked. The frame starts before the hold,
    // and its offsets were aimed from a trial run at the slots p = 0 and 1, 3 cycles apart so
    // that a slot boundary of the catch-up falls between two of them.
    localparam int CLEAR_PASSES = 4;
    localparam int CLEAR_FIRST_LINE = 19;
    localparam int CLEAR_HOLD_LINE = 21;
    localparam int CLEAR_LOOP_SAMPLES = 4 * 1716;
    localparam int CLEAR_FRAME_LEAD = 160;
    localparam int CLEAR_FRAME_DELAY_CYCLES = 131;
    localparam int CLEAR_STEP_CYCLES = 3;

    task automatic sweep_freeze_clear();
        logic [31:0] control;
        logic [31:0] value;
        int first;
        int hold_sample;
        control = CTRL_NCO_ENABLE | CTRL_BURST_LMS_ENABLE;
        first = CLEAR_FIRST_LINE * 1716 + (source.sample_count + 1 - CLEAR_FIRST_LINE * 1716) % (2 * 1716);
        hold_sample = CLEAR_HOLD_LINE * 1716;
        reg_write(REG_CONTROL, control | CTRL_FREEZE);
        source.resume(first);
        vid_running = 1;
        for (int pass = 0; pass < CLEAR_PASSES; pass++) begin
            if (pass > 0) begin
                while (source.edge_count < source.capture_edge(first + CLEAR_LOOP_SAMPLES - 1)) begin
                    @(posedge vid_clk);
                end
                @(negedge vid_clk);
                source.resume(first);
            end
            reg_write(REG_CONTROL, control);
            fork
                hold_core(hold_sample, 0, CORE_HOLD_CYCLES);
                begin
                    while (source.edge_count < source.capture_edge(hold_sample - CLEAR_FRAME_LEAD)) begin
                        @(posedge vid_clk);
                    end
                    #((CLEAR_FRAME_DELAY_CYCLES + pass * CLEAR_STEP_CYCLES) * core_period_ns);
                    reg_write(REG_CONTROL, control | CTRL_FREEZE | CTRL_CLEAR_TAPS);
                end
            join
            for (int i = 0; i < 16; i++) begin
                reg_read(WIN_COEF + i, value);
                if (value != 0) begin
                    miss($sformatf("near tap %0d %s is 0x%06h after freeze and clear_taps in one write (pass %0d)",
                                   i / 2, i % 2 ? "Q" : "I", value[23:0], pass));
                end
            end
        end

        // the increments that the passes cleared must exist
        reg_write(REG_CONTROL, control);
        wait_vid(1716);
        reg_read(WIN_COEF, value);
        if (value == 0) begin
            miss("near tap 0 is still zero a line after freeze was cleared, so the passes had no increment to clear");
        end
        vid_running = 0;
    endtask

    // clock stops while the output FIFO starts, on the first 14,000 samples of the windows set
    localparam int START_RUN_LAST_SAMPLE = 14000;
    localparam int START_RUN_EVENT_SAMPLE = 9000;

    task automatic end_vector_set_at(input int last_sample);
        while (source.edge_count < source.capture_edge(last_sample) + 1) begin
            @(negedge vid_clk);
        end
        vid_running = 0;
        monitor.disarm();
        wait_core(400);
        monitor.report();
        check_latency_and_throughput(0);
    endtask

    // core_clk held for 16 cycles in the start, then vid_clk stopped after an even sample count
    task automatic run_start_hold();
        deadline_ns = $realtime + 4.0e6;
        start_vector_set("windows");
        wait_vid(START_HOLD_EDGE);
        @(posedge core_clk);
        core_paused = 1;
        #((16 + 0.25) * core_period_ns);
        core_paused = 0;
        stop_vid(START_RUN_EVENT_SAMPLE, 100, 0);
        end_vector_set_at(START_RUN_LAST_SAMPLE);
        expect_irq_status(IRQ_INPUT_OVERFLOW | IRQ_OUTPUT_ERROR, 0, "after a vid_clk stop at the latency set by a core_clk hold in the start");
    endtask

    // vid_clk stopped for 40 cycles early and late in the ten cycles before the output starts.
    // Before the start was timed these stops ran the output FIFO dry after the restart, or set
    // a latency of 40 at which the longest allowed core_clk hold ran it dry.
    localparam int START_STOP_DRY_EDGE = 21;
    localparam int START_STOP_SHORT_EDGE = 25;

    task automatic run_start_stop(input int stop_edge, input bit hold);
        deadline_ns = $realtime + 4.0e6;
        start_vector_set("windows");
        wait_vid(stop_edge);
        @(negedge vid_clk);
        vid_running = 0;
        monitor.held = 1;
        #(40 * vid_period_ns);
        vid_running = 1;
        @(posedge vid_clk);
        monitor.held = 0;
        if (hold) begin
            hold_core(START_RUN_EVENT_SAMPLE, 0, CORE_HOLD_CYCLES);
        end
        end_vector_set_at(START_RUN_LAST_SAMPLE);
        expect_irq_status(IRQ_INPUT_OVERFLOW | IRQ_OUTPUT_ERROR, 0, "after a vid_clk stop in the start");
    endtask

    // each pass starts from rst_n in start_vector_set
    task automatic run_starts();
        $display("starts: core_clk held for 16 cycles in the start");
        run_start_hold();
        $display("starts: vid_clk stopped early in the start");
        run_start_stop(START_STOP_DRY_EDGE, 0);
        $display("starts: vid_clk stopped late in the start, then core_clk held");
        run_start_stop(START_STOP_SHORT_EDGE, 1);
        $display("starts: output FIFO run dry by a core_clk hold, then overflowed by a vid_clk stop");
        run_output_fifo();
    endtask

    task automatic run_average(input string set, input bit round);
        deadline_ns = 3.0e7;
        start_vector_set(set);
        if (!round) begin
            move_windows_at_solve_start();
        end
        finish_vector_set(set, 0);
        check_average(set, 8);
        expect_irq_status(IRQ_REF_DONE, round ? IRQ_REF_DONE : 0,
                          round ? "after the reference round" : "before any reference round ends");
        if (!round) begin
            check_window_latch();
        end
        else begin
            read_average_during_probes();
        end
    endtask

    // The solve latches both window starts from WINDOW at its start and keeps them to its end,
    // so the taps of window A and window B always take their delays from one written value.
    // The PAL set runs with both windows beyond the capture, where every step is zero, and one
    // write moves both inside it just ahead of the window close that starts the solve. Once
    // the set has ended a second write moves both outside again, which the solve must ignore.
    // Window A and window B must then get steps of the same kind: both zero if the first write
    // came after the latch, both nonzero if it came before. The window taps stay zero until
    // the set has ended, so the model's samples do not depend on the windows. The first write
    // was aimed from a trial run at five core_clk cycles ahead of the latch, in the gap after
    // the engine's clock edge before it, and the design passes wherever it lands.
    localparam logic [31:0] WINDOWS_OUTSIDE = {6'd0, 10'd600, 6'd0, 10'd600};
    localparam logic [31:0] WINDOWS_INSIDE = {6'd0, 10'd100, 6'd0, 10'd9};
    localparam int SOLVE_START_SAMPLE = 286048;
    localparam int SOLVE_WRITE_DELAY_CYCLES = 38;
    localparam int PAL_LINE = 1728;
    localparam int SOLVE_EXTRA_LINES = 18;

    task automatic move_windows_at_solve_start();
        reg_write(REG_WINDOW, WINDOWS_OUTSIDE);
        while (source.edge_count < source.capture_edge(SOLVE_START_SAMPLE)) begin
            @(posedge vid_clk);
        end
        #(SOLVE_WRITE_DELAY_CYCLES * core_period_ns);
        reg_write(REG_WINDOW, WINDOWS_INSIDE);
    endtask

    // The set ends one line into the solve. The video goes on from an earlier line of the set
    // at the same line position, so that sync stays locked, until the steps of the first pass
    // have reached tap 12, the first tap of window B. The capture register still holds a copy
    // of the last sample, which takes the line position before the resumed one.
    task automatic check_window_latch();
        logic [31:0] value;
        logic [47:0] first_a;
        logic [47:0] first_b;
        reg_write(REG_WINDOW, WINDOWS_OUTSIDE);
        source.resume(source.sample_count + 1 - SOLVE_EXTRA_LINES * PAL_LINE);
        vid_running = 1;
        wait_vid(SOLVE_EXTRA_LINES * PAL_LINE - 1);
        vid_running = 0;
        wait_core(400);
        reg_read(WIN_COEF + 16, value);
        first_a[23:0] = value[23:0];
        reg_read(WIN_COEF + 17, value);
        first_a[47:24] = value[23:0];
        reg_read(WIN_COEF + 24, value);
        first_b[23:0] = value[23:0];
        reg_read(WIN_COEF + 25, value);
        first_b[47:24] = value[23:0];
        $display("first taps of the windows after the first pass of the solve: A 0x%012h, B 0x%012h", first_a, first_b);
        if ((first_a == 0) != (first_b == 0)) begin
            miss($sformatf("tap 8 is 0x%012h and tap 12 is 0x%012h, so the solve took its window starts from two WINDOW values",
                           first_a, first_b));
        end
    endtask

    // After the round of average_ntsc the average memory holds the solve's last errors, which
    // the model gives, and a probe writes nothing into it. With ref_lms_enable cleared and set
    // again and a polarity of 0x00, which never aligns, the averager probes every field, and
    // every read of the average window during a probe must return the model's word. The video
    // goes on four short fields back, where line, field and subcarrier phase all continue.
    localparam int PROBE_FIELD_SAMPLES = 24882;
    localparam int PROBE_REPLAY_SAMPLES = 4 * PROBE_FIELD_SAMPLES;
    localparam int PROBE_FIELDS = 2;
    localparam int PROBE_LINE_START[PROBE_FIELDS] = '{475332, 501072};
    localparam int PROBE_START = 160;
    localparam int PROBE_LAST = 511;

    // A probe reads capture sample m from its bank in one core_clk cycle, 20 vid_clk edges after
    // the capture of input sample L + 2 (W + m), where L is the reference line start and W the
    // capture start. A trial run with a probe inside the design found that cycle, and found the
    // window read issued five core_clk cycles after the first edge that follows bit 15 of its
    // frame. A frame that starts three core_clk cycles after the vid_clk edge 23 edges ahead of
    // that capture edge therefore issues its read in the capture's cycle, which on the fixed
    // schedule holds for every m. The reads moved by one cycle either way guard the aim. The
    // second field reads the samples after those of the first, so that both banks are met, and
    // its last read the last capture sample. The first frame of each capture reads STATUS.
    localparam int PROBE_CAPTURE_EDGES = 20;
    localparam int PROBE_AIM_EDGES = 23;
    localparam int PROBE_AIM_CYCLES = 3;
    localparam int PROBE_READS = 6;
    localparam int PROBE_READ_SAMPLE[PROBE_READS] = '{109, 189, 269, 349, 429, 509};
    localparam int PROBE_READ_MOVE[PROBE_READS] = '{0, -1, 0, 1, 0, 0};
    localparam int PROBE_STATUS_SAMPLE = 29;

    int probe_reads;
    int probe_inside;
    int probe_late;
    int probe_aimed;
    int probe_wrong;

    task automatic wait_capture_cycle(input int line_start, input int m, input int move);
        longint vid_edge;
        vid_edge = source.capture_edge(line_start + 2 * (PROBE_START + m)) - PROBE_AIM_EDGES;
        do begin
            @(posedge vid_clk);
            #(0.1);
        end while (source.edge_count < vid_edge);
        #((PROBE_AIM_CYCLES + move) * core_period_ns - 0.1);
    endtask

    // a word of the same bank as capture sample m, far from it and with another value
    function automatic int probe_word(input int m, input int part);
        int other;
        other = (m + 256) & 511;
        while (expected_words[2 * other + part] == expected_words[2 * m + part]) begin
            other = (other + 2) & 511;
        end
        return 2 * other + part;
    endfunction

    task automatic read_average_during_probes();
        logic [31:0] control;
        logic [31:0] value;
        longint request_edge;
        int word;
        int words[$];
        int aim;
        int m;
        control = 32'h42;
        for (int i = 0; i < write_count; i++) begin
            if (register_writes[i][46:32] == REG_CONTROL) begin
                control = register_writes[i][31:0];
            end
        end
        reg_write(REG_CONTROL, control & ~CTRL_REF_LMS_ENABLE);
        reg_write(REG_REF_AVERAGE, 32'h100);
        reg_write(REG_CONTROL, control);
        deadline_ns = $realtime + 2.0e6 + 1.2 * PROBE_REPLAY_SAMPLES * vid_period_ns;
        source.resume(source.sample_count + 1 - PROBE_REPLAY_SAMPLES);
        vid_running = 1;

        for (int f = 0; f < PROBE_FIELDS; f++) begin
            wait_capture_cycle(PROBE_LINE_START[f], PROBE_STATUS_SAMPLE, 0);
            reg_read(REG_STATUS, value);
            if ((value & (STAT_REF_BUSY | STAT_REF_ALIGNED)) != STAT_REF_BUSY) begin
                miss($sformatf("STATUS is 0x%08h in the capture of probe field %0d, expected ref_busy and not ref_aligned",
                               value, f));
            end
            for (int r = 0; r < PROBE_READS; r++) begin
                aim = PROBE_READ_SAMPLE[r] + (r == PROBE_READS - 1 ? 2 * f : f);
                word = probe_word(aim, r % 2);
                words.push_back(word);
                wait_capture_cycle(PROBE_LINE_START[f], aim, PROBE_READ_MOVE[r]);
                fork
                    reg_read(WIN_AVERAGE + word, value);
                    begin
                        wait (spi.in_frame && spi.bit_index == 15);
                        request_edge = source.edge_count;
                    end
                join

                // capture sample in the vid_clk cycle of the issue, one edge after bit 15
                m = int'(request_edge + 1 - source.capture_edge(PROBE_LINE_START[f] + 2 * PROBE_START)
                         - PROBE_CAPTURE_EDGES) / 2;
                probe_reads++;
                probe_inside += int'(m >= 0 && m <= PROBE_LAST);
                probe_late += int'(m > PROBE_LAST - 128 && m <= PROBE_LAST);
                probe_aimed += int'(PROBE_READ_MOVE[r] == 0);
                if (value !== sign_extend24(expected_words[word])) begin
                    probe_wrong++;
                    miss($sformatf("average %0d %s read at capture sample %0d of probe field %0d is 0x%06h, the memory holds 0x%06h (0x%06h at the capture sample)",
                                   word / 2, word % 2 ? "Q" : "I", m, f, value[23:0], expected_words[word],
                                   expected_words[2 * aim + r % 2]));
                end
            end
        end
        vid_running = 0;
        wait_core(400);
        $display("probe reads: %0d average words at 10 MHz in %0d probe captures, %0d inside a capture (%0d in its last 128 samples), %0d aimed at the capture's own read, %0d wrong",
                 probe_reads, PROBE_FIELDS, probe_inside, probe_late, probe_aimed, probe_wrong);

        // the same words with vid_clk stopped
        foreach (words[i]) begin
            reg_read(WIN_AVERAGE + words[i], value);
            if (value !== sign_extend24(expected_words[words[i]])) begin
                miss($sformatf("average %0d %s is 0x%06h after the probes, the model has 0x%06h", words[i] / 2,
                               words[i] % 2 ? "Q" : "I", value[23:0], expected_words[words[i]]));
            end
        end
    endtask

    // register image

    logic [31:0] register_image[REGISTER_COUNT];

    // A window of (TAPS - 8) / 2 taps must end at delay 1,016 at the latest, so its start is
    // clamped to 1,009 at 24 taps.
    function automatic logic [9:0] clamp_window(input logic [9:0] value);
        int last_start;
        last_start = 1017 - (taps - 8) / 2;
        if (value < 10'd9) begin
            return 10'd9;
        end
        if (value > 10'(last_start)) begin
            return 10'(last_start);
        end
        return value;
    endfunction

    // value that a register holds after a write, by the interface document's rules
    function automatic logic [31:0] stored_value(input int index, input logic [31:0] data);
        logic [31:0] value;
        value = data & REGISTER_WRITABLE[index];
        if (REGISTER_ADDRESS[index] == REG_WINDOW) begin
            value[9:0] = clamp_window(value[9:0]);
            value[25:16] = clamp_window(value[25:16]);
        end
        if (REGISTER_ADDRESS[index] == REG_REF_AVERAGE && value[10:8] > 3'd4) begin
            value[10:8] = 3'd4;
        end
        return value;
    endfunction

    task automatic reset_image();
        for (int r = 0; r < REGISTER_COUNT; r++) begin
            register_image[r] = REGISTER_RESET[r];
        end
        register_image[register_index(REG_ID)] = id_value;
    endtask

    task automatic write_image(input int index, input logic [31:0] data);
        reg_write(REGISTER_ADDRESS[index], data);
        if (REGISTER_WRITABLE[index] != 0) begin
            register_image[index] = stored_value(index, data);
        end
    endtask

    task automatic check_image(input string when);
        for (int r = 0; r < REGISTER_COUNT; r++) begin
            reg_expect(REGISTER_ADDRESS[r], register_image[r], when);
        end
    endtask

    function automatic int register_index(input int unsigned address);
        for (int r = 0; r < REGISTER_COUNT; r++) begin
            if (REGISTER_ADDRESS[r] == address) begin
                return r;
            end
        end
        return -1;
    endfunction

    localparam logic [31:0] COMMAND_BITS = CTRL_CLEAR_TAPS | CTRL_SOFT_RESET_VIDEO | CTRL_SOFT_RESET_PIPELINE;

    // video latency from the sync edges

    // Each falling sync edge at the output is paired with the one input edge captured 10 to 60
    // vid_clk cycles before it. This needs no model, so it also holds across resets.
    function automatic int paired_latency(input longint output_edge);
        longint difference;
        foreach (source.crossings[i]) begin
            difference = output_edge - source.capture_edge(source.crossings[i]);
            if (difference >= 10 && difference <= 60) begin
                return int'(difference);
            end
        end
        return -1;
    endfunction

    // Waits for count more output sync edges and returns their latency, which must not change.
    task automatic edge_latency(input int count, input string when, output int latency);
        int first;
        int value;
        first = monitor.crossings.size();
        latency = -1;
        while (monitor.crossings.size() < first + count) begin
            @(posedge vid_clk);
        end
        for (int i = first; i < first + count; i++) begin
            value = paired_latency(monitor.crossings[i]);
            if (value < 0) begin
                miss($sformatf("output sync edge at vid_clk edge %0d %s has no input edge 10 to 60 cycles before",
                               monitor.crossings[i], when));
            end
            else if (latency < 0) begin
                latency = value;
            end
            else if (value != latency) begin
                miss($sformatf("latency moved from %0d to %0d vid_clk cycles %s", latency, value, when));
            end
        end
    endtask

    // A restart sets the output FIFO's latency anew, one cycle either way by the phase of its
    // fourth word, and the sync edges then pair one sample apart by the line_start parity.
    task automatic check_restart_latency(input int reference, input string when);
        int latency;
        wait_vid(150);
        edge_latency(2, when, latency);
        $display("latency %0d vid_clk cycles %s", latency, when);
        if (latency >= 0 && (latency < reference - 2 || latency > reference + 2)) begin
            miss($sformatf("latency %0d vid_clk cycles %s, against %0d before", latency, when, reference));
        end
        check_outputs_known(when);
    endtask

    task automatic start_synthetic_video();
        source.use_synthetic();
        source.start(1);
        monitor.arm(source.capture_edge(0), 0);
        vid_running = 1;
    endtask

    // spi run

    localparam int UNMAPPED[11] = '{'h010, 'h03E, 'h040, 'h0FF, 'h130, 'h1FF, 'h7FF, 'hA00, 'h1400, 'h2400, 'h7FFF};
    localparam int CUT_BITS[8] = '{1, 8, 15, 16, 24, 40, 54, 55};
    localparam int RELEASE_BITS[6] = '{1, 8, 15, 16, 24, 55};
    localparam int WAVE_SAMPLES[12] = '{0, 1, 2, 3, 254, 255, 256, 257, 400, 401, 510, 511};
    localparam logic [31:0] PATTERNS[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5A5, 32'h0003_0001};

    task automatic run_spi();
        logic [31:0] value;
        logic [31:0] data;
        logic [31:0] wave[512];
        logic [31:0] control;
        deadline_ns = 2.0e7;

        // reset values with vid_clk stopped
        vid_running = 0;
        reset_pulse(400.0);
        wait_core(8);
        check_outputs_known("after reset");
        read_id();
        reset_image();
        check_image("reset value");
        reg_expect(REG_STATUS, 0, "STATUS with vid_clk stopped");
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after reset");
        foreach (UNMAPPED[i]) begin
            reg_expect(UNMAPPED[i], 0, "UNMAPPED address");
        end

        // one write a frame, back to back, each followed by a read of every register
        for (int r = 0; r < REGISTER_COUNT; r++) begin
            data = $urandom();
            if (REGISTER_ADDRESS[r] == REG_CONTROL) begin
                data &= ~COMMAND_BITS;
            end
            write_image(r, data);
            check_image($sformatf("after a single write to 0x%03h", REGISTER_ADDRESS[r]));
        end

        // patterns through the masks and clamps
        foreach (PATTERNS[p]) begin
            for (int r = 0; r < REGISTER_COUNT; r++) begin
                data = PATTERNS[p];
                if (REGISTER_ADDRESS[r] == REG_CONTROL) begin
                    data &= ~COMMAND_BITS;
                end
                write_image(r, data);
            end
            reg_write(REG_STATUS, PATTERNS[p]);
            reg_write(REG_IRQ_STATUS, PATTERNS[p]);
            foreach (UNMAPPED[i]) begin
                reg_write(UNMAPPED[i], PATTERNS[p]);
            end
            check_image($sformatf("after writing 0x%08h everywhere", PATTERNS[p]));
            reg_expect(REG_STATUS, 0, "STATUS after a write");
            reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after a write");
        end
        foreach (UNMAPPED[i]) begin
            reg_expect(UNMAPPED[i], 0, "UNMAPPED address after writes");
        end

        // frames cut short by spi_cs_n (DR-2)
        write_image(register_index(REG_SCRATCH), 32'h1234_5678);
        foreach (CUT_BITS[i]) begin
            spi.cut(1'b1, REG_SCRATCH, 32'hDEAD_0000 | CUT_BITS[i], CUT_BITS[i]);
            reg_expect(REG_SCRATCH, 32'h1234_5678, $sformatf("SCRATCH after a write frame cut after %0d bits",
                                                                CUT_BITS[i]));
        end
        foreach (CUT_BITS[i]) begin
            spi.cut(1'b0, REG_SCRATCH, 32'h0, CUT_BITS[i]);
            reg_expect(REG_ID, id_value, $sformatf("ID after a read frame cut after %0d bits", CUT_BITS[i]));
        end
        check_image("after cut frames");

        // rst_n pulsed inside a write frame
        fork
            spi.write(REG_SCRATCH, 32'h0BAD_0001);
            begin
                wait (spi.in_frame && spi.bit_index == 30);
                #(20.0);
                reset_pulse(200.0);
            end
        join
        reset_image();
        check_image("after rst_n inside a write frame");

        // rst_n released inside a frame whose remaining bits form a complete write (C-4)
        foreach (RELEASE_BITS[i]) begin
            logic [127:0] bits;
            logic [127:0] ignored;
            int j;
            j = RELEASE_BITS[i];
            bits = {72'h0, spi.frame(1'b1, REG_SCRATCH, 32'hC0DE_0000 | j)};
            bits |= 128'(spi.frame(1'b1, REG_SCRATCH, 32'hBAD0_0000 | j)) << 56;
            rst_n = 1'b0;
            #(200.0);
            fork
                spi.transfer(bits, 56 + j, ignored);
                begin
                    wait (spi.in_frame && spi.bit_index == j - 1);
                    @(negedge spi_clk);
                    #(5.0);
                    rst_n = 1'b1;
                end
            join
            reg_expect(REG_SCRATCH, 0, $sformatf("SCRATCH after rst_n was released before bit %0d of a frame", j));
            reg_write(REG_SCRATCH, 32'h600D_0000 | j);
            reg_expect(REG_SCRATCH, 32'h600D_0000 | j, "SCRATCH written in the first frame after");
        end
        reset_image();
        write_image(register_index(REG_SCRATCH), 32'h600D_0037);

        // clear_taps with vid_clk stopped acts at once, and a write after it lands
        reg_write(WIN_COEF + 0, coefficient_pattern(0));
        reg_write(WIN_COEF + 2 * taps - 1, coefficient_pattern(1));
        reg_write(REG_CONTROL, 32'h42 | CTRL_CLEAR_TAPS);
        reg_expect(WIN_COEF + 0, 0, "coefficient word 0 after clear_taps with vid_clk stopped");
        reg_expect(WIN_COEF + 2 * taps - 1, 0, "last coefficient word after clear_taps with vid_clk stopped");
        reg_write(WIN_COEF + 3, coefficient_pattern(3));
        reg_expect(WIN_COEF + 3, sign_extend24(coefficient_pattern(3)), "coefficient word 3 written after clear_taps");
        reg_write(WIN_COEF + 3, 0);
        check_image("after clear_taps with vid_clk stopped");

        // memory windows with video running
        start_synthetic_video();
        control = CTRL_NCO_ENABLE | CTRL_FREEZE;
        write_image(register_index(REG_CONTROL), control);
        for (int i = 0; i < 2 * taps; i++) begin
            reg_write(WIN_COEF + i, coefficient_pattern(i));
        end
        for (int i = 0; i < 2 * taps; i++) begin
            reg_expect(WIN_COEF + i, sign_extend24(coefficient_pattern(i)), $sformatf("coefficient word %0d", i));
        end
        reg_write(REG_CONTROL, control | CTRL_CLEAR_TAPS);
        reg_expect(REG_CONTROL, control, "CONTROL after clear_taps");
        for (int i = 0; i < 2 * taps; i++) begin
            reg_expect(WIN_COEF + i, 0, $sformatf("coefficient word %0d after clear_taps", i));
        end

        foreach (WAVE_SAMPLES[i]) begin
            data = $urandom();
            wave[WAVE_SAMPLES[i]] = {{4{data[27]}}, data[27:16], {4{data[11]}}, data[11:0]};
            reg_write(WIN_WAVE + WAVE_SAMPLES[i], data);
        end
        foreach (WAVE_SAMPLES[i]) begin
            reg_expect(WIN_WAVE + WAVE_SAMPLES[i], wave[WAVE_SAMPLES[i]],
                       $sformatf("waveform sample %0d", WAVE_SAMPLES[i]));
        end
        check_image("after window accesses");

        run_interrupts(control);
        spi_random_timing();
        read_taps_across_holds();
    endtask

    // spi frames at random rates and phases under drift

    localparam int SPI_RANDOM_ACCESSES = 40;
    localparam real SPI_SLOWEST_NS = 400.0;
    localparam int PHASE_BINS = 8;

    realtime last_core_rise;
    int frame_phase_bins[PHASE_BINS];

    always @(posedge core_clk) begin
        last_core_rise = $realtime;
    end

    always @(negedge spi_cs_n) begin
        frame_phase_bins[int'(($realtime - last_core_rise) / core_period_ns * PHASE_BINS) % PHASE_BINS]++;
    end

    task automatic spi_random_timing();
        int r;
        int word;
        int empty_bins;
        int frames_before;
        logic [31:0] data;
        string counts;
        set_core_offset(-DRIFT_MARGIN_PPM);
        print_drift_schedule("spi");
        write_image(register_index(REG_CONTROL), CTRL_NCO_ENABLE | CTRL_FREEZE);
        foreach (frame_phase_bins[i]) begin
            frame_phase_bins[i] = 0;
        end
        frames_before = spi.frames;
        spi.fastest_ns = 100.0;
        spi.slowest_ns = SPI_SLOWEST_NS;
        spi.random_timing = 1;
        for (int i = 0; i < SPI_RANDOM_ACCESSES; i++) begin
            do begin
                r = $urandom_range(1, REGISTER_COUNT - 1);
            end while (REGISTER_WRITABLE[r] == 0 || REGISTER_ADDRESS[r] == REG_CONTROL);
            data = $urandom();
            write_image(r, data);
            reg_expect(REGISTER_ADDRESS[r], register_image[r],
                       $sformatf("register 0x%03h read after a write at random spi_clk rates", REGISTER_ADDRESS[r]));
            word = $urandom_range(0, 2 * taps - 1);
            reg_write(WIN_COEF + word, coefficient_pattern(i));
            reg_expect(WIN_COEF + word, sign_extend24(coefficient_pattern(i)),
                       $sformatf("coefficient word %0d at random spi_clk rates", word));
        end
        reg_expect(REG_CONTROL, CTRL_NCO_ENABLE | CTRL_FREEZE, "CONTROL after the frames at random spi_clk rates");
        spi.random_timing = 0;
        spi.period_ns = 100.0;
        spi.gap_ns = 100.0;

        empty_bins = 0;
        counts = "";
        foreach (frame_phase_bins[i]) begin
            counts = {counts, $sformatf(" %0d", frame_phase_bins[i])};
            if (frame_phase_bins[i] == 0) begin
                empty_bins++;
            end
        end
        $display("spi: %0d frames at spi_clk periods of 100 to %0.0f ns, frame starts in each eighth of a core_clk period:%s",
                 spi.frames - frames_before, SPI_SLOWEST_NS, counts);
        if (empty_bins > 0) begin
            miss($sformatf("no frame started in %0d of the %0d phase bins of core_clk", empty_bins, PHASE_BINS));
        end
    endtask

    function automatic logic [23:0] coefficient_pattern(input int i);
        return 24'((i * 24'h3A5F1) ^ 24'h812345);
    endfunction

    // coefficient reads across core_clk holds

    // Back at a ratio of exactly five, the canceller runs steady slots of 10 cycles, and each
    // hold of 15 cycles is followed by slots of 9 cycles until the backlog is gone. Every read
    // at 10 MHz meets one hold, started 0 to 54 core_clk cycles after the rising spi_clk edge
    // of bit 12, that is up to that of bit 16, and must be answered within the turnaround with
    // the tap's value. The holds are 300 vid_clk cycles apart, so each one meets steady slots.
    // Both words of tap 0 are read with the hold at every second cycle, word 0 at the even ones
    // and word 1 at the odd ones, and every other word twice, once in each half of the range.
    localparam real FIXED_VID_PHASE_NS = 6.6;
    localparam int HOLD_READ_GAP = 300;
    localparam int HOLD_READ_FIRST_BIT = 12;
    localparam int HOLD_READ_CYCLES = 55;

    longint last_hold_edge;

    // core_clk at five vid_clk periods again, with vid_clk rising 6.6 ns after core_clk as on
    // the fixed schedule
    task automatic restore_fixed_ratio();
        realtime core_rise;
        real phase;
        set_core_offset(0.0);
        wait_core(4);
        core_rise = $realtime;
        @(posedge vid_clk);
        phase = $realtime - core_rise;
        phase -= core_period_ns * $floor(phase / core_period_ns);
        vid_move_ns = FIXED_VID_PHASE_NS - phase;
        if (vid_move_ns < 0.0) begin
            vid_move_ns += core_period_ns;
        end
        vid_running = 0;
        #(3.0 * vid_period_ns);
        vid_running = 1;
        wait_vid(HOLD_READ_GAP);
        @(posedge core_clk);
        core_rise = $realtime;
        @(posedge vid_clk);
        phase = $realtime - core_rise;
        phase -= core_period_ns * $floor(phase / core_period_ns);
        $display("spi: core_clk %0.3f ns, vid_clk rises %0.3f ns after core_clk", core_period_ns, phase);
    endtask

    task automatic read_across_hold(input int word, input int cycles, output logic [31:0] value);
        while (source.edge_count < last_hold_edge + HOLD_READ_GAP - 33) begin
            @(posedge vid_clk);
        end
        fork
            reg_read(WIN_COEF + word, value);
            begin
                wait (spi.in_frame && spi.bit_index == HOLD_READ_FIRST_BIT);
                #(cycles * core_period_ns);
                @(posedge core_clk);
                last_hold_edge = source.edge_count;
                core_paused = 1;
                #((CORE_HOLD_CYCLES + 0.25) * core_period_ns);
                core_paused = 0;
            end
        join
    endtask

    task automatic read_taps_across_holds();
        logic [31:0] value;
        int reads;
        int wrong[int];
        int starts[$];
        string list;
        deadline_ns = $realtime + 2.0e6 + 1.2 * (HOLD_READ_CYCLES + 4 * taps) * HOLD_READ_GAP * vid_period_ns;
        restore_fixed_ratio();
        for (int i = 0; i < 2 * taps; i++) begin
            reg_write(WIN_COEF + i, coefficient_pattern(i));
        end
        last_hold_edge = source.edge_count;
        for (int word = 0; word < 2 * taps; word++) begin
            starts.delete();
            if (word < 2) begin
                for (int start = word; start < HOLD_READ_CYCLES; start += 2) begin
                    starts.push_back(start);
                end
            end
            else begin
                starts.push_back((5 * word) % (HOLD_READ_CYCLES / 2));
                starts.push_back(HOLD_READ_CYCLES / 2 + (5 * word) % (HOLD_READ_CYCLES - HOLD_READ_CYCLES / 2));
            end
            foreach (starts[k]) begin
                read_across_hold(word, starts[k], value);
                reads++;
                if (value !== sign_extend24(coefficient_pattern(word))) begin
                    wrong[word]++;
                    miss($sformatf("coefficient word %0d reads 0x%08h with core_clk held from %0d cycles after bit %0d, expected 0x%08h",
                                   word, value, starts[k], HOLD_READ_FIRST_BIT, sign_extend24(coefficient_pattern(word))));
                end
            end
        end
        list = "";
        foreach (wrong[word]) begin
            list = {list, $sformatf(" 0x%03h (%0d)", WIN_COEF + word, wrong[word])};
        end
        $display("spi: %0d coefficient reads at 10 MHz across holds of %0d cycles from bit %0d to bit %0d, wrong at%s",
                 reads, CORE_HOLD_CYCLES, HOLD_READ_FIRST_BIT, HOLD_READ_FIRST_BIT + 4, wrong.size() == 0 ? " no word" : list);
    endtask

    task automatic expect_irq(input logic level, input string when);
        wait_core(2);
        if (irq !== level) begin
            miss($sformatf("irq is %b %s, expected %b", irq, when, level));
        end
    endtask

    task automatic run_interrupts(input logic [31:0] control);
        logic [31:0] count;
        logic [31:0] later;
        wait_vid(4 * 1716);
        reg_expect(REG_STATUS, STAT_SYNC_LOCKED | STAT_OUTPUT_STARTED,
                   "STATUS bits 0 and 2 with the synthetic video");
        reg_write(REG_IRQ_STATUS, 32'h1F);
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after clearing every bit");

        // saturation: taps of delay 1 and 2 at -1.0 make the loop grow until y saturates
        reg_write(REG_CONTROL, control | CTRL_CANCEL_ENABLE);
        reg_write(REG_IRQ_ENABLE, IRQ_SATURATION);
        reg_write(REG_SAT_LIMIT, 5);
        reg_write(REG_SAT_COUNT, 0);
        expect_irq(1'b0, "before saturation");
        reg_write(WIN_COEF + 0, 24'h800000);
        reg_write(WIN_COEF + 2, 24'h800000);
        wait_core(200);
        reg_read(REG_SAT_COUNT, count);
        if (count < 5 || count > 16'hFFFF) begin
            miss($sformatf("SAT_COUNT is %0d with an unstable loop", count));
        end
        reg_expect(REG_IRQ_STATUS, IRQ_SATURATION, "IRQ_STATUS once SAT_COUNT passed SAT_LIMIT");
        expect_irq(1'b1, "with saturation pending and enabled");
        reg_write(REG_IRQ_ENABLE, 0);
        expect_irq(1'b0, "with saturation pending and disabled");
        reg_write(REG_IRQ_ENABLE, IRQ_SATURATION);
        reg_write(REG_IRQ_STATUS, IRQ_SATURATION);
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS cleared while SAT_COUNT is past SAT_LIMIT");
        expect_irq(1'b0, "after clearing saturation");
        reg_write(REG_SAT_COUNT, 32'hFFFF_FFFF);
        wait_core(200);
        reg_expect(REG_IRQ_STATUS, IRQ_SATURATION, "IRQ_STATUS after SAT_COUNT was cleared and counted up again");
        reg_write(REG_CONTROL, control | CTRL_CLEAR_TAPS);
        wait_core(200);
        reg_read(REG_SAT_COUNT, count);
        wait_core(400);
        reg_read(REG_SAT_COUNT, later);
        if (later != count) begin
            miss($sformatf("SAT_COUNT moved from %0d to %0d after clear_taps", count, later));
        end
        reg_write(REG_IRQ_STATUS, 32'h1F);

        // lock lost when the sync pulses stop
        reg_write(REG_IRQ_ENABLE, IRQ_LOCK_LOST);
        source.blank = 1;
        wait_vid(6 * 1716);
        reg_read(REG_STATUS, count);
        if (count[0] !== 1'b0) begin
            miss("STATUS.sync_locked still set six lines after the sync pulses stopped");
        end
        reg_expect(REG_IRQ_STATUS, IRQ_LOCK_LOST, "IRQ_STATUS after the sync pulses stopped");
        expect_irq(1'b1, "after lock was lost");
        source.blank = 0;
        reg_write(REG_IRQ_STATUS, IRQ_LOCK_LOST);
        expect_irq(1'b0, "after clearing lock_lost");

        // core_clk stopped for 20 vid_clk cycles: the input FIFO overflows and the output
        // FIFO runs dry
        reg_write(REG_IRQ_ENABLE, IRQ_INPUT_OVERFLOW | IRQ_OUTPUT_ERROR);
        @(posedge core_clk);
        core_paused = 1;
        wait_vid(20);
        core_paused = 0;
        wait_core(50);
        reg_read(REG_IRQ_STATUS, count);
        if ((count & (IRQ_INPUT_OVERFLOW | IRQ_OUTPUT_ERROR)) != (IRQ_INPUT_OVERFLOW | IRQ_OUTPUT_ERROR)) begin
            miss($sformatf("IRQ_STATUS is 0x%02h after core_clk stopped for 20 vid_clk cycles, expected bits 2 and 3",
                           count));
        end
        expect_irq(1'b1, "after the FIFO events");
        reg_write(REG_IRQ_STATUS, 32'h1F);
        reg_write(REG_IRQ_ENABLE, 0);
        expect_irq(1'b0, "with every interrupt disabled");
    endtask

    // resets run

    task automatic run_resets();
        int reference;
        int latency;
        logic [31:0] control;
        deadline_ns = 2.0e7;
        vid_running = 1;
        reset_pulse(400.0);
        wait_core(8);
        read_id();
        start_synthetic_video();
        wait_vid(200);
        edge_latency(3, "after power-up", reference);
        $display("latency from the sync edges after power-up: %0d vid_clk cycles", reference);
        if (reference > LATENCY_LIMIT) begin
            miss($sformatf("latency %0d vid_clk cycles after power-up, above %0d", reference, LATENCY_LIMIT));
        end

        // kept state: the canceller off, so that the coefficients do not touch the video
        control = CTRL_NCO_ENABLE;
        reg_write(REG_CONTROL, control);
        reg_write(REG_SCRATCH, 32'h5C0F_F5E7);
        reg_write(WIN_COEF + 5, 24'h123456);
        reg_write(REG_IRQ_STATUS, 32'h1F);

        // soft video reset
        reg_write(REG_CONTROL, control | CTRL_SOFT_RESET_VIDEO);
        reg_expect(WIN_COEF + 5, 32'h0012_3456, "coefficient in the first access after the soft video reset");
        reg_expect(REG_CONTROL, control, "CONTROL after the soft video reset");
        reg_expect(REG_SCRATCH, 32'h5C0F_F5E7, "SCRATCH after the soft video reset");
        check_restart_latency(reference, "after the soft video reset");

        // soft pipeline reset
        reg_write(REG_IRQ_STATUS, 32'h1F);
        reg_write(REG_CONTROL, control | CTRL_SOFT_RESET_PIPELINE);
        reg_expect(WIN_COEF + 5, 32'h0012_3456, "coefficient in the first access after the soft pipeline reset");
        reg_expect(REG_SCRATCH, 32'h5C0F_F5E7, "SCRATCH after the soft pipeline reset");
        check_restart_latency(reference, "after the soft pipeline reset");
        reg_read(REG_IRQ_STATUS, control);
        if (!control[3]) begin
            miss("IRQ_STATUS.output_error not set after the output FIFO ran dry in the soft pipeline reset");
        end
        control = CTRL_NCO_ENABLE;

        // spi_cs_n high for one spi_clk period in mid-frame, then the next frame at once
        spi.cut(1'b1, REG_SCRATCH, 32'h0BAD_C500, 30);
        reg_write(REG_SCRATCH, 32'h0005_C500);
        reg_expect(REG_SCRATCH, 32'h0005_C500, "SCRATCH written in the frame after a cut one");
        edge_latency(2, "across SPI frames", latency);
        if (latency >= 0 && (latency < reference - 2 || latency > reference + 2)) begin
            miss($sformatf("latency %0d vid_clk cycles across SPI frames, against %0d", latency, reference));
        end

        // rst_n alone at its minimum length, with a frame in the first cycle after it
        reset_pulse(200.0);
        reg_expect(REG_ID, id_value, "ID in the frame that starts as rst_n is released");
        reg_expect(REG_SCRATCH, 0, "SCRATCH after rst_n");
        reg_expect(REG_CONTROL, 32'h42, "CONTROL after rst_n");
        reg_expect(WIN_COEF + 5, 0, "coefficient after rst_n");
        check_restart_latency(reference, "after rst_n");

        check_clamp();
    endtask

    // adc_clamp: one pulse a line once locked. clamp_gate rises with the sample at position 220,
    // one vid_clk cycle, two samples and 6 to 7 core_clk cycles after its capture, and adc_clamp
    // follows it by two to three vid_clk cycles, so it rises 225 to 229 cycles after the
    // capture of the line's sync edge.
    task automatic check_clamp();
        longint rise;
        longint width;
        int offset;
        int pulses;
        wait_vid(6 * 1716);
        for (int line = 0; line < 3; line++) begin
            @(posedge adc_clamp);
            rise = source.edge_count;
            @(negedge adc_clamp);
            width = source.edge_count - rise;
            offset = -1;
            foreach (source.crossings[i]) begin
                if (rise - source.capture_edge(source.crossings[i]) >= 0
                        && rise - source.capture_edge(source.crossings[i]) < 1716) begin
                    offset = int'(rise - source.capture_edge(source.crossings[i]));
                end
            end
            $display("adc_clamp high for %0d vid_clk cycles from %0d cycles after the input sync edge",
                     width, offset);
            if (width < 55 || width > 57) begin
                miss($sformatf("adc_clamp high for %0d vid_clk cycles, expected 56 (positions 220 to 275)", width));
            end
            if (offset < 225 || offset > 229) begin
                miss($sformatf("adc_clamp rises %0d vid_clk cycles after the input sync edge", offset));
            end
        end
    endtask

    // reset sweep run

    task automatic run_reset_sweep();
        int reference;
        int latency;
        deadline_ns = 4.0e7;
        vid_running = 1;
        reset_pulse(400.0);
        wait_core(8);
        read_id();
        start_synthetic_video();
        wait_vid(200);
        edge_latency(2, "after power-up", reference);

        // every reset at once: both soft resets running, a frame in progress, then rst_n
        for (int k = 0; k < 4; k++) begin
            int delay;
            delay = $urandom_range(0, 40);
            reg_write(REG_SCRATCH, 32'h7000_0000 | k);
            fork
                begin
                    reg_write(REG_CONTROL, 32'h42 | CTRL_SOFT_RESET_VIDEO | CTRL_SOFT_RESET_PIPELINE);
                    reg_write(REG_SCRATCH, 32'hBAD0_0000 | k);
                end
                begin
                    wait (spi.frames > 0 && spi.in_frame && spi.bit_index == 55);
                    @(negedge spi_clk);
                    wait_core(delay);
                    reset_pulse(200.0);
                end
            join
            reg_expect(REG_ID, id_value, $sformatf("ID after every reset together, rst_n %0d cycles into the soft resets", delay));
            reg_expect(REG_CONTROL, 32'h42, "CONTROL after every reset together");
            reg_write(REG_SCRATCH, 32'h0000_5CA7);
            reg_expect(REG_SCRATCH, 32'h0000_5CA7, "SCRATCH after every reset together");
            check_restart_latency(reference, $sformatf("after every reset together (%0d)", k));
        end

        // rst_n released at each half core_clk cycle of a vid_clk period
        for (int i = 0; i < 10; i++) begin
            @(posedge vid_clk);
            rst_n = 1'b0;
            #(200.0);
            @(posedge vid_clk);
            #(i * core_period_ns / 2.0 + 0.3);
            rst_n = 1'b1;
            reg_expect(REG_ID, id_value, $sformatf("ID after rst_n released %0d half core_clk cycles after vid_clk", i));
            reg_write(REG_SCRATCH, 32'h5EE0_0000 | i);
            reg_expect(REG_SCRATCH, 32'h5EE0_0000 | i, "SCRATCH after the swept rst_n");
            check_restart_latency(reference, $sformatf("after rst_n released at phase %0d", i));
        end

        // rst_n in each core_clk cycle of a register write's handshake
        for (int k = 0; k < 12; k++) begin
            fork
                reg_write(REG_SCRATCH, 32'h4A5D_0000 | k);
                begin
                    wait (spi.in_frame && spi.bit_index == 55);
                    @(posedge core_clk);
                    wait_core(k);
                    reset_pulse(200.0);
                end
            join
            reg_expect(REG_SCRATCH, 0, $sformatf("SCRATCH after rst_n %0d cycles into a write handshake", k));
            reg_expect(REG_ID, id_value, "ID after rst_n in a write handshake");
            reg_write(REG_SCRATCH, 32'h0600_0000 | k);
            reg_expect(REG_SCRATCH, 32'h0600_0000 | k, "SCRATCH written after rst_n in a write handshake");
        end

        // rst_n in each core_clk cycle of a register read's handshake
        for (int k = 0; k < 12; k++) begin
            logic [31:0] ignored;
            fork
                reg_read(REG_ID, ignored);
                begin
                    wait (spi.in_frame && spi.bit_index == 15);
                    @(posedge core_clk);
                    wait_core(k);
                    reset_pulse(200.0);
                end
            join
            reg_expect(REG_ID, id_value, $sformatf("ID read after rst_n %0d cycles into a read handshake", k));
            reg_expect(REG_CONTROL, 32'h42, "CONTROL after rst_n in a read handshake");
        end

        // soft resets started in each core_clk cycle of a vid_clk period
        for (int j = 0; j < 10; j++) begin
            string kind;
            logic [31:0] command;
            if (j < 5) begin
                kind = "video";
                command = CTRL_SOFT_RESET_VIDEO;
            end
            else begin
                kind = "pipeline";
                command = CTRL_SOFT_RESET_PIPELINE;
            end
            @(posedge vid_clk);
            #((j % 5) * core_period_ns + 1.0);
            reg_write(REG_CONTROL, 32'h42 | command);
            reg_expect(REG_CONTROL, 32'h42, "CONTROL after a soft reset");
            check_restart_latency(reference, $sformatf("after a soft %s reset at phase %0d", kind, j % 5));
        end

        reset_drift_pass(-DRIFT_MARGIN_PPM, 0, reference);
        reset_drift_pass(DRIFT_MARGIN_PPM, 1, reference);
    endtask

    // Each reset released at a phase spread over the vid_clk period under an offset, the slow
    // pass at the even fifths and the fast one at the odd fifths, with an access in the first
    // frame after it.
    localparam int RESET_PHASES = 5;

    task automatic wait_reset_phase(input int i);
        @(posedge vid_clk);
        #((i + 0.001 * $urandom_range(0, 999)) * vid_period_ns / RESET_PHASES);
    endtask

    task automatic reset_drift_pass(input real ppm, input int first_phase, input int reference);
        string when;
        logic [31:0] command;
        set_core_offset(ppm);
        vid_running = 0;
        move_vid_phase();
        print_drift_schedule("reset_sweep");
        #(2.0 * vid_period_ns);
        vid_running = 1;
        for (int i = first_phase; i < RESET_PHASES; i += 2) begin
            when = $sformatf("at %0.0f ppm, phase %0d of %0d", ppm, i, RESET_PHASES);

            // rst_n
            reg_write(REG_SCRATCH, 32'h5D00_0000 | i);
            @(posedge vid_clk);
            rst_n = 1'b0;
            #(200.0);
            wait_reset_phase(i);
            rst_n = 1'b1;
            reg_expect(REG_ID, id_value, {"ID in the first frame after rst_n ", when});
            reg_expect(REG_SCRATCH, 0, {"SCRATCH after rst_n ", when});
            reg_expect(REG_CONTROL, 32'h42, {"CONTROL after rst_n ", when});
            check_restart_latency(reference, {"after rst_n ", when});

            // soft resets alone and together, with the canceller off so that the kept
            // coefficient leaves the sync edges in place
            reg_write(REG_CONTROL, CTRL_NCO_ENABLE);
            reg_write(WIN_COEF + 5, 24'h2468AC);
            for (int kind = 0; kind < 3; kind++) begin
                command = kind == 0 ? CTRL_SOFT_RESET_VIDEO : kind == 1 ? CTRL_SOFT_RESET_PIPELINE
                                    : CTRL_SOFT_RESET_VIDEO | CTRL_SOFT_RESET_PIPELINE;
                reg_write(REG_SCRATCH, 32'h5D10_0000 | (kind << 8) | i);
                wait_reset_phase(i);
                reg_write(REG_CONTROL, CTRL_NCO_ENABLE | command);
                reg_expect(WIN_COEF + 5, 32'h0024_68AC, $sformatf("coefficient in the first frame after soft reset 0x%03h %s", command, when));
                reg_expect(REG_CONTROL, CTRL_NCO_ENABLE, $sformatf("CONTROL after soft reset 0x%03h %s", command, when));
                reg_expect(REG_SCRATCH, 32'h5D10_0000 | (kind << 8) | i, $sformatf("SCRATCH after soft reset 0x%03h %s", command, when));
                check_restart_latency(reference, $sformatf("after soft reset 0x%03h %s", command, when));
            end

            // spi_cs_n high for one spi_clk period in mid-frame
            wait_reset_phase(i);
            spi.cut(1'b1, REG_SCRATCH, 32'h0BAD_5D00 | i, 30);
            reg_write(REG_SCRATCH, 32'h5D20_0000 | i);
            reg_expect(REG_SCRATCH, 32'h5D20_0000 | i, {"SCRATCH written in the frame after a cut one ", when});
        end
        reg_write(WIN_COEF + 5, 0);
        reg_write(REG_CONTROL, 32'h42);
    endtask

    // drift runs

    localparam int DRIFT_LATENCY = 43;
    localparam int DRIFT_HOLD_FROM = 2000;
    localparam int DRIFT_STOP_FROM = 3000;
    localparam int DRIFT_STOP_LONGEST = 300;
    localparam real FIELD_SAMPLES = 1716.0 * 262.5;

    bit watch_irq;
    int irq_events;
    longint first_irq_edge = -1;
    int hold_train_id;
    int hold_length;
    int holds_done;
    int stops_done;
    longint drift_first_vid_edge;
    realtime drift_start_time;

    initial begin : irq_watch
        forever begin
            @(posedge irq);
            if (watch_irq) begin
                irq_events++;
                if (first_irq_edge < 0) begin
                    first_irq_edge = source.edge_count;
                end
                note($sformatf("irq rises at vid_clk edge %0d, %0d edges after the capture of sample 0",
                               source.edge_count, source.edge_count - source.capture_edge(0)));
            end
        end
    end

    // Holds core_clk for a number of cycles again and again, each one more than the shortest
    // allowed gap of 40 vid_clk cycles after the one before and started in a random core_clk
    // cycle, until a newer train starts or the train is stopped.
    task automatic hold_train(input int first_sample, input int cycles);
        int id;
        hold_train_id++;
        id = hold_train_id;
        while (source.edge_count < source.capture_edge(first_sample)) begin
            @(posedge vid_clk);
        end
        while (id == hold_train_id) begin
            wait_core($urandom_range(0, 4));
            @(posedge core_clk);
            core_paused = 1;
            #((cycles + 0.25) * core_period_ns);
            core_paused = 0;
            hold_length = cycles;
            holds_done++;
            wait_vid(CORE_HOLD_GAP + 1);
        end
    endtask

    // A stop of random length that restarts vid_clk at a random phase of its own grid.
    task automatic stop_vid_anywhere(input int sample);
        vid_move_ns = 0.001 * $urandom_range(0, int'(vid_period_ns * 1000.0));
        stop_vid(sample, $urandom_range(1, DRIFT_STOP_LONGEST), 0);
        stops_done++;
    endtask

    // best offset over the output from one vid_clk edge to another, with its mismatch count
    task automatic fit_offset(input longint first_edge, input longint last_edge, output longint best,
                              output int best_mismatches);
        longint n;
        int count;
        best = -1;
        best_mismatches = -1;
        for (longint candidate = 0; candidate <= 100; candidate++) begin
            count = 0;
            for (longint vid_edge = first_edge; vid_edge <= last_edge; vid_edge++) begin
                n = vid_edge - candidate - monitor.input_edge0;
                if (n >= 0 && n < monitor.expected_count
                        && monitor.observed[vid_edge - monitor.arm_edge] !== monitor.expected[n][12:0]) begin
                    count++;
                end
            end
            if (best_mismatches < 0 || count < best_mismatches) begin
                best = candidate;
                best_mismatches = count;
            end
        end
    endtask

    task automatic start_drift_set(input string set);
        start_vector_set(set);
        drift_first_vid_edge = source.edge_count;
        drift_start_time = $realtime;
        holds_done = 0;
        stops_done = 0;
        irq_events = 0;
        first_irq_edge = -1;
        reg_write(REG_IRQ_ENABLE, IRQ_INPUT_OVERFLOW | IRQ_OUTPUT_ERROR);
        watch_irq = 1;
    endtask

    // What the pins show of the clock offset: the phase sweeps that the run made, and the
    // core_clk cycles that the core lacked or had to spare against ten a sample pair, which
    // catch-up slots of 9 cycles make up when it lacks them.
    task automatic report_drift(input string when);
        longint vid_edges;
        real slip_cycles;
        longint cycles;
        longint pairs_cycles;
        vid_edges = source.edge_count - drift_first_vid_edge;
        slip_cycles = ($realtime - drift_start_time) / core_period_ns - 5.0 * ($realtime - drift_start_time) / vid_period_ns;
        cycles = monitor.window_last_cycle - monitor.window_first_cycle;
        pairs_cycles = 5 * (monitor.window_last_edge - monitor.window_first_edge);
        $display("drift %s: %0.1f ppm, %0d vid_clk cycles (%0.2f fields), phase moved by %0.1f core_clk cycles (%0.1f sweeps of a vid_clk period), %0d holds of %0d cycles, %0d vid_clk stops",
                 when, core_offset_ppm, vid_edges, real'(vid_edges) / FIELD_SAMPLES, slip_cycles, slip_cycles / 5.0,
                 holds_done, holds_done > 0 ? hold_length : 0, stops_done);
        if (monitor.aligned && pairs_cycles > 0) begin
            $display("drift %s: %0d core_clk cycles for %0d samples while compared, %0d against ten a sample pair",
                     when, cycles, monitor.window_last_edge - monitor.window_first_edge, cycles - pairs_cycles);
        end
    endtask

    // FIFO events and the latency after a loss
    task automatic report_drift_events(input string when, output logic [31:0] status);
        longint best;
        int best_mismatches;
        reg_read(REG_IRQ_STATUS, status);
        $display("drift %s: IRQ_STATUS 0x%02h, %0d irq rises, first at vid_clk edge %0d", when, status, irq_events,
                 first_irq_edge);
        if (monitor.mismatches > 0 && monitor.checked > 6000) begin
            fit_offset(monitor.window_last_edge - 4000, monitor.window_last_edge, best, best_mismatches);
            $display("drift %s: the last 4000 output samples fit a latency of %0d with %0d mismatches", when,
                     best + MODEL_DELAY, best_mismatches);
        end
    endtask

    task automatic set_core_offset(input real ppm);
        core_offset_ppm = ppm;
        core_period_ns = vid_period_ns / 5.0 / (1.0 + ppm * 1.0e-6);
        drift = 1;
    endtask

    // a new start phase of vid_clk against core_clk, taken at the next edge slot while it is stopped
    task automatic move_vid_phase();
        vid_move_ns = 0.001 * $urandom_range(0, int'(vid_period_ns * 1000.0));
    endtask

    task automatic print_drift_schedule(input string when);
        $display("drift schedule %s: core_clk %0.6f ns (%0.1f ppm against five vid_clk periods), vid_clk %0.6f ns moved by %0.3f ns",
                 when, core_period_ns, core_offset_ppm, vid_period_ns, vid_move_ns);
    endtask

    // One pass of the workload set up to last_sample under an offset, from its own reset and
    // start phase, with every output sample compared and the latency and FIFO flags checked.
    task automatic drift_pass(input string name, input real ppm, input int last_sample, input int hold_cycles,
                              input int stops);
        int spacing;
        logic [31:0] status;
        set_core_offset(ppm);
        move_vid_phase();
        print_drift_schedule(name);
        deadline_ns = $realtime + 2.0e6 + 1.3 * last_sample * vid_period_ns;
        start_drift_set("workload_ntsc");
        if (hold_cycles > 0) begin
            fork
                hold_train(DRIFT_HOLD_FROM, hold_cycles);
            join_none
        end
        spacing = (last_sample - DRIFT_STOP_FROM) / (stops + 1);
        for (int i = 0; i < stops; i++) begin
            stop_vid_anywhere(DRIFT_STOP_FROM + i * spacing);
        end
        end_vector_set_at(last_sample);
        hold_train_id++;
        report_drift(name);
        report_drift_events(name, status);
        if (monitor.offset + MODEL_DELAY != DRIFT_LATENCY) begin
            miss($sformatf("%s: latency %0d vid_clk cycles, against %0d", name, monitor.offset + MODEL_DELAY,
                           DRIFT_LATENCY));
        end
        if ((status & (IRQ_INPUT_OVERFLOW | IRQ_OUTPUT_ERROR)) != 0) begin
            miss($sformatf("%s: IRQ_STATUS is 0x%02h, with a FIFO event", name, status));
        end
        watch_irq = 0;
    endtask

    // the workload set's first samples, at the specified tolerance, at five times it and at the design's limit
    localparam real DRIFT_LIMIT_PPM = -18000.0;
    localparam int DRIFT_SAMPLES = 20000;
    localparam int DRIFT_MARGIN_SAMPLES = 7500;
    localparam int DRIFT_LIMIT_SAMPLES = 7500;
    localparam int DRIFT_STOPS = 3;

    // Holds of 16 cycles stand for an allowed hold of 15 in which a pointer synchronizer takes a
    // word one cycle late, which a simulation without delays never does.
    localparam int LATE_SYNC_HOLD_CYCLES = CORE_HOLD_CYCLES + 1;

    task automatic run_drift();
        drift_pass("slow", -DRIFT_TOLERANCE_PPM, DRIFT_SAMPLES, CORE_HOLD_CYCLES, DRIFT_STOPS);
        drift_pass("fast", DRIFT_TOLERANCE_PPM, DRIFT_SAMPLES, CORE_HOLD_CYCLES, DRIFT_STOPS);
        drift_pass("slow late", -DRIFT_TOLERANCE_PPM, DRIFT_SAMPLES, LATE_SYNC_HOLD_CYCLES, DRIFT_STOPS);
        drift_pass("fast late", DRIFT_TOLERANCE_PPM, DRIFT_SAMPLES, LATE_SYNC_HOLD_CYCLES, DRIFT_STOPS);
        drift_pass("margin slow", -DRIFT_MARGIN_PPM, DRIFT_MARGIN_SAMPLES, CORE_HOLD_CYCLES, DRIFT_STOPS);
        drift_pass("margin fast", DRIFT_MARGIN_PPM, DRIFT_MARGIN_SAMPLES, CORE_HOLD_CYCLES, DRIFT_STOPS);
        drift_pass("limit", DRIFT_LIMIT_PPM, DRIFT_LIMIT_SAMPLES, CORE_HOLD_CYCLES, DRIFT_STOPS);
        drift_beyond();
    endtask

    // Beyond the limit one hold of 15 cycles runs the output FIFO dry, and the output restarts at
    // a latency of 46 or 47. A vid_clk stop at that latency then overflows the output FIFO, which
    // is flushed and restarts at 43 or 44. Both restarts wait for the start level, so the cycle in
    // which the fourth word arrives picks one of the two. The monitor only records the output
    // here, and the segments between the two errors are compared afterwards. The hold and the
    // stop fall in active video, so that the output's 0 differs from the expected codes.
    localparam real BEYOND_PPM = -30000.0;
    localparam int BEYOND_HOLD_SAMPLE = 4568;
    localparam int BEYOND_STOP_SAMPLE = 6852;
    localparam int BEYOND_STOP_PERIODS = 100;
    localparam int BEYOND_LAST_SAMPLE = 9300;
    localparam int UNDERFLOW_RESTART_LATENCY = 46;
    localparam int FLUSH_RESTART_LATENCY = 43;
    localparam int BEYOND_ERROR_WINDOW = 100;

    function automatic bit output_matches(input longint vid_edge, input int latency);
        longint n;
        n = vid_edge - (latency - MODEL_DELAY) - monitor.input_edge0;
        if (n < 0 || n >= monitor.expected_count) begin
            return 1'b0;
        end
        return monitor.observed[vid_edge - monitor.arm_edge] === monitor.expected[n][12:0];
    endfunction

    function automatic longint first_mismatch(input longint first_edge, input longint last_edge, input int latency);
        for (longint vid_edge = first_edge; vid_edge <= last_edge; vid_edge++) begin
            if (!output_matches(vid_edge, latency)) begin
                return vid_edge;
            end
        end
        return -1;
    endfunction

    function automatic longint first_nonzero(input longint first_edge, input longint last_edge);
        for (longint vid_edge = first_edge; vid_edge <= last_edge; vid_edge++) begin
            if (monitor.observed[vid_edge - monitor.arm_edge] !== 13'h0) begin
                return vid_edge;
            end
        end
        return -1;
    endfunction

    task automatic drift_beyond();
        real ppm;
        longint hold_edge;
        longint stop_edge;
        longint last_edge;
        longint dry_edge;
        longint restart_edge;
        longint overflow_edge;
        longint second_restart_edge;
        longint best;
        int best_mismatches;
        int restart_latency;
        int flush_latency;
        logic [31:0] status;
        ppm = BEYOND_PPM;
        void'($value$plusargs("beyond_ppm=%f", ppm));
        set_core_offset(ppm);
        move_vid_phase();
        print_drift_schedule("beyond");
        deadline_ns = $realtime + 2.0e6 + 1.3 * BEYOND_LAST_SAMPLE * vid_period_ns;
        monitor.silent = 1;
        start_drift_set("workload_ntsc");

        // underflow
        hold_core(BEYOND_HOLD_SAMPLE, $urandom_range(0, 4), CORE_HOLD_CYCLES);
        hold_edge = source.edge_count;
        while (source.edge_count < source.capture_edge(BEYOND_STOP_SAMPLE - 1000)) begin
            @(posedge vid_clk);
        end
        reg_read(REG_IRQ_STATUS, status);
        $display("drift beyond: IRQ_STATUS 0x%02h after the hold", status);
        if ((status & (IRQ_INPUT_OVERFLOW | IRQ_OUTPUT_ERROR)) != IRQ_OUTPUT_ERROR) begin
            miss($sformatf("beyond: IRQ_STATUS is 0x%02h after a hold of 15 cycles at %0.1f ppm, expected output_error alone",
                           status, ppm));
        end
        reg_write(REG_IRQ_STATUS, 32'h1F);

        // overflow
        stop_vid(BEYOND_STOP_SAMPLE, BEYOND_STOP_PERIODS, 0);
        stop_edge = source.edge_count;
        while (source.edge_count < source.capture_edge(BEYOND_STOP_SAMPLE + 1000)) begin
            @(posedge vid_clk);
        end
        reg_read(REG_IRQ_STATUS, status);
        $display("drift beyond: IRQ_STATUS 0x%02h after the vid_clk stop", status);
        if ((status & (IRQ_INPUT_OVERFLOW | IRQ_OUTPUT_ERROR)) != IRQ_OUTPUT_ERROR) begin
            miss($sformatf("beyond: IRQ_STATUS is 0x%02h after a vid_clk stop at the latency of the restart, expected output_error alone",
                           status));
        end

        while (source.edge_count < source.capture_edge(BEYOND_LAST_SAMPLE) + 1) begin
            @(negedge vid_clk);
        end
        vid_running = 0;
        monitor.disarm();
        last_edge = monitor.edge_count;
        wait_core(400);
        monitor.silent = 0;
        hold_train_id++;
        report_drift("beyond");
        $display("drift beyond: %0d irq rises, first at vid_clk edge %0d", irq_events, first_irq_edge);
        watch_irq = 0;

        // 43 up to the underflow, then 0 until the restart
        dry_edge = first_mismatch(monitor.input_edge0 + DRIFT_LATENCY - MODEL_DELAY, last_edge, DRIFT_LATENCY);
        if (dry_edge < 0 || dry_edge < hold_edge - BEYOND_ERROR_WINDOW || dry_edge > hold_edge + BEYOND_ERROR_WINDOW) begin
            miss($sformatf("beyond: the output at a latency of %0d first differs at vid_clk edge %0d, where an underflow was expected near the hold at edge %0d",
                           DRIFT_LATENCY, dry_edge, hold_edge));
            return;
        end
        restart_edge = first_nonzero(dry_edge, last_edge);
        $display("drift beyond: output 0 from vid_clk edge %0d, %0d edges after the hold, for %0d edges",
                 dry_edge, dry_edge - hold_edge, restart_edge - dry_edge);
        if (restart_edge < 0 || restart_edge >= stop_edge) begin
            miss($sformatf("beyond: no output restart between the underflow at edge %0d and the vid_clk stop at edge %0d",
                           dry_edge, stop_edge));
            return;
        end

        // the restart's latency, then every sample at it up to the overflow
        fit_offset(restart_edge, restart_edge + 2000, best, best_mismatches);
        restart_latency = best + MODEL_DELAY;
        $display("drift beyond: the output restarts at vid_clk edge %0d with a latency of %0d (%0d mismatches over 2000 samples)",
                 restart_edge, restart_latency, best_mismatches);
        if (restart_latency != UNDERFLOW_RESTART_LATENCY && restart_latency != UNDERFLOW_RESTART_LATENCY + 1) begin
            miss($sformatf("beyond: the output restarts at a latency of %0d, against %0d or %0d", restart_latency,
                           UNDERFLOW_RESTART_LATENCY, UNDERFLOW_RESTART_LATENCY + 1));
            return;
        end
        overflow_edge = first_mismatch(restart_edge, last_edge, restart_latency);
        if (overflow_edge < 0 || overflow_edge < stop_edge || overflow_edge > stop_edge + BEYOND_ERROR_WINDOW) begin
            miss($sformatf("beyond: the output at a latency of %0d first differs at vid_clk edge %0d, where an overflow was expected after the stop at edge %0d",
                           restart_latency, overflow_edge, stop_edge));
            return;
        end
        second_restart_edge = first_nonzero(overflow_edge, last_edge);
        $display("drift beyond: output 0 from vid_clk edge %0d, %0d edges after the stop, for %0d edges",
                 overflow_edge, overflow_edge - stop_edge, second_restart_edge - overflow_edge);
        if (second_restart_edge < 0) begin
            miss("beyond: no output restart after the overflow");
            return;
        end

        // 43 again after the flush, to the end
        fit_offset(second_restart_edge, second_restart_edge + 2000, best, best_mismatches);
        flush_latency = best + MODEL_DELAY;
        $display("drift beyond: the output restarts at vid_clk edge %0d with a latency of %0d", second_restart_edge,
                 flush_latency);
        if (flush_latency != FLUSH_RESTART_LATENCY && flush_latency != FLUSH_RESTART_LATENCY + 1) begin
            miss($sformatf("beyond: the output restarts at a latency of %0d after the flush, against %0d or %0d",
                           flush_latency, FLUSH_RESTART_LATENCY, FLUSH_RESTART_LATENCY + 1));
            return;
        end
        best = first_mismatch(second_restart_edge, last_edge, flush_latency);
        if (best >= 0) begin
            miss($sformatf("beyond: output sample at vid_clk edge %0d differs after the restart at a latency of %0d",
                           best, flush_latency));
        end
        $display("drift beyond: samples compared %0d at %0d, %0d at %0d, %0d at %0d after the flush",
                 dry_edge - (monitor.input_edge0 + DRIFT_LATENCY - MODEL_DELAY), DRIFT_LATENCY,
                 overflow_edge - restart_edge, restart_latency, last_edge - second_restart_edge + 1, flush_latency);
    endtask

    // A vector set under the drift schedule of the plusargs: with +holds, core_clk holds
    // throughout (15 cycles, or +hold_cycles=N), with +stops=N, N vid_clk stops spread over the
    // set, with +last_sample=N, only that part.
    task automatic run_drift_trial();
        string set;
        int last_sample;
        int stops;
        int spacing;
        int hold_cycles;
        logic [31:0] status;
        set = "workload_ntsc";
        if (!$value$plusargs("hold_cycles=%d", hold_cycles)) begin
            hold_cycles = CORE_HOLD_CYCLES;
        end
        void'($value$plusargs("set=%s", set));
        if (!$value$plusargs("stops=%d", stops)) begin
            stops = 0;
        end
        deadline_ns = 1.0e8;
        start_drift_set(set);
        if (!$value$plusargs("last_sample=%d", last_sample) || last_sample >= source.sample_count) begin
            last_sample = source.sample_count - 1;
        end
        deadline_ns = $realtime + 2.0e6 + 1.3 * last_sample * vid_period_ns;
        if ($test$plusargs("holds")) begin
            fork
                hold_train(DRIFT_HOLD_FROM, hold_cycles);
            join_none
        end
        spacing = (last_sample - DRIFT_STOP_FROM) / (stops + 1);
        for (int i = 0; i < stops; i++) begin
            stop_vid_anywhere(DRIFT_STOP_FROM + i * spacing);
        end
        if (last_sample == source.sample_count - 1) begin
            finish_vector_set(set, 0);
        end
        else begin
            end_vector_set_at(last_sample);
        end
        hold_train_id++;
        report_drift("run");
        report_drift_events("run", status);
        if (monitor.offset + MODEL_DELAY != DRIFT_LATENCY) begin
            miss($sformatf("latency %0d vid_clk cycles, against %0d", monitor.offset + MODEL_DELAY, DRIFT_LATENCY));
        end
        if ((status & (IRQ_INPUT_OVERFLOW | IRQ_OUTPUT_ERROR)) != 0) begin
            miss($sformatf("IRQ_STATUS is 0x%02h, with a FIFO event", status));
        end
    endtask

    // output FIFO run

    // Every output word by the vid_clk edge that presents it, for runs in which the latency
    // changes. The monitor is disarmed there, since it compares at one offset only.
    logic [12:0] presented[longint];
    bit recording;

    initial begin : output_recorder
        forever begin
            @(negedge vid_clk);
            if (recording) begin
                presented[source.edge_count] = {vout_field, vout_vs, vout_hs, vout_data};
            end
        end
    end

    function automatic logic [12:0] expected_at(input longint vid_edge, input int latency);
        longint n;
        n = vid_edge - source.capture_edge(0) - (latency - MODEL_DELAY);
        if (n < 0 || n >= monitor.expected_count) begin
            return 'x;
        end
        return monitor.expected[n][12:0];
    endfunction

    function automatic longint sample_at(input longint vid_edge, input int latency);
        return vid_edge - source.capture_edge(0) - (latency - MODEL_DELAY);
    endfunction

    // latency under which the words of the edges from first to last match best
    function automatic int best_latency(input longint first, input longint last);
        int best;
        int best_count;
        int count;
        best = -1;
        best_count = -1;
        for (int latency = MODEL_DELAY; latency <= 80; latency++) begin
            count = 0;
            for (longint e = first; e <= last; e++) begin
                if (presented.exists(e) && presented[e] === expected_at(e, latency)) begin
                    count++;
                end
            end
            if (count > best_count) begin
                best = latency;
                best_count = count;
            end
        end
        return best;
    endfunction

    int segment_latency;
    longint segment_restart;
    longint segment_first_sample;
    longint segment_last_old_sample;

    // Checks the edges from first to last as one segment: the words of the old latency, then
    // zeros while the output waits, then every word at one latency to the end. The old latency
    // is -1 for the first segment, which starts with zeros only.
    task automatic check_segment(input string name, input longint first, input longint last,
                                 input int old_latency);
        longint e;
        longint last_old;
        segment_latency = best_latency(last - 2000 > first ? last - 2000 : first, last);
        e = last;
        while (e >= first && presented.exists(e) && presented[e] === expected_at(e, segment_latency)) begin
            e--;
        end
        segment_restart = e + 1;
        segment_first_sample = sample_at(segment_restart, segment_latency);
        last_old = first - 1;
        for (longint k = first; k < segment_restart; k++) begin
            if (!presented.exists(k)) begin
                miss($sformatf("%s: no output word recorded at vid_clk edge %0d", name, k));
            end
            else if (old_latency >= 0 && k == last_old + 1 && presented[k] === expected_at(k, old_latency)) begin
                last_old = k;
            end
            else if (presented[k] !== 13'd0) begin
                miss($sformatf("%s: vid_clk edge %0d presents %s, neither the next sample at latency %0d nor 0 while the output waits",
                               name, k, monitor.sample_text(presented[k]), old_latency));
            end
        end
        segment_last_old_sample = old_latency < 0 ? -1 : sample_at(last_old, old_latency);
        $display("%s: latency %0d from vid_clk edge %0d (sample %0d) to edge %0d, %0d words at latency %0d up to sample %0d and %0d zeros before it",
                 name, segment_latency, segment_restart, segment_first_sample, last, last_old - first + 1,
                 old_latency, segment_last_old_sample, segment_restart - last_old - 1);
        if (last - segment_restart < 1000) begin
            miss($sformatf("%s: only %0d words match at one latency before edge %0d", name, last - segment_restart, last));
        end
    endtask

    // A core_clk hold of 20 cycles runs the output FIFO dry, and the restart at the start level
    // sets a latency of 47. A vid_clk stop then leaves 18 or 19 words for a FIFO of 16, so the
    // core side finds it full, flushes it and restarts at 43. Each event is met twice, the
    // stops after samples of both parities.
    localparam int UNDERFLOW_HOLD_CYCLES = 20;
    localparam int UNDERFLOW_LATENCY = 47;
    localparam int FLUSH_LATENCY = 43;
    localparam int FIFO_EVENTS = 4;
    localparam int FIFO_EVENT_SAMPLE[FIFO_EVENTS] = '{4000, 10000, 16000, 22001};
    localparam int FIFO_RUN_LAST_SAMPLE = 28000;

    task automatic expect_output_error(input string when);
        expect_irq_status(IRQ_INPUT_OVERFLOW | IRQ_OUTPUT_ERROR, IRQ_OUTPUT_ERROR, when);
        if (irq !== 1'b1) begin
            miss($sformatf("irq is %b with output_error pending and enabled %s", irq, when));
        end
        reg_write(REG_IRQ_STATUS, IRQ_OUTPUT_ERROR);
        expect_irq(1'b0, $sformatf("after clearing output_error %s", when));
    endtask

    task automatic run_output_fifo();
        longint edges[$];
        int sample;
        deadline_ns = $realtime + 8.0e6;
        start_vector_set("windows");
        monitor.disarm();
        recording = 1;
        edges.push_back(source.edge_count + 1);
        reg_write(REG_IRQ_ENABLE, IRQ_OUTPUT_ERROR | IRQ_INPUT_OVERFLOW);

        for (int k = 0; k < FIFO_EVENTS; k++) begin
            sample = FIFO_EVENT_SAMPLE[k];
            if (k % 2 == 0) begin
                hold_core(sample, 0, UNDERFLOW_HOLD_CYCLES);
            end
            else begin
                stop_vid(sample, 100, 0);
            end
            edges.push_back(source.capture_edge(sample));
            wait_vid(100);
            expect_output_error($sformatf("after %s at sample %0d", k % 2 ? "a vid_clk stop" : "a core_clk hold", sample));
        end

        while (source.edge_count < source.capture_edge(FIFO_RUN_LAST_SAMPLE) + 1) begin
            @(negedge vid_clk);
        end
        vid_running = 0;
        wait_core(400);
        recording = 0;
        edges.push_back(source.capture_edge(FIFO_RUN_LAST_SAMPLE) - FLUSH_LATENCY + 1);

        // every word between the events, at the latency that each restart sets
        check_segment("start", edges[0], edges[1], -1);
        if (segment_latency != FLUSH_LATENCY || segment_first_sample > 0) begin
            miss($sformatf("the output starts at a latency of %0d with sample %0d, expected %0d from sample 0",
                           segment_latency, segment_first_sample, FLUSH_LATENCY));
        end
        for (int k = 0; k < FIFO_EVENTS; k++) begin
            check_segment($sformatf("%s at sample %0d", k % 2 ? "vid_clk stop" : "core_clk hold", FIFO_EVENT_SAMPLE[k]),
                          edges[k + 1], edges[k + 2], segment_latency);
            if (k % 2 == 0 && segment_first_sample != segment_last_old_sample + 1) begin
                miss($sformatf("the output goes on with sample %0d after sample %0d across the underflow",
                               segment_first_sample, segment_last_old_sample));
            end
            if (k % 2 == 1 && segment_first_sample <= segment_last_old_sample) begin
                miss($sformatf("the output repeats from sample %0d after sample %0d across the flush",
                               segment_first_sample, segment_last_old_sample));
            end
            if (k % 2 == 0 && segment_latency != UNDERFLOW_LATENCY) begin
                miss($sformatf("the restart after the underflow at sample %0d set a latency of %0d, expected %0d",
                               FIFO_EVENT_SAMPLE[k], segment_latency, UNDERFLOW_LATENCY));
            end
            if (k % 2 == 1 && segment_latency != FLUSH_LATENCY) begin
                miss($sformatf("the restart after the flush at sample %0d set a latency of %0d, expected %0d",
                               FIFO_EVENT_SAMPLE[k], segment_latency, FLUSH_LATENCY));
            end
        end
        expect_irq_status(IRQ_INPUT_OVERFLOW | IRQ_OUTPUT_ERROR, 0, "at the end of the output FIFO run");
    endtask

    // history window

    logic [31:0] history_words[];
    int history_count;

    task automatic load_history(input string set);
        logic [31:0] words[1 << 19];
        for (int i = 0; i < (1 << 19); i++) begin
            words[i] = 'x;
        end
        $readmemh(vector_path(set, "history"), words);
        history_count = 0;
        while (history_count < (1 << 19) && !$isunknown(words[history_count])) begin
            history_count++;
        end
        history_words = new[history_count];
        for (int i = 0; i < history_count; i++) begin
            history_words[i] = words[i];
        end
        if (history_count == 0) begin
            miss($sformatf("no history words read from %s", vector_path(set, "history")));
        end
    endtask

    // y[j] is in the history from the capture of input sample 2 j + HISTORY_LAG on, at the
    // core_clk phase of every read of the trial that set this value
    localparam int HISTORY_LAG = 18;

    function automatic int written_index(input longint vid_edge);
        return int'((vid_edge - source.capture_edge(0) - HISTORY_LAG) / 2);
    endfunction

    int history_reads;
    int history_recent;
    int history_near;
    bit history_stop;

    // A read is served between bit 15 of its frame and the first data bit, and returns the
    // latest y[j] with j mod 1024 at the location as the bank holds it in the serving cycle.
    // The bench takes the edges of those two bits, widened by one sample each way, so a word
    // may hold one of two indices only for a location that is written during the read.
    task automatic check_history_read(input int location, input longint request_edge,
                                      input longint data_edge, input logic [31:0] value);
        int first;
        int last;
        int candidates;
        bit matched;
        bit recent;
        first = written_index(request_edge) - 1;
        last = written_index(data_edge) + 1;
        candidates = 0;
        matched = 0;
        for (int j = last; j > first - 1024; j--) begin
            if ((j & 1023) == location && j >= 0 && j < history_count) begin
                candidates++;
                if (value === history_words[j]) begin
                    matched = 1;
                    recent = j > first;
                end
            end
        end
        history_reads++;
        if (candidates > 1) begin
            history_near++;
            history_recent += int'(matched && recent);
        end
        if (!matched) begin
            miss($sformatf("history location %0d reads 0x%08h between samples %0d and %0d, the model has 0x%08h at sample %0d",
                           location, value, first, last, history_words[last - ((last - location) & 1023)],
                           last - ((last - location) & 1023)));
        end
    endtask

    // Reads at every core_clk cycle of a sample pair and on every bank, so that some requests
    // meet a canceller read or the write of their bank. Three in four go through the locations
    // in turn, and the fourth aims at the location being written.
    task automatic read_history_while_playing(input int last_sample);
        logic [31:0] value;
        int location;
        int next;
        longint request_edge;
        longint data_edge;
        next = 0;
        for (int r = 0; !history_stop; r++) begin
            wait_vid(1 + r % 7);
            #((r % 5) * core_period_ns);
            if (source.edge_count > source.capture_edge(last_sample)) begin
                break;
            end
            if (r % 4 == 3) begin
                location = (written_index(source.edge_count) + 21 + (r / 4) % 9 - 5) & 1023;
            end
            else begin
                location = next;
                next = (next + 1) & 1023;
            end
            fork
                reg_read(WIN_HISTORY + location, value);
                begin
                    wait (spi.in_frame && spi.bit_index == 15);
                    request_edge = source.edge_count;
                    wait (spi.in_frame && spi.bit_index == 24);
                    data_edge = source.edge_count;
                end
            join
            check_history_read(location, request_edge, data_edge, value);
        end
    endtask

    localparam int HISTORY_FIRST_SAMPLE = 2200;
    localparam int HISTORY_END_MARGIN = 2000;

    // PAL solve to its end, with the history window read throughout
    task automatic run_solve_pal();
        deadline_ns = 3.0e7;
        load_history("solve_pal");
        start_vector_set("solve_pal");
        while (source.edge_count < source.capture_edge(HISTORY_FIRST_SAMPLE)) begin
            @(posedge vid_clk);
        end
        read_history_while_playing(source.sample_count - HISTORY_END_MARGIN);
        $display("history reads: %0d, %0d of them while their location was written, %0d of those returned the new sample",
                 history_reads, history_near, history_recent);
        if (history_reads < 1024 || history_near == 0 || history_recent == 0 || history_recent == history_near) begin
            miss("the history reads did not cover every location and both outcomes of a read that meets the write");
        end
        finish_vector_set("solve_pal", 0);
        check_average("solve_pal", 8);
        expect_irq_status(IRQ_REF_DONE, IRQ_REF_DONE, "after the reference round");
    endtask
endmodule
