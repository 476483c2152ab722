module register_file #(
    parameter int TAPS = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        spi_req_toggle,
    input  logic        spi_req_write,
    input  logic [14:0] spi_req_addr,
    input  logic [31:0] spi_req_wdata,
    output logic        spi_ack_toggle,
    output logic [31:0] spi_ack_rdata,

    output logic        cfg_pal,
    output logic        cfg_cancel_enable,
    output logic        cfg_burst_lms_enable,
    output logic        cfg_ref_lms_enable,
    output logic        cfg_freeze,
    output logic        cfg_nco_enable,
    output logic        cmd_clear_taps,
    output logic [15:0] cfg_burst_i,
    output logic [15:0] cfg_burst_q,
    output logic [31:0] cfg_nco_freq,
    output logic [4:0]  cfg_kp_shift,
    output logic [4:0]  cfg_ki_shift,
    output logic [4:0]  cfg_mu_burst,
    output logic [4:0]  cfg_mu_ref,
    output logic [9:0]  cfg_win_a,
    output logic [9:0]  cfg_win_b,
    output logic [9:0]  cfg_ref_line,
    output logic [9:0]  cfg_ref_w,
    output logic [10:0] cfg_ref_s,
    output logic [7:0]  cfg_ref_polarity,
    output logic [2:0]  cfg_avg_fields_log2,
    output logic [9:0]  cfg_sync_threshold,
    output logic [9:0]  cfg_blank_level,
    output logic        soft_reset_video,
    output logic        soft_reset_pipeline,

    input  logic        sync_locked,
    input  logic        nco_locked,
    input  logic        output_started,
    input  logic        ref_aligned,
    input  logic [4:0]  avg_field_count,
    input  logic        ref_busy,
    input  logic        event_saturation,
    input  logic        event_lock_lost,
    input  logic        event_input_overflow,
    input  logic        event_output_error,
    input  logic        event_ref_done,

    output logic        coef_req,
    output logic        coef_we,
    output logic [5:0]  coef_addr,
    output logic [23:0] coef_wdata,
    input  logic        coef_ack,
    input  logic [23:0] coef_rdata,
    output logic        hist_req,
    output logic [9:0]  hist_addr,
    input  logic        hist_ack,
    input  logic [31:0] hist_rdata,
    output logic        wave_req,
    output logic        wave_we,
    output logic [8:0]  wave_addr,
    output logic [23:0] wave_wdata,
    input  logic        wave_ack,
    input  logic [23:0] wave_rdata,
    output logic        avgmem_req,
    output logic [9:0]  avgmem_addr,
    input  logic        avgmem_ack,
    input  logic [23:0] avgmem_rdata,

    output logic        irq,

    input  logic        scan_en
);

    // register indices
    localparam logic [5:0] REG_ID           = 6'h00;
    localparam logic [5:0] REG_CONTROL      = 6'h01;
    localparam logic [5:0] REG_STATUS       = 6'h02;
    localparam logic [5:0] REG_IRQ_STATUS   = 6'h03;
    localparam logic [5:0] REG_IRQ_ENABLE   = 6'h04;
    localparam logic [5:0] REG_BURST_PHASOR = 6'h05;
    localparam logic [5:0] REG_NCO_FREQ     = 6'h06;
    localparam logic [5:0] REG_NCO_GAIN     = 6'h07;
    localparam logic [5:0] REG_LMS_STEP     = 6'h08;
    localparam logic [5:0] REG_WINDOW       = 6'h09;
    localparam logic [5:0] REG_REF_LINE     = 6'h0A;
    localparam logic [5:0] REG_REF_POSITION = 6'h0B;
    localparam logic [5:0] REG_REF_AVERAGE  = 6'h0C;
    localparam logic [5:0] REG_SYNC         = 6'h0D;
    localparam logic [5:0] REG_SAT_COUNT    = 6'h0E;
    localparam logic [5:0] REG_SAT_LIMIT    = 6'h0F;
    localparam logic [5:0] REG_SCRATCH      = 6'h3F;

    localparam logic [31:0] ID_VALUE = {16'h4447, 8'h01, 8'(TAPS)};
    localparam logic [7:0]  COEF_WORDS = 8'(2 * TAPS);
    localparam logic [9:0]  WINDOW_MIN = 10'd9;
    localparam logic [9:0]  WINDOW_MAX = 10'(1017 - (TAPS - 8) / 2);
    localparam logic [2:0]  AVG_FIELDS_LOG2_MAX = 3'd4;

    typedef enum logic [1:0] {
        IDLE,
        DECODE,
        ACCESS,
        WAIT_ACK
    } state_t;

    state_t state;

    logic        req_toggle_sync;
    logic        cmd_toggle;
    logic        cmd_write;
    logic [14:0] cmd_addr;
    logic [31:0] cmd_wdata;

    logic        in_registers;
    logic        in_coef;
    logic        in_wave;
    logic        in_avgmem;
    logic        in_hist;
    logic [5:0]  register_index;

    logic        register_write;
    logic [31:0] register_rdata;
    logic        window_read_only;
    logic        window_blocked;
    logic        pipeline_reset_tail;

    logic [4:0]  video_reset_count;
    logic [4:0]  pipeline_reset_count;
    logic [4:0]  irq_status;
    logic [4:0]  irq_enable;
    logic [4:0]  irq_events;
    logic [15:0] sat_count;
    logic [15:0] sat_limit;
    logic [15:0] sat_count_base;
    logic        sat_count_full;
    logic        sat_limit_reached;
    logic [31:0] scratch;

    logic [9:0]  write_win_a;
    logic [9:0]  write_win_b;
    logic [2:0]  write_avg_fields_log2;

    logic        window_access;
    logic        window_refused;
    logic        window_done;
    logic        answer_load;
    logic        video_reset_start;
    logic        pipeline_reset_start;
    logic        saturation_count_clear;

    logic        decode_clk;
    logic        answer_clk;
    logic        control_clk;
    logic        interrupt_enable_clk;
    logic        burst_phasor_clk;
    logic        nco_frequency_clk;
    logic        nco_gain_clk;
    logic        lms_step_clk;
    logic        window_clk;
    logic        reference_line_clk;
    logic        reference_position_clk;
    logic        reference_average_clk;
    logic        sync_clk;
    logic        saturation_limit_clk;
    logic        scratch_clk;
    logic        video_reset_count_clk;
    logic        pipeline_reset_count_clk;
    logic        saturation_count_clk;

    synchronizer u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_req_toggle),
        .q     (req_toggle_sync)
    );

    // request capture and decode
    // spi_req_write, spi_req_addr and spi_req_wdata are held by the SPI port from the toggle
    // until the next frame, so they are taken once the synchronized toggle shows a new request.
    // As the first core_clk registers of that crossing they stay on the free clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_toggle <= 1'b0;
            cmd_write  <= 1'b0;
            cmd_addr   <= '0;
            cmd_wdata  <= '0;
        end else if (state == IDLE && req_toggle_sync != spi_ack_toggle) begin
            cmd_toggle <= req_toggle_sync;
            cmd_write  <= spi_req_write;
            cmd_addr   <= spi_req_addr;
            cmd_wdata  <= spi_req_wdata;
        end
    end

    clock_gate u_decode_gate (
        .clk         (clk),
        .enable      (!rst_n || state == DECODE),
        .test_enable (scan_en),
        .gclk        (decode_clk)
    );

    always_ff @(posedge decode_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_registers   <= 1'b0;
            in_coef        <= 1'b0;
            in_wave        <= 1'b0;
            in_avgmem      <= 1'b0;
            in_hist        <= 1'b0;
            register_index <= '0;
        end else begin
            in_registers   <= (cmd_addr[14:6] == 9'h000);
            in_coef        <= (cmd_addr[14:8] == 7'h01) && (cmd_addr[7:0] < COEF_WORDS);
            in_wave        <= (cmd_addr[14:9] == 6'b000100);
            in_avgmem      <= (cmd_addr[14:10] == 5'b00100);
            in_hist        <= (cmd_addr[14:10] == 5'b01000);
            register_index <= cmd_addr[5:0];
        end
    end

    // access sequence
    assign window_read_only = in_avgmem || in_hist;
    assign window_blocked   = soft_reset_pipeline || pipeline_reset_tail;
    assign register_write   = (state == ACCESS) && in_registers && cmd_write;
    assign window_access    = in_coef || in_wave || in_avgmem || in_hist;
    assign window_refused   = window_blocked || (cmd_write && window_read_only);
    assign window_done      = (coef_req && coef_ack) || (wave_req && wave_ack) || (avgmem_req && avgmem_ack) || (hist_req && hist_ack);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            coef_req   <= 1'b0;
            wave_req   <= 1'b0;
            avgmem_req <= 1'b0;
            hist_req   <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (req_toggle_sync != spi_ack_toggle) begin
                        state <= DECODE;
                    end
                end

                DECODE: begin
                    state <= ACCESS;
                end

                ACCESS: begin
                    if (window_access) begin
                        if (window_refused) begin
                            state <= IDLE;
                        end else begin
                            coef_req   <= in_coef;
                            wave_req   <= in_wave;
                            avgmem_req <= in_avgmem;
                            hist_req   <= in_hist;
                            state      <= WAIT_ACK;
                        end
                    end else begin
                        state <= IDLE;
                    end
                end

                WAIT_ACK: begin
                    if (coef_req && coef_ack) begin
                        coef_req <= 1'b0;
                    end
                    if (wave_req && wave_ack) begin
                        wave_req <= 1'b0;
                    end
                    if (avgmem_req && avgmem_ack) begin
                        avgmem_req <= 1'b0;
                    end
                    if (hist_req && hist_ack) begin
                        hist_req <= 1'b0;
                    end
                    if (window_done) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // answer
    assign answer_load = ((state == ACCESS) && (!window_access || window_refused)) || ((state == WAIT_ACK) && window_done);

    clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (!rst_n || answer_load),
        .test_enable (scan_en),
        .gclk        (answer_clk)
    );

    // the gate opens in WAIT_ACK only on an acknowledge, so the coefficient window needs no condition of its own
    always_ff @(posedge answer_clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_ack_toggle <= 1'b0;
            spi_ack_rdata  <= '0;
        end else begin
            spi_ack_toggle <= cmd_toggle;
            if (state == WAIT_ACK) begin
                if (hist_req && hist_ack) begin
                    spi_ack_rdata <= hist_rdata;
                end else if (avgmem_req && avgmem_ack) begin
                    spi_ack_rdata <= {{8{avgmem_rdata[23]}}, avgmem_rdata};
                end else if (wave_req && wave_ack) begin
                    spi_ack_rdata <= {{4{wave_rdata[23]}}, wave_rdata[23:12], {4{wave_rdata[11]}}, wave_rdata[11:0]};
                end else begin
                    spi_ack_rdata <= {{8{coef_rdata[23]}}, coef_rdata};
                end
            end else if (window_access) begin
                spi_ack_rdata <= '0;
            end else begin
                spi_ack_rdata <= (in_registers && !cmd_write) ? register_rdata : '0;
            end
        end
    end

    // window requests
    assign coef_we     = cmd_write;
    assign coef_addr   = cmd_addr[5:0];
    assign coef_wdata  = cmd_wdata[23:0];
    assign wave_we     = cmd_write;
    assign wave_addr   = cmd_addr[8:0];
    assign wave_wdata  = {cmd_wdata[27:16], cmd_wdata[11:0]};
    assign avgmem_addr = cmd_addr[9:0];
    assign hist_addr   = cmd_addr[9:0];

    // read multiplexer
    always_comb begin
        register_rdata = '0;
        case (register_index)
            REG_ID:           register_rdata = ID_VALUE;
            REG_CONTROL:      register_rdata = {25'd0, cfg_nco_enable, 1'b0, cfg_freeze, cfg_ref_lms_enable, cfg_burst_lms_enable, cfg_cancel_enable, cfg_pal};
            REG_STATUS:       register_rdata = {19'd0, avg_field_count, 3'd0, ref_busy, ref_aligned, output_started, nco_locked, sync_locked};
            REG_IRQ_STATUS:   register_rdata = {27'd0, irq_status};
            REG_IRQ_ENABLE:   register_rdata = {27'd0, irq_enable};
            REG_BURST_PHASOR: register_rdata = {cfg_burst_q, cfg_burst_i};
            REG_NCO_FREQ:     register_rdata = cfg_nco_freq;
            REG_NCO_GAIN:     register_rdata = {19'd0, cfg_ki_shift, 3'd0, cfg_kp_shift};
            REG_LMS_STEP:     register_rdata = {19'd0, cfg_mu_ref, 3'd0, cfg_mu_burst};
            REG_WINDOW:       register_rdata = {6'd0, cfg_win_b, 6'd0, cfg_win_a};
            REG_REF_LINE:     register_rdata = {22'd0, cfg_ref_line};
            REG_REF_POSITION: register_rdata = {5'd0, cfg_ref_s, 6'd0, cfg_ref_w};
            REG_REF_AVERAGE:  register_rdata = {21'd0, cfg_avg_fields_log2, cfg_ref_polarity};
            REG_SYNC:         register_rdata = {6'd0, cfg_blank_level, 6'd0, cfg_sync_threshold};
            REG_SAT_COUNT:    register_rdata = {16'd0, sat_count};
            REG_SAT_LIMIT:    register_rdata = {16'd0, sat_limit};
            REG_SCRATCH:      register_rdata = scratch;
            default:          register_rdata = '0;
        endcase
    end

    // write clamps
    always_comb begin
        write_win_a = cmd_wdata[9:0];
        if (cmd_wdata[9:0] < WINDOW_MIN) begin
            write_win_a = WINDOW_MIN;
        end else if (cmd_wdata[9:0] > WINDOW_MAX) begin
            write_win_a = WINDOW_MAX;
        end

        write_win_b = cmd_wdata[25:16];
        if (cmd_wdata[25:16] < WINDOW_MIN) begin
            write_win_b = WINDOW_MIN;
        end else if (cmd_wdata[25:16] > WINDOW_MAX) begin
            write_win_b = WINDOW_MAX;
        end

        write_avg_fields_log2 = cmd_wdata[10:8];
        if (cmd_wdata[10:8] > AVG_FIELDS_LOG2_MAX) begin
            write_avg_fields_log2 = AVG_FIELDS_LOG2_MAX;
        end
    end

    // configuration registers, one gate each
    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (!rst_n || (register_write && register_index == REG_CONTROL)),
        .test_enable (scan_en),
        .gclk        (control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_pal              <= 1'b0;
            cfg_cancel_enable    <= 1'b1;
            cfg_burst_lms_enable <= 1'b0;
            cfg_ref_lms_enable   <= 1'b0;
            cfg_freeze           <= 1'b0;
            cfg_nco_enable       <= 1'b1;
        end else begin
            cfg_pal              <= cmd_wdata[0];
            cfg_cancel_enable    <= cmd_wdata[1];
            cfg_burst_lms_enable <= cmd_wdata[2];
            cfg_ref_lms_enable   <= cmd_wdata[3];
            cfg_freeze           <= cmd_wdata[4];
            cfg_nco_enable       <= cmd_wdata[6];
        end
    end

    clock_gate u_interrupt_enable_gate (
        .clk         (clk),
        .enable      (!rst_n || (register_write && register_index == REG_IRQ_ENABLE)),
        .test_enable (scan_en),
        .gclk        (interrupt_enable_clk)
    );

    always_ff @(posedge interrupt_enable_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= '0;
        end else begin
            irq_enable <= cmd_wdata[4:0];
        end
    end

    clock_gate u_burst_phasor_gate (
        .clk         (clk),
        .enable      (!rst_n || (register_write && register_index == REG_BURST_PHASOR)),
        .test_enable (scan_en),
        .gclk        (burst_phasor_clk)
    );

    always_ff @(posedge burst_phasor_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_burst_i <= 16'd1792;
            cfg_burst_q <= 16'd0;
        end else begin
            cfg_burst_i <= cmd_wdata[15:0];
            cfg_burst_q <= cmd_wdata[31:16];
        end
    end

    clock_gate u_nco_frequency_gate (
        .clk         (clk),
        .enable      (!rst_n || (register_write && register_index == REG_NCO_FREQ)),
        .test_enable (scan_en),
        .gclk        (nco_frequency_clk)
    );

    always_ff @(posedge nco_frequency_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_nco_freq <= 32'h21F07C1F;
        end else begin
            cfg_nco_freq <= cmd_wdata;
        end
    end

    clock_gate u_nco_gain_gate (
        .clk         (clk),
        .enable      (!rst_n || (register_write && register_index == REG_NCO_GAIN)),
        .test_enable (scan_en),
        .gclk        (nco_gain_clk)
    );

    always_ff @(posedge nco_gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_kp_shift <= 5'd2;
            cfg_ki_shift <= 5'd17;
        end else begin
            cfg_kp_shift <= cmd_wdata[4:0];
            cfg_ki_shift <= cmd_wdata[12:8];
        end
    end

    clock_gate u_lms_step_gate (
        .clk         (clk),
        .enable      (!rst_n || (register_write && register_index == REG_LMS_STEP)),
        .test_enable (scan_en),
        .gclk        (lms_step_clk)
    );

    always_ff @(posedge lms_step_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_mu_burst <= 5'd6;
            cfg_mu_ref   <= 5'd6;
        end else begin
            cfg_mu_burst <= cmd_wdata[4:0];
            cfg_mu_ref   <= cmd_wdata[12:8];
        end
    end

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (!rst_n || (register_write && register_index == REG_WINDOW)),
        .test_enable (scan_en),
        .gclk        (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_win_a <= 10'd9;
            cfg_win_b <= 10'd500;
        end else begin
            cfg_win_a <= write_win_a;
            cfg_win_b <= write_win_b;
        end
    end

    clock_gate u_reference_line_gate (
        .clk         (clk),
        .enable      (!rst_n || (register_write && register_index == REG_REF_LINE)),
        .test_enable (scan_en),
        .gclk        (reference_line_clk)
    );

    always_ff @(posedge reference_line_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ref_line <= 10'd15;
        end else begin
            cfg_ref_line <= cmd_wdata[9:0];
        end
    end

    clock_gate u_reference_position_gate (
        .clk         (clk),
        .enable      (!rst_n || (register_write && register_index == REG_REF_POSITION)),
        .test_enable (scan_en),
        .gclk        (reference_position_clk)
    );

    always_ff @(posedge reference_position_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ref_w <= 10'd0;
            cfg_ref_s <= 11'd0;
        end else begin
            cfg_ref_w <= cmd_wdata[9:0];
            cfg_ref_s <= cmd_wdata[26:16];
        end
    end

    clock_gate u_reference_average_gate (
        .clk         (clk),
        .enable      (!rst_n || (register_write && register_index == REG_REF_AVERAGE)),
        .test_enable (scan_en),
        .gclk        (reference_average_clk)
    );

    always_ff @(posedge reference_average_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ref_polarity    <= 8'b10100101;
            cfg_avg_fields_log2 <= 3'd4;
        end else begin
            cfg_ref_polarity    <= cmd_wdata[7:0];
            cfg_avg_fields_log2 <= write_avg_fields_log2;
        end
    end

    clock_gate u_sync_gate (
        .clk         (clk),
        .enable      (!rst_n || (register_write && register_index == REG_SYNC)),
        .test_enable (scan_en),
        .gclk        (sync_clk)
    );

    always_ff @(posedge sync_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_sync_threshold <= 10'd128;
            cfg_blank_level    <= 10'd240;
        end else begin
            cfg_sync_threshold <= cmd_wdata[9:0];
            cfg_blank_level    <= cmd_wdata[25:16];
        end
    end

    clock_gate u_saturation_limit_gate (
        .clk         (clk),
        .enable      (!rst_n || (register_write && register_index == REG_SAT_LIMIT)),
        .test_enable (scan_en),
        .gclk        (saturation_limit_clk)
    );

    always_ff @(posedge saturation_limit_clk or negedge rst_n) begin
        if (!rst_n) begin
            sat_limit <= '0;
        end else begin
            sat_limit <= cmd_wdata[15:0];
        end
    end

    clock_gate u_scratch_gate (
        .clk         (clk),
        .enable      (!rst_n || (register_write && register_index == REG_SCRATCH)),
        .test_enable (scan_en),
        .gclk        (scratch_clk)
    );

    always_ff @(posedge scratch_clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch <= '0;
        end else begin
            scratch <= cmd_wdata;
        end
    end

    // commands
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_clear_taps <= 1'b0;
        end else begin
            cmd_clear_taps <= register_write && (register_index == REG_CONTROL) && cmd_wdata[5];
        end
    end

    // soft resets, each exactly 32 cycles; a new start during one restarts its count
    assign video_reset_start    = register_write && register_index == REG_CONTROL && cmd_wdata[8];
    assign pipeline_reset_start = register_write && register_index == REG_CONTROL && cmd_wdata[9];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_reset_video    <= 1'b0;
            soft_reset_pipeline <= 1'b0;
            pipeline_reset_tail <= 1'b0;
        end else begin
            if (video_reset_start) begin
                soft_reset_video <= 1'b1;
            end else if (soft_reset_video && video_reset_count == 5'd0) begin
                soft_reset_video <= 1'b0;
            end

            if (pipeline_reset_start) begin
                soft_reset_pipeline <= 1'b1;
            end else if (soft_reset_pipeline && pipeline_reset_count == 5'd0) begin
                soft_reset_pipeline <= 1'b0;
            end

            // the pipeline reset net follows soft_reset_pipeline one cycle late
            pipeline_reset_tail <= soft_reset_pipeline;
        end
    end

    clock_gate u_video_reset_count_gate (
        .clk         (clk),
        .enable      (!rst_n || video_reset_start || (soft_reset_video && video_reset_count != 5'd0)),
        .test_enable (scan_en),
        .gclk        (video_reset_count_clk)
    );

    always_ff @(posedge video_reset_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            video_reset_count <= '0;
        end else if (video_reset_start) begin
            video_reset_count <= 5'd31;
        end else begin
            video_reset_count <= video_reset_count - 5'd1;
        end
    end

    clock_gate u_pipeline_reset_count_gate (
        .clk         (clk),
        .enable      (!rst_n || pipeline_reset_start || (soft_reset_pipeline && pipeline_reset_count != 5'd0)),
        .test_enable (scan_en),
        .gclk        (pipeline_reset_count_clk)
    );

    always_ff @(posedge pipeline_reset_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            pipeline_reset_count <= '0;
        end else if (pipeline_reset_start) begin
            pipeline_reset_count <= 5'd31;
        end else begin
            pipeline_reset_count <= pipeline_reset_count - 5'd1;
        end
    end

    // saturation counter
    assign saturation_count_clear = register_write && register_index == REG_SAT_COUNT;
    assign sat_count_base         = saturation_count_clear ? 16'd0 : sat_count;
    assign sat_count_full         = (sat_count_base == 16'hFFFF);
    assign sat_limit_reached      = event_saturation && !sat_count_full && (sat_count_base + 16'd1 == sat_limit);

    clock_gate u_saturation_count_gate (
        .clk         (clk),
        .enable      (!rst_n || (event_saturation && !sat_count_full) || saturation_count_clear),
        .test_enable (scan_en),
        .gclk        (saturation_count_clk)
    );

    always_ff @(posedge saturation_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            sat_count <= '0;
        end else if (event_saturation && !sat_count_full) begin
            sat_count <= sat_count_base + 16'd1;
        end else begin
            sat_count <= sat_count_base;
        end
    end

    // interrupt; an event in the cycle of a clearing write leaves its bit set
    assign irq_events = {event_ref_done, event_output_error, event_input_overflow, event_lock_lost, sat_limit_reached};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            irq        <= 1'b0;
        end else begin
            if (register_write && register_index == REG_IRQ_STATUS) begin
                irq_status <= (irq_status & ~cmd_wdata[4:0]) | irq_events;
            end else begin
                irq_status <= irq_status | irq_events;
            end
            irq <= |(irq_status & irq_enable);
        end
    end

endmodule
