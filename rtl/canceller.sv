module canceller #(
    parameter int TAPS = 24
) (
    input  logic              clk,
    // the assertions' disable iff reads rst_n as a level, which is intended
    /* verilator lint_off SYNCASYNCNET */
    input  logic              rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic              coef_rst_n,
    input  logic              cfg_cancel_enable,
    input  logic              cfg_freeze,
    input  logic [9:0]        cfg_win_a,
    input  logic [9:0]        cfg_win_b,
    input  logic              cmd_clear_taps,
    input  logic              dc_valid,
    input  logic [15:0]       dc_i,
    input  logic [15:0]       dc_q,
    input  logic [7:0]        dc_tags,
    output logic              y_valid,
    output logic [15:0]       y_i,
    output logic [15:0]       y_q,
    output logic [7:0]        y_tags,
    output logic [8*16-1:0]   near_i,
    output logic [8*16-1:0]   near_q,
    output logic              upd_take,
    output logic [3:0]        upd_pos,
    input  logic              upd_valid,
    input  logic [4:0]        upd_tap,
    input  logic [23:0]       upd_inc_i,
    input  logic [23:0]       upd_inc_q,
    input  logic              coef_req,
    input  logic              coef_we,
    input  logic [5:0]        coef_addr,
    input  logic [23:0]       coef_wdata,
    output logic              coef_ack,
    output logic [23:0]       coef_rdata,
    input  logic              hist_req,
    input  logic [9:0]        hist_addr,
    output logic              hist_ack,
    output logic [31:0]       hist_rdata,
    output logic              event_saturation
);

    localparam int UNITS = (TAPS - 8) / 8;

    // input buffer, head at entry 0
    logic [2:0]  fifo_count;
    logic [15:0] fifo_i [4];
    logic [15:0] fifo_q [4];
    logic [7:0]  fifo_tags [4];
    logic [3:0]  fifo_pos [4];
    logic [3:0]  last_pos;
    logic [3:0]  input_pos;
    logic        head_settled;
    logic        slot_start;
    logic [2:0]  fifo_fill;

    assign input_pos = dc_tags[0] ? 4'd0 : ((last_pos == 4'd15) ? 4'd15 : last_pos + 4'd1);
    assign fifo_fill = fifo_count - {2'd0, slot_start};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_count   <= '0;
            last_pos     <= 4'd15;
            head_settled <= 1'b0;
            for (int entry = 0; entry < 4; entry++) begin
                fifo_i[entry]    <= '0;
                fifo_q[entry]    <= '0;
                fifo_tags[entry] <= '0;
                fifo_pos[entry]  <= 4'd15;
            end
        end else begin
            fifo_count   <= fifo_fill + {2'd0, dc_valid};
            head_settled <= (fifo_count != 3'd0) && !slot_start;
            if (dc_valid) begin
                last_pos <= input_pos;
            end
            for (int entry = 0; entry < 4; entry++) begin
                if (slot_start && (entry < 3)) begin
                    fifo_i[entry]    <= fifo_i[(entry + 1) % 4];
                    fifo_q[entry]    <= fifo_q[(entry + 1) % 4];
                    fifo_tags[entry] <= fifo_tags[(entry + 1) % 4];
                    fifo_pos[entry]  <= fifo_pos[(entry + 1) % 4];
                end
                if (dc_valid && (fifo_fill == 3'(entry))) begin
                    fifo_i[entry]    <= dc_i;
                    fifo_q[entry]    <= dc_q;
                    fifo_tags[entry] <= dc_tags;
                    fifo_pos[entry]  <= input_pos;
                end
            end
        end
    end

    no_input_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(dc_valid && (fifo_fill == 3'd4)));

    // slot sequencer: stage[c] marks cycle c of a slot, and a slot may start after cycle 8
    logic [14:0] stage;
    logic [2:0]  op_cycle;
    logic        head_valid;

    assign head_valid = (fifo_count != 3'd0) && head_settled;
    assign slot_start = head_valid && !(|stage[7:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage    <= '0;
            op_cycle <= '0;
        end else begin
            stage    <= {stage[13:0], slot_start};
            op_cycle <= slot_start ? 3'd0 : op_cycle + 3'd1;
        end
    end

    // update bus
    assign upd_pos = ((fifo_count != 3'd0) && (fifo_pos[0] <= 4'd8)) ? fifo_pos[0] : 4'hF;
    assign upd_take = slot_start && (fifo_pos[0] <= 4'd8);

    // sample registers of the running slot
    logic [15:0] slot_x_i;
    logic [15:0] slot_x_q;
    logic [7:0]  slot_tags;
    logic        slot_cancel;
    logic [7:0]  result_tags;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_x_i    <= '0;
            slot_x_q    <= '0;
            slot_tags   <= '0;
            slot_cancel <= 1'b0;
            result_tags <= '0;
        end else begin
            if (slot_start) begin
                slot_x_i    <= fifo_i[0];
                slot_x_q    <= fifo_q[0];
                slot_tags   <= fifo_tags[0];
                slot_cancel <= cfg_cancel_enable;
            end
            if (stage[8]) begin
                result_tags <= slot_tags;
            end
        end
    end

    // coefficient changes wait until no slot reads them, and while a sample waits they
    // wait for its slot boundary so that they land together with its update
    logic coef_quiet;
    logic apply_now;
    logic clear_pending;
    logic clear_go;
    logic write_go;
    logic read_go;
    logic increment_go;

    assign coef_quiet = !(|stage[7:0]);
    assign apply_now = slot_start || (coef_quiet && (fifo_count == 3'd0));
    assign clear_go = clear_pending && apply_now;
    assign write_go = coef_req && coef_we && !coef_ack && apply_now;
    assign read_go = coef_req && !coef_we && !coef_ack;
    assign increment_go = upd_take && upd_valid && !cfg_freeze;

    always_ff @(posedge clk or negedge coef_rst_n) begin
        if (!coef_rst_n) begin
            clear_pending <= 1'b0;
        end else begin
            clear_pending <= (clear_pending && !clear_go) || cmd_clear_taps;
        end
    end

    // coefficient banks, one beside each tap unit
    localparam int BANKS = UNITS + 1;

    logic [2:0]  bank_select [BANKS];
    logic [15:0] bank_c_i [BANKS];
    logic [15:0] bank_c_q [BANKS];
    logic [23:0] bank_read [BANKS];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_coef
        coefficient_bank #(
            .BANK (2'(bank))
        ) u_coefficient_bank (
            .clk           (clk),
            .rst_n         (coef_rst_n),
            .tap_select    (bank_select[bank]),
            .c_i           (bank_c_i[bank]),
            .c_q           (bank_c_q[bank]),
            .read_tap      (coef_addr[3:1]),
            .read_part     (coef_addr[0]),
            .read_data     (bank_read[bank]),
            .clear         (clear_go),
            .write         (write_go),
            .write_tap     (coef_addr[5:1]),
            .write_part    (coef_addr[0]),
            .write_data    (coef_wdata),
            .increment     (increment_go),
            .increment_tap (upd_tap),
            .increment_i   (upd_inc_i),
            .increment_q   (upd_inc_q)
        );
    end

    // coefficient window
    always_ff @(posedge clk or negedge coef_rst_n) begin
        if (!coef_rst_n) begin
            coef_ack   <= 1'b0;
            coef_rdata <= '0;
        end else begin
            coef_ack <= write_go || read_go;
            if (read_go) begin
                coef_rdata <= '0;
                for (int bank = 0; bank < BANKS; bank++) begin
                    if (coef_addr[5:4] == 2'(bank)) begin
                        coef_rdata <= bank_read[bank];
                    end
                end
            end
        end
    end

    // near unit operands: taps 7 down to 0 in cycles 0 to 7, so delay 1 comes last
    logic [15:0] near_hist_i [9];
    logic [15:0] near_hist_q [9];
    logic [1:0]  y_outstanding;
    logic        near_pending;
    logic [2:0]  near_index;
    logic [15:0] near_operand_i [8];
    logic [15:0] near_operand_q [8];
    logic        near_op_valid;
    logic        near_op_first;
    logic [15:0] near_op_c_i;
    logic [15:0] near_op_c_q;
    logic [15:0] near_op_y_i;
    logic [15:0] near_op_y_q;
    logic        y_load;

    assign y_load = stage[14];

    // near_hist[0] is the y register and near_hist[d] holds y[n-d] after y[n] is loaded,
    // so the index drops by one while the previous y is still in the pipeline
    assign near_pending = (y_outstanding == 2'd2);
    assign near_index = 3'd7 - op_cycle - {2'd0, near_pending};

    for (genvar delay = 0; delay < 8; delay++) begin : g_near_operand
        assign near_operand_i[delay] = near_hist_i[delay];
        assign near_operand_q[delay] = near_hist_q[delay];
    end
    assign bank_select[0] = 3'd7 - op_cycle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            near_op_valid <= 1'b0;
            near_op_first <= 1'b0;
            near_op_c_i   <= '0;
            near_op_c_q   <= '0;
            near_op_y_i   <= '0;
            near_op_y_q   <= '0;
        end else begin
            near_op_valid <= |stage[7:0];
            near_op_first <= stage[0];
            near_op_c_i   <= slot_cancel ? bank_c_i[0] : 16'd0;
            near_op_c_q   <= slot_cancel ? bank_c_q[0] : 16'd0;
            near_op_y_i   <= near_operand_i[near_index];
            near_op_y_q   <= near_operand_q[near_index];
        end
    end

    // the rounding constant 2**14 rides in the initial value of the near accumulator
    logic signed [39:0] near_init_i;
    logic signed [39:0] near_init_q;
    logic signed [39:0] near_acc_i;
    logic signed [39:0] near_acc_q;

    assign near_init_i = {{9{slot_x_i[15]}}, slot_x_i, 15'd0} + 40'sd16384;
    assign near_init_q = {{9{slot_x_q[15]}}, slot_x_q, 15'd0} + 40'sd16384;

    tap_unit u_near_unit (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (near_op_valid),
        .in_first (near_op_first),
        .c_i      (near_op_c_i),
        .c_q      (near_op_c_q),
        .y_i      (near_op_y_i),
        .y_q      (near_op_y_q),
        .init_i   (near_init_i),
        .init_q   (near_init_q),
        .acc_i    (near_acc_i),
        .acc_q    (near_acc_q)
    );

    // window units
    logic [UNITS-1:0]   select_valid;
    logic [UNITS-1:0]   select_first;
    logic [3*UNITS-1:0] select_tap;
    logic [16*UNITS-1:0] read_i;
    logic [16*UNITS-1:0] read_q;
    logic signed [39:0] window_acc_i [UNITS];
    logic signed [39:0] window_acc_q [UNITS];

    for (genvar unit = 0; unit < UNITS; unit++) begin : g_window
        logic        op_valid;
        logic        op_first;
        logic [15:0] op_c_i;
        logic [15:0] op_c_q;

        assign bank_select[unit + 1] = select_tap[3*unit +: 3];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                op_valid <= 1'b0;
                op_first <= 1'b0;
                op_c_i   <= '0;
                op_c_q   <= '0;
            end else begin
                op_valid <= select_valid[unit];
                op_first <= select_first[unit];
                op_c_i   <= slot_cancel ? bank_c_i[unit + 1] : 16'd0;
                op_c_q   <= slot_cancel ? bank_c_q[unit + 1] : 16'd0;
            end
        end

        tap_unit u_window_unit (
            .clk      (clk),
            .rst_n    (rst_n),
            .in_valid (op_valid),
            .in_first (op_first),
            .c_i      (op_c_i),
            .c_q      (op_c_q),
            .y_i      (read_i[16*unit +: 16]),
            .y_q      (read_q[16*unit +: 16]),
            .init_i   (40'sd0),
            .init_q   (40'sd0),
            .acc_i    (window_acc_i[unit]),
            .acc_q    (window_acc_q[unit])
        );
    end

    history_sequencer #(
        .TAPS (TAPS)
    ) u_history (
        .clk          (clk),
        .rst_n        (rst_n),
        .slot_start   (slot_start),
        .slot_stage   (stage[7:0]),
        .cfg_win_a    (cfg_win_a),
        .cfg_win_b    (cfg_win_b),
        .y_i          (near_hist_i[0]),
        .y_q          (near_hist_q[0]),
        .select_valid (select_valid),
        .select_first (select_first),
        .select_tap   (select_tap),
        .read_i       (read_i),
        .read_q       (read_q),
        .hist_req     (hist_req),
        .hist_addr    (hist_addr),
        .hist_ack     (hist_ack),
        .hist_rdata   (hist_rdata)
    );

    // final sum in cycle 13, keeping the integer part
    logic signed [39:0] total_i;
    logic signed [39:0] total_q;
    logic signed [24:0] sum_i;
    logic signed [24:0] sum_q;

    always_comb begin
        total_i = near_acc_i;
        total_q = near_acc_q;
        for (int unit = 0; unit < UNITS; unit++) begin
            total_i = total_i + window_acc_i[unit];
            total_q = total_q + window_acc_q[unit];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= '0;
            sum_q <= '0;
        end else if (stage[13]) begin
            sum_i <= total_i[39:15];
            sum_q <= total_q[39:15];
        end
    end

    // round and saturate in cycle 14
    logic [15:0] rounded_i;
    logic [15:0] rounded_q;
    logic        saturated_i;
    logic        saturated_q;

    always_comb begin
        saturated_i = sum_i[24:15] != {10{sum_i[24]}};
        saturated_q = sum_q[24:15] != {10{sum_q[24]}};
        rounded_i = sum_i[15:0];
        rounded_q = sum_q[15:0];
        if (saturated_i) begin
            rounded_i = sum_i[24] ? 16'h8000 : 16'h7FFF;
        end
        if (saturated_q) begin
            rounded_q = sum_q[24] ? 16'h8000 : 16'h7FFF;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_valid          <= 1'b0;
            y_tags           <= '0;
            event_saturation <= 1'b0;
            y_outstanding    <= '0;
            for (int delay = 0; delay < 9; delay++) begin
                near_hist_i[delay] <= '0;
                near_hist_q[delay] <= '0;
            end
        end else begin
            y_valid          <= y_load;
            event_saturation <= y_load && (saturated_i || saturated_q);
            y_outstanding    <= y_outstanding + {1'b0, slot_start} - {1'b0, y_load};
            if (y_load) begin
                y_tags         <= result_tags;
                near_hist_i[0] <= rounded_i;
                near_hist_q[0] <= rounded_q;
                for (int delay = 1; delay < 9; delay++) begin
                    near_hist_i[delay] <= near_hist_i[delay - 1];
                    near_hist_q[delay] <= near_hist_q[delay - 1];
                end
            end
        end
    end

    assign y_i = near_hist_i[0];
    assign y_q = near_hist_q[0];

    for (genvar delay = 1; delay < 9; delay++) begin : g_near_port
        assign near_i[16*(delay - 1) +: 16] = near_hist_i[delay];
        assign near_q[16*(delay - 1) +: 16] = near_hist_q[delay];
    end

    // delay-1 loop: y[n-1] must be in the y register when the near unit takes it in cycle 7,
    // and y[n] must be loaded within 10 cycles, counting that cycle
    logic [3:0] loop_age;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_age <= '0;
        end else if (stage[7]) begin
            loop_age <= 4'd2;
        end else if (y_load) begin
            loop_age <= '0;
        end else if ((loop_age != 4'd0) && (loop_age != 4'd15)) begin
            loop_age <= loop_age + 4'd1;
        end
    end

    loop_operand_ready: assert property (@(posedge clk) disable iff (!rst_n) stage[7] |-> !near_pending);
    loop_closes: assert property (@(posedge clk) disable iff (!rst_n) y_load |-> (loop_age != 4'd0) && (loop_age <= 4'd10));
    outstanding_bound: assert property (@(posedge clk) disable iff (!rst_n) y_outstanding <= 2'd2);

endmodule
