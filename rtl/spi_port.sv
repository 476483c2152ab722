module spi_port (
    input  logic        spi_clk,
    input  logic        spi_rst_n,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        req_toggle,
    output logic        req_write,
    // bit 0 of each is written on the free spi_clk and the others on gated clocks
    // verilator lint_off MULTIDRIVEN
    output logic [14:0] req_addr,
    output logic [31:0] req_wdata,
    // verilator lint_on MULTIDRIVEN
    input  logic        ack_toggle,
    input  logic [31:0] ack_rdata,
    input  logic        scan_en
);

    localparam logic [5:0] LAST_ADDRESS_BIT = 6'd15;
    localparam logic [5:0] LAST_TURNAROUND_BIT = 6'd23;
    localparam logic [5:0] FIRST_DATA_BIT = 6'd24;
    localparam logic [5:0] LAST_DATA_BIT = 6'd55;
    localparam logic [5:0] FRAME_BITS = 6'd56;

    logic        deselected;
    logic        frame_rst_n;
    logic        frame_clocked;
    logic        armed;
    logic [5:0]  bit_count;
    logic [15:0] header;
    logic [31:0] data_shift;
    logic        read_requested;
    logic        miso_reg;
    logic        ack_toggle_sync;
    logic        header_phase;
    logic        data_phase;
    logic        answer_ready;
    logic        issue_read;
    logic        issue_write;
    logic        request_clk;
    logic        write_data_clk;

    // armed flag
    // A frame under way when rst_n is released must be dropped whole, or its remaining bits would
    // be decoded as a new frame. frame_clocked is cleared by spi_cs_n high only while rst_n is
    // high, so at the first edge after a release it still shows that spi_clk ran in this frame.
    assign deselected = spi_cs_n && spi_rst_n;

    always_ff @(posedge spi_clk or posedge deselected) begin
        if (deselected) begin
            frame_clocked <= 1'b0;
        end else begin
            frame_clocked <= 1'b1;
        end
    end

    // bit counter and shift registers
    assign header_phase = (bit_count <= LAST_ADDRESS_BIT);
    assign data_phase   = (bit_count >= FIRST_DATA_BIT) && (bit_count <= LAST_DATA_BIT);
    assign answer_ready = read_requested && (ack_toggle_sync == req_toggle);

    // frame state is cleared by spi_cs_n high as well as by rst_n
    assign frame_rst_n = spi_rst_n & ~spi_cs_n;

    // The frame registers stay on the free spi_clk. spi_cs_n clears them, so their clock arrival
    // is part of that pad's budget.
    always_ff @(posedge spi_clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            armed          <= 1'b0;
            bit_count      <= '0;
            header         <= '0;
            data_shift     <= '0;
            read_requested <= 1'b0;
        end else begin
            if (bit_count == 6'd0) begin
                armed <= !frame_clocked;
            end

            if (bit_count != FRAME_BITS) begin
                bit_count <= bit_count + 6'd1;
            end

            if (header_phase) begin
                header <= {header[14:0], spi_mosi};
            end

            if (bit_count == LAST_ADDRESS_BIT && armed && !header[14]) begin
                read_requested <= 1'b1;
            end

            if (bit_count == LAST_TURNAROUND_BIT) begin
                data_shift <= answer_ready ? ack_rdata : '0;
            end else if (data_phase) begin
                data_shift <= {data_shift[30:0], spi_mosi};
            end
        end
    end

    // request to the core, cleared by rst_n alone
    assign issue_read  = armed && bit_count == LAST_ADDRESS_BIT && !header[14];
    assign issue_write = armed && bit_count == LAST_DATA_BIT && header[15];

    clock_gate u_request_gate (
        .clk         (spi_clk),
        .enable      (issue_read || issue_write),
        .test_enable (scan_en),
        .gclk        (request_clk)
    );

    always_ff @(posedge request_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            req_toggle     <= 1'b0;
            req_write      <= 1'b0;
            req_addr[14:1] <= '0;
        end else if (issue_read) begin
            req_toggle     <= !req_toggle;
            req_write      <= 1'b0;
            req_addr[14:1] <= header[13:0];
        end else begin
            req_toggle     <= !req_toggle;
            req_write      <= 1'b1;
            req_addr[14:1] <= header[14:1];
        end
    end

    clock_gate u_write_data_gate (
        .clk         (spi_clk),
        .enable      (issue_write),
        .test_enable (scan_en),
        .gclk        (write_data_clk)
    );

    always_ff @(posedge write_data_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            req_wdata[31:1] <= '0;
        end else begin
            req_wdata[31:1] <= data_shift[30:0];
        end
    end

    // The two bits that take spi_mosi stay on the free spi_clk, because their clock arrival is
    // part of that pad's budget.
    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            req_addr[0]  <= 1'b0;
            req_wdata[0] <= 1'b0;
        end else if (issue_read) begin
            req_addr[0] <= spi_mosi;
        end else if (issue_write) begin
            req_addr[0]  <= header[0];
            req_wdata[0] <= spi_mosi;
        end
    end

    synchronizer u_ack_sync (
        .clk   (spi_clk),
        .rst_n (spi_rst_n),
        .d     (ack_toggle),
        .q     (ack_toggle_sync)
    );

    // miso launches on the falling edge, half a period ahead of the sampling edge
    always_ff @(negedge spi_clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            miso_reg <= 1'b0;
        end else begin
            miso_reg <= data_phase && data_shift[31];
        end
    end

    assign spi_miso = miso_reg;

    // the core must answer a read within the turnaround bits
    late_answer : assert property (
        @(posedge spi_clk)
        (bit_count == LAST_TURNAROUND_BIT && read_requested) |-> (ack_toggle_sync == req_toggle)
    ) else $error("spi_port: read answer came after the turnaround bits");

endmodule
