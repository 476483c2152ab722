module clock_reset (
    input  logic core_clk_in,
    input  logic vid_clk_in,
    input  logic spi_clk_in,
    input  logic scan_clk,
    input  logic test_mode,
    input  logic scan_en,
    input  logic rst_n,
    input  logic soft_reset_video,
    input  logic soft_reset_pipeline,
    input  logic lms_clock_enable,
    input  logic avg_clock_enable,
    output logic core_clk,
    output logic vid_clk,
    output logic spi_clk,
    output logic lms_clk,
    output logic avg_clk,
    output logic core_rst_n,
    output logic pipe_rst_n,
    output logic video_core_rst_n,
    output logic video_vid_rst_n,
    output logic spi_rst_n
);

    logic pipe_reset_hold_n;
    logic video_reset_hold_n;

    // test clock multiplexers
    clock_mux u_core_clk_mux (
        .clk_a  (core_clk_in),
        .clk_b  (scan_clk),
        .select (test_mode),
        .clk    (core_clk)
    );

    clock_mux u_vid_clk_mux (
        .clk_a  (vid_clk_in),
        .clk_b  (scan_clk),
        .select (test_mode),
        .clk    (vid_clk)
    );

    clock_mux u_spi_clk_mux (
        .clk_a  (spi_clk_in),
        .clk_b  (scan_clk),
        .select (test_mode),
        .clk    (spi_clk)
    );

    // gated clocks
    clock_gate u_lms_clk_gate (
        .clk         (core_clk),
        .enable      (lms_clock_enable),
        .test_enable (scan_en),
        .gclk        (lms_clk)
    );

    clock_gate u_avg_clk_gate (
        .clk         (core_clk),
        .enable      (avg_clock_enable),
        .test_enable (scan_en),
        .gclk        (avg_clk)
    );

    // core reset
    reset_synchronizer u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // soft resets, registered so that the reset nets never glitch
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pipe_reset_hold_n  <= 1'b0;
            video_reset_hold_n <= 1'b0;
        end else begin
            pipe_reset_hold_n  <= !soft_reset_pipeline;
            video_reset_hold_n <= !soft_reset_video;
        end
    end

    // the soft reset flops toggle during scan shift, so test mode takes the pad reset around them
    assign pipe_rst_n       = test_mode ? rst_n : pipe_reset_hold_n;
    assign video_core_rst_n = test_mode ? rst_n : video_reset_hold_n;

    // video clock side
    reset_synchronizer u_vid_reset (
        .clk       (vid_clk),
        .rst_n_in  (video_core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (video_vid_rst_n)
    );

    // spi_clk runs only inside a frame, so its reset is released asynchronously and the SPI port guards the first frame itself
    assign spi_rst_n = rst_n;

endmodule
