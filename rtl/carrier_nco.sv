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
    output logic        nco_locked,
    input  logic        scan_en
);

    // sample hand-off. A sample starts in any cycle that is not the second cycle of the previous one.
    // Samples that arrive meanwhile wait in a queue, which holds the burst that the input FIFO
    // delivers after core_clk has stopped (eight words and those written while they are read).
    localparam int QUEUE_DEPTH = 5;

    logic               second;
    logic [2:0]         queue_count;
    // one block per queue row on its own gated clock, which lint reports as several drivers of
    // the array
    /* verilator lint_off MULTIDRIVEN */
    logic [17:0]        queue [QUEUE_DEPTH];
    /* verilator lint_on MULTIDRIVEN */
    logic               queue_empty;
    logic               take_queue;
    logic               take_input;
    logic               push;
    logic               start;
    logic [9:0]         start_sample;
    logic [7:0]         start_tags;
    logic               apply;
    logic               update_ready;
    logic signed [23:0] freq_adj_candidate;
    logic signed [23:0] freq_adj;

    assign queue_empty  = queue_count == 3'd0;
    assign take_queue   = !second && !queue_empty;
    assign take_input   = !second && queue_empty && ss_valid;
    assign push         = ss_valid && !take_input;
    assign start        = take_queue || take_input;
    assign start_sample = queue_empty ? ss_sample : queue[0][9:0];
    assign start_tags   = queue_empty ? ss_tags : queue[0][17:10];
    assign apply        = start && start_tags[0] && update_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= '0;
        end else begin
            queue_count <= queue_count + 3'(push) - 3'(take_queue);
        end
    end

    // queue rows, one gate each. The top row never moves down, so its own index stands in for the
    // row above in a branch that its enable never reaches.
    for (genvar row = 0; row < QUEUE_DEPTH; row++) begin : g_queue
        localparam int ABOVE = (row < QUEUE_DEPTH - 1) ? row + 1 : row;

        logic row_push;
        logic row_shift;
        logic queue_clk;

        assign row_push  = push && (3'(row) == (take_queue ? queue_count - 3'd1 : queue_count));
        assign row_shift = take_queue && (row < QUEUE_DEPTH - 1);

        clock_gate u_queue_gate (
            .clk         (clk),
            .enable      (!rst_n || row_push || row_shift),
            .test_enable (scan_en),
            .gclk        (queue_clk)
        );

        always_ff @(posedge queue_clk or negedge rst_n) begin
            if (!rst_n) begin
                queue[row] <= '0;
            end else if (row_shift && !row_push) begin
                queue[row] <= queue[ABOVE];
            end else begin
                queue[row] <= {ss_tags, ss_sample};
            end
        end
    end

    // burst sums. The V switch tag is constant within a burst, so E follows from the plain sums:
    // real part sum_i * P_i +- sum_q * P_q, imaginary part sum_q * P_i -+ sum_i * P_q.
    logic               in_burst;
    logic               burst_sample;
    logic               burst_complete;
    logic               burst_vswitch;
    logic signed [21:0] sum_i;
    logic signed [21:0] sum_q;
    logic               burst_clk;

    assign burst_sample   = y_valid && y_tags[4];
    assign burst_complete = y_valid && !y_tags[4] && in_burst;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_burst <= 1'b0;
        end else begin
            if (y_valid) begin
                in_burst <= y_tags[4];
            end
        end
    end

    // the first sample of a burst starts the sums afresh
    clock_gate u_burst_gate (
        .clk         (clk),
        .enable      (!rst_n || burst_sample),
        .test_enable (scan_en),
        .gclk        (burst_clk)
    );

    always_ff @(posedge burst_clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_vswitch <= 1'b0;
            sum_i         <= '0;
            sum_q         <= '0;
        end else begin
            burst_vswitch <= y_tags[6];
            sum_i         <= (in_burst ? sum_i : 22'sd0) + 22'(signed'(y_i));
            sum_q         <= (in_burst ? sum_q : 22'sd0) + 22'(signed'(y_q));
        end
    end

    // loop sequencer, one shared adder on the product register. Products are formed one bit of the
    // multiplier a cycle, most significant bit first, two products interleaved.
    //   steps 0 to 31    real part of E
    //   steps 32 to 63   imaginary part of E
    //   step 64          three times the imaginary part
    //   step 65          error, saturated
    //   steps 96 to 127  error shifted right one bit a cycle, loop terms picked off
    //   steps 128 to 143 pal dot product of the scaled E with the previous one
    //   step 144         v switch decision
    //   steps 145, 146   accumulator step of the next update, cfg_nco_freq + proportional + candidate
    logic               busy;
    logic [7:0]         step;
    logic               multiply_phase;
    logic               dot_phase;
    logic               shift_phase;
    logic               triple_step;
    logic               frequency_step;
    logic               candidate_step;
    logic               second_term;
    logic               restart;
    logic [7:0]         step_next;
    logic               busy_next;
    logic               next_dot;
    logic               next_multiply;
    logic               next_second;
    logic               top_bit;
    logic               factor_bit;
    logic               negate;
    logic [15:0]        burst_factor;
    logic [7:0]         previous_factor;
    logic signed [21:0] operand;
    logic signed [21:0] operand_next;
    logic signed [39:0] product;
    logic signed [39:0] product_base;
    logic signed [39:0] product_term;
    logic               product_carry;
    logic signed [31:0] error;
    logic               real_pass;
    logic               lock_pass;
    logic signed [24:0] integral;
    logic signed [31:0] proportional;
    logic signed [7:0]  scaled_real;
    logic signed [7:0]  scaled_imaginary;
    logic signed [7:0]  previous_real;
    logic signed [7:0]  previous_imaginary;
    logic               step_clk;
    logic               product_load;
    logic               product_clk;
    logic               integral_clk;
    logic               proportional_clk;

    assign shift_phase  = busy && (step[7:5] == 3'b011);
    assign product_load = multiply_phase || dot_phase || triple_step || frequency_step || candidate_step
                          || (busy && (step == 8'd65)) || shift_phase;

    // the operand, the multiplier bit, its sign and the adder's inputs are decoded one step ahead
    // and registered, which keeps the step decoding off the adder path. The sign bit of the
    // multiplier has negative weight.
    assign step_next       = burst_complete ? 8'd0 : step + 8'd1;
    assign busy_next       = burst_complete || (busy && (step != 8'd146));
    assign next_dot        = step_next[7:4] == 4'b1000;
    assign next_multiply   = step_next[7:6] == 2'b00;
    assign next_second     = step_next[0];
    assign top_bit         = next_dot ? (step_next[3:1] == 3'd0) : (step_next[4:1] == 4'd0);
    assign burst_factor    = next_second ? cfg_burst_q : cfg_burst_i;
    assign previous_factor = next_second ? previous_imaginary : previous_real;

    always_comb begin
        if (next_dot) begin
            operand_next = 22'(next_second ? scaled_imaginary : scaled_real);
        end else if (step_next[5] ^ next_second) begin
            operand_next = sum_q;
        end else begin
            operand_next = sum_i;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_phase <= 1'b0;
            dot_phase      <= 1'b0;
            triple_step    <= 1'b0;
            frequency_step <= 1'b0;
            candidate_step <= 1'b0;
            second_term    <= 1'b0;
            restart        <= 1'b0;
            factor_bit     <= 1'b0;
            negate         <= 1'b0;
            operand        <= '0;
        end else begin
            multiply_phase <= busy_next && next_multiply;
            dot_phase      <= busy_next && next_dot;
            triple_step    <= busy_next && (step_next == 8'd64);
            frequency_step <= busy_next && (step_next == 8'd145);
            candidate_step <= busy_next && (step_next == 8'd146);
            second_term    <= next_second;
            restart        <= next_dot ? (step_next[3:0] == 4'd0) : (step_next[4:0] == 5'd0);
            factor_bit     <= next_dot ? previous_factor[~step_next[3:1]] : burst_factor[~step_next[4:1]];
            negate         <= top_bit ^ (next_multiply && next_second && (step_next[5] ? burst_vswitch : !burst_vswitch));
            operand        <= operand_next;
        end
    end

    always_comb begin
        product_base  = '0;
        product_term  = '0;
        product_carry = 1'b0;
        if (triple_step) begin
            product_base = product <<< 1;
            product_term = product;
        end else if (frequency_step) begin
            product_base = 40'(proportional);
            product_term = 40'(cfg_nco_freq);
        end else if (candidate_step) begin
            product_base = product;
            product_term = 40'(freq_adj_candidate);
        end else begin
            if (second_term) begin
                product_base = product;
            end else if (!restart) begin
                product_base = product <<< 1;
            end
            if (factor_bit) begin
                product_term  = negate ? ~40'(operand) : 40'(operand);
                product_carry = negate;
            end
        end
    end

    // six times the burst sum keeps the loop gain of the longer gate at half the burst
    always_comb begin
        if (product > 40'sd1073741823) begin
            error = 32'sh7fffffff;
        end else if (product < -40'sd1073741824) begin
            error = 32'sh80000000;
        end else begin
            error = {product[30:0], 1'b0};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy         <= 1'b0;
            real_pass    <= 1'b0;
            lock_pass    <= 1'b0;
            update_ready <= 1'b0;
        end else begin
            if (burst_complete) begin
                busy         <= 1'b1;
                update_ready <= 1'b0;
            end else if (busy) begin
                if (step == 8'd146) begin
                    busy         <= 1'b0;
                    update_ready <= 1'b1;
                end
            end else if (apply) begin
                update_ready <= 1'b0;
            end

            if (busy && (step == 8'd32)) begin
                real_pass <= product > 40'sd16777216;
            end
            if (busy && (step == 8'd66)) begin
                lock_pass <= real_pass && (product < 40'sd33554432) && (product > -40'sd33554432);
            end
        end
    end

    // step counter
    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (!rst_n || burst_complete || busy),
        .test_enable (scan_en),
        .gclk        (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else if (burst_complete) begin
            step <= '0;
        end else begin
            step <= step_next;
        end
    end

    // product register, the later assignments taking precedence
    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (!rst_n || product_load),
        .test_enable (scan_en),
        .gclk        (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else begin
            product <= product_base + product_term + 40'(product_carry);
            if (busy && (step == 8'd65)) begin
                product <= 40'(error);
            end
            if (shift_phase) begin
                product <= product >>> 1;
            end
        end
    end

    // loop terms, taken at their shift counts
    clock_gate u_integral_gate (
        .clk         (clk),
        .enable      (!rst_n || (shift_phase && (step[4:0] == cfg_ki_shift))),
        .test_enable (scan_en),
        .gclk        (integral_clk)
    );

    always_ff @(posedge integral_clk or negedge rst_n) begin
        if (!rst_n) begin
            integral <= '0;
        end else begin
            integral <= saturate_integral(product);
        end
    end

    clock_gate u_proportional_gate (
        .clk         (clk),
        .enable      (!rst_n || (shift_phase && (step[4:0] == cfg_kp_shift))),
        .test_enable (scan_en),
        .gclk        (proportional_clk)
    );

    always_ff @(posedge proportional_clk or negedge rst_n) begin
        if (!rst_n) begin
            proportional <= '0;
        end else begin
            proportional <= product[31:0];
        end
    end

    function automatic logic signed [24:0] saturate_integral(input logic signed [39:0] value);
        if (value > 40'sd16777215) begin
            return 25'sh0ffffff;
        end
        if (value < -40'sd16777216) begin
            return 25'sh1000000;
        end
        return value[24:0];
    endfunction

    // loop filter terms. The integral term is held clamped to 25 bits, which gives the same saturated
    // frequency adjustment as the full 32-bit term.
    logic signed [25:0] freq_adj_sum;
    logic signed [23:0] freq_adj_next;
    logic [31:0]        step_normal;

    assign freq_adj_sum = 26'(freq_adj) + 26'(integral);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_adj_candidate <= '0;
        end else begin
            if (freq_adj_sum > 26'sd8388607) begin
                freq_adj_candidate <= 24'sh7fffff;
            end else if (freq_adj_sum < -26'sd8388608) begin
                freq_adj_candidate <= 24'sh800000;
            end else begin
                freq_adj_candidate <= freq_adj_sum[23:0];
            end
        end
    end

    // accumulator, advanced in the cycle after a sample starts, in which no other sample can start
    logic [31:0] accumulator;
    logic [9:0]  table_angle;
    logic [9:0]  theta;
    logic        advance;
    logic        advance_update;
    logic [31:0] accumulator_sum;
    logic [9:0]  theta_next;
    logic        accumulator_clk;
    logic        freq_adj_clk;

    assign theta            = accumulator[31:22];
    assign accumulator_sum  = accumulator + (advance_update ? product[31:0] : step_normal);
    assign theta_next       = advance ? accumulator_sum[31:22] : theta;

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
            table_angle    <= 10'd256;
            advance        <= 1'b0;
            advance_update <= 1'b0;
            step_normal    <= '0;
        end else begin
            step_normal    <= cfg_nco_freq + 32'(freq_adj_next);
            advance        <= start;
            advance_update <= apply && cfg_nco_enable;
            table_angle    <= start ? {theta[9:8] + 2'd2, theta[7:0]} : {theta_next[9:8] + 2'd1, theta_next[7:0]};
        end
    end

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (!rst_n || advance),
        .test_enable (scan_en),
        .gclk        (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
        end else begin
            accumulator <= accumulator_sum;
        end
    end

    // the register takes freq_adj_next whole, since step_normal needs its hold arm anyway
    clock_gate u_freq_adj_gate (
        .clk         (clk),
        .enable      (!rst_n || !cfg_nco_enable || apply),
        .test_enable (scan_en),
        .gclk        (freq_adj_clk)
    );

    always_ff @(posedge freq_adj_clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_adj <= '0;
        end else begin
            freq_adj <= freq_adj_next;
        end
    end

    // carrier lock
    logic [3:0] lock_count;
    logic       lock_count_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_locked <= 1'b0;
        end else if (apply) begin
            if (!lock_pass) begin
                nco_locked <= 1'b0;
            end else if (lock_count == 4'd7) begin
                nco_locked <= 1'b1;
            end
        end
    end

    // the count stops at 8 while the updates pass
    clock_gate u_lock_count_gate (
        .clk         (clk),
        .enable      (!rst_n || (apply && (!lock_pass || (lock_count != 4'd8)))),
        .test_enable (scan_en),
        .gclk        (lock_count_clk)
    );

    always_ff @(posedge lock_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_count <= '0;
        end else if (!lock_pass) begin
            lock_count <= '0;
        end else if (lock_count == 4'd7) begin
            lock_count <= 4'd8;
        end else begin
            lock_count <= lock_count + 4'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_quadrant <= '0;
        end else if (start && start_tags[0] && start_tags[5]) begin
            ref_quadrant <= theta[9:8];
        end
    end

    // pal v switch correction
    logic       previous_valid;
    logic [1:0] negative_count;
    logic [1:0] negative_count_next;
    logic       flip;
    logic       flip_pending;
    logic       flip_now;
    logic       scaled_real_clk;
    logic       scaled_imaginary_clk;
    logic       previous_clk;

    always_comb begin
        negative_count_next = negative_count;
        if (previous_valid) begin
            negative_count_next = (product < -40'sd1024) ? negative_count + 2'd1 : 2'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_valid <= 1'b0;
            negative_count <= '0;
            flip_pending   <= 1'b0;
        end else if (!cfg_pal) begin
            previous_valid <= 1'b0;
            negative_count <= '0;
            flip_pending   <= 1'b0;
        end else begin
            if (start && start_tags[0] && flip_pending) begin
                flip_pending <= 1'b0;
            end
            if (busy && (step == 8'd144)) begin
                if (negative_count_next == 2'd2) begin
                    flip_pending   <= 1'b1;
                    negative_count <= '0;
                    previous_valid <= 1'b0;
                end else begin
                    negative_count <= negative_count_next;
                    previous_valid <= 1'b1;
                end
            end
        end
    end

    // scaled E of this burst and of the previous one
    clock_gate u_scaled_real_gate (
        .clk         (clk),
        .enable      (!rst_n || (cfg_pal && busy && (step == 8'd32))),
        .test_enable (scan_en),
        .gclk        (scaled_real_clk)
    );

    always_ff @(posedge scaled_real_clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_real <= '0;
        end else begin
            scaled_real <= saturate_scaled(product[39:20]);
        end
    end

    clock_gate u_scaled_imaginary_gate (
        .clk         (clk),
        .enable      (!rst_n || (cfg_pal && busy && (step == 8'd64))),
        .test_enable (scan_en),
        .gclk        (scaled_imaginary_clk)
    );

    always_ff @(posedge scaled_imaginary_clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_imaginary <= '0;
        end else begin
            scaled_imaginary <= saturate_scaled(product[39:20]);
        end
    end

    clock_gate u_previous_gate (
        .clk         (clk),
        .enable      (!rst_n || (cfg_pal && busy && (step == 8'd144) && (negative_count_next != 2'd2))),
        .test_enable (scan_en),
        .gclk        (previous_clk)
    );

    always_ff @(posedge previous_clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_real      <= '0;
            previous_imaginary <= '0;
        end else begin
            previous_real      <= scaled_real;
            previous_imaginary <= scaled_imaginary;
        end
    end

    assign flip_now = cfg_pal && (flip ^ (start_tags[0] && flip_pending));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flip <= 1'b0;
        end else if (!cfg_pal) begin
            flip <= 1'b0;
        end else if (start) begin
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

    // mixer, one multiplier for both products. The cosine is sin(theta + 256) and the negated sine
    // sin(theta + 512), so a single sine table serves both cycles.
    logic [9:0]         theta_held;
    logic [11:0]        table_value;
    logic signed [10:0] mix_offset;
    logic signed [11:0] mix_carrier;
    /* verilator lint_off UNUSEDSIGNAL */
    // the rounding shift drops the low six bits, and bit 22 only copies the sign
    logic signed [22:0] mix_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]        mix_product;
    logic signed [16:0] partial_high;
    logic signed [17:0] partial_low;
    logic [7:0]         tags_held;
    logic [7:0]         tags_delayed [2];
    logic [9:0]         phase_delayed [2];
    logic [1:0]         valid_delayed;
    logic               mix_offset_clk;

    assign mix_sum = (23'(partial_high) <<< 6) + 23'(partial_low) + 23'sd32;

    carrier_sine u_carrier_sine (
        .angle (table_angle),
        .value (table_value)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second        <= 1'b0;
            theta_held    <= '0;
            tags_held     <= '0;
            mix_carrier   <= '0;
            partial_high  <= '0;
            partial_low   <= '0;
            mix_product   <= '0;
            valid_delayed <= '0;
            for (int index = 0; index < 2; index++) begin
                tags_delayed[index]  <= '0;
                phase_delayed[index] <= '0;
            end
            mx_valid      <= 1'b0;
            mx_i          <= '0;
            mx_tags       <= '0;
            mx_phase      <= '0;
        end else begin
            second      <= start;
            theta_held  <= theta;
            tags_held   <= {start_tags[7], start_tags[7] && (start_tags[6] ^ flip_now), start_tags[5:0]};
            mix_carrier <= table_value;

            // the carrier value is split in halves of six bits, one partial product each
            partial_high <= 17'(mix_offset * $signed(mix_carrier[11:6]));
            partial_low  <= 18'(mix_offset * $signed({1'b0, mix_carrier[5:0]}));
            mix_product  <= mix_sum[21:6];

            valid_delayed    <= {valid_delayed[0], second};
            tags_delayed[0]  <= tags_held;
            tags_delayed[1]  <= tags_delayed[0];
            phase_delayed[0] <= theta_held;
            phase_delayed[1] <= phase_delayed[0];
            mx_valid         <= valid_delayed[1];
            mx_i             <= mix_product;
            mx_tags          <= tags_delayed[1];
            mx_phase         <= phase_delayed[1];
        end
    end

    // sample offset from blanking
    clock_gate u_mix_offset_gate (
        .clk         (clk),
        .enable      (!rst_n || start),
        .test_enable (scan_en),
        .gclk        (mix_offset_clk)
    );

    always_ff @(posedge mix_offset_clk or negedge rst_n) begin
        if (!rst_n) begin
            mix_offset <= '0;
        end else begin
            mix_offset <= $signed({1'b0, start_sample}) - $signed({1'b0, cfg_blank_level});
        end
    end

    // 1023 * 2047 / 64 is below 32767, so no code or blanking level can overflow 16 bits
    assign mx_q = mix_product;

    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n) !(push && !take_queue && (queue_count == 3'(QUEUE_DEPTH))))
        else $error("carrier_nco: sample lost at the full queue");
    // the sums are read by the sequencer until it has finished
    assert property (@(posedge clk) disable iff (!rst_n) !(burst_sample && busy))
        else $error("carrier_nco: burst sample while the loop sequencer runs");
    assert property (@(posedge clk) disable iff (!rst_n) !(burst_sample && in_burst && (y_tags[6] != burst_vswitch)))
        else $error("carrier_nco: v switch changed within a burst");
    /* verilator lint_on SYNCASYNCNET */

endmodule
