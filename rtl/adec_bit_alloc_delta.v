// Delta bit allocation segments

module adec_bit_alloc_delta (
    input  wire        clk,
    input  wire        reset,
    input  wire        abort,
    input  wire        go,
    input  wire        deltbae,
    input  wire [2:0]  deltnseg,
    input  wire [39:0] deltoffst,
    input  wire [31:0] deltlen,
    input  wire [23:0] deltba,
    input  wire [5:0]  band,
    input  wire        band_step,
    output wire        settled,
    output reg  [10:0] delta
);

    reg        loaded;
    reg        current;
    reg        passed;
    reg  [2:0] index;
    reg  [8:0] first;
    reg  [8:0] limit;

    wire       step;
    wire       leaving;
    wire [2:0] next_index;
    wire [8:0] base;
    wire [8:0] next_first;
    wire [2:0] code;

    // Walk the segments along with the band being masked; a segment that
    // ends at or before the band is passed, empty ones one every two cycles.
    // Band numbers count from 0 in every channel, as A/52 writes them.
    assign leaving    = current && passed && index != deltnseg;
    assign step       = deltbae && (!loaded || leaving);
    assign next_index = loaded ? index + 3'd1 : 3'd0;
    assign base       = loaded ? limit : 9'd0;
    assign next_first = base + {4'd0, deltoffst[5*next_index +: 5]};

    always @(posedge clk) begin
        if (reset || abort || go)
            loaded <= 1'b0;
        else if (step)
            loaded <= 1'b1;
    end

    // Compare the limit with the band a cycle ahead, for both the band and
    // the one after it, so the late band step only picks the result. A new
    // limit is compared in the cycle after the step that loads it.
    always @(posedge clk) begin
        if (reset || abort || go)
            current <= 1'b0;
        else
            current <= !step;
    end

    always @(posedge clk) begin
        if (band_step)
            passed <= (limit <= {3'd0, band} + 9'd1);
        else
            passed <= (limit <= {3'd0, band});
    end

    always @(posedge clk) begin
        if (step) begin
            index <= next_index;
            first <= next_first;
            limit <= next_first + {5'd0, deltlen[4*next_index +: 4]};
        end
    end

    assign settled = !deltbae || (loaded && current && !leaving);
    assign code    = deltba[3*index +: 3];

    // Offset of the band in the current segment, 128 per step
    always @(*) begin
        if (deltbae && first <= {3'd0, band} && {3'd0, band} < limit) begin
            if (code >= 3'd4)
                delta = {1'b0, code - 3'd3, 7'd0};
            else
                delta = {1'b1, code - 3'd4, 7'd0};
        end else begin
            delta = 11'd0;
        end
    end

endmodule
