module averager_window (
    input  logic clk,
    input  logic rst_n,
    input  logic req,
    input  logic memory_free,
    output logic issue,
    output logic ack
);

    logic [1:0] stage;

    assign issue = req && memory_free && stage == '0;
    assign ack = stage[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[0], issue};
        end
    end

endmodule
