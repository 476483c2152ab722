// The history sequencer between the canceller's slot schedule and the register file's side of the
// history window, for the equivalence proofs of the sequencer. A slot starts when a sample is
// ready and no slot is in its cycles 0 to 7, as in the canceller. A read holds hist_req and
// hist_addr until hist_ack, takes hist_rdata in the acknowledge cycle, and the next request comes
// no sooner than GAP cycles after it. In the chip the next request needs a new SPI frame, at
// least 16 spi_clk periods (over 200 core_clk cycles) later.
module history_read_env #(
    parameter int GAP = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        sample_ready,
    input  logic [9:0]  cfg_win_a,
    input  logic [9:0]  cfg_win_b,
    input  logic [15:0] y_i,
    input  logic [15:0] y_q,

    output logic [2:0]  read_tap,
    output logic [15:0] read_i,
    output logic [15:0] read_q,

    input  logic        read_start,
    input  logic [9:0]  read_addr,
    output logic        read_done,
    output logic [31:0] read_word
);

    logic        hist_req;
    logic [9:0]  hist_addr;
    logic        hist_ack;
    logic [31:0] hist_rdata;
    logic [7:0]  gap_count;
    logic        slot_start;
    logic [7:0]  slot_stage;

    assign slot_start = sample_ready && !(|slot_stage);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_stage <= '0;
        end else begin
            slot_stage <= {slot_stage[6:0], slot_start};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_req  <= 1'b0;
            hist_addr <= '0;
            gap_count <= '0;
            read_done <= 1'b0;
            read_word <= '0;
        end else begin
            read_done <= 1'b0;
            if (hist_req) begin
                if (hist_ack) begin
                    hist_req  <= 1'b0;
                    read_done <= 1'b1;
                    read_word <= hist_rdata;
                    gap_count <= 8'(GAP);
                end
            end else if (gap_count != 8'd0) begin
                gap_count <= gap_count - 8'd1;
            end else if (read_start) begin
                hist_req  <= 1'b1;
                hist_addr <= read_addr;
            end
        end
    end

    history_sequencer #(
        .TAPS (16)
    ) u_history (
        .clk        (clk),
        .rst_n      (rst_n),
        .slot_start (slot_start),
        .slot_stage (slot_stage),
        .cfg_win_a  (cfg_win_a),
        .cfg_win_b  (cfg_win_b),
        .y_i        (y_i),
        .y_q        (y_q),
        .read_tap   (read_tap),
        .read_i     (read_i),
        .read_q     (read_q),
        .hist_req   (hist_req),
        .hist_addr  (hist_addr),
        .hist_ack   (hist_ack),
        .hist_rdata (hist_rdata),
        .scan_en    (1'b0)
    );

endmodule
