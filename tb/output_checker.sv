`timescale 1ns/1ps

module output_checker (
    input logic       vid_clk,
    input logic       core_clk,
    input logic [9:0] vout_data,
    input logic       vout_hs,
    input logic       vout_vs,
    input logic       vout_field
);

    localparam int MAX_SAMPLES = 1 << 20;
    localparam int REPORTED_MISMATCHES = 8;
    localparam int SYNC_THRESHOLD = 128;
    localparam int ALIGN_EDGES = 6000;
    localparam int MAX_OFFSET = 100;

    // expected word: bits 9:0 code, 10 hs, 11 vs, 12 field
    logic [15:0] expected[MAX_SAMPLES];
    int expected_count;

    longint edge_count;
    longint core_cycles;

    // every output word since arm, by vid_clk edge
    logic [12:0] observed[MAX_SAMPLES];
    longint arm_edge;

    bit armed;
    bit aligned;
    longint input_edge0;
    longint offset;

    int checked;
    int mismatches;
    longint window_first_edge;
    longint window_last_edge;
    longint window_first_cycle;
    longint window_last_cycle;

    // vid_clk edges that present a falling sync edge: below the slicer level after 16 samples
    // at or above it
    longint crossings[$];
    int high_run;

    // core_clk cycles while the bench holds vid_clk stopped do not count for the throughput
    bit held;

    always @(posedge core_clk) begin
        if (!held) begin
            core_cycles++;
        end
    end

    always @(posedge vid_clk) begin
        edge_count++;
    end

    task automatic load(input string path);
        for (int i = 0; i < MAX_SAMPLES; i++) begin
            expected[i] = 16'hFFFF;
        end
        $readmemh(path, expected);
        expected_count = 0;
        while (expected_count < MAX_SAMPLES && expected[expected_count] != 16'hFFFF) begin
            expected_count++;
        end
        if (expected_count == 0) begin
            dragonet_tb_pkg::miss($sformatf("no expected samples read from %s", path));
        end
    endtask

    task automatic arm(input longint first_capture_edge, input bit compare_samples);
        input_edge0 = first_capture_edge;
        arm_edge = edge_count + 1;
        aligned = !compare_samples;
        checked = 0;
        mismatches = 0;
        crossings.delete();
        high_run = 0;
        armed = 1;
    endtask

    task automatic disarm();
        armed = 0;
    endtask

    function automatic string sample_text(input logic [12:0] word);
        return $sformatf("code %0d hs %0b vs %0b field %0b", word[9:0], word[10], word[11], word[12]);
    endfunction

    function automatic int offset_mismatches(input longint candidate, input longint last_edge);
        int count;
        longint n;
        for (longint vid_edge = arm_edge; vid_edge <= last_edge; vid_edge++) begin
            n = vid_edge - candidate - input_edge0;
            if (n >= 0 && n < expected_count && observed[vid_edge - arm_edge] !== expected[n][12:0]) begin
                count++;
            end
        end
        return count;
    endfunction

    // The offset is the one with the fewest mismatches over the first ALIGN_EDGES outputs. It
    // is taken even when that count is not zero, so that the comparison then lists the misses.
    task automatic align();
        int best;
        int count;
        best = -1;
        for (longint candidate = 0; candidate <= MAX_OFFSET; candidate++) begin
            count = offset_mismatches(candidate, edge_count);
            if (best < 0 || count < best) begin
                best = count;
                offset = candidate;
            end
        end
        aligned = 1;
        window_first_edge = edge_count;
        window_first_cycle = core_cycles;
        $display("output aligned at vid_clk edge %0d with an offset of %0d vid_clk cycles", edge_count, offset);
        for (longint vid_edge = arm_edge; vid_edge <= edge_count; vid_edge++) begin
            compare(vid_edge, observed[vid_edge - arm_edge]);
        end
    endtask

    task automatic compare(input longint vid_edge, input logic [12:0] got);
        longint n;
        logic [12:0] want;
        n = vid_edge - offset - input_edge0;
        if (n < 0 || n >= expected_count) begin
            return;
        end
        want = expected[n][12:0];
        checked++;
        window_last_edge = vid_edge;
        window_last_cycle = core_cycles;
        if (got !== want) begin
            mismatches++;
            if (mismatches <= REPORTED_MISMATCHES) begin
                dragonet_tb_pkg::miss($sformatf("output sample %0d at vid_clk edge %0d is %s, expected %s",
                                                n, vid_edge, sample_text(got), sample_text(want)));
            end
        end
    endtask

    // Outputs are taken at the falling edge, half a cycle after the rising edge that presents
    // them, and belong to that rising edge.
    always @(negedge vid_clk) begin
        logic [12:0] got;
        got = {vout_field, vout_vs, vout_hs, vout_data};
        if (armed) begin
            if (edge_count - arm_edge < MAX_SAMPLES) begin
                observed[edge_count - arm_edge] = got;
            end
            if (aligned) begin
                compare(edge_count, got);
            end
            else if (edge_count - arm_edge >= ALIGN_EDGES) begin
                align();
            end
            if (vout_data < SYNC_THRESHOLD) begin
                if (high_run >= 16) begin
                    crossings.push_back(edge_count);
                end
                high_run = 0;
            end
            else begin
                high_run++;
            end
        end
    end

    task automatic report();
        if (mismatches > REPORTED_MISMATCHES) begin
            dragonet_tb_pkg::miss($sformatf("%0d output samples mismatched in all", mismatches));
        end
        $display("output samples compared: %0d, mismatched: %0d", checked, mismatches);
    endtask

    function automatic real cycles_per_sample();
        longint samples;
        samples = window_last_edge - window_first_edge;
        if (samples < 2) begin
            return 0.0;
        end
        return real'(window_last_cycle - window_first_cycle) / (real'(samples) / 2.0);
    endfunction

endmodule
