`timescale 1ns/1ps

module reset_state_tb;

    localparam realtime CORE_PERIOD = 7.407ns;
    localparam realtime VID_PERIOD = 5 * CORE_PERIOD;
    localparam realtime RESET_LENGTH = 200ns;
    localparam int DEFAULT_CYCLES = 300;

    // pads that the board drives, pulls or ties
    logic core_clk;
    logic vid_clk;
    logic rst_n;
    logic spi_cs_n;
    logic test_mode;
    logic scan_en;
    logic [3:0] scan_in;
    logic [9:0] adc_data;

    // pads that the board can leave floating
    logic spi_clk = 1'bz;
    logic spi_mosi = 1'bz;
    logic scan_clk = 1'bz;

    wire [9:0] vout_data;
    wire vout_hs;
    wire vout_vs;
    wire vout_field;
    wire adc_clamp;
    wire irq;
    wire spi_miso;
    wire [3:0] scan_out;

    dragonet_chip dut (
        .adc_data   (adc_data),
        .vid_clk    (vid_clk),
        .adc_clamp  (adc_clamp),
        .vout_data  (vout_data),
        .vout_hs    (vout_hs),
        .vout_vs    (vout_vs),
        .vout_field (vout_field),
        .spi_clk    (spi_clk),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .rst_n      (rst_n),
        .irq        (irq),
        .core_clk   (core_clk),
        .scan_clk   (scan_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // clocks start from X
    initial begin
        core_clk = 1'bx;
        #(CORE_PERIOD / 4);
        core_clk = 1'b0;
        forever begin
            #(CORE_PERIOD / 2);
            core_clk = ~core_clk;
        end
    end

    initial begin
        vid_clk = 1'bx;
        #(CORE_PERIOD / 4 + 2.9ns);
        vid_clk = 1'b0;
        forever begin
            #(VID_PERIOD / 2);
            vid_clk = ~vid_clk;
        end
    end

    // Every pad but rst_n starts unknown. The ties settle within two cycles, and rst_n is held
    // low from power-up for its minimum length counted from the first core_clk edge.
    initial begin
        rst_n = 1'b0;
        spi_cs_n = 1'bx;
        test_mode = 1'bx;
        scan_en = 1'bx;
        scan_in = 'x;
        adc_data = 'x;
        #(2 * CORE_PERIOD);
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        spi_cs_n = 1'b1;
        #(CORE_PERIOD / 4 + RESET_LENGTH - 2 * CORE_PERIOD);
        rst_n = 1'b1;
    end

    // The ADC output is unknown until the ADC has been clocked, and random codes after that.
    always @(posedge vid_clk) begin
        if (rst_n === 1'b1) begin
            adc_data <= #6ns 10'($urandom_range(1023));
        end
    end

    wire [21:0] outputs = {vout_data, vout_hs, vout_vs, vout_field, adc_clamp, irq, spi_miso, scan_out};

    function automatic string unknown_pads();
        string names = "";
        if ($isunknown(vout_data)) names = {names, " vout_data"};
        if ($isunknown(vout_hs)) names = {names, " vout_hs"};
        if ($isunknown(vout_vs)) names = {names, " vout_vs"};
        if ($isunknown(vout_field)) names = {names, " vout_field"};
        if ($isunknown(adc_clamp)) names = {names, " adc_clamp"};
        if ($isunknown(irq)) names = {names, " irq"};
        if ($isunknown(spi_miso)) names = {names, " spi_miso"};
        if ($isunknown(scan_out)) names = {names, " scan_out"};
        return names;
    endfunction

    // every output pad at every falling core_clk edge from the release of rst_n on
    int unsigned cycles;
    int unsigned misses;
    int unsigned checked;
    int first_running = -1;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = DEFAULT_CYCLES;
        end

        wait (rst_n === 1'b1);
        $display("rst_n released at %0t", $realtime);

        repeat (5 * cycles) begin
            @(negedge core_clk);
            checked++;
            if ($isunknown(outputs)) begin
                misses++;
                if (misses <= 10) begin
                    $display("unknown at %0t, core_clk cycle %0d after release:%s", $realtime, checked,
                             unknown_pads());
                end
            end
            if (first_running < 0 && vout_data !== '0 && !$isunknown(vout_data)) begin
                first_running = checked;
            end
        end

        $display("%0d core_clk cycles checked, %0d with an unknown output pad", checked, misses);
        if (first_running < 0) begin
            $error("vout_data never left 0, so the check did not reach the running output");
        end
        else begin
            $display("vout_data first nonzero in core_clk cycle %0d after release", first_running);
        end
        if (misses > 0) begin
            $error("RESET STATE FAIL");
        end
        else if (first_running >= 0) begin
            $display("RESET STATE PASS");
        end
        $finish;
    end

endmodule
