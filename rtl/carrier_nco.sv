module carrier_nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_pal,
    input  logic        cfg_nco_enable,
    input  logic [31:0] cfg_nco_freq,
    input  logic [4:0]  cfg_kp_shift,
    input  logic [4:0]  cfg_ki_shift,
    input  logic [15:0] cfg_burst_i,
    input  logic [15:0] cfg_burst_q,
    input  logic [9:0]  cfg_blank_level,
    input  logic        ss_valid,
    input  logic [9:0]  ss_sample,
    input  logic [7:0]  ss_tags,
    input  logic        y_valid,
    input  logic [15:0] y_i,
    input  logic [15:0] y_q,
    /* verilator lint_off UNUSEDSIGNAL */
    // only the burst and vswitch tags of y are used here
    input  logic [7:0]  y_tags,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        mx_valid,
    output logic [15:0] mx_i,
    output logic [15:0] mx_q,
    output logic [7:0]  mx_tags,
    output logic [9:0]  mx_phase,
    output logic [1:0]  ref_quadrant,
    output logic        nco_locked
);

    // phase detector input
    logic               detector_valid;
    logic signed [15:0] detector_i;
    logic signed [15:0] detector_q;
    logic               detector_burst;
    logic               detector_vswitch;
    logic               detector_complete;
    logic               in_burst;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detector_valid    <= 1'b0;
            detector_i        <= '0;
            detector_q        <= '0;
            detector_burst    <= 1'b0;
            detector_vswitch  <= 1'b0;
            detector_complete <= 1'b0;
            in_burst          <= 1'b0;
        end else begin
            detector_valid <= y_valid;
            if (y_valid) begin
                detector_i        <= y_i;
                detector_q        <= y_q;
                detector_burst    <= y_tags[4];
                detector_vswitch  <= y_tags[6];
                detector_complete <= !y_tags[4] && in_burst;
                in_burst          <= y_tags[4];
            end
        end
    end

    // products, real part in the first cycle and imaginary part in the second
    logic               second_part;
    logic signed [15:0] operand_burst_i;
    logic signed [15:0] operand_burst_q;
    logic signed [31:0] product_burst_i;
    logic signed [31:0] product_burst_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_part <= 1'b0;
        end else begin
            second_part <= detector_valid;
        end
    end

    assign operand_burst_i = second_part ? detector_q : detector_i;
    assign operand_burst_q = second_part ? detector_i : detector_q;

    carrier_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16)
    ) u_multiplier_burst_i (
        .clk     (clk),
        .rst_n   (rst_n),
        .a       (operand_burst_i),
        .b       (cfg_burst_i),
        .product (product_burst_i)
    );

    carrier_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16)
    ) u_multiplier_burst_q (
        .clk     (clk),
        .rst_n   (rst_n),
        .a       (operand_burst_q),
        .b       (cfg_burst_q),
        .product (product_burst_q)
    );

    // accumulation of E = y * conj(P_L)
    logic [2:0]         part_valid;
    logic [2:0]         part_burst;
    logic [2:0]         part_vswitch;
    logic [2:0]         part_complete;
    logic               accumulate_real;
    logic               accumulate_imaginary;
    logic               subtract_q;
    logic signed [39:0] sum_real;
    logic signed [39:0] sum_imaginary;
    logic signed [39:0] term;
    logic signed [39:0] kept_real;
    logic signed [39:0] kept_imaginary;
    logic               kept_valid;
    logic               kept_event;
    logic [1:0]         kept_age;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_valid    <= '0;
            part_burst    <= '0;
            part_vswitch  <= '0;
            part_complete <= '0;
        end else begin
            part_valid    <= {part_valid[1:0], detector_valid};
            part_burst    <= {part_burst[1:0], detector_burst};
            part_vswitch  <= {part_vswitch[1:0], detector_vswitch};
            part_complete <= {part_complete[1:0], detector_complete};
        end
    end

    // part_valid[1] marks the real products, part_valid[2] the imaginary ones
    assign accumulate_real      = part_valid[1] && part_burst[1];
    assign accumulate_imaginary = part_valid[2] && part_burst[2];
    assign subtract_q           = accumulate_imaginary ? part_vswitch[2] : !part_vswitch[1];
    assign term                 = subtract_q ? 40'(product_burst_i) - 40'(product_burst_q)
                                             : 40'(product_burst_i) + 40'(product_burst_q);
    assign kept_event           = part_valid[2] && part_complete[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_real       <= '0;
            sum_imaginary  <= '0;
            kept_real      <= '0;
            kept_imaginary <= '0;
        end else begin
            if (accumulate_real) begin
                sum_real <= sum_real + term;
            end
            if (accumulate_imaginary) begin
                sum_imaginary <= sum_imaginary + term;
            end
            if (kept_event) begin
                kept_real      <= sum_real;
                kept_imaginary <= sum_imaginary;
                sum_real       <= '0;
                sum_imaginary  <= '0;
            end
        end
    end

    // loop filter terms, settled three cycles after a burst is kept
    logic signed [42:0] error_wide;
    logic signed [31:0] error;
    logic               lock_pass;
    logic signed [31:0] error_integral;
    logic signed [31:0] proportional;
    logic signed [32:0] freq_adj_sum;
    logic signed [23:0] freq_adj_candidate;
    logic signed [23:0] freq_adj;
    logic signed [23:0] freq_adj_next;
    logic [31:0]        step_update;
    logic [31:0]        step_normal;
    logic               update_ready;
    logic               apply;

    // six times the burst sum keeps the loop gain of the longer gate at half the burst
    assign error_wide     = (43'(kept_imaginary) <<< 2) + (43'(kept_imaginary) <<< 1);
    assign error_integral = error >>> cfg_ki_shift;
    assign freq_adj_sum   = 33'(freq_adj) + 33'(error_integral);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error              <= '0;
            lock_pass          <= 1'b0;
            freq_adj_candidate <= '0;
            proportional       <= '0;
            step_update        <= '0;
        end else begin
            if (error_wide > 43'sd2147483647) begin
                error <= 32'sh7fffffff;
            end else if (error_wide < -43'sd2147483648) begin
                error <= 32'sh80000000;
            end else begin
                error <= error_wide[31:0];
            end
            lock_pass <= (error < 32'sd33554432) && (error > -32'sd33554432) && (kept_real > 40'sd16777216);

            if (freq_adj_sum > 33'sd8388607) begin
                freq_adj_candidate <= 24'sh7fffff;
            end else if (freq_adj_sum < -33'sd8388608) begin
                freq_adj_candidate <= 24'sh800000;
            end else begin
                freq_adj_candidate <= freq_adj_sum[23:0];
            end
            proportional <= error >>> cfg_kp_shift;
            step_update  <= cfg_nco_freq + 32'(freq_adj_candidate) + proportional;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kept_valid <= 1'b0;
            kept_age   <= '0;
        end else begin
            if (kept_event) begin
                kept_valid <= 1'b1;
                kept_age   <= '0;
            end else begin
                if (apply) begin
                    kept_valid <= 1'b0;
                end
                if (kept_age != 2'd3) begin
                    kept_age <= kept_age + 2'd1;
                end
            end
        end
    end

    assign update_ready = kept_valid && (kept_age == 2'd3);
    assign apply        = ss_valid && ss_tags[0] && update_ready;

    // accumulator
    logic [31:0] accumulator;
    logic [9:0]  theta;

    assign theta = accumulator[31:22];

    always_comb begin
        if (!cfg_nco_enable) begin
            freq_adj_next = '0;
        end else if (apply) begin
            freq_adj_next = freq_adj_candidate;
        end else begin
            freq_adj_next = freq_adj;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
            freq_adj    <= '0;
            step_normal <= '0;
        end else begin
            freq_adj    <= freq_adj_next;
            step_normal <= cfg_nco_freq + 32'(freq_adj_next);
            if (ss_valid) begin
                if (apply && cfg_nco_enable) begin
                    accumulator <= accumulator + step_update;
                end else if (!cfg_nco_enable) begin
                    accumulator <= accumulator + cfg_nco_freq;
                end else begin
                    accumulator <= accumulator + step_normal;
                end
            end
        end
    end

    // carrier lock
    logic [3:0] lock_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_count <= '0;
            nco_locked <= 1'b0;
        end else if (apply) begin
            if (!lock_pass) begin
                lock_count <= '0;
                nco_locked <= 1'b0;
            end else if (lock_count == 4'd7) begin
                lock_count <= 4'd8;
                nco_locked <= 1'b1;
            end else if (lock_count != 4'd8) begin
                lock_count <= lock_count + 4'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_quadrant <= '0;
        end else if (ss_valid && ss_tags[0] && ss_tags[5]) begin
            ref_quadrant <= theta[9:8];
        end
    end

    // pal v switch correction
    logic signed [7:0]  scaled_real;
    logic signed [7:0]  scaled_imaginary;
    logic signed [7:0]  previous_real;
    logic signed [7:0]  previous_imaginary;
    logic               previous_valid;
    logic signed [16:0] dot;
    logic               dot_previous_valid;
    logic [2:0]         detect_stage;
    logic [1:0]         negative_count;
    logic [1:0]         negative_count_next;
    logic               flip;
    logic               flip_pending;
    logic               flip_now;

    always_comb begin
        negative_count_next = negative_count;
        if (dot_previous_valid) begin
            negative_count_next = (dot < -17'sd1024) ? negative_count + 2'd1 : 2'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_real        <= '0;
            scaled_imaginary   <= '0;
            previous_real      <= '0;
            previous_imaginary <= '0;
            previous_valid     <= 1'b0;
            dot                <= '0;
            dot_previous_valid <= 1'b0;
            detect_stage       <= '0;
            negative_count     <= '0;
            flip_pending       <= 1'b0;
        end else if (!cfg_pal) begin
            previous_valid <= 1'b0;
            detect_stage   <= '0;
            negative_count <= '0;
            flip_pending   <= 1'b0;
        end else begin
            detect_stage <= {detect_stage[1:0], kept_event};
            if (ss_valid && ss_tags[0] && flip_pending) begin
                flip_pending <= 1'b0;
            end
            if (detect_stage[0]) begin
                scaled_real      <= saturate_scaled(kept_real[39:20]);
                scaled_imaginary <= saturate_scaled(kept_imaginary[39:20]);
            end
            if (detect_stage[1]) begin
                dot                <= 17'(scaled_real * previous_real) + 17'(scaled_imaginary * previous_imaginary);
                dot_previous_valid <= previous_valid;
            end
            if (detect_stage[2]) begin
                if (negative_count_next == 2'd2) begin
                    flip_pending   <= 1'b1;
                    negative_count <= '0;
                    previous_valid <= 1'b0;
                end else begin
                    negative_count     <= negative_count_next;
                    previous_real      <= scaled_real;
                    previous_imaginary <= scaled_imaginary;
                    previous_valid     <= 1'b1;
                end
            end
        end
    end

    assign flip_now = cfg_pal && (flip ^ (ss_tags[0] && flip_pending));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flip <= 1'b0;
        end else if (!cfg_pal) begin
            flip <= 1'b0;
        end else if (ss_valid) begin
            flip <= flip_now;
        end
    end

    function automatic logic signed [7:0] saturate_scaled(input logic signed [19:0] value);
        if (value > 20'sd127) begin
            return 8'sd127;
        end
        if (value < -20'sd128) begin
            return -8'sd128;
        end
        return value[7:0];
    endfunction

    // mixer
    logic [11:0]        table_cos;
    logic [11:0]        table_sin;
    logic               mix_valid;
    logic signed [10:0] mix_offset;
    logic signed [11:0] mix_cos;
    logic signed [11:0] mix_negative_sin;
    logic [7:0]         mix_tags;
    logic [9:0]         mix_phase;
    logic signed [22:0] product_i;
    logic signed [22:0] product_q;
    logic [1:0]         stage_valid;
    logic [7:0]         stage_tags [2];
    logic [9:0]         stage_phase [2];
    /* verilator lint_off UNUSEDSIGNAL */
    // the rounding shift drops the low six bits, and bit 22 only copies the sign
    logic signed [22:0] rounded_i;
    logic signed [22:0] rounded_q;
    /* verilator lint_on UNUSEDSIGNAL */

    carrier_table u_carrier_table (
        .theta     (theta),
        .cos_value (table_cos),
        .sin_value (table_sin)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mix_valid        <= 1'b0;
            mix_offset       <= '0;
            mix_cos          <= '0;
            mix_negative_sin <= '0;
            mix_tags         <= '0;
            mix_phase        <= '0;
        end else begin
            mix_valid <= ss_valid;
            if (ss_valid) begin
                mix_offset       <= $signed({1'b0, ss_sample}) - $signed({1'b0, cfg_blank_level});
                mix_cos          <= table_cos;
                mix_negative_sin <= -table_sin;
                mix_tags         <= {ss_tags[7], ss_tags[7] && (ss_tags[6] ^ flip_now), ss_tags[5:0]};
                mix_phase        <= theta;
            end
        end
    end

    carrier_multiplier #(
        .A_WIDTH (11),
        .B_WIDTH (12)
    ) u_multiplier_i (
        .clk     (clk),
        .rst_n   (rst_n),
        .a       (mix_offset),
        .b       (mix_cos),
        .product (product_i)
    );

    carrier_multiplier #(
        .A_WIDTH (11),
        .B_WIDTH (12)
    ) u_multiplier_q (
        .clk     (clk),
        .rst_n   (rst_n),
        .a       (mix_offset),
        .b       (mix_negative_sin),
        .product (product_q)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            for (int index = 0; index < 2; index++) begin
                stage_tags[index]  <= '0;
                stage_phase[index] <= '0;
            end
        end else begin
            stage_valid    <= {stage_valid[0], mix_valid};
            stage_tags[0]  <= mix_tags;
            stage_phase[0] <= mix_phase;
            stage_tags[1]  <= stage_tags[0];
            stage_phase[1] <= stage_phase[0];
        end
    end

    // 1023 * 2047 / 64 is below 32767, so no code or blanking level can overflow 16 bits
    assign rounded_i = product_i + 23'sd32;
    assign rounded_q = product_q + 23'sd32;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mx_valid <= 1'b0;
            mx_i     <= '0;
            mx_q     <= '0;
            mx_tags  <= '0;
            mx_phase <= '0;
        end else begin
            mx_valid <= stage_valid[1];
            if (stage_valid[1]) begin
                mx_i     <= rounded_i[21:6];
                mx_q     <= rounded_q[21:6];
                mx_tags  <= stage_tags[1];
                mx_phase <= stage_phase[1];
            end
        end
    end

    // the multipliers take one y sample over two cycles
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n) !(y_valid && detector_valid))
        else $error("y_valid in consecutive cycles");
    /* verilator lint_on SYNCASYNCNET */

endmodule
