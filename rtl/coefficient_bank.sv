module coefficient_bank #(
    parameter logic [1:0] BANK = 2'd0
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [2:0]  tap_select,
    output logic [23:0] c_i,
    output logic [23:0] c_q,

    input  logic        clear,
    input  logic        write,
    input  logic [4:0]  write_tap,
    input  logic        write_part,
    input  logic        increment,
    input  logic [4:0]  increment_tap,
    input  logic [23:0] value_i,
    input  logic [23:0] value_q,

    input  logic        scan_en
);

    // Every coefficient is written by a separate block on a gated clock, which the simulator
    // reports as several drivers of one array. No coefficient has two drivers.
    /* verilator lint_off MULTIDRIVEN */
    logic [23:0] coef_i [8];
    logic [23:0] coef_q [8];
    /* verilator lint_on MULTIDRIVEN */

    // one read port serves the tap unit, the increment and the register window
    assign c_i = coef_i[tap_select];
    assign c_q = coef_q[tap_select];

    // at most one of clear, write and increment comes in a cycle, and the value bus carries
    // zero, the written word or the saturated sum to match
    logic [7:0] load_i;
    logic [7:0] load_q;

    always_comb begin
        for (int tap = 0; tap < 8; tap++) begin
            load_i[tap] = clear
                || (write && !write_part && (write_tap == {BANK, 3'(tap)}))
                || (increment && (increment_tap == {BANK, 3'(tap)}));
            load_q[tap] = clear
                || (write && write_part && (write_tap == {BANK, 3'(tap)}))
                || (increment && (increment_tap == {BANK, 3'(tap)}));
        end
    end

    // a gate for each part of each tap
    for (genvar tap = 0; tap < 8; tap++) begin : g_tap
        logic coef_i_clk;
        logic coef_q_clk;

        clock_gate u_coef_i_gate (
            .clk         (clk),
            .enable      (!rst_n || load_i[tap]),
            .test_enable (scan_en),
            .gclk        (coef_i_clk)
        );

        clock_gate u_coef_q_gate (
            .clk         (clk),
            .enable      (!rst_n || load_q[tap]),
            .test_enable (scan_en),
            .gclk        (coef_q_clk)
        );

        always_ff @(posedge coef_i_clk or negedge rst_n) begin
            if (!rst_n) begin
                coef_i[tap] <= '0;
            end else begin
                coef_i[tap] <= value_i;
            end
        end

        always_ff @(posedge coef_q_clk or negedge rst_n) begin
            if (!rst_n) begin
                coef_q[tap] <= '0;
            end else begin
                coef_q[tap] <= value_q;
            end
        end
    end

endmodule
