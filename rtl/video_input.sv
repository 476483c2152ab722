module video_input (
    input  logic       vid_clk,
    input  logic       vid_rst_n,
    input  logic [9:0] adc_data,
    input  logic       clamp_gate,
    output logic       adc_clamp,
    input  logic       core_clk,
    input  logic       core_rst_n,
    output logic       in_valid,
    output logic [9:0] in_sample,
    output logic       event_overflow,
    output logic       capture_active,
    input  logic       scan_en
);

    // capture at the pads
    logic [9:0] adc_capture;

    always_ff @(posedge vid_clk or negedge vid_rst_n) begin
        if (!vid_rst_n) begin
            adc_capture <= '0;
        end else begin
            adc_capture <= adc_data;
        end
    end

    // writes start once the core side is out of reset
    logic core_alive;
    logic core_alive_vid;
    logic write_enable;
    logic write_full;
    logic overflowing;
    logic overflow_toggle;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_alive <= 1'b0;
        end else begin
            core_alive <= 1'b1;
        end
    end

    synchronizer #(
        .WIDTH (1)
    ) u_core_alive_sync (
        .clk   (vid_clk),
        .rst_n (vid_rst_n),
        .d     (core_alive),
        .q     (core_alive_vid)
    );

    always_ff @(posedge vid_clk or negedge vid_rst_n) begin
        if (!vid_rst_n) begin
            write_enable    <= 1'b0;
            overflowing     <= 1'b0;
            overflow_toggle <= 1'b0;
        end else begin
            write_enable <= core_alive_vid;

            // one toggle for each run of lost samples
            if (write_enable) begin
                overflowing <= write_full;
                if (write_full && !overflowing) begin
                    overflow_toggle <= !overflow_toggle;
                end
            end
        end
    end

    assign capture_active = write_enable;

    // input fifo
    logic       read_empty;
    logic [9:0] read_data;
    /* verilator lint_off UNUSEDSIGNAL */
    // the fill level is not needed here
    logic [3:0] read_level;
    /* verilator lint_on UNUSEDSIGNAL */

    async_fifo #(
        .WIDTH      (10),
        .DEPTH_LOG2 (3)
    ) u_input_fifo (
        .wr_clk    (vid_clk),
        .wr_rst_n  (vid_rst_n),
        .wr_en     (write_enable),
        .wr_data   (adc_capture),
        .wr_full   (write_full),
        .rd_clk    (core_clk),
        .rd_rst_n  (core_rst_n),
        .rd_en     (!read_empty),
        .rd_data   (read_data),
        .rd_empty  (read_empty),
        .rd_level  (read_level),
        .scan_en   (scan_en)
    );

    // Words read while the write side is stopped are left over from before a reset of one
    // side and are dropped. The check comes one cycle after the read because the enable and
    // the write pointer cross in separate synchronizers.
    logic       write_active_core;
    logic       read_valid;
    logic [9:0] read_sample;
    logic       read_sample_clk;
    logic       in_sample_clk;

    synchronizer #(
        .WIDTH (1)
    ) u_write_enable_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (write_enable),
        .q     (write_active_core)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_valid <= 1'b0;
            in_valid   <= 1'b0;
        end else begin
            read_valid <= !read_empty;
            in_valid   <= read_valid && write_active_core;
        end
    end

    // read word
    clock_gate u_read_sample_gate (
        .clk         (core_clk),
        .enable      (!core_rst_n || !read_empty),
        .test_enable (scan_en),
        .gclk        (read_sample_clk)
    );

    always_ff @(posedge read_sample_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_sample <= '0;
        end else begin
            read_sample <= read_data;
        end
    end

    // sample out
    clock_gate u_in_sample_gate (
        .clk         (core_clk),
        .enable      (!core_rst_n || read_valid),
        .test_enable (scan_en),
        .gclk        (in_sample_clk)
    );

    always_ff @(posedge in_sample_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            in_sample <= '0;
        end else begin
            in_sample <= read_sample;
        end
    end

    // overflow event
    logic overflow_toggle_core;
    logic overflow_toggle_seen;

    synchronizer #(
        .WIDTH (1)
    ) u_overflow_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (overflow_toggle),
        .q     (overflow_toggle_core)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            overflow_toggle_seen <= 1'b0;
            event_overflow       <= 1'b0;
        end else begin
            overflow_toggle_seen <= overflow_toggle_core;
            event_overflow       <= overflow_toggle_core ^ overflow_toggle_seen;
        end
    end

    // clamp pulse to the adc
    logic clamp_vid;

    synchronizer #(
        .WIDTH (1)
    ) u_clamp_sync (
        .clk   (vid_clk),
        .rst_n (vid_rst_n),
        .d     (clamp_gate),
        .q     (clamp_vid)
    );

    always_ff @(posedge vid_clk or negedge vid_rst_n) begin
        if (!vid_rst_n) begin
            adc_clamp <= 1'b0;
        end else begin
            adc_clamp <= clamp_vid;
        end
    end

endmodule
