module history_sequencer #(
    parameter int TAPS = 24,
    localparam int UNITS = (TAPS - 8) / 8
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                slot_start,
    input  logic [7:0]          slot_stage,
    input  logic [9:0]          cfg_win_a,
    input  logic [9:0]          cfg_win_b,
    input  logic [15:0]         y_i,
    input  logic [15:0]         y_q,

    output logic [3*UNITS-1:0]  read_tap,
    output logic [16*UNITS-1:0] read_i,
    output logic [16*UNITS-1:0] read_q,

    input  logic                hist_req,
    input  logic [9:0]          hist_addr,
    output logic                hist_ack,
    output logic [31:0]         hist_rdata,

    input  logic                scan_en
);

    localparam int WINDOW = (TAPS - 8) / 2;

    // sample index and fill count
    logic [9:0] next_index;
    logic [9:0] next_filled;
    logic [9:0] slot_index;
    logic [9:0] slot_filled;
    logic [9:0] slot_win_a;
    logic [9:0] slot_win_b;
    logic       slot_start_clk;

    clock_gate u_slot_start_gate (
        .clk         (clk),
        .enable      (!rst_n || slot_start),
        .test_enable (scan_en),
        .gclk        (slot_start_clk)
    );

    always_ff @(posedge slot_start_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_index  <= '0;
            next_filled <= '0;
            slot_index  <= '0;
            slot_filled <= '0;
            slot_win_a  <= 10'd9;
            slot_win_b  <= 10'd9;
        end else begin
            next_index  <= next_index + 10'd1;
            next_filled <= (next_filled == 10'd1023) ? next_filled : next_filled + 10'd1;
            slot_index  <= next_index;
            slot_filled <= next_filled;
            slot_win_a  <= cfg_win_a;
            slot_win_b  <= cfg_win_b;
        end
    end

    // values for the next cycle, in which the banks see the registered request
    logic       read_next;
    logic [2:0] cycle_next;
    logic       write_next;
    logic [9:0] index_next;
    logic [9:0] filled_next;
    logic [9:0] win_a_next;
    logic [9:0] win_b_next;

    always_comb begin
        cycle_next = 3'd0;
        for (int stage = 0; stage < 7; stage++) begin
            if (slot_stage[stage]) begin
                cycle_next = 3'(stage + 1);
            end
        end
    end

    assign read_next = slot_start || (|slot_stage[6:0]);
    assign write_next = slot_stage[7] && (slot_filled != 10'd0);
    assign index_next = slot_start ? next_index : slot_index;
    assign filled_next = slot_start ? next_filled : slot_filled;
    assign win_a_next = slot_start ? cfg_win_a : slot_win_a;
    assign win_b_next = slot_start ? cfg_win_b : slot_win_b;

    // read addresses, one bank per window unit
    logic [7:0]  unit_word [UNITS];
    logic [1:0]  unit_bank [UNITS];
    logic [2:0]  unit_tap [UNITS];
    logic        unit_zero [UNITS];

    for (genvar unit = 0; unit < UNITS; unit++) begin : g_address
        localparam int POSITION0 = 8 * unit;
        localparam int POSITION1 = 8 * unit + 4;

        logic [10:0] group_delay;
        logic [9:0]  group_base;
        logic [9:0]  offset;
        logic [10:0] delay;

        always_comb begin
            if (cycle_next[2] == 1'b0) begin
                if (POSITION0 < WINDOW) begin
                    group_delay = {1'b0, win_a_next} + 11'(POSITION0);
                end else begin
                    group_delay = {1'b0, win_b_next} + 11'(POSITION0 - WINDOW);
                end
            end else begin
                if (POSITION1 < WINDOW) begin
                    group_delay = {1'b0, win_a_next} + 11'(POSITION1);
                end else begin
                    group_delay = {1'b0, win_b_next} + 11'(POSITION1 - WINDOW);
                end
            end
        end

        // unit k reads bank (t + k) mod 4, which holds exactly one tap of the current group
        assign unit_bank[unit] = cycle_next[1:0] + 2'(unit);
        assign group_base = index_next - group_delay[9:0];
        assign offset = group_base - {8'd0, unit_bank[unit]};
        assign unit_word[unit] = offset[9:2];
        assign delay = group_delay + {9'd0, offset[1:0]};
        assign unit_tap[unit] = {cycle_next[2], offset[1:0]};
        assign unit_zero[unit] = {1'b0, filled_next} < delay;
    end

    // bank requests for the next cycle
    logic [9:0] write_location;
    logic [3:0] unit_request [UNITS];
    logic [3:0] write_request;
    logic [3:0] slot_busy;
    logic       hist_waiting;
    logic       hist_issue;
    logic [3:0] hist_request;

    assign write_location = slot_index - 10'd1;

    always_comb begin
        slot_busy = '0;
        for (int unit = 0; unit < UNITS; unit++) begin
            unit_request[unit] = '0;
            if (read_next) begin
                unit_request[unit][unit_bank[unit]] = 1'b1;
            end
            slot_busy = slot_busy | unit_request[unit];
        end
        write_request = '0;
        if (write_next) begin
            write_request[write_location[1:0]] = 1'b1;
        end
        slot_busy = slot_busy | write_request;
    end

    assign hist_issue = hist_waiting && !slot_busy[hist_addr[1:0]];

    always_comb begin
        hist_request = '0;
        if (hist_issue) begin
            hist_request[hist_addr[1:0]] = 1'b1;
        end
    end

    // at most one request a bank a cycle
    logic [3:0] bank_collision;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            int requests;
            requests = 0;
            for (int unit = 0; unit < UNITS; unit++) begin
                requests = requests + int'(unit_request[unit][bank]);
            end
            requests = requests + int'(write_request[bank]) + int'(hist_request[bank]);
            bank_collision[bank] = requests > 1;
        end
    end

    no_bank_collision: assert property (@(posedge clk) disable iff (!rst_n) bank_collision == 4'b0000);

    // bank inputs, registered so that each macro sees flops
    logic [3:0]  bank_en;
    logic [3:0]  bank_we;
    logic [7:0]  bank_addr [4];
    logic [31:0] bank_wdata;
    logic [31:0] bank_rdata [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_en    <= '0;
            bank_we    <= '0;
            bank_wdata <= '0;
            for (int bank = 0; bank < 4; bank++) begin
                bank_addr[bank] <= '0;
            end
        end else begin
            bank_en    <= slot_busy | hist_request;
            bank_we    <= write_request;
            bank_wdata <= {y_q, y_i};
            for (int bank = 0; bank < 4; bank++) begin
                bank_addr[bank] <= hist_addr[9:2];
                if (write_request[bank]) begin
                    bank_addr[bank] <= write_location[9:2];
                end
                for (int unit = 0; unit < UNITS; unit++) begin
                    if (unit_request[unit][bank]) begin
                        bank_addr[bank] <= unit_word[unit];
                    end
                end
            end
        end
    end

    sram_256x32 hist_bank0 (
        .clk   (clk),
        .en    (bank_en[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[0]),
        .wdata (bank_wdata),
        .wmask ({32{1'b1}}),
        .rdata (bank_rdata[0])
    );

    sram_256x32 hist_bank1 (
        .clk   (clk),
        .en    (bank_en[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[1]),
        .wdata (bank_wdata),
        .wmask ({32{1'b1}}),
        .rdata (bank_rdata[1])
    );

    sram_256x32 hist_bank2 (
        .clk   (clk),
        .en    (bank_en[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[2]),
        .wdata (bank_wdata),
        .wmask ({32{1'b1}}),
        .rdata (bank_rdata[2])
    );

    sram_256x32 hist_bank3 (
        .clk   (clk),
        .en    (bank_en[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[3]),
        .wdata (bank_wdata),
        .wmask ({32{1'b1}}),
        .rdata (bank_rdata[3])
    );

    // window unit pipeline: issue, bank access, read data with its tap. A unit that reads
    // nothing gets a zero sample, so that its products are zero.
    logic [UNITS-1:0] issue_zero;
    logic [2:0]       issue_tap [UNITS];
    logic [1:0]       issue_bank [UNITS];
    logic [UNITS-1:0] access_zero;
    logic [2:0]       access_tap [UNITS];
    logic [1:0]       access_bank [UNITS];
    logic [UNITS-1:0] data_zero;
    logic [1:0]       data_bank [UNITS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_zero  <= '1;
            access_zero <= '1;
            data_zero   <= '1;
            read_tap    <= '0;
            for (int unit = 0; unit < UNITS; unit++) begin
                issue_tap[unit]   <= '0;
                issue_bank[unit]  <= '0;
                access_tap[unit]  <= '0;
                access_bank[unit] <= '0;
                data_bank[unit]   <= '0;
            end
        end else begin
            for (int unit = 0; unit < UNITS; unit++) begin
                issue_zero[unit]          <= unit_zero[unit] || !read_next;
                issue_tap[unit]           <= unit_tap[unit];
                issue_bank[unit]          <= unit_bank[unit];
                access_zero[unit]         <= issue_zero[unit];
                access_tap[unit]          <= issue_tap[unit];
                access_bank[unit]         <= issue_bank[unit];
                data_zero[unit]           <= access_zero[unit];
                data_bank[unit]           <= access_bank[unit];
                read_tap[3*unit +: 3]     <= access_tap[unit];
            end
        end
    end

    // samples older than the first one since reset read as zero, whatever the banks hold
    always_comb begin
        for (int unit = 0; unit < UNITS; unit++) begin
            read_i[16*unit +: 16] = data_zero[unit] ? 16'd0 : bank_rdata[data_bank[unit]][15:0];
            read_q[16*unit +: 16] = data_zero[unit] ? 16'd0 : bank_rdata[data_bank[unit]][31:16];
        end
    end

    // history window, with the data straight from the bank's capture register in the ack cycle
    logic [1:0] hist_pipe;
    logic [1:0] hist_bank;

    assign hist_waiting = hist_req && !hist_ack && !(|hist_pipe);
    assign hist_rdata = bank_rdata[hist_bank];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_pipe <= '0;
            hist_bank <= '0;
            hist_ack  <= 1'b0;
        end else begin
            hist_pipe <= {hist_pipe[0], hist_issue};
            if (hist_issue) begin
                hist_bank <= hist_addr[1:0];
            end
            hist_ack <= hist_pipe[1];
        end
    end

endmodule
