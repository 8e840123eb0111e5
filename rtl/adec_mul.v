// Rounded fractional multiply

module adec_mul (
    input  wire               clk,
    input  wire               en,
    input  wire signed [23:0] a,
    input  wire signed [15:0] c,
    output reg  signed [23:0] p
);

    reg signed [32:0] partial_high;
    reg signed [31:0] partial_low;

    wire signed [40:0] product;
    wire signed [40:0] rounded;
    wire signed [25:0] shifted;

    // Split the coefficient into bytes to halve the array depth
    always @(posedge clk) begin
        if (en) begin
            partial_high <= a * $signed(c[15:8]);
            partial_low  <= a * $signed({1'b0, c[7:0]});
        end
    end

    assign product = {partial_high, 8'd0} + {{9{partial_low[31]}}, partial_low};
    assign rounded = product + 41'sd16384;
    assign shifted = rounded[40:15];

    // Saturate to 24 bits
    always @(posedge clk) begin
        if (en) begin
            if (shifted > 26'sd8388607)
                p <= 24'sd8388607;
            else if (shifted < -26'sd8388608)
                p <= -24'sd8388608;
            else
                p <= shifted[23:0];
        end
    end

endmodule
