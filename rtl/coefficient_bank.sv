module coefficient_bank #(
    parameter logic [1:0] BANK = 2'd0
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [2:0]  tap_select,
    output logic [15:0] c_i,
    output logic [15:0] c_q,

    input  logic [2:0]  read_tap,
    input  logic        read_part,
    output logic [23:0] read_data,

    input  logic        clear,
    input  logic        write,
    input  logic [4:0]  write_tap,
    input  logic        write_part,
    input  logic [23:0] write_data,
    input  logic        increment,
    input  logic [4:0]  increment_tap,
    input  logic [23:0] increment_i,
    input  logic [23:0] increment_q
);

    logic [23:0] coef_i [8];
    logic [23:0] coef_q [8];

    // operand and register reads
    assign c_i = coef_i[tap_select][23:8];
    assign c_q = coef_q[tap_select][23:8];
    assign read_data = read_part ? coef_q[read_tap] : coef_i[read_tap];

    // one saturating adder pair serves the bank, since at most one tap takes an increment
    logic        write_here;
    logic        increment_here;
    logic [2:0]  increment_local;
    logic [24:0] sum_i;
    logic [24:0] sum_q;
    logic [23:0] updated_i;
    logic [23:0] updated_q;

    assign write_here = write && (write_tap[4:3] == BANK);
    assign increment_here = increment && (increment_tap[4:3] == BANK);
    assign increment_local = increment_tap[2:0];
    assign sum_i = {coef_i[increment_local][23], coef_i[increment_local]} + {increment_i[23], increment_i};
    assign sum_q = {coef_q[increment_local][23], coef_q[increment_local]} + {increment_q[23], increment_q};

    always_comb begin
        updated_i = sum_i[23:0];
        if (sum_i[24] != sum_i[23]) begin
            updated_i = sum_i[24] ? 24'h800000 : 24'h7FFFFF;
        end
        updated_q = sum_q[23:0];
        if (sum_q[24] != sum_q[23]) begin
            updated_q = sum_q[24] ? 24'h800000 : 24'h7FFFFF;
        end
    end

    // a clear comes first, then a register write, and an increment to a tap written at the
    // same boundary is dropped
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int tap = 0; tap < 8; tap++) begin
                coef_i[tap] <= '0;
                coef_q[tap] <= '0;
            end
        end else begin
            for (int tap = 0; tap < 8; tap++) begin
                if (clear) begin
                    coef_i[tap] <= '0;
                    coef_q[tap] <= '0;
                end
                if (write_here && (write_tap[2:0] == 3'(tap))) begin
                    if (write_part) begin
                        coef_q[tap] <= write_data;
                    end else begin
                        coef_i[tap] <= write_data;
                    end
                end else if (!clear && increment_here && (increment_local == 3'(tap))) begin
                    coef_i[tap] <= updated_i;
                    coef_q[tap] <= updated_q;
                end
            end
        end
    end

endmodule
