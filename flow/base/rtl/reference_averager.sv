module reference_averager (
    input  logic        core_clk,
    input  logic        avg_clk,
    input  logic        rst_n,
    output logic        avg_clock_enable,
    input  logic        cfg_ref_lms_enable,
    input  logic [9:0]  cfg_ref_w,
    input  logic [10:0] cfg_ref_s,
    input  logic [7:0]  cfg_ref_polarity,
    input  logic [2:0]  cfg_avg_fields_log2,
    input  logic [1:0]  ref_quadrant,
    input  logic        nco_locked,
    input  logic        y_valid,
    input  logic [15:0] y_i,
    input  logic [15:0] y_q,
    // the averager reads line_start, vs, ref and locked of the tags
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  y_tags,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        avg_ready,
    input  logic        avg_consumed,
    input  logic        lms_avg_req,
    input  logic        lms_avg_we,
    input  logic [8:0]  lms_avg_addr,
    input  logic [47:0] lms_avg_wdata,
    output logic        lms_avg_rvalid,
    output logic [47:0] lms_avg_rdata,
    input  logic        lms_wave_req,
    input  logic [8:0]  lms_wave_addr,
    output logic        lms_wave_rvalid,
    output logic [23:0] lms_wave_rdata,
    input  logic        wave_req,
    input  logic        wave_we,
    input  logic [8:0]  wave_addr,
    input  logic [23:0] wave_wdata,
    output logic        wave_ack,
    output logic [23:0] wave_rdata,
    input  logic        avgmem_req,
    input  logic [9:0]  avgmem_addr,
    output logic        avgmem_ack,
    output logic [23:0] avgmem_rdata,
    output logic        ref_aligned,
    output logic [4:0]  avg_field_count,
    output logic        ref_busy
);

    typedef enum logic [2:0] {
        MODE_DISABLED,
        MODE_IDLE,
        MODE_PROBE,
        MODE_AVERAGE,
        MODE_HOLD
    } mode_t;

    // control state
    mode_t       mode;
    logic        capturing;
    logic [11:0] count;
    logic [10:0] start;
    logic [1:0]  turns;
    logic        probe_capture;
    logic        first_field;
    logic [4:0]  field_count;
    logic [2:0]  sequence_position;
    logic [3:0]  signs;
    logic [2:0]  sign_count;
    logic [10:0] round_start;
    logic [2:0]  round_log2;
    logic        field_armed;

    mode_t       mode_next;
    logic        aligned_next;
    logic        capturing_next;
    logic [11:0] count_next;
    logic [10:0] start_next;
    logic [1:0]  turns_next;
    logic        probe_next;
    logic        first_next;
    logic [4:0]  field_count_next;
    logic [2:0]  sequence_next;
    logic [3:0]  signs_next;
    logic [2:0]  sign_count_next;
    logic [10:0] round_start_next;
    logic [2:0]  round_log2_next;
    logic        avg_ready_next;
    logic        armed_next;
    logic        ref_accept;
    logic        sample_take;
    logic        sample_last;
    logic [8:0]  sample_m;
    logic [11:0] sample_offset;

    logic        ref_start;
    logic        carrier_held;
    logic        carrier_ok;
    logic        vs_previous;
    logic        vs_rise;
    logic [2:0]  fields_log2;
    logic        decide;
    logic signed [39:0] correlation;
    logic        new_sign;
    logic [3:0]  shifted_signs;
    logic [7:0]  sequence_match;
    logic [2:0]  match_position;
    logic        unique_match;

    assign ref_start = y_valid && y_tags[0] && y_tags[5] && y_tags[7];

    // the carrier lock is taken at each line_start of y, where it no longer changes
    assign carrier_ok = y_tags[0] ? nco_locked : carrier_held;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_held <= 1'b0;
        end else if (y_valid && y_tags[0]) begin
            carrier_held <= nco_locked;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            vs_previous <= 1'b0;
        end else if (y_valid) begin
            vs_previous <= y_tags[2];
        end
    end

    assign vs_rise = y_valid && y_tags[2] && !vs_previous;
    assign fields_log2 = cfg_avg_fields_log2 > 3'd4 ? 3'd4 : cfg_avg_fields_log2;
    assign new_sign = !correlation[39];
    assign shifted_signs = {new_sign, signs[3:1]};

    // polarity sequence match
    always_comb begin
        for (int p = 0; p < 8; p++) begin
            sequence_match[p] = 1'b1;
            for (int i = 0; i < 4; i++) begin
                if (cfg_ref_polarity[(p + i) % 8] != shifted_signs[i]) begin
                    sequence_match[p] = 1'b0;
                end
            end
        end
        match_position = '0;
        for (int p = 0; p < 8; p++) begin
            if (sequence_match[p]) begin
                match_position = 3'(p);
            end
        end
        unique_match = sequence_match != '0 && (sequence_match & (sequence_match - 8'd1)) == '0;
    end

    always_comb begin
        mode_next = mode;
        aligned_next = ref_aligned;
        capturing_next = capturing;
        count_next = count;
        start_next = start;
        turns_next = turns;
        probe_next = probe_capture;
        first_next = first_field;
        field_count_next = field_count;
        sequence_next = sequence_position;
        signs_next = signs;
        sign_count_next = sign_count;
        round_start_next = round_start;
        round_log2_next = round_log2;
        avg_ready_next = avg_ready;
        armed_next = field_armed;
        ref_accept = 1'b0;
        sample_take = 1'b0;
        sample_last = 1'b0;
        sample_offset = '0;

        if (!cfg_ref_lms_enable) begin
            mode_next = MODE_DISABLED;
            aligned_next = 1'b0;
            capturing_next = 1'b0;
            field_count_next = '0;
            sequence_next = '0;
            sign_count_next = '0;
            avg_ready_next = 1'b0;
            armed_next = 1'b0;
        end else begin
            if (mode_next == MODE_DISABLED) begin
                mode_next = MODE_IDLE;
            end

            if (avg_consumed && mode_next == MODE_HOLD) begin
                avg_ready_next = 1'b0;
                field_count_next = '0;
                mode_next = aligned_next ? MODE_AVERAGE : MODE_IDLE;
            end

            // probe decision, eight cycles after the last probe sample
            if (decide && mode_next == MODE_PROBE) begin
                if (correlation == '0) begin
                    sign_count_next = '0;
                end else begin
                    signs_next = shifted_signs;
                    if (sign_count_next != 3'd4) begin
                        sign_count_next = sign_count_next + 3'd1;
                    end
                    if (sign_count_next == 3'd4 && unique_match) begin
                        aligned_next = 1'b1;
                        sequence_next = match_position + 3'd3;
                        mode_next = MODE_AVERAGE;
                        field_count_next = '0;
                        sign_count_next = '0;
                    end
                end
            end

            if (y_valid && !y_tags[7]) begin
                aligned_next = 1'b0;
                capturing_next = 1'b0;
                sign_count_next = '0;
                armed_next = 1'b0;
                if (mode_next != MODE_HOLD) begin
                    mode_next = MODE_IDLE;
                    field_count_next = '0;
                end
            end else if (y_valid && !carrier_ok) begin
                // a carrier-lock loss stops the capture and restarts the round, but the polarity
                // alignment is kept and still steps once per field
                if (vs_rise) begin
                    armed_next = 1'b1;
                end
                ref_accept = ref_start && armed_next;
                if (ref_accept) begin
                    armed_next = 1'b0;
                end
                capturing_next = 1'b0;
                sign_count_next = '0;
                if (mode_next == MODE_AVERAGE) begin
                    field_count_next = '0;
                end
                if (ref_accept && aligned_next) begin
                    sequence_next = sequence_next + 3'd1;
                end
            end else if (y_valid) begin
                // one reference start per field, the first after a vertical sync begins
                if (vs_rise) begin
                    armed_next = 1'b1;
                end
                ref_accept = ref_start && armed_next;
                if (ref_accept) begin
                    armed_next = 1'b0;
                    if (capturing_next) begin
                        aligned_next = 1'b0;
                        capturing_next = 1'b0;
                        sign_count_next = '0;
                        if (mode_next != MODE_HOLD) begin
                            mode_next = MODE_IDLE;
                            field_count_next = '0;
                        end
                    end
                    if (aligned_next) begin
                        sequence_next = sequence_next + 3'd1;
                    end
                    if (mode_next == MODE_IDLE) begin
                        mode_next = MODE_PROBE;
                    end
                    if (mode_next == MODE_PROBE) begin
                        capturing_next = 1'b1;
                        count_next = '0;
                        start_next = 11'(cfg_ref_w);
                        turns_next = ref_quadrant;
                        probe_next = 1'b1;
                    end else if (mode_next == MODE_AVERAGE) begin
                        if (field_count_next == '0) begin
                            round_start_next = cfg_ref_s;
                            round_log2_next = fields_log2;
                        end
                        capturing_next = 1'b1;
                        count_next = '0;
                        start_next = round_start_next;
                        turns_next = ref_quadrant + (cfg_ref_polarity[sequence_next] ? 2'd0 : 2'd2);
                        probe_next = 1'b0;
                        first_next = field_count_next == '0;
                    end
                end else if (capturing_next) begin
                    count_next = count + 12'd1;
                end

                if (capturing_next && count_next >= 12'(start_next)) begin
                    sample_take = 1'b1;
                    sample_offset = count_next - 12'(start_next);
                    if (sample_offset == 12'd511) begin
                        sample_last = 1'b1;
                        capturing_next = 1'b0;
                        if (!probe_next) begin
                            field_count_next = field_count_next + 5'd1;
                            if (field_count_next == (5'd1 << round_log2_next)) begin
                                mode_next = MODE_HOLD;
                                avg_ready_next = 1'b1;
                            end
                        end
                    end
                end
            end
        end
    end

    assign sample_m = sample_offset[8:0];

    always_ff @(posedge avg_clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= MODE_DISABLED;
            ref_aligned <= 1'b0;
            capturing <= 1'b0;
            count <= '0;
            start <= '0;
            turns <= '0;
            probe_capture <= 1'b0;
            first_field <= 1'b0;
            field_count <= '0;
            sequence_position <= '0;
            signs <= '0;
            sign_count <= '0;
            round_start <= '0;
            round_log2 <= '0;
            avg_ready <= 1'b0;
            field_armed <= 1'b0;
        end else begin
            field_armed <= armed_next;
            mode <= mode_next;
            ref_aligned <= aligned_next;
            capturing <= capturing_next;
            count <= count_next;
            start <= start_next;
            turns <= turns_next;
            probe_capture <= probe_next;
            first_field <= first_next;
            field_count <= field_count_next;
            sequence_position <= sequence_next;
            signs <= signs_next;
            sign_count <= sign_count_next;
            round_start <= round_start_next;
            round_log2 <= round_log2_next;
            avg_ready <= avg_ready_next;
        end
    end

    assign avg_field_count = field_count;
    assign ref_busy = capturing || avg_ready;

    // turned capture sample
    logic signed [16:0] wide_i;
    logic signed [16:0] wide_q;
    logic signed [16:0] turned_i;
    logic signed [16:0] turned_q;

    assign wide_i = 17'($signed(y_i));
    assign wide_q = 17'($signed(y_q));

    always_comb begin
        case (turns_next)
            2'd0: begin
                turned_i = wide_i;
                turned_q = wide_q;
            end
            2'd1: begin
                turned_i = -wide_q;
                turned_q = wide_i;
            end
            2'd2: begin
                turned_i = -wide_i;
                turned_q = -wide_q;
            end
            default: begin
                turned_i = wide_q;
                turned_q = -wide_i;
            end
        endcase
    end

    // capture pipeline: read in the cycle after the sample, data two cycles later, write back after that
    logic signed [16:0] capture_i;
    logic signed [16:0] capture_q;
    logic [8:0]         capture_m;
    logic               capture_probe;
    logic               capture_first;
    logic               capture_last;
    logic               capture_read;
    logic [1:0]         capture_return;
    logic               capture_write;
    logic [47:0]        capture_sum;
    logic [47:0]        bank_word;
    logic signed [23:0] old_i;
    logic signed [23:0] old_q;
    logic [23:0]        wave_word;
    logic signed [16:0] probe_a;
    logic signed [11:0] probe_b;
    logic signed [11:0] probe_wave_q;
    logic               probe_second;
    logic [2:0]         probe_step;
    logic [2:0]         probe_last;
    logic signed [28:0] probe_product;
    logic [47:0]        avg_bank0_rdata;
    logic [47:0]        avg_bank1_rdata;
    logic [47:0]        wave_bank_rdata;
    logic [47:0]        avg_bank_wdata;

    assign bank_word = capture_m[0] ? avg_bank1_rdata : avg_bank0_rdata;
    assign old_i = capture_first ? 24'sd0 : $signed(bank_word[23:0]);
    assign old_q = capture_first ? 24'sd0 : $signed(bank_word[47:24]);
    assign wave_word = capture_m[0] ? wave_bank_rdata[47:24] : wave_bank_rdata[23:0];

    always_ff @(posedge avg_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_i <= '0;
            capture_q <= '0;
            capture_m <= '0;
            capture_probe <= 1'b0;
            capture_first <= 1'b0;
            capture_last <= 1'b0;
            capture_read <= 1'b0;
            capture_return <= '0;
            capture_write <= 1'b0;
            capture_sum <= '0;
            probe_a <= '0;
            probe_b <= '0;
            probe_wave_q <= '0;
            probe_second <= 1'b0;
            probe_step <= '0;
            probe_last <= '0;
            correlation <= '0;
            decide <= 1'b0;
        end else begin
            capture_read <= sample_take;
            capture_return <= {capture_return[0], capture_read};
            capture_write <= 1'b0;
            probe_second <= 1'b0;
            if (sample_take) begin
                capture_i <= turned_i;
                capture_q <= turned_q;
                capture_m <= sample_m;
                capture_probe <= probe_next;
                capture_first <= first_next;
                capture_last <= sample_last;
            end

            if (capture_return[1] && !capture_probe) begin
                capture_sum <= {24'(old_q + 24'(capture_q)), 24'(old_i + 24'(capture_i))};
                capture_write <= 1'b1;
            end

            // probe correlation, one multiplier used twice per sample
            if (capture_return[1] && capture_probe) begin
                probe_a <= capture_i;
                probe_b <= wave_word[11:0];
                probe_wave_q <= wave_word[23:12];
                probe_second <= 1'b1;
            end else if (probe_second) begin
                probe_a <= capture_q;
                probe_b <= probe_wave_q;
            end
            probe_step <= {probe_step[1:0], (capture_return[1] && capture_probe) || probe_second};
            probe_last <= {probe_last[1:0], probe_second && capture_last};
            decide <= probe_step[2] && probe_last[2];
            if (ref_start && mode_next == MODE_PROBE) begin
                correlation <= '0;
            end else if (probe_step[2]) begin
                correlation <= correlation + 40'(probe_product);
            end
        end
    end

    lms_multiplier #(
        .A_WIDTH (17),
        .B_WIDTH (12)
    ) u_probe_multiplier (
        .clk     (avg_clk),
        .rst_n   (rst_n),
        .a       (probe_a),
        .b       (probe_b),
        .product (probe_product)
    );

    // memory ports on the free clock
    logic        avg_bank_used [2];
    logic        avg_bank_en [2];
    logic        avg_bank_we [2];
    logic [7:0]  avg_bank_addr [2];
    logic        wave_used;
    logic        wave_en;
    logic        wave_write;
    logic [7:0]  wave_bank_addr;
    logic        wave_issue;
    logic        avgmem_issue;
    logic        avgmem_bank;
    logic [1:0]  avg_return;
    logic [1:0]  avg_return_bank;
    logic [1:0]  wave_return;
    logic [1:0]  wave_return_half;
    logic        window_wave_half;
    logic        window_avg_bank;
    logic        window_avg_part;

    assign avgmem_bank = avgmem_addr[1];
    assign wave_used = lms_wave_req || (capture_read && capture_probe);

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            avg_bank_used[b] = (lms_avg_req && lms_avg_addr[0] == b[0])
                || (capture_read && !capture_probe && capture_m[0] == b[0])
                || (capture_write && capture_m[0] == b[0]);
        end
    end

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            avg_bank_en[b] = avg_bank_used[b] || (avgmem_issue && avgmem_bank == b[0]);
            avg_bank_we[b] = lms_avg_req && lms_avg_addr[0] == b[0]
                ? lms_avg_we
                : capture_write && capture_m[0] == b[0];
            if (lms_avg_req && lms_avg_addr[0] == b[0]) begin
                avg_bank_addr[b] = lms_avg_addr[8:1];
            end else if ((capture_read || capture_write) && capture_m[0] == b[0]) begin
                avg_bank_addr[b] = capture_m[8:1];
            end else begin
                avg_bank_addr[b] = avgmem_addr[9:2];
            end
        end
    end

    averager_window u_avgmem_window (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .req         (avgmem_req),
        .memory_free (!avg_bank_used[avgmem_bank]),
        .issue       (avgmem_issue),
        .ack         (avgmem_ack)
    );

    averager_window u_wave_window (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .req         (wave_req),
        .memory_free (!wave_used),
        .issue       (wave_issue),
        .ack         (wave_ack)
    );

    // the engine writes the solve's error only while the average is held, when no capture runs
    assign avg_bank_wdata = lms_avg_we ? lms_avg_wdata : capture_sum;

    assign wave_en = wave_used || wave_issue;
    assign wave_write = !wave_used && wave_issue && wave_we;

    always_comb begin
        if (lms_wave_req) begin
            wave_bank_addr = lms_wave_addr[8:1];
        end else if (capture_read && capture_probe) begin
            wave_bank_addr = capture_m[8:1];
        end else begin
            wave_bank_addr = wave_addr[8:1];
        end
    end

    sram_256x48 avg_bank0 (
        .clk   (core_clk),
        .en    (avg_bank_en[0]),
        .we    (avg_bank_we[0]),
        .addr  (avg_bank_addr[0]),
        .wdata (avg_bank_wdata),
        .wmask ({48{1'b1}}),
        .rdata (avg_bank0_rdata)
    );

    sram_256x48 avg_bank1 (
        .clk   (core_clk),
        .en    (avg_bank_en[1]),
        .we    (avg_bank_we[1]),
        .addr  (avg_bank_addr[1]),
        .wdata (avg_bank_wdata),
        .wmask ({48{1'b1}}),
        .rdata (avg_bank1_rdata)
    );

    sram_256x48 wave_bank (
        .clk   (core_clk),
        .en    (wave_en),
        .we    (wave_write),
        .addr  (wave_bank_addr),
        .wdata ({wave_wdata, wave_wdata}),
        .wmask (wave_addr[0] ? {{24{1'b1}}, 24'd0} : {24'd0, {24{1'b1}}}),
        .rdata (wave_bank_rdata)
    );

    // read returns
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            avg_return <= '0;
            avg_return_bank <= '0;
            wave_return <= '0;
            wave_return_half <= '0;
            window_wave_half <= 1'b0;
            window_avg_bank <= 1'b0;
            window_avg_part <= 1'b0;
        end else begin
            avg_return <= {avg_return[0], lms_avg_req && !lms_avg_we};
            avg_return_bank <= {avg_return_bank[0], lms_avg_addr[0]};
            wave_return <= {wave_return[0], lms_wave_req};
            wave_return_half <= {wave_return_half[0], lms_wave_addr[0]};
            if (wave_issue) begin
                window_wave_half <= wave_addr[0];
            end
            if (avgmem_issue) begin
                window_avg_bank <= avgmem_bank;
                window_avg_part <= avgmem_addr[0];
            end
        end
    end

    assign lms_avg_rvalid = avg_return[1];
    assign lms_avg_rdata = avg_return_bank[1] ? avg_bank1_rdata : avg_bank0_rdata;
    assign lms_wave_rvalid = wave_return[1];
    assign lms_wave_rdata = wave_return_half[1] ? wave_bank_rdata[47:24] : wave_bank_rdata[23:0];
    assign wave_rdata = window_wave_half ? wave_bank_rdata[47:24] : wave_bank_rdata[23:0];
    assign avgmem_rdata = window_avg_part
        ? (window_avg_bank ? avg_bank1_rdata[47:24] : avg_bank0_rdata[47:24])
        : (window_avg_bank ? avg_bank1_rdata[23:0] : avg_bank0_rdata[23:0]);

    // clock enable, from core_clk logic and registers that only change while the clock runs
    assign avg_clock_enable = (y_valid && ((y_tags[0] && y_tags[5]) || capturing || vs_rise))
        || (y_valid && !y_tags[7] && field_armed)
        || (y_valid && (!y_tags[7] || !carrier_ok) && mode != MODE_IDLE && mode != MODE_DISABLED)
        || (cfg_ref_lms_enable == (mode == MODE_DISABLED))
        || (avg_consumed && mode == MODE_HOLD)
        || capture_read
        || capture_return != '0
        || capture_write
        || probe_second
        || probe_step != '0
        || decide;

    // checks
    // the assertions read rst_n only to stay quiet in reset, so no synchronous reset is built
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge core_clk) disable iff (!rst_n)
        !(lms_avg_req && (capture_read || capture_write) && lms_avg_addr[0] == capture_m[0]))
    else $error("average memory used by the LMS engine during a capture");

    assert property (@(posedge core_clk) disable iff (!rst_n) !(lms_wave_req && capture_read && capture_probe))
    else $error("waveform memory used by the LMS engine during a probe");

    assert property (@(posedge core_clk) disable iff (!rst_n) !lms_avg_req || avg_ready)
    else $error("average read while it is not ready");

    assert property (@(posedge core_clk) disable iff (!rst_n) (wave_ack && wave_req) |=> !wave_req)
    else $error("wave window request held after its acknowledge");
    /* verilator lint_on SYNCASYNCNET */

endmodule
