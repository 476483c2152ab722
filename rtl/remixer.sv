module remixer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [9:0]  cfg_blank_level,
    input  logic        mx_valid,
    input  logic [9:0]  mx_phase,
    input  logic        ip_valid,
    input  logic [15:0] ip_i,
    input  logic [15:0] ip_q,
    // only hs, vs and field are needed here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  ip_tags,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        rm_valid,
    output logic [9:0]  rm_data,
    output logic [2:0]  rm_flags
);

    // ip sample m is paired with mixer sample m - REMIX_DELAY
    localparam int REMIX_DELAY = 8;
    localparam int PHASE_DEPTH = 64;
    localparam logic [5:0] READ_START = 6'(PHASE_DEPTH - REMIX_DELAY);

    localparam logic signed [27:0] PRODUCT_ROUNDING = 28'sd512;

    localparam logic signed [47:0] CODE_ROUNDING = 48'sh0000_4000_0000;

    logic [9:0]  phase_buffer [PHASE_DEPTH];
    logic [5:0]  write_index;
    logic [5:0]  read_index;
    logic [9:0]  theta;
    logic [11:0] table_cos;
    logic [11:0] table_sin;
    logic signed [11:0] cosine;
    logic signed [11:0] sine;

    logic signed [5:0]  cos_high;
    logic signed [6:0]  cos_low;
    logic signed [5:0]  sin_high;
    logic signed [6:0]  sin_low;
    logic signed [21:0] ic_high;
    logic signed [22:0] ic_low;
    logic signed [21:0] qs_high;
    logic signed [22:0] qs_low;
    logic signed [21:0] is_high;
    logic signed [22:0] is_low;
    logic signed [21:0] qc_high;
    logic signed [22:0] qc_low;
    logic [2:0]         flags_in;

    // the low bits of these sums fall away in the rounding shifts
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [27:0] real_sum;
    logic signed [27:0] imaginary_sum;
    logic signed [47:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [17:0] real_rounded;
    logic signed [17:0] imaginary_rounded;
    logic [2:0]         flags_rounded;

    logic signed [17:0] real_history [7];
    logic [2:0]         flags_history [7];
    logic signed [17:0] real_delayed;
    logic [2:0]         flags_delayed;
    logic signed [35:0] hilbert_result;

    logic signed [36:0] value;
    logic [2:0]         flags_value;
    logic signed [15:0] code_wide;

    logic [6:0]         stage_valid;

    // phase buffer, written at every mixer sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            for (int index = 0; index < PHASE_DEPTH; index++) begin
                phase_buffer[index] <= '0;
            end
        end else if (mx_valid) begin
            write_index <= write_index + 6'd1;
            phase_buffer[write_index] <= mx_phase;
        end
    end

    // phase of the next ip sample, fetched ahead of it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= READ_START;
            theta      <= '0;
            cosine     <= '0;
            sine       <= '0;
        end else begin
            if (ip_valid) begin
                read_index <= read_index + 6'd1;
            end
            theta  <= phase_buffer[read_index];
            cosine <= table_cos;
            sine   <= table_sin;
        end
    end

    carrier_table u_table (
        .theta     (theta),
        .cos_value (table_cos),
        .sin_value (table_sin)
    );

    // w = ip * (cos, sin), each 16x12 product split on bit 6 of the table value
    assign cos_high = cosine[11:6];
    assign cos_low  = {1'b0, cosine[5:0]};
    assign sin_high = sine[11:6];
    assign sin_low  = {1'b0, sine[5:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ic_high  <= '0;
            ic_low   <= '0;
            qs_high  <= '0;
            qs_low   <= '0;
            is_high  <= '0;
            is_low   <= '0;
            qc_high  <= '0;
            qc_low   <= '0;
            flags_in <= '0;
        end else if (ip_valid) begin
            ic_high  <= 22'($signed(ip_i)) * 22'(cos_high);
            ic_low   <= 23'($signed(ip_i)) * 23'(cos_low);
            qs_high  <= 22'($signed(ip_q)) * 22'(sin_high);
            qs_low   <= 23'($signed(ip_q)) * 23'(sin_low);
            is_high  <= 22'($signed(ip_i)) * 22'(sin_high);
            is_low   <= 23'($signed(ip_i)) * 23'(sin_low);
            qc_high  <= 22'($signed(ip_q)) * 22'(cos_high);
            qc_low   <= 23'($signed(ip_q)) * 23'(cos_low);
            flags_in <= {ip_tags[3], ip_tags[2], ip_tags[1]};
        end
    end

    assign real_sum = (28'(ic_high) <<< 6) + 28'(ic_low) - (28'(qs_high) <<< 6) - 28'(qs_low)
                      + PRODUCT_ROUNDING;
    assign imaginary_sum = (28'(is_high) <<< 6) + 28'(is_low) + (28'(qc_high) <<< 6) + 28'(qc_low)
                           + PRODUCT_ROUNDING;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            real_rounded      <= '0;
            imaginary_rounded <= '0;
            flags_rounded     <= '0;
        end else if (stage_valid[0]) begin
            real_rounded      <= real_sum[27:10];
            imaginary_rounded <= imaginary_sum[27:10];
            flags_rounded     <= flags_in;
        end
    end

    // Re w and the flags wait seven samples, the group delay of the hilbert transformer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 7; index++) begin
                real_history[index]  <= '0;
                flags_history[index] <= '0;
            end
            real_delayed  <= '0;
            flags_delayed <= '0;
        end else if (stage_valid[1]) begin
            real_history[0]  <= real_rounded;
            flags_history[0] <= flags_rounded;
            for (int index = 1; index < 7; index++) begin
                real_history[index]  <= real_history[index - 1];
                flags_history[index] <= flags_history[index - 1];
            end
            real_delayed  <= real_history[6];
            flags_delayed <= flags_history[6];
        end
    end

    hilbert_filter u_hilbert (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_valid (stage_valid[1]),
        .sample       (imaginary_rounded),
        .result       (hilbert_result)
    );

    // v = Re w - H(Im w); real_delayed is read here before the next sample can replace it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value       <= '0;
            flags_value <= '0;
        end else if (stage_valid[5]) begin
            value       <= (37'(real_delayed) <<< 15) - 37'(hilbert_result);
            flags_value <= flags_delayed;
        end
    end

    // code = sat10u(round(v * 1025 / 2**31) + blanking level)
    assign scaled    = (48'(value) <<< 10) + 48'(value) + CODE_ROUNDING + {7'd0, cfg_blank_level, 31'd0};
    assign code_wide = scaled[46:31];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rm_valid <= 1'b0;
            rm_data  <= '0;
            rm_flags <= '0;
        end else begin
            rm_valid <= stage_valid[6];
            if (stage_valid[6]) begin
                rm_flags <= flags_value;
                if (code_wide < 16'sd0) begin
                    rm_data <= 10'd0;
                end else if (code_wide > 16'sd1023) begin
                    rm_data <= 10'd1023;
                end else begin
                    rm_data <= code_wide[9:0];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[5:0], ip_valid};
        end
    end

    // the held stage registers and the phase fetch need ip samples at least four cycles apart
    logic [1:0] ip_gap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ip_gap <= 2'd3;
        end else if (ip_valid) begin
            ip_gap <= 2'd0;
        end else if (ip_gap != 2'd3) begin
            ip_gap <= ip_gap + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (ip_valid) begin
            assert (ip_gap == 2'd3)
                else $error("remixer: ip samples closer than four cycles");
        end
    end

    // written phases minus ip samples: the entry for m - REMIX_DELAY must be written and not yet overwritten
    logic signed [7:0] phase_lead;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_lead <= '0;
        end else begin
            phase_lead <= phase_lead + 8'(mx_valid) - 8'(ip_valid);
        end
    end

    always_ff @(posedge clk) begin
        if (ip_valid) begin
            assert (phase_lead >= 8'sd2 - 8'(REMIX_DELAY))
                else $error("remixer: phase of ip sample not yet written");
            assert (phase_lead <= 8'(PHASE_DEPTH - REMIX_DELAY))
                else $error("remixer: phase buffer overrun");
        end
    end

endmodule
