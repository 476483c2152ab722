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
    output logic              event_saturation,
    input  logic              scan_en
);

    localparam int UNITS = (TAPS - 8) / 8;

    // input buffer, a ring of four entries
    logic [2:0]  fifo_count;
    logic [1:0]  fifo_write;
    logic [1:0]  fifo_read;
    // Every entry is written by a separate block on a gated clock, which the simulator reports
    // as several drivers of one array. No entry has two drivers.
    /* verilator lint_off MULTIDRIVEN */
    logic [15:0] fifo_i [4];
    logic [15:0] fifo_q [4];
    logic [7:0]  fifo_tags [4];
    /* verilator lint_on MULTIDRIVEN */
    logic [15:0] head_i;
    logic [15:0] head_q;
    logic [7:0]  head_tags;
    logic        head_settled;
    logic        slot_start;
    logic [2:0]  fifo_fill;

    assign fifo_fill = fifo_count - {2'd0, slot_start};
    assign head_i = fifo_i[fifo_read];
    assign head_q = fifo_q[fifo_read];
    assign head_tags = fifo_tags[fifo_read];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_count   <= '0;
            fifo_write   <= '0;
            head_settled <= 1'b0;
        end else begin
            fifo_count   <= fifo_fill + {2'd0, dc_valid};
            head_settled <= (fifo_count != 3'd0) && !slot_start;
            if (dc_valid) begin
                fifo_write <= fifo_write + 2'd1;
            end
        end
    end

    // entries, a gate each
    for (genvar entry = 0; entry < 4; entry++) begin : g_fifo_entry
        logic fifo_entry_clk;

        clock_gate u_fifo_entry_gate (
            .clk         (clk),
            .enable      (!rst_n || (dc_valid && (fifo_write == 2'(entry)))),
            .test_enable (scan_en),
            .gclk        (fifo_entry_clk)
        );

        always_ff @(posedge fifo_entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                fifo_i[entry]    <= '0;
                fifo_q[entry]    <= '0;
                fifo_tags[entry] <= '0;
            end else begin
                fifo_i[entry]    <= dc_i;
                fifo_q[entry]    <= dc_q;
                fifo_tags[entry] <= dc_tags;
            end
        end
    end

    // registers loaded as a slot starts
    logic slot_start_clk;

    clock_gate u_slot_start_gate (
        .clk         (clk),
        .enable      (!rst_n || slot_start),
        .test_enable (scan_en),
        .gclk        (slot_start_clk)
    );

    always_ff @(posedge slot_start_clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_read <= '0;
        end else begin
            fifo_read <= fifo_read + 2'd1;
        end
    end

    // line position of the head sample, counted on from the sample that started before it
    logic [3:0] last_pos;
    logic [3:0] head_pos;

    assign head_pos = head_tags[0] ? 4'd0 : ((last_pos == 4'd15) ? 4'd15 : last_pos + 4'd1);

    always_ff @(posedge slot_start_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_pos <= 4'd15;
        end else begin
            last_pos <= head_pos;
        end
    end

    no_input_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(dc_valid && (fifo_fill == 3'd4)));

    // slot sequencer: stage[c] marks cycle c of a slot, and a slot may start after cycle 8
    logic [12:0] stage;
    logic        head_valid;

    assign head_valid = (fifo_count != 3'd0) && head_settled;
    assign slot_start = head_valid && !(|stage[7:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[11:0], slot_start};
        end
    end

    // update bus
    assign upd_pos = ((fifo_count != 3'd0) && (head_pos <= 4'd8)) ? head_pos : 4'hF;
    assign upd_take = slot_start && (head_pos <= 4'd8);

    // sample registers of the running slot. Operands are read up to cycle 9, which may be
    // cycle 0 of the next slot, so the cancel enable for them is copied in cycle 1.
    logic [15:0] slot_x_i;
    logic [15:0] slot_x_q;
    logic [7:0]  slot_tags;
    logic        slot_cancel;
    logic        operand_cancel;
    logic [7:0]  result_tags;

    always_ff @(posedge slot_start_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_x_i    <= '0;
            slot_x_q    <= '0;
            slot_tags   <= '0;
            slot_cancel <= 1'b0;
        end else begin
            slot_x_i    <= head_i;
            slot_x_q    <= head_q;
            slot_tags   <= head_tags;
            slot_cancel <= cfg_cancel_enable;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_cancel <= 1'b0;
        end else if (stage[1]) begin
            operand_cancel <= slot_cancel;
        end
    end

    // result tags, taken in cycle 8
    logic result_tags_clk;

    clock_gate u_result_tags_gate (
        .clk         (clk),
        .enable      (!rst_n || stage[8]),
        .test_enable (scan_en),
        .gclk        (result_tags_clk)
    );

    always_ff @(posedge result_tags_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_tags <= '0;
        end else begin
            result_tags <= slot_tags;
        end
    end

    // coefficient changes land in cycles 0 and 1, between the operand reads of two slots, one a
    // cycle so that one value bus serves every bank. An increment held over a pipeline reset
    // goes as soon as no slot runs, before a later slot can take another.
    localparam int BANKS = UNITS + 1;

    logic        coef_quiet;
    logic        idle_now;
    logic        clear_pending;
    logic        boundary_clear;
    logic        boundary_write;
    logic        clear_go;
    logic        write_request;
    logic        write_go;
    logic        read_request;
    logic        read_go;
    logic        increment_take;
    logic        increment_pending;
    logic        increment_go;
    logic [4:0]  increment_tap;
    logic [23:0] increment_i;
    logic [23:0] increment_q;
    logic [23:0] current_i;
    logic [23:0] current_q;
    logic [24:0] sum_i;
    logic [24:0] sum_q;
    logic [23:0] updated_i;
    logic [23:0] updated_q;
    logic [23:0] value_i;
    logic [23:0] value_q;

    assign coef_quiet = !(|stage[9:0]);
    assign idle_now = coef_quiet && (fifo_count == 3'd0);
    assign write_request = coef_req && coef_we && !coef_ack;
    assign read_request = coef_req && !coef_we && !coef_ack;
    assign increment_take = upd_take && upd_valid && !cfg_freeze && !clear_pending
        && !(write_request && (coef_addr[5:1] == upd_tap));
    assign increment_go = increment_pending && (stage[1] || coef_quiet);
    assign clear_go = clear_pending && (boundary_clear || (idle_now && !increment_pending));
    assign write_go = write_request && ((boundary_write && !boundary_clear)
        || (idle_now && !increment_pending && !clear_pending));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            boundary_clear <= 1'b0;
            boundary_write <= 1'b0;
        end else begin
            boundary_clear <= slot_start && clear_pending;
            boundary_write <= (slot_start && write_request) || (boundary_clear && boundary_write);
        end
    end

    always_ff @(posedge clk or negedge coef_rst_n) begin
        if (!coef_rst_n) begin
            clear_pending     <= 1'b0;
            increment_pending <= 1'b0;
        end else begin
            clear_pending     <= (clear_pending && !clear_go) || cmd_clear_taps;
            increment_pending <= increment_take || (increment_pending && !increment_go);
        end
    end

    // taken increment
    logic increment_clk;

    clock_gate u_increment_gate (
        .clk         (clk),
        .enable      (!coef_rst_n || increment_take),
        .test_enable (scan_en),
        .gclk        (increment_clk)
    );

    always_ff @(posedge increment_clk or negedge coef_rst_n) begin
        if (!coef_rst_n) begin
            increment_tap <= '0;
            increment_i   <= '0;
            increment_q   <= '0;
        end else begin
            increment_tap <= upd_tap;
            increment_i   <= upd_inc_i;
            increment_q   <= upd_inc_q;
        end
    end

    // one saturating adder pair serves every bank, reading the tap through its operand port
    logic [2:0]  bank_select [BANKS];
    logic [2:0]  free_select;
    logic [23:0] bank_c_i [BANKS];
    logic [23:0] bank_c_q [BANKS];

    assign free_select = increment_pending ? increment_tap[2:0] : coef_addr[3:1];

    always_comb begin
        current_i = '0;
        current_q = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
            if (increment_tap[4:3] == 2'(bank)) begin
                current_i = bank_c_i[bank];
                current_q = bank_c_q[bank];
            end
        end
    end

    assign sum_i = {current_i[23], current_i} + {increment_i[23], increment_i};
    assign sum_q = {current_q[23], current_q} + {increment_q[23], increment_q};

    always_comb begin
        updated_i = sum_i[23:0];
        if (sum_i[24] != sum_i[23]) begin
            updated_i = sum_i[24] ? 24'h800000 : 24'h7FFFFF;
        end
        updated_q = sum_q[23:0];
        if (sum_q[24] != sum_q[23]) begin
            updated_q = sum_q[24] ? 24'h800000 : 24'h7FFFFF;
        end
        value_i = updated_i;
        value_q = updated_q;
        if (write_go) begin
            value_i = coef_wdata;
            value_q = coef_wdata;
        end
        if (clear_go) begin
            value_i = '0;
            value_q = '0;
        end
    end

    // coefficient banks, one beside each tap unit
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_coef
        coefficient_bank #(
            .BANK (2'(bank))
        ) u_coefficient_bank (
            .clk           (clk),
            .rst_n         (coef_rst_n),
            .tap_select    (bank_select[bank]),
            .c_i           (bank_c_i[bank]),
            .c_q           (bank_c_q[bank]),
            .clear         (clear_go),
            .write         (write_go),
            .write_tap     (coef_addr[5:1]),
            .write_part    (coef_addr[0]),
            .increment     (increment_go),
            .increment_tap (increment_tap),
            .value_i       (value_i),
            .value_q       (value_q),
            .scan_en       (scan_en)
        );
    end

    // coefficient window. A read waits until the operand port of its bank shows the tap, which
    // every slot does once in cycles 2 to 9. Cycles 0 and 1 are skipped, since a slot start's
    // changes are only partly made there.
    logic       read_in_range;
    logic [2:0] read_port_tap;

    assign read_in_range = {1'b0, coef_addr[5:1]} < 6'(TAPS);

    always_comb begin
        read_port_tap = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
            if (coef_addr[5:4] == 2'(bank)) begin
                read_port_tap = bank_select[bank];
            end
        end
    end

    assign read_go = read_request && (!read_in_range
        || ((read_port_tap == coef_addr[3:1]) && !stage[0] && !stage[1]));

    always_ff @(posedge clk or negedge coef_rst_n) begin
        if (!coef_rst_n) begin
            coef_ack <= 1'b0;
        end else begin
            coef_ack <= write_go || read_go;
        end
    end

    logic coef_rdata_clk;

    clock_gate u_coef_rdata_gate (
        .clk         (clk),
        .enable      (!coef_rst_n || read_go),
        .test_enable (scan_en),
        .gclk        (coef_rdata_clk)
    );

    always_ff @(posedge coef_rdata_clk or negedge coef_rst_n) begin
        if (!coef_rst_n) begin
            coef_rdata <= '0;
        end else begin
            coef_rdata <= '0;
            for (int bank = 0; bank < BANKS; bank++) begin
                if (read_in_range && (coef_addr[5:4] == 2'(bank))) begin
                    coef_rdata <= coef_addr[0] ? bank_c_q[bank] : bank_c_i[bank];
                end
            end
        end
    end

    // near unit operands: taps 7 down to 0 in cycles 2 to 9, so delay 1 comes last
    // Every row is written by a separate block on a gated clock, which the simulator reports as
    // several drivers of one array. No row has two drivers.
    /* verilator lint_off MULTIDRIVEN */
    logic [15:0] near_hist_i [9];
    logic [15:0] near_hist_q [9];
    /* verilator lint_on MULTIDRIVEN */
    logic [1:0]  y_outstanding;
    logic        near_pending;
    logic        near_active;
    logic        operand_cycle;
    logic [2:0]  near_tap;
    logic [2:0]  near_index;
    logic [15:0] near_operand_i [8];
    logic [15:0] near_operand_q [8];
    logic [15:0] near_c_i;
    logic [15:0] near_c_q;
    logic [15:0] near_y_i;
    logic [15:0] near_y_q;
    logic        y_load;

    assign y_load = stage[12];

    // near_hist[0] is the y register and near_hist[d] holds y[n-d] after y[n] is loaded, so the
    // index drops by one while the previous y is still in the pipeline. A slot that started in
    // cycle 8 is already counted in cycle 9, which stage[0] takes back out.
    assign near_pending = (y_outstanding == 2'd2) && !stage[0];
    assign operand_cycle = |stage[9:2];
    assign near_active = operand_cancel && operand_cycle;
    assign near_index = near_tap - {2'd0, near_pending};
    assign bank_select[0] = operand_cycle ? near_tap : free_select;
    assign near_c_i = near_active ? bank_c_i[0][23:8] : 16'd0;
    assign near_c_q = near_active ? bank_c_q[0][23:8] : 16'd0;
    assign near_y_i = near_operand_i[near_index];
    assign near_y_q = near_operand_q[near_index];

    // the tap count runs apart from the slot start, which can fall in cycle 8
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            near_tap <= '0;
        end else begin
            near_tap <= stage[1] ? 3'd7 : near_tap - 3'd1;
        end
    end

    for (genvar delay = 0; delay < 8; delay++) begin : g_near_operand
        assign near_operand_i[delay] = near_hist_i[delay];
        assign near_operand_q[delay] = near_hist_q[delay];
    end

    logic signed [24:0] k1_high [BANKS];
    logic signed [24:0] k1_low [BANKS];
    logic signed [24:0] k2_high [BANKS];
    logic signed [24:0] k2_low [BANKS];
    logic signed [24:0] k3_high [BANKS];
    logic signed [24:0] k3_low [BANKS];

    tap_unit u_near_unit (
        .clk     (clk),
        .rst_n   (rst_n),
        .c_i     (near_c_i),
        .c_q     (near_c_q),
        .y_i     (near_y_i),
        .y_q     (near_y_q),
        .k1_high (k1_high[0]),
        .k1_low  (k1_low[0]),
        .k2_high (k2_high[0]),
        .k2_low  (k2_low[0]),
        .k3_high (k3_high[0]),
        .k3_low  (k3_low[0])
    );

    // window units read the coefficient in the cycle in which the sample arrives
    logic [3*UNITS-1:0]  read_tap;
    logic [16*UNITS-1:0] read_i;
    logic [16*UNITS-1:0] read_q;

    for (genvar unit = 0; unit < UNITS; unit++) begin : g_window
        logic [15:0] window_c_i;
        logic [15:0] window_c_q;

        assign bank_select[unit + 1] = operand_cycle ? read_tap[3*unit +: 3] : free_select;
        assign window_c_i = operand_cancel ? bank_c_i[unit + 1][23:8] : 16'd0;
        assign window_c_q = operand_cancel ? bank_c_q[unit + 1][23:8] : 16'd0;

        tap_unit u_window_unit (
            .clk     (clk),
            .rst_n   (rst_n),
            .c_i     (window_c_i),
            .c_q     (window_c_q),
            .y_i     (read_i[16*unit +: 16]),
            .y_q     (read_q[16*unit +: 16]),
            .k1_high (k1_high[unit + 1]),
            .k1_low  (k1_low[unit + 1]),
            .k2_high (k2_high[unit + 1]),
            .k2_low  (k2_low[unit + 1]),
            .k3_high (k3_high[unit + 1]),
            .k3_low  (k3_low[unit + 1])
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
        .read_tap     (read_tap),
        .read_i       (read_i),
        .read_q       (read_q),
        .hist_req     (hist_req),
        .hist_addr    (hist_addr),
        .hist_ack     (hist_ack),
        .hist_rdata   (hist_rdata),
        .scan_en      (scan_en)
    );

    // one accumulator for every unit, running in every cycle since idle units give zero products.
    // The rounding constant 2**14 rides in the start value.
    localparam int ACC_WIDTH = 33 + $clog2(TAPS);

    logic signed [ACC_WIDTH-1:0] acc_i;
    logic signed [ACC_WIDTH-1:0] acc_q;
    logic signed [ACC_WIDTH-1:0] acc_next_i;
    logic signed [ACC_WIDTH-1:0] acc_next_q;

    always_comb begin
        if (stage[4]) begin
            acc_next_i = ACC_WIDTH'($signed({slot_x_i, 15'd16384}));
            acc_next_q = ACC_WIDTH'($signed({slot_x_q, 15'd16384}));
        end else begin
            acc_next_i = acc_i;
            acc_next_q = acc_q;
        end
        for (int bank = 0; bank < BANKS; bank++) begin
            acc_next_i = acc_next_i
                - (ACC_WIDTH'(k1_high[bank]) <<< 8) - ACC_WIDTH'(k1_low[bank])
                + (ACC_WIDTH'(k2_high[bank]) <<< 8) + ACC_WIDTH'(k2_low[bank]);
            acc_next_q = acc_next_q
                - (ACC_WIDTH'(k1_high[bank]) <<< 8) - ACC_WIDTH'(k1_low[bank])
                - (ACC_WIDTH'(k3_high[bank]) <<< 8) - ACC_WIDTH'(k3_low[bank]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_i <= '0;
            acc_q <= '0;
        end else begin
            acc_i <= acc_next_i;
            acc_q <= acc_next_q;
        end
    end

    // round and saturate in cycle 12
    logic [15:0] rounded_i;
    logic [15:0] rounded_q;
    logic        saturated_i;
    logic        saturated_q;

    always_comb begin
        saturated_i = acc_i[ACC_WIDTH-1:30] != {(ACC_WIDTH - 30){acc_i[ACC_WIDTH-1]}};
        saturated_q = acc_q[ACC_WIDTH-1:30] != {(ACC_WIDTH - 30){acc_q[ACC_WIDTH-1]}};
        rounded_i = acc_i[30:15];
        rounded_q = acc_q[30:15];
        if (saturated_i) begin
            rounded_i = acc_i[ACC_WIDTH-1] ? 16'h8000 : 16'h7FFF;
        end
        if (saturated_q) begin
            rounded_q = acc_q[ACC_WIDTH-1] ? 16'h8000 : 16'h7FFF;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_valid          <= 1'b0;
            event_saturation <= 1'b0;
            y_outstanding    <= '0;
        end else begin
            y_valid          <= y_load;
            event_saturation <= y_load && (saturated_i || saturated_q);
            y_outstanding    <= y_outstanding + {1'b0, slot_start} - {1'b0, y_load};
        end
    end

    // y register and near shift register, 296 bits on three gates of one enable
    logic [2:0]  y_load_clk;
    logic [15:0] near_next_i [9];
    logic [15:0] near_next_q [9];

    for (genvar part = 0; part < 3; part++) begin : g_y_load
        clock_gate u_y_load_gate (
            .clk         (clk),
            .enable      (!rst_n || y_load),
            .test_enable (scan_en),
            .gclk        (y_load_clk[part])
        );
    end

    always_comb begin
        near_next_i[0] = rounded_i;
        near_next_q[0] = rounded_q;
        for (int delay = 1; delay < 9; delay++) begin
            near_next_i[delay] = near_hist_i[delay - 1];
            near_next_q[delay] = near_hist_q[delay - 1];
        end
    end

    always_ff @(posedge y_load_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            y_tags <= '0;
        end else begin
            y_tags <= result_tags;
        end
    end

    for (genvar delay = 0; delay < 9; delay++) begin : g_near_hist
        always_ff @(posedge y_load_clk[delay / 3] or negedge rst_n) begin
            if (!rst_n) begin
                near_hist_i[delay] <= '0;
                near_hist_q[delay] <= '0;
            end else begin
                near_hist_i[delay] <= near_next_i[delay];
                near_hist_q[delay] <= near_next_q[delay];
            end
        end
    end

    assign y_i = near_hist_i[0];
    assign y_q = near_hist_q[0];

    for (genvar delay = 1; delay < 9; delay++) begin : g_near_port
        assign near_i[16*(delay - 1) +: 16] = near_hist_i[delay];
        assign near_q[16*(delay - 1) +: 16] = near_hist_q[delay];
    end

    // delay-1 loop: y[n-1] must be in the y register when the near unit takes it in cycle 9,
    // and y[n] must be loaded within 10 cycles, counting that cycle
    logic [3:0] loop_age;
    logic       loop_age_clk;

    // only the assertions read loop_age, so synthesis removes it together with its gate
    clock_gate u_loop_age_gate (
        .clk         (clk),
        .enable      (!rst_n || (stage[9] || y_load || ((loop_age != 4'd0) && (loop_age != 4'd15)))),
        .test_enable (scan_en),
        .gclk        (loop_age_clk)
    );

    always_ff @(posedge loop_age_clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_age <= '0;
        end else if (stage[9]) begin
            loop_age <= 4'd2;
        end else if (y_load) begin
            loop_age <= '0;
        end else begin
            loop_age <= loop_age + 4'd1;
        end
    end

    loop_operand_ready: assert property (@(posedge clk) disable iff (!rst_n) stage[9] |-> !near_pending);
    loop_closes: assert property (@(posedge clk) disable iff (!rst_n) y_load |-> (loop_age != 4'd0) && (loop_age <= 4'd10));
    outstanding_bound: assert property (@(posedge clk) disable iff (!rst_n) y_outstanding <= 2'd2);

endmodule
