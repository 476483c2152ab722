module window_responder #(
    parameter int WIDTH = 24,
    parameter int ADDR_WIDTH = 6,
    parameter string NAME = "window",
    parameter int PATTERN = 0
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  req,
    input  logic                  we,
    input  logic [ADDR_WIDTH-1:0] addr,
    input  logic [WIDTH-1:0]      wdata,
    output logic                  ack,
    output logic [WIDTH-1:0]      rdata
);

    logic [WIDTH-1:0] memory [1 << ADDR_WIDTH];
    int               wait_cycles;
    int               max_wait;
    logic             busy;
    logic             ack_seen;
    logic [ADDR_WIDTH-1:0] held_addr;
    logic                  held_we;
    logic [WIDTH-1:0]      held_wdata;

    initial begin
        max_wait = 60;
        if ($test$plusargs("late_ack")) begin
            max_wait = 120;
        end
        // patterns 1 and 2 are the averaged reference and history contents that make_vectors.py assumes
        for (int index = 0; index < (1 << ADDR_WIDTH); index++) begin
            longint unsigned product;
            product = longint'(index) * 64'd2654435761;
            case (PATTERN)
                1: memory[index] = WIDTH'((index * 40503 + 291) & 24'hFFFFFF);
                2: memory[index] = WIDTH'(32'(product) ^ 32'h5A5A0F0F);
                default: memory[index] = '0;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack      <= 1'b0;
            rdata    <= '0;
            busy     <= 1'b0;
            ack_seen <= 1'b0;
        end else begin
            ack <= 1'b0;

            // handshake rules
            if (ack_seen && req) begin
                $error("%s: req still high in the cycle after ack", NAME);
            end
            ack_seen <= ack;
            if (busy && (addr != held_addr || we != held_we || (we && wdata != held_wdata))) begin
                $error("%s: request changed while waiting for ack", NAME);
            end
            if (busy && !req) begin
                $error("%s: req dropped before ack", NAME);
            end

            if (req && !busy && !ack && !ack_seen) begin
                busy        <= 1'b1;
                held_addr   <= addr;
                held_we     <= we;
                held_wdata  <= wdata;
                wait_cycles <= (max_wait > 60) ? max_wait : 1 + $urandom_range(max_wait - 1);
            end else if (busy) begin
                if (wait_cycles <= 1) begin
                    busy <= 1'b0;
                    ack  <= 1'b1;
                    rdata <= memory[held_addr];
                    if (held_we) begin
                        memory[held_addr] <= held_wdata;
                    end
                end else begin
                    wait_cycles <= wait_cycles - 1;
                end
            end
        end
    end

endmodule
