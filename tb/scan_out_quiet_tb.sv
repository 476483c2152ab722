`timescale 1ns/1ps

module scan_out_quiet_tb;

    localparam int CHAINS = 4;
    localparam real DEFAULT_WINDOW_NS = 1.0e6;

    dragonet_tb bench ();

    real window_ns;
    bit counting;
    int scan_out_changes [CHAINS];
    int scan_out_high [CHAINS];
    int video_changes;

    initial begin
        if (!$value$plusargs("window_ns=%f", window_ns)) begin
            window_ns = DEFAULT_WINDOW_NS;
        end
    end

    // counting starts at the first release of rst_n
    initial begin : count_window
        wait (bench.rst_n === 1'b0);
        wait (bench.rst_n === 1'b1);
        counting = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (bench.scan_out[chain] !== 1'b0) begin
                scan_out_high[chain]++;
            end
        end
        #(window_ns * 1ns);
        report();
        $finish;
    end

    for (genvar chain = 0; chain < CHAINS; chain++) begin : watch
        always @(bench.scan_out[chain]) begin
            if (counting) begin
                scan_out_changes[chain]++;
                if (bench.scan_out[chain] !== 1'b0) begin
                    scan_out_high[chain]++;
                end
            end
        end
    end

    always @(bench.vout_data) begin
        if (counting) begin
            video_changes++;
        end
    end

    task automatic report();
        int failed;
        failed = 0;
        $display("window %0.0f ns after reset, test_mode %b, scan_en %b", window_ns, bench.test_mode, bench.scan_en);
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_out[%0d]: %0d changes, %0d times away from 0", chain, scan_out_changes[chain],
                     scan_out_high[chain]);
            if (scan_out_changes[chain] != 0 || scan_out_high[chain] != 0) begin
                failed++;
            end
        end
        $display("vout_data: %0d changes", video_changes);
        if (video_changes == 0) begin
            $error("SCAN OUT QUIET FAIL: no video reached vout_data, so the window shows nothing");
        end else if (failed != 0) begin
            $error("SCAN OUT QUIET FAIL: %0d of %0d scan_out pins moved in functional mode", failed, CHAINS);
        end else begin
            $display("SCAN OUT QUIET PASS: %0d scan_out pins held at 0 over %0d vout_data changes", CHAINS, video_changes);
        end
    endtask

endmodule
