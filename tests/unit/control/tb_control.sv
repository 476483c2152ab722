`timescale 1ns/1ps

module tb_control;

    localparam real CORE_HALF = 3.7035;
    localparam real VID_HALF = 18.5175;
    localparam real SPI_HALF = 50.0;
    localparam real SCAN_HALF = 25.0;
    localparam int  COMMANDS = 2048;

    localparam logic [7:0] OP_WRITE = 8'h01;
    localparam logic [7:0] OP_READ = 8'h02;
    localparam logic [7:0] OP_CUT = 8'h03;
    localparam logic [7:0] OP_RESET_IN_FRAME = 8'h04;
    localparam logic [7:0] OP_EVENT = 8'h05;
    localparam logic [7:0] OP_STATUS = 8'h06;
    localparam logic [7:0] OP_CHECK_CFG = 8'h07;
    localparam logic [7:0] OP_CHECK_IRQ = 8'h08;
    localparam logic [7:0] OP_CHECK_CLEAR = 8'h09;
    localparam logic [7:0] OP_RESET = 8'h0A;
    localparam logic [7:0] OP_IDLE = 8'h0B;
    localparam logic [7:0] OP_CHECK_SOFT = 8'h0C;
    localparam logic [7:0] OP_DIRECT_WRITE = 8'h0D;
    localparam logic [7:0] OP_DIRECT_READ = 8'h0E;
    localparam logic [7:0] OP_DIRECT_WRITE_EVENT = 8'h0F;
    localparam logic [7:0] OP_CHECK_REQUESTS = 8'h10;
    localparam logic [7:0] OP_END = 8'hFF;

    logic core_clk_in = 1'b0;
    logic vid_clk_in = 1'b0;
    logic spi_clk_in = 1'b0;
    logic scan_clk = 1'b0;
    logic scan_clk_run = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic rst_n = 1'b1;

    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic spi_miso;

    logic core_clk;
    logic vid_clk;
    logic spi_clk;
    logic lms_clk;
    logic avg_clk;
    logic core_rst_n;
    logic pipe_rst_n;
    logic video_core_rst_n;
    logic video_vid_rst_n;
    logic spi_rst_n;
    logic soft_reset_video;
    logic soft_reset_pipeline;
    logic lms_clock_enable = 1'b0;
    logic avg_clock_enable = 1'b0;

    logic        port_req_toggle;
    logic        port_req_write;
    logic [14:0] port_req_addr;
    logic [31:0] port_req_wdata;
    logic        direct_mode = 1'b0;
    logic        direct_toggle = 1'b0;
    logic        direct_write = 1'b0;
    logic [14:0] direct_addr = '0;
    logic [31:0] direct_wdata = '0;
    logic        req_toggle;
    logic        req_write;
    logic [14:0] req_addr;
    logic [31:0] req_wdata;
    logic        ack_toggle;
    logic [31:0] ack_rdata;

    logic        cfg_pal;
    logic        cfg_cancel_enable;
    logic        cfg_burst_lms_enable;
    logic        cfg_ref_lms_enable;
    logic        cfg_freeze;
    logic        cfg_nco_enable;
    logic        cmd_clear_taps;
    logic [15:0] cfg_burst_i;
    logic [15:0] cfg_burst_q;
    logic [31:0] cfg_nco_freq;
    logic [4:0]  cfg_kp_shift;
    logic [4:0]  cfg_ki_shift;
    logic [4:0]  cfg_mu_burst;
    logic [4:0]  cfg_mu_ref;
    logic [9:0]  cfg_win_a;
    logic [9:0]  cfg_win_b;
    logic [9:0]  cfg_ref_line;
    logic [9:0]  cfg_ref_w;
    logic [10:0] cfg_ref_s;
    logic [7:0]  cfg_ref_polarity;
    logic [2:0]  cfg_avg_fields_log2;
    logic [9:0]  cfg_sync_threshold;
    logic [9:0]  cfg_blank_level;

    logic        sync_locked = 1'b0;
    logic        nco_locked = 1'b0;
    logic        output_started = 1'b0;
    logic        ref_aligned = 1'b0;
    logic [4:0]  avg_field_count = '0;
    logic        ref_busy = 1'b0;
    logic [4:0]  events = '0;
    logic        irq;

    logic        coef_req;
    logic        coef_we;
    logic [5:0]  coef_addr;
    logic [23:0] coef_wdata;
    logic        coef_ack;
    logic [23:0] coef_rdata;
    logic        hist_req;
    logic [9:0]  hist_addr;
    logic        hist_ack;
    logic [31:0] hist_rdata;
    logic        wave_req;
    logic        wave_we;
    logic [8:0]  wave_addr;
    logic [23:0] wave_wdata;
    logic        wave_ack;
    logic [23:0] wave_rdata;
    logic        avgmem_req;
    logic [9:0]  avgmem_addr;
    logic        avgmem_ack;
    logic [23:0] avgmem_rdata;

    int errors = 0;
    int checks = 0;

    logic fifo_out_done;
    logic fifo_in_done;
    logic sram_done;
    int   fifo_out_errors;
    int   fifo_in_errors;
    int   sram_errors;

    // clocks
    always #(CORE_HALF) core_clk_in = !core_clk_in;
    always #(VID_HALF) vid_clk_in = !vid_clk_in;
    always #(SCAN_HALF) scan_clk = scan_clk_run ? !scan_clk : 1'b0;

    task automatic fail(input string message);
        errors++;
        $display("[%0t] tb_control: error: %s", $time, message);
    endtask

    // units under test
    clock_reset u_clock_reset (
        .core_clk_in         (core_clk_in),
        .vid_clk_in          (vid_clk_in),
        .spi_clk_in          (spi_clk_in),
        .scan_clk            (scan_clk),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .rst_n               (rst_n),
        .soft_reset_video    (soft_reset_video),
        .soft_reset_pipeline (soft_reset_pipeline),
        .lms_clock_enable    (lms_clock_enable),
        .avg_clock_enable    (avg_clock_enable),
        .core_clk            (core_clk),
        .vid_clk             (vid_clk),
        .spi_clk             (spi_clk),
        .lms_clk             (lms_clk),
        .avg_clk             (avg_clk),
        .core_rst_n          (core_rst_n),
        .pipe_rst_n          (pipe_rst_n),
        .video_core_rst_n    (video_core_rst_n),
        .video_vid_rst_n     (video_vid_rst_n),
        .spi_rst_n           (spi_rst_n)
    );

    spi_port u_spi_port (
        .spi_clk    (spi_clk),
        .spi_rst_n  (spi_rst_n),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .req_toggle (port_req_toggle),
        .req_write  (port_req_write),
        .req_addr   (port_req_addr),
        .req_wdata  (port_req_wdata),
        .ack_toggle (ack_toggle),
        .ack_rdata  (ack_rdata),
        .scan_en    (scan_en)
    );

    // the direct path reaches the register file without the SPI port, for accesses closer than a frame
    assign req_toggle = direct_mode ? direct_toggle : port_req_toggle;
    assign req_write  = direct_mode ? direct_write : port_req_write;
    assign req_addr   = direct_mode ? direct_addr : port_req_addr;
    assign req_wdata  = direct_mode ? direct_wdata : port_req_wdata;

    register_file u_register_file (
        .clk                  (core_clk),
        .rst_n                (core_rst_n),
        .spi_req_toggle       (req_toggle),
        .spi_req_write        (req_write),
        .spi_req_addr         (req_addr),
        .spi_req_wdata        (req_wdata),
        .spi_ack_toggle       (ack_toggle),
        .spi_ack_rdata        (ack_rdata),
        .cfg_pal              (cfg_pal),
        .cfg_cancel_enable    (cfg_cancel_enable),
        .cfg_burst_lms_enable (cfg_burst_lms_enable),
        .cfg_ref_lms_enable   (cfg_ref_lms_enable),
        .cfg_freeze           (cfg_freeze),
        .cfg_nco_enable       (cfg_nco_enable),
        .cmd_clear_taps       (cmd_clear_taps),
        .cfg_burst_i          (cfg_burst_i),
        .cfg_burst_q          (cfg_burst_q),
        .cfg_nco_freq         (cfg_nco_freq),
        .cfg_kp_shift         (cfg_kp_shift),
        .cfg_ki_shift         (cfg_ki_shift),
        .cfg_mu_burst         (cfg_mu_burst),
        .cfg_mu_ref           (cfg_mu_ref),
        .cfg_win_a            (cfg_win_a),
        .cfg_win_b            (cfg_win_b),
        .cfg_ref_line         (cfg_ref_line),
        .cfg_ref_w            (cfg_ref_w),
        .cfg_ref_s            (cfg_ref_s),
        .cfg_ref_polarity     (cfg_ref_polarity),
        .cfg_avg_fields_log2  (cfg_avg_fields_log2),
        .cfg_sync_threshold   (cfg_sync_threshold),
        .cfg_blank_level      (cfg_blank_level),
        .soft_reset_video     (soft_reset_video),
        .soft_reset_pipeline  (soft_reset_pipeline),
        .sync_locked          (sync_locked),
        .nco_locked           (nco_locked),
        .output_started       (output_started),
        .ref_aligned          (ref_aligned),
        .avg_field_count      (avg_field_count),
        .ref_busy             (ref_busy),
        .event_saturation     (events[0]),
        .event_lock_lost      (events[1]),
        .event_input_overflow (events[2]),
        .event_output_error   (events[3]),
        .event_ref_done       (events[4]),
        .coef_req             (coef_req),
        .coef_we              (coef_we),
        .coef_addr            (coef_addr),
        .coef_wdata           (coef_wdata),
        .coef_ack             (coef_ack),
        .coef_rdata           (coef_rdata),
        .hist_req             (hist_req),
        .hist_addr            (hist_addr),
        .hist_ack             (hist_ack),
        .hist_rdata           (hist_rdata),
        .wave_req             (wave_req),
        .wave_we              (wave_we),
        .wave_addr            (wave_addr),
        .wave_wdata           (wave_wdata),
        .wave_ack             (wave_ack),
        .wave_rdata           (wave_rdata),
        .avgmem_req           (avgmem_req),
        .avgmem_addr          (avgmem_addr),
        .avgmem_ack           (avgmem_ack),
        .avgmem_rdata         (avgmem_rdata),
        .irq                  (irq),
        .scan_en              (scan_en)
    );

    // memory window stand-ins
    window_responder #(.WIDTH(24), .ADDR_WIDTH(6), .NAME("coef")) u_coef (
        .clk (core_clk), .rst_n (pipe_rst_n), .req (coef_req), .we (coef_we), .addr (coef_addr),
        .wdata (coef_wdata), .ack (coef_ack), .rdata (coef_rdata)
    );

    window_responder #(.WIDTH(24), .ADDR_WIDTH(9), .NAME("wave")) u_wave (
        .clk (core_clk), .rst_n (pipe_rst_n), .req (wave_req), .we (wave_we), .addr (wave_addr),
        .wdata (wave_wdata), .ack (wave_ack), .rdata (wave_rdata)
    );

    window_responder #(.WIDTH(24), .ADDR_WIDTH(10), .NAME("avgmem"), .PATTERN(1)) u_avgmem (
        .clk (core_clk), .rst_n (pipe_rst_n), .req (avgmem_req), .we (1'b0), .addr (avgmem_addr),
        .wdata (24'd0), .ack (avgmem_ack), .rdata (avgmem_rdata)
    );

    window_responder #(.WIDTH(32), .ADDR_WIDTH(10), .NAME("hist"), .PATTERN(2)) u_hist (
        .clk (core_clk), .rst_n (pipe_rst_n), .req (hist_req), .we (1'b0), .addr (hist_addr),
        .wdata (32'd0), .ack (hist_ack), .rdata (hist_rdata)
    );

    // gated clocks of the register file and the SPI port
    localparam int GATES = 20;
    localparam int GATE_DECODE = 0;
    localparam int GATE_ANSWER = 1;
    localparam int GATE_CONTROL = 2;
    localparam int GATE_SCRATCH = 14;
    localparam int GATE_VIDEO_RESET_COUNT = 15;
    localparam int GATE_SATURATION_COUNT = 17;
    localparam int GATE_REQUEST = 18;
    localparam int GATE_WRITE_DATA = 19;

    logic [GATES-1:0] gate_clocks;
    int               gate_edges [GATES];

    assign gate_clocks = {
        u_spi_port.write_data_clk,
        u_spi_port.request_clk,
        u_register_file.saturation_count_clk,
        u_register_file.pipeline_reset_count_clk,
        u_register_file.video_reset_count_clk,
        u_register_file.scratch_clk,
        u_register_file.saturation_limit_clk,
        u_register_file.sync_clk,
        u_register_file.reference_average_clk,
        u_register_file.reference_position_clk,
        u_register_file.reference_line_clk,
        u_register_file.window_clk,
        u_register_file.lms_step_clk,
        u_register_file.nco_gain_clk,
        u_register_file.nco_frequency_clk,
        u_register_file.burst_phasor_clk,
        u_register_file.interrupt_enable_clk,
        u_register_file.control_clk,
        u_register_file.answer_clk,
        u_register_file.decode_clk
    };

    for (genvar gate = 0; gate < GATES; gate++) begin : g_gate_edges
        initial gate_edges[gate] = 0;
        always @(posedge gate_clocks[gate]) begin
            gate_edges[gate]++;
        end
    end

    // no window request may reach a unit in reset
    always @(posedge core_clk) begin
        if (core_rst_n && !pipe_rst_n && (coef_req || wave_req || avgmem_req || hist_req)) begin
            fail("window request while the pipeline is in reset");
        end
    end

    // reset monitors
    int clear_pulses = 0;
    int video_soft_resets = 0;
    int pipeline_soft_resets = 0;
    int pipe_low_cycles = 0;
    int video_low_cycles = 0;
    logic clear_was_high = 1'b0;

    // every answer of the register file toggles spi_ack_toggle once
    int   answers = 0;
    logic last_ack_toggle = 1'b0;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            answers = 0;
            last_ack_toggle = 1'b0;
        end else begin
            if (ack_toggle != last_ack_toggle) begin
                answers++;
            end
            last_ack_toggle = ack_toggle;
        end
    end

    always @(posedge core_clk) begin
        if (cmd_clear_taps) begin
            clear_pulses++;
            if (clear_was_high) begin
                fail("cmd_clear_taps high for more than one cycle");
            end
        end
        clear_was_high <= cmd_clear_taps;
    end

    logic pipe_soft_active = 1'b0;
    logic video_soft_active = 1'b0;

    always @(negedge pipe_rst_n) begin
        pipe_soft_active = core_rst_n && !test_mode;
        pipe_low_cycles = 0;
    end

    always @(negedge video_core_rst_n) begin
        video_soft_active = core_rst_n && !test_mode;
        video_low_cycles = 0;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            pipe_soft_active = 1'b0;
            video_soft_active = 1'b0;
        end
        if (pipe_soft_active) begin
            if (!pipe_rst_n) begin
                pipe_low_cycles++;
            end else begin
                pipeline_soft_resets++;
                pipe_soft_active = 1'b0;
                if (pipe_low_cycles != 32) begin
                    fail($sformatf("soft pipeline reset lasted %0d cycles, not 32", pipe_low_cycles));
                end
            end
        end
        if (video_soft_active) begin
            if (!video_core_rst_n) begin
                video_low_cycles++;
            end else begin
                video_soft_resets++;
                video_soft_active = 1'b0;
                if (video_low_cycles != 32) begin
                    fail($sformatf("soft video reset lasted %0d cycles, not 32", video_low_cycles));
                end
            end
        end
    end

    // release order: core 2 core_clk edges after rst_n, then pipe and video one edge later,
    // then the video clock side 2 vid_clk edges after the core side
    always @(posedge rst_n) begin
        if (!test_mode) begin
            repeat (2) @(posedge core_clk_in);
            #0.1;
            if (!core_rst_n) fail("core_rst_n not released 2 core_clk edges after rst_n");
            if (!pipe_rst_n) begin
                @(posedge core_clk_in);
                #0.1;
                if (!pipe_rst_n || !video_core_rst_n) fail("pipe or video reset not released one edge after core_rst_n");
            end else begin
                fail("pipe_rst_n released with core_rst_n");
            end
        end
    end

    always @(posedge video_core_rst_n) begin
        if (!test_mode) begin
            if (video_vid_rst_n) fail("video_vid_rst_n released before video_core_rst_n");
            repeat (2) @(posedge vid_clk_in);
            #0.1;
            if (!video_vid_rst_n) fail("video_vid_rst_n not released 2 vid_clk edges after video_core_rst_n");
        end
    end

    // from a random start a derived reset that is already low takes effect at its next clock
    // edge in simulation, so the power-up reset is not judged here
    always @(negedge rst_n) begin
        #0.1;
        if ($time > 10 && (core_rst_n || pipe_rst_n || video_core_rst_n || video_vid_rst_n || spi_rst_n)) begin
            fail("a reset did not assert at once with rst_n");
        end
    end

    always @(negedge video_core_rst_n) begin
        #0.1;
        if (video_vid_rst_n) fail("video_vid_rst_n did not assert with the video reset");
    end

    // SPI master, mode 0
    task automatic spi_frame(input int bits, input logic [55:0] frame, output logic [31:0] miso_word);
        miso_word = '0;
        spi_cs_n = 1'b0;
        for (int bit_index = 0; bit_index < bits; bit_index++) begin
            spi_mosi = frame[55 - bit_index];
            #(SPI_HALF);
            if (bit_index >= 24) begin
                miso_word = {miso_word[30:0], spi_miso};
            end
            spi_clk_in = 1'b1;
            #(SPI_HALF);
            spi_clk_in = 1'b0;
        end
        #(SPI_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(2 * SPI_HALF);
    endtask

    function automatic logic [55:0] frame_of(input logic write, input logic [14:0] address, input logic [31:0] data);
        return {write, address, 8'h00, data};
    endfunction

    // direct register port
    task automatic direct_access(input logic write, input logic [14:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output int cycles);
        @(posedge core_clk);
        direct_mode   <= 1'b1;
        direct_write  <= write;
        direct_addr   <= address;
        direct_wdata  <= data;
        direct_toggle <= !direct_toggle;
        cycles = 0;
        @(posedge core_clk);
        while (ack_toggle != direct_toggle) begin
            @(posedge core_clk);
            cycles++;
        end
        read_data = ack_rdata;
    endtask

    // command player
    logic [255:0] commands [COMMANDS];
    logic [255:0] command;
    logic [7:0]   op;
    logic [14:0]  address;
    logic [31:0]  data;
    logic [7:0]   argument;
    logic [191:0] expected_cfg;
    logic [191:0] actual_cfg;
    logic [31:0]  read_data;
    logic [55:0]  frame;
    int           cycles;
    string        vector_file;

    assign actual_cfg = {20'd0, cfg_pal, cfg_cancel_enable, cfg_burst_lms_enable, cfg_ref_lms_enable, cfg_freeze,
                         cfg_nco_enable, cfg_burst_i, cfg_burst_q, cfg_nco_freq, cfg_kp_shift, cfg_ki_shift,
                         cfg_mu_burst, cfg_mu_ref, cfg_win_a, cfg_win_b, cfg_ref_line, cfg_ref_w, cfg_ref_s,
                         cfg_ref_polarity, cfg_avg_fields_log2, cfg_sync_threshold, cfg_blank_level};

    task automatic check_equal(input string what, input logic [31:0] actual, input logic [31:0] expected);
        checks++;
        if (actual !== expected) begin
            fail($sformatf("%s: got %08h, expected %08h", what, actual, expected));
        end
    endtask

    task automatic play_commands();
        for (int index = 0; index < COMMANDS; index++) begin
            command      = commands[index];
            op           = command[255:248];
            address      = command[246:232];
            data         = command[231:200];
            argument     = command[199:192];
            expected_cfg = command[191:0];
            case (op)
                OP_WRITE: begin
                    spi_frame(56, frame_of(1'b1, address, data), read_data);
                end
                OP_READ: begin
                    spi_frame(56, frame_of(1'b0, address, 32'd0), read_data);
                    check_equal($sformatf("read %04h", address), read_data, data);
                end
                OP_CUT: begin
                    spi_frame(int'(argument[6:0]), frame_of(argument[7], address, data), read_data);
                end
                OP_RESET_IN_FRAME: begin
                    frame = frame_of(1'b1, address, data);
                    spi_cs_n = 1'b0;
                    for (int bit_index = 0; bit_index < int'(argument) + 56; bit_index++) begin
                        if (bit_index < int'(argument)) begin
                            spi_mosi = 1'b1;
                        end else begin
                            spi_mosi = frame[55 - (bit_index - int'(argument))];
                        end
                        if (bit_index == 1) begin
                            rst_n = 1'b0;
                        end
                        if (bit_index == int'(argument)) begin
                            rst_n = 1'b1;
                        end
                        #(SPI_HALF);
                        spi_clk_in = 1'b1;
                        #(SPI_HALF);
                        spi_clk_in = 1'b0;
                    end
                    #(SPI_HALF);
                    spi_cs_n = 1'b1;
                    #(2 * SPI_HALF);
                end
                OP_EVENT: begin
                    for (int count = 0; count < int'(data); count++) begin
                        @(posedge core_clk);
                        events <= argument[4:0];
                        @(posedge core_clk);
                        events <= '0;
                        @(posedge core_clk);
                    end
                    repeat (4) @(posedge core_clk);
                end
                OP_STATUS: begin
                    @(posedge core_clk);
                    sync_locked     <= data[0];
                    nco_locked      <= data[1];
                    output_started  <= data[2];
                    ref_aligned     <= data[3];
                    ref_busy        <= data[4];
                    avg_field_count <= data[12:8];
                    @(posedge core_clk);
                end
                OP_CHECK_CFG: begin
                    #200;
                    checks++;
                    if (actual_cfg !== expected_cfg) begin
                        fail($sformatf("configuration outputs %h, expected %h", actual_cfg, expected_cfg));
                    end
                end
                OP_CHECK_IRQ: begin
                    #200;
                    check_equal("irq", {31'd0, irq}, {31'd0, argument[0]});
                end
                OP_CHECK_CLEAR: begin
                    #200;
                    check_equal("clear taps pulses", clear_pulses, data);
                end
                OP_RESET: begin
                    #(2 * SPI_HALF);
                    rst_n = 1'b0;
                    #250;
                    direct_mode   = 1'b0;
                    direct_toggle = 1'b0;
                    clear_pulses = 0;
                    video_soft_resets = 0;
                    pipeline_soft_resets = 0;
                    #50;
                    rst_n = 1'b1;
                    #200;
                end
                OP_IDLE: begin
                    repeat (int'(data)) #1;
                end
                OP_CHECK_SOFT: begin
                    #200;
                    check_equal("soft video resets", video_soft_resets, {16'd0, data[15:0]});
                    check_equal("soft pipeline resets", pipeline_soft_resets, {16'd0, data[31:16]});
                end
                OP_CHECK_REQUESTS: begin
                    #1000;
                    check_equal("requests answered", answers, data);
                end
                OP_DIRECT_WRITE: begin
                    direct_access(1'b1, address, data, read_data, cycles);
                end
                OP_DIRECT_WRITE_EVENT: begin
                    // the events are raised in the cycle in which the register file performs the write
                    fork
                        direct_access(1'b1, address, data, read_data, cycles);
                        begin
                            @(posedge core_clk);
                            while (!u_register_file.register_write) begin
                                #0.1;
                                if (u_register_file.register_write) break;
                                @(posedge core_clk);
                            end
                            events = argument[4:0];
                            @(posedge core_clk);
                            #0.1;
                            events = '0;
                        end
                    join
                end
                OP_DIRECT_READ: begin
                    direct_access(1'b0, address, 32'd0, read_data, cycles);
                    check_equal($sformatf("direct read %04h", address), read_data, data);
                end
                OP_END: begin
                    return;
                end
                default: begin
                    fail($sformatf("unknown command %02h at %0d", op, index));
                    return;
                end
            endcase
        end
        fail("command list has no end");
    endtask

    // clock gates
    task automatic check_clock_gate();
        int gated_edges;
        int enabled_cycles;
        gated_edges = 0;
        enabled_cycles = 0;
        fork
            begin
                repeat (200) begin
                    @(negedge core_clk);
                    lms_clock_enable = ($urandom_range(1) == 1);
                    avg_clock_enable = !lms_clock_enable;
                    if (lms_clock_enable) enabled_cycles++;
                end
                @(negedge core_clk);
                lms_clock_enable = 1'b0;
                avg_clock_enable = 1'b0;
            end
            begin
                repeat (202) begin
                    @(posedge core_clk);
                    #0.1;
                    if (lms_clk) gated_edges++;
                    if (lms_clk && avg_clk) fail("lms_clk and avg_clk both ran with exclusive enables");
                end
            end
        join
        check_equal("lms_clk pulses", gated_edges, enabled_cycles);
    endtask

    // register gates: each opens exactly once for each load of its registers
    task automatic expect_gate_edges(input string step, input int start [GATES], input int expected [GATES]);
        for (int gate = 0; gate < GATES; gate++) begin
            checks++;
            if (gate_edges[gate] - start[gate] != expected[gate]) begin
                fail($sformatf("%s: gate %0d gave %0d clock edges, expected %0d", step, gate, gate_edges[gate] - start[gate], expected[gate]));
            end
        end
    endtask

    task automatic check_register_gates();
        int          start [GATES];
        int          expected [GATES];
        logic [31:0] read_data;

        #(2 * SPI_HALF);
        rst_n = 1'b0;
        #250;
        direct_mode   = 1'b0;
        direct_toggle = 1'b0;
        #50;
        rst_n = 1'b1;
        #200;

        start = gate_edges;
        repeat (100) @(posedge core_clk);
        expected = '{default: 0};
        expect_gate_edges("idle", start, expected);

        start = gate_edges;
        spi_frame(56, frame_of(1'b1, 15'h003F, 32'hC3A5_5A3C), read_data);
        repeat (20) @(posedge core_clk);
        expected = '{default: 0};
        expected[GATE_REQUEST]    = 1;
        expected[GATE_WRITE_DATA] = 1;
        expected[GATE_DECODE]     = 1;
        expected[GATE_ANSWER]     = 1;
        expected[GATE_SCRATCH]    = 1;
        expect_gate_edges("scratch write", start, expected);

        start = gate_edges;
        spi_frame(56, frame_of(1'b0, 15'h003F, 32'd0), read_data);
        repeat (20) @(posedge core_clk);
        check_equal("scratch read after the gate test write", read_data, 32'hC3A5_5A3C);
        expected = '{default: 0};
        expected[GATE_REQUEST] = 1;
        expected[GATE_DECODE]  = 1;
        expected[GATE_ANSWER]  = 1;
        expect_gate_edges("scratch read", start, expected);

        start = gate_edges;
        @(posedge core_clk);
        events <= 5'b00001;
        @(posedge core_clk);
        events <= '0;
        repeat (20) @(posedge core_clk);
        expected = '{default: 0};
        expected[GATE_SATURATION_COUNT] = 1;
        expect_gate_edges("saturation event", start, expected);

        // the count loads 31 on the start and then counts down to 0
        start = gate_edges;
        spi_frame(56, frame_of(1'b1, 15'h0001, 32'h0000_0102), read_data);
        repeat (100) @(posedge core_clk);
        expected = '{default: 0};
        expected[GATE_REQUEST]           = 1;
        expected[GATE_WRITE_DATA]        = 1;
        expected[GATE_DECODE]            = 1;
        expected[GATE_ANSWER]            = 1;
        expected[GATE_CONTROL]           = 1;
        expected[GATE_VIDEO_RESET_COUNT] = 32;
        expect_gate_edges("soft video reset", start, expected);
    endtask

    // test mode: every clock is scan_clk, the gates are open in shift and the resets follow the pad
    task automatic check_test_mode();
        #100;
        test_mode = 1'b1;
        scan_en = 1'b1;
        scan_clk_run = 1'b1;
        repeat (20) begin
            #7;
            checks++;
            if (core_clk !== scan_clk || vid_clk !== scan_clk || spi_clk !== scan_clk || lms_clk !== scan_clk || avg_clk !== scan_clk) begin
                fail("a clock does not follow scan_clk in shift");
            end
            if (gate_clocks !== {GATES{scan_clk}}) begin
                fail($sformatf("register gate clocks %05h do not follow scan_clk %0d in shift", gate_clocks, scan_clk));
            end
        end

        // capture: scan_en low, so the domain gates follow their enables
        @(negedge scan_clk);
        scan_en = 1'b0;
        lms_clock_enable = 1'b1;
        avg_clock_enable = 1'b0;
        repeat (20) begin
            #7;
            checks++;
            if (core_clk !== scan_clk || lms_clk !== scan_clk || avg_clk !== 1'b0) begin
                fail($sformatf("capture with the LMS enable high: lms_clk %0d avg_clk %0d scan_clk %0d", lms_clk, avg_clk, scan_clk));
            end
        end
        @(negedge scan_clk);
        lms_clock_enable = 1'b0;
        avg_clock_enable = 1'b1;
        repeat (20) begin
            #7;
            checks++;
            if (lms_clk !== 1'b0 || avg_clk !== scan_clk) begin
                fail($sformatf("capture with the averager enable high: lms_clk %0d avg_clk %0d scan_clk %0d", lms_clk, avg_clk, scan_clk));
            end
        end
        @(negedge scan_clk);
        avg_clock_enable = 1'b0;
        scan_en = 1'b1;
        rst_n = 1'b0;
        #1;
        check_equal("resets low in test mode", {27'd0, core_rst_n, pipe_rst_n, video_core_rst_n, video_vid_rst_n, spi_rst_n}, 32'd0);
        rst_n = 1'b1;
        #1;
        check_equal("resets high in test mode", {27'd0, core_rst_n, pipe_rst_n, video_core_rst_n, video_vid_rst_n, spi_rst_n}, 32'h1F);
        #100;
        scan_clk_run = 1'b0;
        #100;
        scan_en = 1'b0;
        test_mode = 1'b0;
        #100;
    endtask

    // watchdog
    initial begin
        #20ms;
        $display("tb_control: watchdog expired");
        $display("FAIL");
        $fatal(1, "watchdog");
    end

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            vector_file = "tests/unit/control/frames.hex";
        end
        for (int index = 0; index < COMMANDS; index++) begin
            commands[index] = {8'hEE, 248'd0};
        end
        $readmemh(vector_file, commands);
        if (commands[0][255:248] == 8'hEE) begin
            fail($sformatf("no commands read from %s", vector_file));
        end

        // a falling edge on rst_n, so that a random start state is reset too
        #1;
        rst_n = 1'b0;
        #300;
        rst_n = 1'b1;
        #200;

        play_commands();
        check_register_gates();
        check_clock_gate();
        check_test_mode();

        wait (fifo_out_done && fifo_in_done && sram_done);
        errors += fifo_out_errors + fifo_in_errors + sram_errors;

        $display("tb_control: %0d checks, %0d errors", checks, errors);
        if (errors != 0) begin
            $display("FAIL");
            $fatal(1, "tb_control: %0d errors", errors);
        end
        $display("PASS");
        $finish;
    end

    // FIFOs in both directions between the core and video clocks, and the SRAM wrappers

    fifo_lane #(.WIDTH(13), .DEPTH_LOG2(4), .NAME("core to video")) u_fifo_out (
        .wr_clk (core_clk_in),
        .rd_clk (vid_clk_in),
        .done   (fifo_out_done),
        .errors (fifo_out_errors)
    );

    fifo_lane #(.WIDTH(10), .DEPTH_LOG2(3), .NAME("video to core")) u_fifo_in (
        .wr_clk (vid_clk_in),
        .rd_clk (core_clk_in),
        .done   (fifo_in_done),
        .errors (fifo_in_errors)
    );

    sram_check u_sram_check (
        .clk    (core_clk_in),
        .done   (sram_done),
        .errors (sram_errors)
    );

endmodule
