`timescale 1ns/1ps

package dragonet_tb_pkg;

    // register addresses
    localparam int unsigned REG_ID = 'h000;
    localparam int unsigned REG_CONTROL = 'h001;
    localparam int unsigned REG_STATUS = 'h002;
    localparam int unsigned REG_IRQ_STATUS = 'h003;
    localparam int unsigned REG_IRQ_ENABLE = 'h004;
    localparam int unsigned REG_BURST_PHASOR = 'h005;
    localparam int unsigned REG_NCO_FREQ = 'h006;
    localparam int unsigned REG_NCO_GAIN = 'h007;
    localparam int unsigned REG_LMS_STEP = 'h008;
    localparam int unsigned REG_WINDOW = 'h009;
    localparam int unsigned REG_REF_LINE = 'h00A;
    localparam int unsigned REG_REF_POSITION = 'h00B;
    localparam int unsigned REG_REF_AVERAGE = 'h00C;
    localparam int unsigned REG_SYNC = 'h00D;
    localparam int unsigned REG_SAT_COUNT = 'h00E;
    localparam int unsigned REG_SAT_LIMIT = 'h00F;
    localparam int unsigned REG_SCRATCH = 'h03F;

    // memory windows
    localparam int unsigned WIN_COEF = 'h100;
    localparam int unsigned WIN_WAVE = 'h800;
    localparam int unsigned WIN_AVERAGE = 'h1000;
    localparam int unsigned WIN_HISTORY = 'h2000;


    // CONTROL fields
    localparam int unsigned CTRL_PAL = 32'h001;
    localparam int unsigned CTRL_CANCEL_ENABLE = 32'h002;
    localparam int unsigned CTRL_BURST_LMS_ENABLE = 32'h004;
    localparam int unsigned CTRL_REF_LMS_ENABLE = 32'h008;
    localparam int unsigned CTRL_FREEZE = 32'h010;
    localparam int unsigned CTRL_CLEAR_TAPS = 32'h020;
    localparam int unsigned CTRL_NCO_ENABLE = 32'h040;
    localparam int unsigned CTRL_SOFT_RESET_VIDEO = 32'h100;
    localparam int unsigned CTRL_SOFT_RESET_PIPELINE = 32'h200;

    // STATUS fields
    localparam int unsigned STAT_SYNC_LOCKED = 32'h01;
    localparam int unsigned STAT_NCO_LOCKED = 32'h02;
    localparam int unsigned STAT_OUTPUT_STARTED = 32'h04;
    localparam int unsigned STAT_REF_ALIGNED = 32'h08;
    localparam int unsigned STAT_REF_BUSY = 32'h10;

    // IRQ bits
    localparam int unsigned IRQ_SATURATION = 32'h01;
    localparam int unsigned IRQ_LOCK_LOST = 32'h02;
    localparam int unsigned IRQ_INPUT_OVERFLOW = 32'h04;
    localparam int unsigned IRQ_OUTPUT_ERROR = 32'h08;
    localparam int unsigned IRQ_REF_DONE = 32'h10;

    localparam int unsigned ID_DEVICE = 32'h44470100;
    localparam int unsigned NCO_FREQ_NTSC = 32'h21F07C1F;
    localparam int unsigned NCO_FREQ_PAL = 32'h2A098ACB;

    // address, reset value and writable bits of the plain registers
    localparam int REGISTER_COUNT = 15;
    localparam int unsigned REGISTER_ADDRESS[REGISTER_COUNT] = '{
        REG_ID, REG_CONTROL, REG_IRQ_ENABLE, REG_BURST_PHASOR, REG_NCO_FREQ, REG_NCO_GAIN,
        REG_LMS_STEP, REG_WINDOW, REG_REF_LINE, REG_REF_POSITION, REG_REF_AVERAGE, REG_SYNC,
        REG_SAT_COUNT, REG_SAT_LIMIT, REG_SCRATCH
    };
    localparam int unsigned REGISTER_RESET[REGISTER_COUNT] = '{
        ID_DEVICE, 32'h0000_0042, 32'h0, 32'h0000_0700, NCO_FREQ_NTSC, 32'h0000_1102,
        32'h0000_0606, 32'h01F4_0009, 32'h0000_000F, 32'h0, 32'h0000_04A5, 32'h00F0_0080,
        32'h0, 32'h0, 32'h0
    };
    localparam int unsigned REGISTER_WRITABLE[REGISTER_COUNT] = '{
        32'h0, 32'h0000_005F, 32'h0000_001F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_1F1F,
        32'h0000_1F1F, 32'h03FF_03FF, 32'h0000_03FF, 32'h07FF_03FF, 32'h0000_07FF, 32'h03FF_03FF,
        32'h0, 32'h0000_FFFF, 32'hFFFF_FFFF
    };

    int misses;
    string test_name;

    function automatic string time_text();
        return $sformatf("%0.3f ns", $realtime);
    endfunction

    // A miss prints at once and is counted; the run ends with BENCH FAIL at its end, or at
    // once after twenty misses so that a broken design does not flood the log.
    task automatic miss(input string text);
        misses++;
        $display("MISS %s at %s: %s", test_name, time_text(), text);
        if (misses >= 20) begin
            finish_run();
        end
    endtask

    task automatic note(input string text);
        $display("NOTE %s at %s: %s", test_name, time_text(), text);
    endtask

    task automatic check_equal(input string what, input longint got, input longint expected);
        if (got != expected) begin
            miss($sformatf("%s is 0x%0h, expected 0x%0h", what, got, expected));
        end
    endtask

    task automatic finish_run();
        if (misses == 0) begin
            $display("run %s finished at %s with no miss", test_name, time_text());
            $display("BENCH PASS");
        end
        else begin
            $display("run %s finished at %s with %0d misses", test_name, time_text(), misses);
            $display("BENCH FAIL");
            $error("%0d checks missed", misses);
        end
        $finish;
    endtask

endpackage
