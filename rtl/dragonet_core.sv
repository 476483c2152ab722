module dragonet_core #(
    parameter int TAPS = 16
) (
    input  logic       core_clk_in,
    input  logic       vid_clk_in,
    input  logic       spi_clk_in,
    input  logic       scan_clk,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic       rst_n,

    input  logic [9:0] adc_data,
    output logic       adc_clamp,
    output logic [9:0] vout_data,
    output logic       vout_hs,
    output logic       vout_vs,
    output logic       vout_field,

    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       irq,

    input  logic [3:0] scan_in,
    output logic [3:0] scan_out
);

    // clocks and resets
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
    logic lms_clock_enable;
    logic avg_clock_enable;

    // configuration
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

    // status and events
    logic       sync_locked;
    logic       nco_locked;
    logic       output_started;
    logic       capture_active;
    logic       ref_aligned;
    logic [4:0] avg_field_count;
    logic       ref_busy;
    logic       event_saturation;
    logic       event_lock_lost;
    logic       event_input_overflow;
    logic       event_output_error;
    logic       event_ref_done;

    // streams
    logic        in_valid;
    logic [9:0]  in_sample;
    logic        ss_valid;
    logic [9:0]  ss_sample;
    logic [7:0]  ss_tags;
    logic        mx_valid;
    logic [15:0] mx_i;
    logic [15:0] mx_q;
    logic [7:0]  mx_tags;
    logic [9:0]  mx_phase;
    logic [1:0]  ref_quadrant;
    logic        dc_valid;
    logic [15:0] dc_i;
    logic [15:0] dc_q;
    logic [7:0]  dc_tags;
    logic        y_valid;
    logic [15:0] y_i;
    logic [15:0] y_q;
    logic [7:0]  y_tags;
    logic [8*16-1:0] near_i;
    logic [8*16-1:0] near_q;
    logic        ip_valid;
    logic [15:0] ip_i;
    logic [15:0] ip_q;
    logic [7:0]  ip_tags;
    logic        rm_valid;
    logic [9:0]  rm_data;
    logic [2:0]  rm_flags;
    logic        clamp_gate;

    // coefficient update bus
    logic        upd_take;
    logic [3:0]  upd_pos;
    logic        upd_valid;
    logic [4:0]  upd_tap;
    logic [23:0] upd_inc_i;
    logic [23:0] upd_inc_q;

    // averaged reference, read by the LMS engine
    logic        avg_ready;
    logic        avg_consumed;
    logic        lms_avg_req;
    logic        lms_avg_we;
    logic [8:0]  lms_avg_addr;
    logic [47:0] lms_avg_wdata;
    logic        lms_avg_rvalid;
    logic [47:0] lms_avg_rdata;
    logic        lms_wave_req;
    logic [8:0]  lms_wave_addr;
    logic        lms_wave_rvalid;
    logic [23:0] lms_wave_rdata;

    // register port to the memory windows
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

    // spi handshake
    logic        spi_req_toggle;
    logic        spi_req_write;
    logic [14:0] spi_req_addr;
    logic [31:0] spi_req_wdata;
    logic        spi_ack_toggle;
    logic [31:0] spi_ack_rdata;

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

    video_input u_video_input (
        .vid_clk         (vid_clk),
        .vid_rst_n       (video_vid_rst_n),
        .adc_data        (adc_data),
        .clamp_gate      (clamp_gate),
        .adc_clamp       (adc_clamp),
        .core_clk        (core_clk),
        .core_rst_n      (video_core_rst_n),
        .in_valid        (in_valid),
        .in_sample       (in_sample),
        .event_overflow  (event_input_overflow),
        .capture_active  (capture_active),
        .scan_en         (scan_en)
    );

    sync_separator u_sync_separator (
        .clk                (core_clk),
        .rst_n              (pipe_rst_n),
        .cfg_pal            (cfg_pal),
        .cfg_sync_threshold (cfg_sync_threshold),
        .cfg_ref_line       (cfg_ref_line),
        .in_valid           (in_valid),
        .in_sample          (in_sample),
        .ss_valid           (ss_valid),
        .ss_sample          (ss_sample),
        .ss_tags            (ss_tags),
        .clamp_gate         (clamp_gate),
        .sync_locked        (sync_locked),
        .event_lock_lost    (event_lock_lost),
        .scan_en            (scan_en)
    );

    carrier_nco u_carrier_nco (
        .clk            (core_clk),
        .rst_n          (pipe_rst_n),
        .cfg_pal        (cfg_pal),
        .cfg_nco_enable (cfg_nco_enable),
        .cfg_nco_freq   (cfg_nco_freq),
        .cfg_kp_shift   (cfg_kp_shift),
        .cfg_ki_shift   (cfg_ki_shift),
        .cfg_burst_i    (cfg_burst_i),
        .cfg_burst_q    (cfg_burst_q),
        .cfg_blank_level (cfg_blank_level),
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
        .scan_en        (scan_en)
    );

    decimator u_decimator (
        .clk       (core_clk),
        .rst_n     (pipe_rst_n),
        .mx_valid  (mx_valid),
        .mx_i      (mx_i),
        .mx_q      (mx_q),
        .mx_tags   (mx_tags),
        .dc_valid  (dc_valid),
        .dc_i      (dc_i),
        .dc_q      (dc_q),
        .dc_tags   (dc_tags),
        .scan_en   (scan_en)
    );

    canceller #(
        .TAPS (TAPS)
    ) u_canceller (
        .clk               (core_clk),
        .rst_n             (pipe_rst_n),
        .coef_rst_n        (core_rst_n),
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
        .scan_en           (scan_en)
    );

    lms_engine #(
        .TAPS (TAPS)
    ) u_lms_engine (
        .core_clk             (core_clk),
        .lms_clk              (lms_clk),
        .rst_n                (pipe_rst_n),
        .lms_clock_enable     (lms_clock_enable),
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
        .upd_offer            (upd_valid),
        .upd_tap              (upd_tap),
        .upd_inc_i            (upd_inc_i),
        .upd_inc_q            (upd_inc_q),
        .avg_ready            (avg_ready),
        .avg_consumed         (avg_consumed),
        .avg_req              (lms_avg_req),
        .avg_we               (lms_avg_we),
        .avg_addr             (lms_avg_addr),
        .avg_wdata            (lms_avg_wdata),
        .avg_rvalid           (lms_avg_rvalid),
        .avg_rdata            (lms_avg_rdata),
        .wave_req             (lms_wave_req),
        .wave_addr            (lms_wave_addr),
        .wave_rvalid          (lms_wave_rvalid),
        .wave_rdata           (lms_wave_rdata),
        .event_ref_done       (event_ref_done)
    );

    reference_averager u_reference_averager (
        .core_clk            (core_clk),
        .avg_clk             (avg_clk),
        .rst_n               (pipe_rst_n),
        .avg_clock_enable    (avg_clock_enable),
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
        .avg_ready           (avg_ready),
        .avg_consumed        (avg_consumed),
        .lms_avg_req         (lms_avg_req),
        .lms_avg_we          (lms_avg_we),
        .lms_avg_addr        (lms_avg_addr),
        .lms_avg_wdata       (lms_avg_wdata),
        .lms_avg_rvalid      (lms_avg_rvalid),
        .lms_avg_rdata       (lms_avg_rdata),
        .lms_wave_req        (lms_wave_req),
        .lms_wave_addr       (lms_wave_addr),
        .lms_wave_rvalid     (lms_wave_rvalid),
        .lms_wave_rdata      (lms_wave_rdata),
        .wave_req            (wave_req),
        .wave_we             (wave_we),
        .wave_addr           (wave_addr),
        .wave_wdata          (wave_wdata),
        .wave_ack            (wave_ack),
        .wave_rdata          (wave_rdata),
        .avgmem_req          (avgmem_req),
        .avgmem_addr         (avgmem_addr),
        .avgmem_ack          (avgmem_ack),
        .avgmem_rdata        (avgmem_rdata),
        .ref_aligned         (ref_aligned),
        .avg_field_count     (avg_field_count),
        .ref_busy            (ref_busy)
    );

    interpolator u_interpolator (
        .clk       (core_clk),
        .rst_n     (pipe_rst_n),
        .y_valid   (y_valid),
        .y_i       (y_i),
        .y_q       (y_q),
        .y_tags    (y_tags),
        .ip_valid  (ip_valid),
        .ip_i      (ip_i),
        .ip_q      (ip_q),
        .ip_tags   (ip_tags),
        .scan_en   (scan_en)
    );

    remixer u_remixer (
        .clk             (core_clk),
        .rst_n           (pipe_rst_n),
        .cfg_blank_level (cfg_blank_level),
        .mx_valid        (mx_valid),
        .mx_phase        (mx_phase),
        .ip_valid        (ip_valid),
        .ip_i            (ip_i),
        .ip_q            (ip_q),
        .ip_tags         (ip_tags),
        .rm_valid        (rm_valid),
        .rm_data         (rm_data),
        .rm_flags        (rm_flags),
        .scan_en         (scan_en)
    );

    video_output u_video_output (
        .core_clk         (core_clk),
        .core_rst_n       (video_core_rst_n),
        .pipe_rst_n       (pipe_rst_n),
        .rm_valid         (rm_valid),
        .rm_data          (rm_data),
        .rm_flags         (rm_flags),
        .vid_clk          (vid_clk),
        .vid_rst_n        (video_vid_rst_n),
        .capture_active   (capture_active),
        .vout_data        (vout_data),
        .vout_hs          (vout_hs),
        .vout_vs          (vout_vs),
        .vout_field       (vout_field),
        .output_started   (output_started),
        .event_error      (event_output_error),
        .scan_en          (scan_en)
    );

    spi_port u_spi_port (
        .spi_clk        (spi_clk),
        .spi_rst_n      (spi_rst_n),
        .spi_cs_n       (spi_cs_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .req_toggle     (spi_req_toggle),
        .req_write      (spi_req_write),
        .req_addr       (spi_req_addr),
        .req_wdata      (spi_req_wdata),
        .ack_toggle     (spi_ack_toggle),
        .ack_rdata      (spi_ack_rdata),
        .scan_en        (scan_en)
    );

    register_file #(
        .TAPS (TAPS)
    ) u_register_file (
        .clk                  (core_clk),
        .rst_n                (core_rst_n),
        .spi_req_toggle       (spi_req_toggle),
        .spi_req_write        (spi_req_write),
        .spi_req_addr         (spi_req_addr),
        .spi_req_wdata        (spi_req_wdata),
        .spi_ack_toggle       (spi_ack_toggle),
        .spi_ack_rdata        (spi_ack_rdata),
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
        .event_saturation     (event_saturation),
        .event_lock_lost      (event_lock_lost),
        .event_input_overflow (event_input_overflow),
        .event_output_error   (event_output_error),
        .event_ref_done       (event_ref_done),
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

    // scan chains are stitched after placement
    assign scan_out = 4'b0000;

endmodule
