module lms_engine #(
    parameter int TAPS = 16
) (
    input  logic         core_clk,
    input  logic         lms_clk,
    input  logic         rst_n,
    output logic         lms_clock_enable,
    input  logic         cfg_pal,
    input  logic         cfg_burst_lms_enable,
    input  logic         cfg_ref_lms_enable,
    input  logic [15:0]  cfg_burst_i,
    input  logic [15:0]  cfg_burst_q,
    input  logic [4:0]   cfg_mu_burst,
    input  logic [9:0]   cfg_win_a,
    input  logic [9:0]   cfg_win_b,
    input  logic [9:0]   cfg_ref_w,
    input  logic [10:0]  cfg_ref_s,
    input  logic [2:0]   cfg_avg_fields_log2,
    input  logic         y_valid,
    input  logic [15:0]  y_i,
    input  logic [15:0]  y_q,
    // the engine reads line_start, burst and vswitch of the tags
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   y_tags,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [127:0] near_i,
    input  logic [127:0] near_q,
    input  logic         upd_take,
    input  logic [3:0]   upd_pos,
    output logic         upd_offer,
    output logic [4:0]   upd_tap,
    output logic [23:0]  upd_inc_i,
    output logic [23:0]  upd_inc_q,
    input  logic         avg_ready,
    output logic         avg_consumed,
    output logic         avg_req,
    output logic         avg_we,
    output logic [8:0]   avg_addr,
    output logic [47:0]  avg_wdata,
    input  logic         avg_rvalid,
    input  logic [47:0]  avg_rdata,
    output logic         wave_req,
    output logic [8:0]   wave_addr,
    input  logic         wave_rvalid,
    input  logic [23:0]  wave_rdata,
    output logic         event_ref_done
);

    localparam int WINDOW_TAPS = (TAPS - 8) / 2;
    localparam logic [7:0] WINDOW_LIMIT = 8'd192;

    localparam int SOLVE_PASSES = 8;

    typedef enum logic [2:0] {
        REF_IDLE,
        REF_DUE,
        REF_SETUP,
        REF_RUN,
        REF_DRAIN,
        REF_DIVIDE,
        REF_OFFER
    } ref_state_t;

    typedef enum logic [1:0] {
        SWEEP_INIT,
        SWEEP_CORRELATE,
        SWEEP_UPDATE
    } sweep_t;

    typedef enum logic [1:0] {
        FORM_IDLE,
        FORM_WAIT,
        FORM_FEED
    } form_state_t;

    // burst window
    logic       window_open;
    logic [7:0] position;
    logic       burst_seen;
    logic       burst_active;
    logic       sample_in_window;
    logic [7:0] sample_position;
    logic       seen_before;
    logic       limit_close;
    logic       burst_sample;
    logic       first_burst;
    logic       window_close;
    logic       use_burst;
    logic       form_request;

    assign sample_in_window = y_valid && (y_tags[0] || window_open);
    assign sample_position = y_tags[0] ? 8'd0 : position + 8'd1;
    assign seen_before = burst_seen && !y_tags[0];
    assign limit_close = sample_in_window && sample_position == WINDOW_LIMIT;
    assign burst_sample = sample_in_window && !limit_close && y_tags[4];
    assign first_burst = burst_sample && !seen_before;
    assign window_close = limit_close || (sample_in_window && !y_tags[4] && seen_before);
    assign use_burst = burst_sample && (first_burst ? cfg_burst_lms_enable : burst_active);
    assign form_request = window_close && seen_before && burst_active && cfg_burst_lms_enable;

    always_ff @(posedge lms_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_open <= 1'b0;
            position <= '0;
            burst_seen <= 1'b0;
            burst_active <= 1'b0;
        end else if (sample_in_window) begin
            window_open <= !window_close;
            position <= sample_position;
            burst_seen <= burst_sample || seen_before;
            if (first_burst) begin
                burst_active <= cfg_burst_lms_enable;
            end
        end
    end

    // burst error and near samples
    logic signed [17:0] burst_error_i;
    logic signed [17:0] burst_error_q;
    logic signed [17:0] sample_i;
    logic signed [17:0] sample_q;
    logic signed [17:0] pair_mean_i;
    logic signed [17:0] pair_mean_q;
    logic signed [17:0] phasor_i;
    logic signed [17:0] phasor_q;
    logic               conjugate_phasor;
    logic [15:0]        near_hold_i [8];
    logic [15:0]        near_hold_q [8];
    logic               issue_busy;
    logic [2:0]         issue_index;
    logic               issue_first;

    // the error takes the mean of y and y[n - 1], whose zero at half the rate removes most of
    // the decimator's image of the burst (6.3 MHz in NTSC), which would otherwise bias every tap
    assign sample_i = 18'($signed(y_i)) + 18'($signed(near_i[15:0])) + 18'sd1;
    assign sample_q = 18'($signed(y_q)) + 18'($signed(near_q[15:0])) + 18'sd1;
    assign pair_mean_i = sample_i >>> 1;
    assign pair_mean_q = sample_q >>> 1;
    assign phasor_i = 18'($signed(cfg_burst_i));
    assign phasor_q = 18'($signed(cfg_burst_q));
    assign conjugate_phasor = cfg_pal && !y_tags[6];

    always_ff @(posedge lms_clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_error_i <= '0;
            burst_error_q <= '0;
            for (int d = 0; d < 8; d++) begin
                near_hold_i[d] <= '0;
                near_hold_q[d] <= '0;
            end
            issue_busy <= 1'b0;
            issue_index <= '0;
            issue_first <= 1'b0;
        end else begin
            if (use_burst) begin
                burst_error_i <= pair_mean_i - phasor_i;
                burst_error_q <= conjugate_phasor ? pair_mean_q + phasor_q : pair_mean_q - phasor_q;
                for (int d = 0; d < 8; d++) begin
                    near_hold_i[d] <= near_i[16*d +: 16];
                    near_hold_q[d] <= near_q[16*d +: 16];
                end
                issue_busy <= 1'b1;
                issue_index <= '0;
                issue_first <= first_burst;
            end else if (issue_busy) begin
                for (int d = 0; d < 7; d++) begin
                    near_hold_i[d] <= near_hold_i[d + 1];
                    near_hold_q[d] <= near_hold_q[d + 1];
                end
                issue_index <= issue_index + 3'd1;
                if (issue_index == 3'd7) begin
                    issue_busy <= 1'b0;
                end
            end
        end
    end

    // solve state
    ref_state_t         ref_state;
    sweep_t             sweep;
    logic [4:0]         ref_tap;
    logic               ref_zero;
    logic [2:0]         ref_pass;
    logic [2:0]         ref_log2;
    logic [9:0]         ref_win_a;
    logic [9:0]         ref_win_b;
    logic signed [13:0] ref_offset;
    logic [8:0]         ref_m;
    logic [3:0]         ref_phase;
    logic signed [13:0] target_index;
    logic signed [13:0] regressor_index;
    logic [8:0]         read_m;
    logic [8:0]         write_m;
    logic               request_is_a;
    logic               request_is_b;
    logic [1:0]         return_a;
    logic [1:0]         return_a_wave;
    logic [1:0]         return_b;
    logic [1:0]         return_b_wave;
    logic signed [17:0] ref_error_i;
    logic signed [17:0] ref_error_q;
    logic signed [23:0] ref_inc_i;
    logic signed [23:0] ref_inc_q;
    logic [32:0]        energy;
    logic               energy_zero;

    // shared complex multiplier, three real products with the sums formed ahead of them
    logic signed [17:0] operand_a_i;
    logic signed [17:0] operand_a_q;
    logic signed [17:0] solve_a_i;
    logic signed [17:0] solve_a_q;
    logic signed [15:0] operand_b_i;
    logic signed [15:0] operand_b_q;
    logic signed [15:0] solve_b_i;
    logic signed [15:0] solve_b_q;
    logic signed [18:0] op_a_sum;
    logic signed [17:0] op_a_i;
    logic signed [17:0] op_a_q;
    logic signed [15:0] op_b_i;
    logic signed [16:0] op_b_sum;
    logic signed [16:0] op_b_difference;
    logic               s0_valid;
    logic               s0_ref;
    logic               s0_first;
    logic               s1_valid;
    logic               s1_ref;
    logic               s1_first;
    logic               s2_valid;
    logic               s2_ref;
    logic               s2_first;
    logic               s3_valid;
    logic               s3_ref;
    logic               s3_first;
    logic signed [34:0] product_sum;
    logic signed [34:0] product_i;
    logic signed [34:0] product_q;
    logic signed [34:0] combined_i;
    logic signed [34:0] combined_q;
    logic               ref_operand;
    logic signed [15:0] wave_sample_i;
    logic signed [15:0] wave_sample_q;

    assign wave_sample_i = 16'($signed(wave_rdata[11:0]));
    assign wave_sample_q = 16'($signed(wave_rdata[23:12]));
    assign ref_operand = return_b[1];

    // the energy takes Wv * conj(Wv), the correlation e * conj(r), and the update the reduced
    // step times -conj(r), so that the accumulator adds -step * r to the error
    always_comb begin
        case (sweep)
            SWEEP_INIT: begin
                solve_a_i = 18'(wave_sample_i);
                solve_a_q = 18'(wave_sample_q);
            end
            SWEEP_UPDATE: begin
                solve_a_i = ref_inc_i[23:6];
                solve_a_q = ref_inc_q[23:6];
            end
            default: begin
                solve_a_i = ref_error_i;
                solve_a_q = ref_error_q;
            end
        endcase
        if (!return_b_wave[1]) begin
            solve_b_i = 16'sd0;
            solve_b_q = 16'sd0;
        end else if (sweep == SWEEP_UPDATE) begin
            solve_b_i = -wave_sample_i;
            solve_b_q = wave_sample_q;
        end else begin
            solve_b_i = wave_sample_i;
            solve_b_q = wave_sample_q;
        end
    end

    assign operand_a_i = issue_busy ? burst_error_i : solve_a_i;
    assign operand_a_q = issue_busy ? burst_error_q : solve_a_q;
    assign operand_b_i = issue_busy ? 16'(near_hold_i[0]) : solve_b_i;
    assign operand_b_q = issue_busy ? 16'(near_hold_q[0]) : solve_b_q;

    always_ff @(posedge lms_clk or negedge rst_n) begin
        if (!rst_n) begin
            op_a_sum <= '0;
            op_a_i <= '0;
            op_a_q <= '0;
            op_b_i <= '0;
            op_b_sum <= '0;
            op_b_difference <= '0;
            s0_valid <= 1'b0;
            s0_ref <= 1'b0;
            s0_first <= 1'b0;
        end else if (issue_busy || ref_operand) begin
            op_a_sum <= 19'(operand_a_i) + 19'(operand_a_q);
            op_a_i <= operand_a_i;
            op_a_q <= operand_a_q;
            op_b_i <= operand_b_i;
            op_b_sum <= 17'(operand_b_i) + 17'(operand_b_q);
            op_b_difference <= 17'(operand_b_i) - 17'(operand_b_q);
            s0_valid <= 1'b1;
            s0_ref <= !issue_busy;
            s0_first <= issue_busy && issue_first;
        end else begin
            s0_valid <= 1'b0;
        end
    end

    // a * conj(b) = (ai + j aq)(bi - j bq): real ai bi + aq bq = bi (ai + aq) - aq (bi - bq),
    // imaginary aq bi - ai bq = bi (ai + aq) - ai (bi + bq)
    lms_multiplier #(
        .A_WIDTH (19),
        .B_WIDTH (16)
    ) u_multiplier_sum (
        .clk     (lms_clk),
        .rst_n   (rst_n),
        .a       (op_a_sum),
        .b       (op_b_i),
        .product (product_sum)
    );

    lms_multiplier #(
        .A_WIDTH (18),
        .B_WIDTH (17)
    ) u_multiplier_q (
        .clk     (lms_clk),
        .rst_n   (rst_n),
        .a       (op_a_q),
        .b       (op_b_difference),
        .product (product_q)
    );

    lms_multiplier #(
        .A_WIDTH (18),
        .B_WIDTH (17)
    ) u_multiplier_i (
        .clk     (lms_clk),
        .rst_n   (rst_n),
        .a       (op_a_i),
        .b       (op_b_sum),
        .product (product_i)
    );

    // complex combine
    always_ff @(posedge lms_clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_ref <= 1'b0;
            s1_first <= 1'b0;
            s2_valid <= 1'b0;
            s2_ref <= 1'b0;
            s2_first <= 1'b0;
            s3_valid <= 1'b0;
            s3_ref <= 1'b0;
            s3_first <= 1'b0;
            combined_i <= '0;
            combined_q <= '0;
        end else begin
            s1_valid <= s0_valid;
            s1_ref <= s0_ref;
            s1_first <= s0_first;
            s2_valid <= s1_valid;
            s2_ref <= s1_ref;
            s2_first <= s1_first;
            s3_valid <= s2_valid;
            s3_ref <= s2_ref;
            s3_first <= s2_first;
            combined_i <= product_sum - product_q;
            combined_q <= product_sum - product_i;
        end
    end

    // accumulators and rounding
    logic signed [41:0] burst_acc_i [8];
    logic signed [41:0] burst_acc_q [8];
    logic signed [41:0] ref_acc_i;
    logic signed [41:0] ref_acc_q;
    logic signed [41:0] update_base_i;
    logic signed [41:0] update_base_q;
    logic signed [41:0] add_base_i;
    logic signed [41:0] add_base_q;
    logic signed [41:0] sum_i;
    logic signed [41:0] sum_q;
    form_state_t        form_state;
    logic [4:0]         form_index;
    logic               burst_in_flight;
    logic               ref_in_flight;
    logic               feed_burst;
    logic signed [41:0] round_value;
    logic [5:0]         round_shift;
    logic signed [23:0] round_result;
    logic [2:0]         round_valid;
    logic [2:0]         round_part;
    logic               burst_turn;
    logic [7:0]         burst_pending;
    logic               offer_burst;
    logic               offer_ref;
    logic               upd_valid;
    logic               offered_ref;
    logic               taken;
    logic               last_tap;
    logic               last_take;

    // e * 2**13 + 2**12 - 1 plus the negated product is the rounded update times 2**13
    assign update_base_i = {{5{avg_rdata[23]}}, avg_rdata[23:0], 13'h0fff};
    assign update_base_q = {{5{avg_rdata[47]}}, avg_rdata[47:24], 13'h0fff};

    // the burst gradients form a ring that turns once per product and once per cycle of
    // forming, so the tap in hand is always at position 0 and a full round of turns restores
    // tap d to position d for the update bus
    always_comb begin
        if (!s3_ref) begin
            add_base_i = burst_acc_i[0];
            add_base_q = burst_acc_q[0];
        end else if (sweep == SWEEP_UPDATE) begin
            add_base_i = update_base_i;
            add_base_q = update_base_q;
        end else begin
            add_base_i = ref_acc_i;
            add_base_q = ref_acc_q;
        end
    end

    assign sum_i = (s3_first ? 42'sd0 : add_base_i) + 42'(combined_i);
    assign sum_q = (s3_first ? 42'sd0 : add_base_q) + 42'(combined_q);

    assign burst_in_flight = issue_busy
        || (s0_valid && !s0_ref)
        || (s1_valid && !s1_ref)
        || (s2_valid && !s2_ref)
        || (s3_valid && !s3_ref);
    assign ref_in_flight = avg_req || wave_req
        || (return_a != '0) || (return_b != '0)
        || (s0_valid && s0_ref)
        || (s1_valid && s1_ref)
        || (s2_valid && s2_ref)
        || (s3_valid && s3_ref);

    // the rounding unit takes the I part and then the Q part of each burst gradient
    assign feed_burst = form_state == FORM_FEED && !form_index[4];
    assign round_value = form_index[0] ? burst_acc_q[0] : burst_acc_i[0];
    assign burst_turn = (s3_valid && !s3_ref) || (form_state == FORM_FEED && form_index[0]);
    assign round_shift = 6'd7 + 6'(cfg_mu_burst);

    lms_round u_round (
        .clk    (lms_clk),
        .rst_n  (rst_n),
        .value  (round_value),
        .shift  (round_shift),
        .result (round_result)
    );

    always_ff @(posedge lms_clk or negedge rst_n) begin
        if (!rst_n) begin
            form_state <= FORM_IDLE;
            form_index <= '0;
            round_valid <= '0;
            round_part <= '0;
        end else begin
            case (form_state)
                FORM_IDLE: begin
                    if (form_request) begin
                        form_state <= FORM_WAIT;
                    end
                end
                FORM_WAIT: begin
                    if (!burst_in_flight) begin
                        form_state <= FORM_FEED;
                        form_index <= '0;
                    end
                end
                default: begin
                    form_index <= form_index + 5'd1;
                    if (form_index == 5'd31) begin
                        form_state <= FORM_IDLE;
                    end
                end
            endcase
            round_valid <= {round_valid[1:0], feed_burst};
            round_part <= {round_part[1:0], form_index[0]};
        end
    end

    // serial divider
    logic [5:0]         divide_count;
    logic               divide_part;
    logic               divide_sign;
    logic               divide_overflow;
    logic [32:0]        remainder;
    logic               dividend_bit;
    logic [33:0]        remainder_shifted;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [34:0]        remainder_difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               quotient_bit;
    logic               divide_last;
    logic [21:0]        divide_in_hand;
    logic signed [23:0] divide_result;

    // g XOR its sign, followed by 19 copies of the sign, divided by E gives floor(g * 2**19 / E)
    // with the quotient bits XORed by the sign as well
    assign dividend_bit = (divide_part ? ref_acc_q[41] : ref_acc_i[41]) ^ divide_sign;
    assign remainder_shifted = {remainder, dividend_bit};
    assign remainder_difference = {1'b0, remainder_shifted} - {2'b00, energy};
    assign quotient_bit = !remainder_difference[34];
    assign divide_last = divide_count == 6'd60;
    assign divide_in_hand = divide_part ? ref_inc_q[21:0] : ref_inc_i[21:0];

    always_comb begin
        if (energy_zero) begin
            divide_result = '0;
        end else if (divide_overflow) begin
            divide_result = divide_sign ? {1'b1, 23'd0} : {1'b0, {23{1'b1}}};
        end else begin
            divide_result = {divide_sign, divide_in_hand, quotient_bit ^ divide_sign};
        end
    end

    always_ff @(posedge lms_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int d = 0; d < 8; d++) begin
                burst_acc_i[d] <= '0;
                burst_acc_q[d] <= '0;
            end
            ref_acc_i <= '0;
            ref_acc_q <= '0;
            ref_inc_i <= '0;
            ref_inc_q <= '0;
            divide_count <= '0;
            divide_part <= 1'b0;
            divide_sign <= 1'b0;
            divide_overflow <= 1'b0;
            remainder <= '0;
        end else begin
            if (s3_valid && s3_ref) begin
                ref_acc_i <= sum_i;
                ref_acc_q <= sum_q;
            end else if (ref_state == REF_SETUP) begin
                ref_acc_i <= '0;
                ref_acc_q <= '0;
            end else if (ref_state == REF_DIVIDE && !divide_part) begin
                ref_acc_i <= ref_acc_i <<< 1;
            end else if (ref_state == REF_DIVIDE) begin
                ref_acc_q <= ref_acc_q <<< 1;
            end

            if (ref_state == REF_DRAIN && !ref_in_flight && sweep == SWEEP_CORRELATE) begin
                divide_count <= '0;
                divide_part <= 1'b0;
                divide_sign <= ref_acc_i[41];
                divide_overflow <= 1'b0;
                remainder <= '0;
            end else if (ref_state == REF_DIVIDE) begin
                divide_count <= divide_count + 6'd1;
                remainder <= quotient_bit ? remainder_difference[32:0] : remainder_shifted[32:0];
                if (divide_count < 6'd38) begin
                    divide_overflow <= divide_overflow || quotient_bit;
                end
                if (!divide_part) begin
                    ref_inc_i <= divide_last ? divide_result : {ref_inc_i[22:0], quotient_bit ^ divide_sign};
                end else begin
                    ref_inc_q <= divide_last ? divide_result : {ref_inc_q[22:0], quotient_bit ^ divide_sign};
                end
                if (divide_last) begin
                    divide_count <= '0;
                    divide_part <= 1'b1;
                    divide_sign <= ref_acc_q[41];
                    divide_overflow <= 1'b0;
                    remainder <= '0;
                end
            end

            if (burst_turn) begin
                for (int d = 0; d < 7; d++) begin
                    burst_acc_i[d] <= burst_acc_i[d + 1];
                    burst_acc_q[d] <= burst_acc_q[d + 1];
                end
                burst_acc_i[7] <= burst_acc_i[0];
                burst_acc_q[7] <= burst_acc_q[0];
            end
            if (s3_valid && !s3_ref) begin
                burst_acc_i[7] <= sum_i;
                burst_acc_q[7] <= sum_q;
            end

            // the ring turns after every second feed, so the rounded I part returns at
            // position 7 in a turning cycle and the Q part a cycle later at position 6
            if (round_valid[2] && !round_part[2]) begin
                burst_acc_i[6] <= 42'(round_result);
            end
            if (round_valid[2] && round_part[2]) begin
                burst_acc_q[6] <= 42'(round_result);
            end
        end
    end

    // solve sequencer
    logic [10:0]        tap_delay;
    logic               run_allowed;
    logic               sweep_active;
    logic               target_in_range;
    logic               regressor_in_range;
    logic signed [23:0] mean_i;
    logic signed [23:0] mean_q;
    logic signed [17:0] target_scaled_i;
    logic signed [17:0] target_scaled_q;
    logic signed [24:0] initial_i;
    logic signed [24:0] initial_q;
    logic signed [17:0] initial_error_i;
    logic signed [17:0] initial_error_q;
    logic signed [17:0] updated_i;
    logic signed [17:0] updated_q;
    logic               issue_step;
    logic               issue_even;
    logic               issue_odd;
    logic               write_back;
    logic               update_read;

    always_comb begin
        if (ref_zero) begin
            tap_delay = '0;
        end else if (ref_tap < 5'd8) begin
            tap_delay = 11'(ref_tap) + 11'd1;
        end else if (32'(ref_tap) < 8 + WINDOW_TAPS) begin
            tap_delay = 11'(ref_win_a) + 11'(ref_tap) - 11'd8;
        end else begin
            tap_delay = 11'(ref_win_b) + 11'(ref_tap) - 11'(8 + WINDOW_TAPS);
        end
    end

    // the error after an update is sum >>> 13, saturated to 18 bits
    function automatic logic signed [17:0] saturate_error(input logic signed [28:0] value);
        if (!value[28] && value[27:17] != '0) begin
            return 18'sh1ffff;
        end else if (value[28] && value[27:17] != '1) begin
            return -18'sh20000;
        end
        return value[17:0];
    endfunction

    assign run_allowed = !window_open && form_state == FORM_IDLE;
    assign sweep_active = cfg_ref_lms_enable && (ref_state == REF_RUN || ref_state == REF_DRAIN);
    assign target_in_range = !target_index[13] && target_index[12:9] == '0;
    assign regressor_in_range = !regressor_index[13] && regressor_index[12:9] == '0;
    // the initial error saturates at 18 bits, so that a round depth changed while enabled gives
    // the model's result and not a wrapped one
    assign mean_i = $signed(avg_rdata[23:0]) >>> ref_log2;
    assign mean_q = $signed(avg_rdata[47:24]) >>> ref_log2;
    assign initial_i = 25'(mean_i) - 25'(target_scaled_i);
    assign initial_q = 25'(mean_q) - 25'(target_scaled_q);
    assign initial_error_i = initial_i[24:17] == {8{initial_i[24]}} ? initial_i[17:0] : {initial_i[24], {17{!initial_i[24]}}};
    assign initial_error_q = initial_q[24:17] == {8{initial_q[24]}} ? initial_q[17:0] : {initial_q[24], {17{!initial_q[24]}}};
    assign target_scaled_i = return_a_wave[1] ? 18'(wave_sample_i) <<< 4 : 18'sd0;
    assign target_scaled_q = return_a_wave[1] ? 18'(wave_sample_q) <<< 4 : 18'sd0;
    assign updated_i = saturate_error(sum_i[41:13]);
    assign updated_q = saturate_error(sum_q[41:13]);

    // the first sweep writes each error three cycles after its read, and the update sweep
    // reads the error to meet its product at the accumulator and writes it a cycle later, so
    // the engine's reads fall on one parity of the cycle count and its writes on the other
    assign write_back = sweep_active
        && ((sweep == SWEEP_INIT && return_a[1]) || (sweep == SWEEP_UPDATE && s3_valid && s3_ref));
    assign update_read = sweep_active && sweep == SWEEP_UPDATE && s0_valid && s0_ref;

    // seven samples in a frame of 16 cycles, started only outside the burst window and its
    // forming; the last two cycles are left to the register port
    assign issue_step = ref_state == REF_RUN && (ref_phase != 4'd0 || run_allowed);
    assign issue_even = issue_step && ref_phase < 4'd14 && !ref_phase[0] && sweep != SWEEP_UPDATE;
    assign issue_odd = issue_step && ref_phase < 4'd14 && ref_phase[0];
    assign avg_wdata = {{6{ref_error_q[17]}}, ref_error_q, {6{ref_error_i[17]}}, ref_error_i};

    always_ff @(posedge lms_clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_state <= REF_IDLE;
            sweep <= SWEEP_INIT;
            ref_tap <= '0;
            ref_zero <= 1'b0;
            ref_pass <= '0;
            ref_log2 <= '0;
            ref_win_a <= '0;
            ref_win_b <= '0;
            ref_offset <= '0;
            ref_m <= '0;
            ref_phase <= '0;
            target_index <= '0;
            regressor_index <= '0;
            read_m <= '0;
            write_m <= '0;
            energy <= '0;
            energy_zero <= 1'b0;
            avg_req <= 1'b0;
            avg_we <= 1'b0;
            avg_addr <= '0;
            wave_req <= 1'b0;
            wave_addr <= '0;
            request_is_a <= 1'b0;
            request_is_b <= 1'b0;
            return_a <= '0;
            return_a_wave <= '0;
            return_b <= '0;
            return_b_wave <= '0;
            ref_error_i <= '0;
            ref_error_q <= '0;
        end else begin
            avg_req <= 1'b0;
            avg_we <= 1'b0;
            wave_req <= 1'b0;
            request_is_a <= 1'b0;
            request_is_b <= 1'b0;
            return_a <= {return_a[0], request_is_a};
            return_a_wave <= {return_a_wave[0], request_is_a && wave_req};
            return_b <= {return_b[0], request_is_b};
            return_b_wave <= {return_b_wave[0], request_is_b && wave_req};
            if (return_a[1]) begin
                ref_error_i <= initial_error_i;
                ref_error_q <= initial_error_q;
            end else if (s3_valid && s3_ref && sweep == SWEEP_UPDATE) begin
                ref_error_i <= updated_i;
                ref_error_q <= updated_q;
            end

            case (ref_state)
                REF_IDLE: begin
                    if (window_close && avg_ready) begin
                        ref_state <= REF_SETUP;
                        sweep <= SWEEP_INIT;
                        ref_tap <= '0;
                        ref_zero <= 1'b0;
                        ref_pass <= '0;
                        ref_log2 <= cfg_avg_fields_log2 > 3'd4 ? 3'd4 : cfg_avg_fields_log2;
                        ref_win_a <= cfg_win_a;
                        ref_win_b <= cfg_win_b;
                        ref_offset <= 14'(cfg_ref_s) - 14'(cfg_ref_w);
                    end
                end
                REF_DUE: begin
                    if (window_close) begin
                        ref_state <= REF_SETUP;
                        sweep <= SWEEP_CORRELATE;
                    end
                end
                REF_SETUP: begin
                    ref_state <= REF_RUN;
                    ref_m <= '0;
                    ref_phase <= '0;
                    read_m <= '0;
                    write_m <= '0;
                    target_index <= ref_offset;
                    regressor_index <= ref_offset - 14'(tap_delay);
                end
                REF_RUN: begin
                    if (issue_step) begin
                        ref_phase <= ref_phase + 4'd1;
                    end
                    if (issue_even) begin
                        avg_req <= 1'b1;
                        avg_addr <= ref_m;
                        wave_req <= sweep == SWEEP_INIT && target_in_range;
                        wave_addr <= target_index[8:0];
                        request_is_a <= 1'b1;
                    end
                    if (issue_odd) begin
                        wave_req <= sweep == SWEEP_INIT || regressor_in_range;
                        wave_addr <= sweep == SWEEP_INIT ? ref_m : regressor_index[8:0];
                        request_is_b <= 1'b1;
                        ref_m <= ref_m + 9'd1;
                        target_index <= target_index + 14'sd1;
                        regressor_index <= regressor_index + 14'sd1;
                        if (ref_m == 9'd511) begin
                            ref_state <= REF_DRAIN;
                        end
                    end
                end
                REF_DRAIN: begin
                    if (!ref_in_flight) begin
                        case (sweep)
                            SWEEP_INIT: begin
                                ref_state <= REF_DUE;
                                ref_log2 <= '0;
                                energy <= ref_acc_i[32:0];
                                energy_zero <= ref_acc_i[32:0] == '0;
                            end
                            SWEEP_CORRELATE: begin
                                ref_state <= REF_DIVIDE;
                            end
                            default: begin
                                if (ref_zero) begin
                                    ref_state <= REF_DUE;
                                    ref_zero <= 1'b0;
                                    ref_tap <= '0;
                                    ref_pass <= ref_pass + 3'd1;
                                end else begin
                                    ref_state <= REF_OFFER;
                                end
                            end
                        endcase
                    end
                end
                REF_DIVIDE: begin
                    if (divide_last && divide_part) begin
                        ref_state <= REF_SETUP;
                        sweep <= SWEEP_UPDATE;
                    end
                end
                default: begin
                    if (taken && offered_ref) begin
                        if (last_take) begin
                            ref_state <= REF_IDLE;
                        end else if (last_tap) begin
                            ref_state <= REF_DUE;
                            ref_zero <= 1'b1;
                        end else begin
                            ref_state <= REF_DUE;
                            ref_tap <= ref_tap + 5'd1;
                        end
                    end
                end
            endcase

            if (update_read) begin
                avg_req <= 1'b1;
                avg_addr <= read_m;
                read_m <= read_m + 9'd1;
            end
            if (write_back) begin
                avg_req <= 1'b1;
                avg_we <= 1'b1;
                avg_addr <= write_m;
                write_m <= write_m + 9'd1;
            end

            if (!cfg_ref_lms_enable) begin
                ref_state <= REF_IDLE;
                avg_req <= 1'b0;
                wave_req <= 1'b0;
                request_is_a <= 1'b0;
                request_is_b <= 1'b0;
            end
        end
    end

    // update bus
    assign offer_burst = !upd_pos[3] && burst_pending[upd_pos[2:0]] && cfg_burst_lms_enable;
    assign offer_ref = upd_pos == 4'd8 && ref_state == REF_OFFER && cfg_ref_lms_enable;
    // upd_valid holds an offer from the cycle after its slot position; the bus sees it only
    // while the enable of its kind stands, so that a take in the cycle after the enable falls
    // applies nothing
    assign upd_offer = upd_valid && (offered_ref ? cfg_ref_lms_enable : cfg_burst_lms_enable);
    assign taken = upd_offer && upd_take;
    assign last_tap = 32'(ref_tap) == TAPS - 1;
    assign last_take = last_tap && 32'(ref_pass) == SOLVE_PASSES - 1;

    always_ff @(posedge lms_clk or negedge rst_n) begin
        if (!rst_n) begin
            upd_valid <= 1'b0;
            upd_tap <= '0;
            upd_inc_i <= '0;
            upd_inc_q <= '0;
            offered_ref <= 1'b0;
            burst_pending <= '0;
            avg_consumed <= 1'b0;
            event_ref_done <= 1'b0;
        end else begin
            if (taken) begin
                upd_valid <= 1'b0;
            end else begin
                upd_valid <= offer_burst || offer_ref;
                offered_ref <= offer_ref;
                if (offer_ref) begin
                    upd_tap <= ref_tap;
                    upd_inc_i <= ref_inc_i;
                    upd_inc_q <= ref_inc_q;
                end else begin
                    upd_tap <= {2'b00, upd_pos[2:0]};
                    upd_inc_i <= burst_acc_i[upd_pos[2:0]][23:0];
                    upd_inc_q <= burst_acc_q[upd_pos[2:0]][23:0];
                end
            end

            avg_consumed <= taken && offered_ref && last_take && ref_state == REF_OFFER;
            event_ref_done <= taken && offered_ref && last_take && ref_state == REF_OFFER;

            if (form_state == FORM_FEED && form_index == 5'd31) begin
                burst_pending <= 8'hff;
            end
            if (taken && !offered_ref) begin
                burst_pending[upd_tap[2:0]] <= 1'b0;
            end
            if (first_burst || !cfg_burst_lms_enable) begin
                burst_pending <= '0;
            end
        end
    end

    // clock enable, from core_clk logic and registers that only change while the clock runs
    assign lms_clock_enable = sample_in_window
        || burst_in_flight
        || form_state != FORM_IDLE
        || round_valid != '0
        || ref_in_flight
        || (ref_state != REF_IDLE && ref_state != REF_DUE && ref_state != REF_OFFER)
        || (ref_state != REF_IDLE && !cfg_ref_lms_enable)
        || (ref_state == REF_OFFER && upd_pos == 4'd8)
        || (burst_pending != '0 && (!upd_pos[3] || !cfg_burst_lms_enable))
        || upd_valid
        || avg_consumed
        || event_ref_done;

    // checks
    // the assertions read rst_n only to stay quiet in reset, so no synchronous reset is built
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge lms_clk) disable iff (!rst_n) !(issue_busy && ref_operand))
    else $error("burst and reference products collide");

    assert property (@(posedge lms_clk) disable iff (!rst_n) !(use_burst && issue_busy && issue_index != 3'd7))
    else $error("burst samples closer than 9 cycles");

    assert property (@(posedge lms_clk) disable iff (!rst_n) !return_a[1] || avg_rvalid)
    else $error("average read not returned");

    assert property (@(posedge lms_clk) disable iff (!rst_n)
        wave_rvalid == ((return_a[1] && return_a_wave[1]) || (return_b[1] && return_b_wave[1])))
    else $error("waveform read return out of step");

    assert property (@(posedge lms_clk) disable iff (!rst_n)
        !(window_close && (ref_state == REF_SETUP || ref_state == REF_RUN || ref_state == REF_DRAIN
                           || ref_state == REF_DIVIDE)))
    else $error("window closed while a solve step was still running");

    assert property (@(posedge lms_clk) disable iff (!rst_n)
        !(issue_even && (update_read || write_back)) && !(update_read && write_back))
    else $error("two solve accesses meet on the average port");

    assert property (@(posedge core_clk) disable iff (!rst_n) !taken || lms_clock_enable)
    else $error("increment taken while the LMS clock is stopped");
    /* verilator lint_on SYNCASYNCNET */

endmodule
