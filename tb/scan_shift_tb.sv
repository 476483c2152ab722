`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 4;
    localparam realtime SCAN_PERIOD = 50ns;
    localparam realtime INPUT_DELAY = 20ns;
    localparam realtime STROBE = 45ns;
    localparam realtime RESET_LENGTH = 200ns;
    localparam int DEFAULT_PATTERN_BITS = 4096;
    localparam int MAX_CYCLES = 100000;

    logic core_clk = 1'b0;
    logic vid_clk = 1'b0;
    logic spi_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic rst_n;
    logic spi_cs_n = 1'b0;
    logic spi_mosi = 1'b0;
    logic test_mode = 1'b1;
    logic scan_en = 1'b1;
    logic [3:0] scan_in = '0;
    logic [9:0] adc_data = '0;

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

    // chain lengths from the chain report and the netlist
    int registers [CHAINS];
    int falling [CHAINS];
    int cycles [CHAINS];
    int pattern_bits;
    int longest;
    bit lengths_known;

    initial begin
        lengths_known = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("chain%0d_registers=%%d", chain);
            if (!$value$plusargs(name, registers[chain])) begin
                registers[chain] = -1;
            end
            name = $sformatf("chain%0d_falling=%%d", chain);
            if (!$value$plusargs(name, falling[chain])) begin
                falling[chain] = -1;
            end
            name = $sformatf("chain%0d_cycles=%%d", chain);
            if (!$value$plusargs(name, cycles[chain])) begin
                cycles[chain] = -1;
            end
            if (registers[chain] < 1 || falling[chain] < 0 || cycles[chain] < 1 || cycles[chain] > MAX_CYCLES) begin
                $display("chain %0d: length unknown (registers %0d, falling %0d, cycles %0d)", chain,
                         registers[chain], falling[chain], cycles[chain]);
                lengths_known = 1'b0;
            end
        end
        if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
            pattern_bits = DEFAULT_PATTERN_BITS;
        end
    end

    // one 16-bit LFSR a chain, each from its own seed
    function automatic logic [15:0] lfsr_next(logic [15:0] state);
        return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    endfunction

    localparam logic [15:0] SEEDS [CHAINS] = '{16'hACE1, 16'h1D2B, 16'h5A0F, 16'hC3E7};

    logic sent [CHAINS][$];
    int checked [CHAINS];
    int misses [CHAINS];

    initial begin
        logic [15:0] state [CHAINS];
        int total;
        int failed;
        int all_checked;
        int all_misses;

        // functional clocks stay stopped, and spi_cs_n low keeps the SPI frame registers out of reset
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        #(SCAN_PERIOD);

        if (!lengths_known) begin
            $error("SCAN SHIFT FAIL: a chain length is unknown");
            $finish;
        end

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest = (cycles[chain] > longest) ? cycles[chain] : longest;
            state[chain] = SEEDS[chain];
        end
        total = longest + pattern_bits;
        $display("shifting %0d cycles of scan_clk at %0.1f ns, %0d pattern bits a chain", total, SCAN_PERIOD,
                 pattern_bits);

        // The tester drives scan_in INPUT_DELAY after the rising edge and strobes scan_out just
        // before the next one. The first strobes of a chain show its state from before the shift,
        // which is left unchecked because the SRAM capture registers have no reset and spi_cs_n
        // low keeps frame_clocked out of reset.
        for (int cycle = 0; cycle < total; cycle++) begin
            scan_clk = 1'b1;
            #(INPUT_DELAY);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = state[chain][15];
                sent[chain].push_back(state[chain][15]);
                state[chain] = lfsr_next(state[chain]);
            end
            #(SCAN_PERIOD / 2 - INPUT_DELAY);
            scan_clk = 1'b0;
            #(STROBE - SCAN_PERIOD / 2);
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic expected;
                if (cycle < cycles[chain]) begin
                    continue;
                end
                expected = sent[chain][cycle - cycles[chain]];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    misses[chain]++;
                    if (misses[chain] <= 5) begin
                        $display("chain %0d: scan_out %b in cycle %0d, %b expected", chain, scan_out[chain], cycle,
                                 expected);
                    end
                end
            end
            #(SCAN_PERIOD - STROBE);
        end

        failed = 0;
        all_checked = 0;
        all_misses = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d registers (%0d on the falling edge), %0d shift cycles, %0d bits checked, %0d misses",
                     chain, registers[chain], falling[chain], cycles[chain], checked[chain], misses[chain]);
            all_checked += checked[chain];
            all_misses += misses[chain];
            if (misses[chain] > 0 || checked[chain] < pattern_bits) begin
                failed++;
            end
        end
        $display("%0d chains shifted, %0d bits checked, %0d misses", CHAINS, all_checked, all_misses);
        if (failed > 0) begin
            $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        end
        else begin
            $display("SCAN SHIFT PASS");
        end
        $finish;
    end

endmodule
