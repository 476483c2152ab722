// RAM with the pins of the history banks' macro, for proofs in which the macro cannot stay a box.
// One access an edge, read data after the edge and held until the next read, and a write under
// the bit mask. Only bit 0 of each word is kept, and a read returns it on all 32 bits: the
// history sequencer moves each data bit alone and its control reads no data, so a proof on one
// bit holds for every bit, and the memory fits the synthesis limit of 4,096 bits. The BIST port
// is not modelled.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM
);

    logic memory [256];
    logic data;

    always_ff @(posedge A_CLK) begin
        if (A_MEN && A_WEN && A_BM[0]) begin
            memory[A_ADDR] <= A_DIN[0];
        end
        if (A_MEN && A_REN) begin
            data <= memory[A_ADDR];
        end
    end

    assign A_DOUT = {32{data}};

endmodule
