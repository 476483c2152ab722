module decimator_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.7035 clk = !clk;

    logic        mx_valid;
    logic [15:0] mx_i;
    logic [15:0] mx_q;
    logic [7:0]  mx_tags;
    logic        dc_valid;
    logic [15:0] dc_i;
    logic [15:0] dc_q;
    logic [7:0]  dc_tags;

    decimator u_decimator (
        .clk       (clk),
        .rst_n     (rst_n),
        .mx_valid  (mx_valid),
        .mx_i      (mx_i),
        .mx_q      (mx_q),
        .mx_tags   (mx_tags),
        .dc_valid  (dc_valid),
        .dc_i      (dc_i),
        .dc_q      (dc_q),
        .dc_tags   (dc_tags),
        .scan_en   (1'b0)
    );

    string vectors;
    int    expected_file;
    int    dc_count;
    int    errors;
    int    seed;

    always @(posedge clk) begin
        int expected_i;
        int expected_q;
        int expected_tags;
        if (rst_n && dc_valid) begin
            if ($fscanf(expected_file, "%h %h %h\n", expected_i, expected_q, expected_tags) != 3) begin
                errors++;
                $display("MISMATCH dc %0d has no expected line", dc_count);
            end else if ((dc_i != expected_i[15:0]) || (dc_q != expected_q[15:0]) || (dc_tags != expected_tags[7:0])) begin
                errors++;
                if (errors <= 20) begin
                    $display("MISMATCH dc %0d: got %h %h %h expected %h %h %h", dc_count, dc_i, dc_q, dc_tags,
                             expected_i, expected_q, expected_tags);
                end
            end
            dc_count++;
        end
    end

    initial begin
        int input_file;
        int value_i;
        int value_q;
        int tags;
        int gap;
        int status;

        if (!$value$plusargs("vectors=%s", vectors) || !$value$plusargs("seed=%d", seed)) begin
            $fatal(1, "missing +vectors or +seed");
        end
        input_file = $fopen({vectors, ".dcin"}, "r");
        expected_file = $fopen({vectors, ".dc"}, "r");
        if ((input_file == 0) || (expected_file == 0)) begin
            $fatal(1, "cannot open the vector files %s.*", vectors);
        end
        status = $urandom(seed);

        mx_valid = 1'b0;
        mx_i = '0;
        mx_q = '0;
        mx_tags = '0;
        // reset is released on the falling edge as well, since it opens every clock gate
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);

        // Inputs change on the falling edge. Verilator can apply an assignment made just after a rising
        // edge to the registers of that same edge, and a clock gate sees it only one edge later.
        while ($fscanf(input_file, "%h %h %h\n", value_i, value_q, tags) == 3) begin
            // the mixer leaves at least one idle cycle between samples
            gap = $urandom_range(1, 3);
            repeat (gap) @(negedge clk);
            mx_valid <= 1'b1;
            mx_i <= value_i[15:0];
            mx_q <= value_q[15:0];
            mx_tags <= tags[7:0];
            @(negedge clk);
            mx_valid <= 1'b0;
        end
        repeat (20) @(posedge clk);

        if ($fscanf(expected_file, "%h", value_i) == 1) begin
            errors++;
            $display("MISMATCH expected decimator samples left over");
        end
        $display("dc %0d", dc_count);
        if (errors == 0) begin
            $display("PASS %s", vectors);
        end else begin
            $display("FAIL %s (%0d mismatches)", vectors, errors);
            $error("decimator mismatch");
        end
        $finish;
    end

endmodule
