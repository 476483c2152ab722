`timescale 1ns/1ps

module video_source (
    input  logic       vid_clk,
    output logic [9:0] adc_data
);

    localparam int MAX_SAMPLES = 1 << 20;
    localparam int NTSC_LINE = 1716;
    localparam int SYNC_THRESHOLD = 128;

    logic [15:0] codes[MAX_SAMPLES];
    int sample_count;
    bit playing;
    bit synthetic;
    bit blank;

    // ADC clock to output, inside the 2 ns to 24 ns input window
    real drive_delay_ns = 6.0;

    longint edge_count;
    longint first_capture_edge;

    // falling sync edges: samples below the slicer level after 16 at or above it
    int crossings[$];

    task automatic load(input string path);
        int high_run;
        for (int i = 0; i < MAX_SAMPLES; i++) begin
            codes[i] = 16'hFFFF;
        end
        $readmemh(path, codes);
        sample_count = 0;
        while (sample_count < MAX_SAMPLES && codes[sample_count] != 16'hFFFF) begin
            sample_count++;
        end
        if (sample_count == 0) begin
            dragonet_tb_pkg::miss($sformatf("no ADC codes read from %s", path));
        end
        crossings.delete();
        high_run = 0;
        for (int n = 0; n < sample_count; n++) begin
            if (codes[n] >= SYNC_THRESHOLD) begin
                high_run++;
            end
            else begin
                if (high_run >= 16) begin
                    crossings.push_back(n);
                end
                high_run = 0;
            end
        end
        synthetic = 0;
    endtask

    // Sync pulses on blanking with a ramp, for runs that need no model. Every tenth line holds
    // two broad pulses so that the field logic runs.
    function automatic logic [9:0] synthetic_code(input int n);
        int line;
        int position;
        line = n / NTSC_LINE;
        position = n % NTSC_LINE;
        if (line % 10 == 0) begin
            if (position < 731 || (position >= 858 && position < 858 + 731)) begin
                return 10'd16;
            end
            return 10'd240;
        end
        if (position < 127) begin
            return 10'd16;
        end
        if (position >= 254 && position < 1676) begin
            return 10'(240 + (position - 254) * 560 / 1422);
        end
        return 10'd240;
    endfunction

    task automatic use_synthetic();
        synthetic = 1;
        sample_count = MAX_SAMPLES;
        crossings.delete();
        for (int line = 0; line * NTSC_LINE < MAX_SAMPLES; line++) begin
            crossings.push_back(line * NTSC_LINE);
            if (line % 10 == 0) begin
                crossings.push_back(line * NTSC_LINE + 858);
            end
        end
    endtask

    // Sample 0 is captured on the rising edge first_edge edges from now, counting the next
    // one as 1. The edges before it capture sample 0 as well.
    task automatic start(input int first_edge);
        first_capture_edge = edge_count + longint'(first_edge);
        adc_data = code_of(edge_count + 1 - first_capture_edge);
        playing = 1;
    endtask

    // The next capture edge takes the given sample, and the samples after it follow.
    task automatic resume(input int sample);
        first_capture_edge = edge_count + 1 - longint'(sample);
        adc_data = code_of(longint'(sample));
        playing = 1;
    endtask

    task automatic stop();
        playing = 0;
    endtask

    function automatic longint capture_edge(input int n);
        return first_capture_edge + longint'(n);
    endfunction

    function automatic logic [9:0] code_of(input longint n);
        if (blank) begin
            return 10'd240;
        end
        if (n < 0) begin
            n = 0;
        end
        if (n >= sample_count) begin
            n = sample_count - 1;
        end
        return synthetic ? synthetic_code(int'(n)) : codes[n][9:0];
    endfunction

    initial begin
        adc_data = 10'd240;
        forever begin
            @(posedge vid_clk);
            edge_count++;
            if (playing) begin
                #(drive_delay_ns);
                adc_data = code_of(edge_count + 1 - first_capture_edge);
            end
        end
    end

endmodule
