module clock_mux (
    input  logic clk_a,
    input  logic clk_b,
    input  logic select,
    output logic clk
);

    // kit cell instantiated so synthesis keeps a single, characterised clock mux
    sg13g2_mux2_1 mux_cell (
        .A0 (clk_a),
        .A1 (clk_b),
        .S  (select),
        .X  (clk)
    );

endmodule
