module tb_lms_enable;

    localparam int TAPS = 16;
    localparam int COPIES = 2;
    localparam int SLOT = 10;
    localparam int LINE = 280;
    localparam int BURST_FIRST = 10;
    localparam int BURST_LAST = 12;
    localparam int SOLVE_PASSES = 8;

    localparam int KIND_BURST_FIRST = 0;
    localparam int KIND_BURST_LAST = 1;
    localparam int KIND_STEP = 2;
    localparam int KIND_LAST_TAKE = 3;

    localparam int LOWER_BURST = 0;
    localparam int LOWER_REF = 1;
    localparam int LOWER_BOTH = 2;

    logic core_clk = 1'b0;
    logic rst_n = 1'b0;

    always #4 core_clk = !core_clk;

    // configuration
    logic        cfg_burst_lms_enable = 1'b0;
    logic        cfg_ref_lms_enable = 1'b0;
    logic [15:0] cfg_burst_i = 16'd1792;
    logic [15:0] cfg_burst_q = 16'd0;
    logic [4:0]  cfg_mu_burst = 5'd6;
    logic [9:0]  cfg_win_a = 10'd9;
    logic [9:0]  cfg_win_b = 10'd100;
    logic [9:0]  cfg_ref_w = 10'd0;
    logic [10:0] cfg_ref_s = 11'd0;
    logic [2:0]  cfg_avg_fields_log2 = 3'd4;

    // stream and update bus
    logic         y_valid = 1'b0;
    logic [15:0]  y_i = '0;
    logic [15:0]  y_q = '0;
    logic [7:0]   y_tags = '0;
    logic [127:0] near_i = '0;
    logic [127:0] near_q = '0;
    logic         upd_take = 1'b0;
    logic [3:0]   upd_pos = 4'd15;

    // copy 0 runs on the gated clock, copy 1 on the free clock
    logic        lms_clock_enable [COPIES];
    logic        lms_clk [COPIES];
    logic        upd_valid [COPIES];
    logic [4:0]  upd_tap [COPIES];
    logic [23:0] upd_inc_i [COPIES];
    logic [23:0] upd_inc_q [COPIES];
    logic        avg_ready [COPIES];
    logic        avg_consumed [COPIES];
    logic        event_ref_done [COPIES];

    // memory contents
    function automatic logic [23:0] wave_word(input int index);
        logic [11:0] part_i;
        logic [11:0] part_q;
        part_i = 12'((index * 97) % 1024 - 512);
        part_q = 12'((index * 61 + 300) % 1024 - 512);
        return {part_q, part_i};
    endfunction

    function automatic logic [47:0] average_word(input int index);
        logic [23:0] part_i;
        logic [23:0] part_q;
        part_i = 24'(((index * 53) % 2048 - 1024) * 64);
        part_q = 24'(((index * 29 + 700) % 2048 - 1024) * 64);
        return {part_q, part_i};
    endfunction

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
        logic        lms_gate;
        logic        avg_req;
        logic        avg_we;
        logic [8:0]  avg_addr;
        logic [47:0] avg_wdata;
        logic [1:0]  avg_return;
        logic [47:0] avg_read [2];
        logic [47:0] average [512];
        logic        wave_req;
        logic [8:0]  wave_addr;
        logic [1:0]  wave_return;
        logic [23:0] wave_read [2];
        logic        held;

        // latch-based clock gate, as the kit's gating cell
        always_latch begin
            if (!core_clk) begin
                lms_gate = copy == 0 ? lms_clock_enable[copy] : 1'b1;
            end
        end

        assign lms_clk[copy] = core_clk && lms_gate;

        lms_engine #(
            .TAPS (TAPS)
        ) u_lms_engine (
            .core_clk             (core_clk),
            .lms_clk              (lms_clk[copy]),
            .rst_n                (rst_n),
            .lms_clock_enable     (lms_clock_enable[copy]),
            .cfg_pal              (1'b0),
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
            .upd_offer            (upd_valid[copy]),
            .upd_tap              (upd_tap[copy]),
            .upd_inc_i            (upd_inc_i[copy]),
            .upd_inc_q            (upd_inc_q[copy]),
            .avg_ready            (avg_ready[copy]),
            .avg_consumed         (avg_consumed[copy]),
            .avg_req              (avg_req),
            .avg_we               (avg_we),
            .avg_addr             (avg_addr),
            .avg_wdata            (avg_wdata),
            .avg_rvalid           (avg_return[1]),
            .avg_rdata            (avg_read[1]),
            .wave_req             (wave_req),
            .wave_addr            (wave_addr),
            .wave_rvalid          (wave_return[1]),
            .wave_rdata           (wave_read[1]),
            .event_ref_done       (event_ref_done[copy])
        );

        // average and waveform memories with the averager's two cycles of read latency. The
        // average is loaded again in reset, because every case starts its solve from it.
        always @(posedge core_clk) begin
            if (!rst_n) begin
                for (int m = 0; m < 512; m++) begin
                    average[m] <= average_word(m);
                end
                avg_return <= '0;
                wave_return <= '0;
            end else begin
                avg_return <= {avg_return[0], avg_req && !avg_we};
                avg_read[0] <= average[avg_addr];
                avg_read[1] <= avg_read[0];
                if (avg_req && avg_we) begin
                    average[avg_addr] <= avg_wdata;
                end
                wave_return <= {wave_return[0], wave_req};
                wave_read[0] <= wave_word(int'(wave_addr));
                wave_read[1] <= wave_read[0];
            end
        end

        // the averager holds its round until avg_consumed, and drops it with the enable
        always @(posedge core_clk) begin
            if (!rst_n) begin
                held <= 1'b1;
            end else if (avg_consumed[copy] || !cfg_ref_lms_enable) begin
                held <= 1'b0;
            end
        end

        assign avg_ready[copy] = held && cfg_ref_lms_enable;
    end

    // case in hand
    string case_name;
    int    errors = 0;
    int    failed_cases = 0;
    int    cases = 0;
    int    takes_applied = 0;
    int    case_errors;
    int    kind;
    int    lower;
    int    lead;
    int    fall;
    int    target_line;
    int    target_slot;
    int    target_tap;
    int    cycle;
    int    take_cycle;
    logic  stands;

    function automatic string kind_name(input int which);
        case (which)
            KIND_BURST_FIRST: return "burst slot 0";
            KIND_BURST_LAST: return "burst slot 7";
            KIND_STEP: return "solve step";
            default: return "last take";
        endcase
    endfunction

    function automatic string lower_name(input int which);
        case (which)
            LOWER_BURST: return "cfg_burst_lms_enable";
            LOWER_REF: return "cfg_ref_lms_enable";
            default: return "both enables";
        endcase
    endfunction

    // offsets are counted from the take, and upd_valid rises lead - 1 cycles before it
    function automatic string offset_name(input int offset, input int lead_cycles);
        int rise;
        rise = offset + lead_cycles - 1;
        if (offset == 0) begin
            return "take";
        end else if (offset > 0) begin
            return $sformatf("take+%0d", offset);
        end else if (rise == 0) begin
            return "rise";
        end else if (rise < 0) begin
            return $sformatf("rise%0d", rise);
        end
        return $sformatf("rise+%0d", rise);
    endfunction

    function automatic logic own_enable(input logic [3:0] position);
        return position == 4'd8 ? cfg_ref_lms_enable : cfg_burst_lms_enable;
    endfunction

    function automatic string own_enable_name(input logic [3:0] position);
        return position == 4'd8 ? "cfg_ref_lms_enable" : "cfg_burst_lms_enable";
    endfunction

    // checks of one cycle, after the inputs of the cycle have settled
    task automatic check_cycle();
        string message;
        logic  expect_events;
        message = "";
        expect_events = kind == KIND_LAST_TAKE && cycle == take_cycle + 1 && stands;
        for (int copy = 0; copy < COPIES; copy++) begin
            string copy_name;
            copy_name = copy == 0 ? "gated copy" : "free copy";
            if (upd_take && upd_valid[copy]) begin
                takes_applied++;
                if (!own_enable(upd_pos)) begin
                    message = {message, $sformatf("; %s applies tap %0d of slot %0d with %s low", copy_name,
                                                  upd_tap[copy], upd_pos, own_enable_name(upd_pos))};
                end
            end
            if (cycle == take_cycle && stands && !upd_valid[copy]) begin
                message = {message, $sformatf("; %s has no offer at the take", copy_name)};
            end
            if (cycle == take_cycle && stands && upd_valid[copy] && upd_tap[copy] != 5'(target_tap)) begin
                message = {message, $sformatf("; %s offers tap %0d, expected %0d", copy_name, upd_tap[copy],
                                              target_tap)};
            end
            if (avg_consumed[copy] != expect_events || event_ref_done[copy] != expect_events) begin
                message = {message, $sformatf("; %s avg_consumed %0d event_ref_done %0d, expected %0d", copy_name,
                                              avg_consumed[copy], event_ref_done[copy], expect_events)};
            end
        end
        if (upd_take && (upd_valid[0] != upd_valid[1] || (upd_valid[0] && (upd_tap[0] != upd_tap[1]
            || upd_inc_i[0] != upd_inc_i[1] || upd_inc_q[0] != upd_inc_q[1])))) begin
            message = {message, $sformatf("; copies differ at the take of slot %0d", upd_pos)};
        end
        if (message != "") begin
            errors++;
            case_errors++;
            $display("ERROR %s: cycle %s: %s", case_name, offset_name(cycle - take_cycle, lead),
                     message.substr(2, message.len() - 1));
        end
    endtask

    // one core_clk cycle of the update bus and the stream, as the canceller drives them: the
    // take in the first cycle of a slot, upd_pos of the next slot lead cycles before it
    logic [15:0] history_i [8];
    logic [15:0] history_q [8];

    task automatic drive_cycle();
        int slot;
        int phase;
        int position;
        int next_position;
        slot = cycle >= 0 ? cycle / SLOT : -1;
        phase = cycle - slot * SLOT;
        position = slot >= 0 ? slot % LINE : LINE - 1;
        next_position = (slot + 1) % LINE;

        @(negedge core_clk);
        upd_take = phase == 0 && slot >= 0 && position <= 8;
        if (phase == 0 && slot >= 0 && position <= 8) begin
            upd_pos = 4'(position);
        end else if (phase >= SLOT - lead && next_position <= 8) begin
            upd_pos = 4'(next_position);
        end else begin
            upd_pos = 4'd15;
        end

        if (cycle >= fall) begin
            if (lower != LOWER_REF) begin
                cfg_burst_lms_enable = 1'b0;
            end
            if (lower != LOWER_BURST) begin
                cfg_ref_lms_enable = 1'b0;
            end
        end

        y_valid = phase == 5 && slot >= 0;
        if (y_valid) begin
            y_i = 16'(1200 + 37 * position);
            y_q = 16'(-400 + 11 * position);
            y_tags = 8'hc0;
            if (position == 0) begin
                y_tags[0] = 1'b1;
            end
            if (position >= BURST_FIRST && position <= BURST_LAST) begin
                y_tags[4] = 1'b1;
            end
            for (int d = 0; d < 8; d++) begin
                near_i[16*d +: 16] = history_i[d];
                near_q[16*d +: 16] = history_q[d];
            end
            for (int d = 7; d > 0; d--) begin
                history_i[d] = history_i[d - 1];
                history_q[d] = history_q[d - 1];
            end
            history_i[0] = y_i;
            history_q[0] = y_q;
        end

        #1;
        check_cycle();
        cycle++;
    endtask

    // a case: reset, both enables set, lines up to the end of the target line, and the chosen
    // enable lowered from cycle fall (counted from the take) to the end
    task automatic run_case(input int case_kind, input int case_lower, input int case_lead, input int offset);
        int   last_cycle;
        logic own_lowered;
        kind = case_kind;
        lower = case_lower;
        lead = case_lead;
        case_name = $sformatf("%s, %s lowered at %s, lead %0d", kind_name(kind), lower_name(lower),
                              offset_name(offset, lead), lead);
        case_errors = 0;
        own_lowered = lower == LOWER_BOTH || (lower == LOWER_REF) == (kind == KIND_STEP || kind == KIND_LAST_TAKE);
        stands = !own_lowered || offset > 0;

        // the solve offers tap k of pass j on line 2 + 17 j + k, counted from the line of its start
        case (kind)
            KIND_BURST_FIRST: begin
                target_line = 1;
                target_slot = 0;
                target_tap = 0;
            end
            KIND_BURST_LAST: begin
                target_line = 1;
                target_slot = 7;
                target_tap = 7;
            end
            KIND_STEP: begin
                target_line = 2;
                target_slot = 8;
                target_tap = 0;
            end
            default: begin
                target_line = 2 + (TAPS + 1) * (SOLVE_PASSES - 1) + TAPS - 1;
                target_slot = 8;
                target_tap = TAPS - 1;
            end
        endcase

        @(negedge core_clk);
        rst_n = 1'b0;
        upd_take = 1'b0;
        upd_pos = 4'd15;
        y_valid = 1'b0;
        cfg_burst_lms_enable = 1'b1;
        cfg_ref_lms_enable = 1'b1;
        for (int d = 0; d < 8; d++) begin
            history_i[d] = '0;
            history_q[d] = '0;
        end
        repeat (3) @(negedge core_clk);
        rst_n = 1'b1;

        take_cycle = (target_line * LINE + target_slot) * SLOT;
        fall = take_cycle + offset;
        last_cycle = (target_line + 1) * LINE * SLOT;
        cycle = -SLOT;
        while (cycle < last_cycle) begin
            drive_cycle();
        end

        cases++;
        if (case_errors != 0) begin
            failed_cases++;
        end
    endtask

    initial begin
        for (int case_kind = KIND_BURST_FIRST; case_kind <= KIND_LAST_TAKE; case_kind++) begin
            for (int case_lower = LOWER_BURST; case_lower <= LOWER_BOTH; case_lower++) begin
                for (int offset = -2; offset <= 1; offset++) begin
                    run_case(case_kind, case_lower, 1, offset);
                end
                for (int offset = -3; offset <= 1; offset++) begin
                    run_case(case_kind, case_lower, 2, offset);
                end
                for (int offset = -10; offset <= 1; offset++) begin
                    run_case(case_kind, case_lower, 9, offset);
                end
            end
        end

        $display("%0d cases, %0d takes applied over both copies", cases, takes_applied);
        if (errors != 0) begin
            $display("FAIL: %0d failing cycles in %0d cases", errors, failed_cases);
            $fatal(1);
        end
        $display("PASS");
        $finish;
    end

endmodule
