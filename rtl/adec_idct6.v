// Six-point inverse DCT

module adec_idct6 (
    input  wire         clk,
    input  wire         reset,
    input  wire         abort,
    input  wire         start,
    input  wire         start_tag,
    input  wire [143:0] values,
    output wire         busy,
    output wire         last_pass,
    output reg          result_valid,
    output reg          result_tag,
    output wire [143:0] results
);

    wire [18*16-1:0] weights;

    adec_rom_idct rom (
        .weights (weights)
    );

    // Weight C[m][j]
    function [15:0] weight;
        input integer m;
        input integer j;
        begin
            weight = weights[16*(6*m + j) +: 16];
        end
    endfunction

    wire signed [23:0] v0;
    wire signed [23:0] v1;
    wire signed [23:0] v2;
    wire signed [23:0] v3;
    wire signed [23:0] v4;
    wire signed [23:0] v5;

    assign v0 = values[0 +: 24];
    assign v1 = values[24 +: 24];
    assign v2 = values[48 +: 24];
    assign v3 = values[72 +: 24];
    assign v4 = values[96 +: 24];
    assign v5 = values[120 +: 24];

    // Three passes a bin, the values held by the caller until the last
    reg  [1:0] pass;
    reg        pass_tag;

    always @(posedge clk) begin
        if (reset || abort)
            pass <= 2'd0;
        else if (start && !busy)
            pass <= 2'd1;
        else if (busy)
            pass <= (pass == 2'd2) ? 2'd0 : pass + 2'd1;
    end

    always @(posedge clk) begin
        if (start && !busy)
            pass_tag <= start_tag;
    end

    assign busy      = (pass != 2'd0);
    assign last_pass = (pass == 2'd2);

    // Eleven products on four multipliers. C[m][0] is the same for every m,
    // C[2][3] equals C[1][3], C[2][4] equals C[0][4] and C[1][2] is zero.
    reg  [95:0] operands;
    reg  [63:0] factors;
    wire [95:0] products;

    always @(*) begin
        case (pass)
            2'd0: begin
                operands = {v1, v1, v1, v0};
                factors  = {weight(2, 1), weight(1, 1), weight(0, 1), weight(0, 0)};
            end
            2'd1: begin
                operands = {v4, v4, v3, v3};
                factors  = {weight(1, 4), weight(0, 4), weight(1, 3), weight(0, 3)};
            end
            default: begin
                operands = {v5, v5, v5, v5};
                factors  = {weight(2, 5), weight(2, 5), weight(1, 5), weight(0, 5)};
            end
        endcase
    end

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : taps
            adec_mul multiplier (
                .clk (clk),
                .en  (1'b1),
                .a   (operands[24*k +: 24]),
                .c   (factors[16*k +: 16]),
                .p   (products[24*k +: 24])
            );
        end
    endgenerate

    // C[0][2] is exactly 2^14 and C[2][2] exactly -2^14, so mul rounds a halving
    wire signed [24:0] v2_wide;
    wire signed [24:0] rounded_up;
    wire signed [24:0] rounded_down;
    wire signed [23:0] half_up;
    wire signed [23:0] half_down;

    assign v2_wide      = {v2[23], v2};
    assign rounded_up   = v2_wide + 25'sd1;
    assign rounded_down = 25'sd1 - v2_wide;
    assign half_up      = rounded_up[24:1];
    assign half_down    = rounded_down[24:1];

    // Follow each pass through the multipliers
    reg        issued;
    reg  [1:0] issued_pass;
    reg        issued_tag;
    reg        product_valid;
    reg  [1:0] product_pass;
    reg        product_tag;

    always @(posedge clk) begin
        if (reset || abort) begin
            issued        <= 1'b0;
            product_valid <= 1'b0;
            result_valid  <= 1'b0;
        end else begin
            issued        <= busy || start;
            product_valid <= issued;
            result_valid  <= product_valid && product_pass == 2'd2;
        end
    end

    always @(posedge clk) begin
        issued_pass  <= pass;
        issued_tag   <= busy ? pass_tag : start_tag;
        product_pass <= issued_pass;
        product_tag  <= issued_tag;
        result_tag   <= product_tag;
    end

    // Accumulate the even and odd sums at full width
    reg  signed [25:0] even0;
    reg  signed [25:0] even1;
    reg  signed [25:0] even2;
    reg  signed [25:0] odd0;
    reg  signed [25:0] odd1;
    reg  signed [25:0] odd2;

    wire signed [25:0] p0;
    wire signed [25:0] p1;
    wire signed [25:0] p2;
    wire signed [25:0] p3;

    assign p0 = {{2{products[23]}}, products[0 +: 24]};
    assign p1 = {{2{products[47]}}, products[24 +: 24]};
    assign p2 = {{2{products[71]}}, products[48 +: 24]};
    assign p3 = {{2{products[95]}}, products[72 +: 24]};

    always @(posedge clk) begin
        if (product_valid) begin
            case (product_pass)
                2'd0: begin
                    even0 <= p0 + {{2{half_up[23]}}, half_up};
                    even1 <= p0;
                    even2 <= p0 + {{2{half_down[23]}}, half_down};
                    odd0  <= p1;
                    odd1  <= p2;
                    odd2  <= p3;
                end
                2'd1: begin
                    even0 <= even0 + p2;
                    even1 <= even1 + p3;
                    even2 <= even2 + p2;
                    odd0  <= odd0 + p0;
                    odd1  <= odd1 + p1;
                    odd2  <= odd2 + p1;
                end
                default: begin
                    odd0  <= odd0 + p0;
                    odd1  <= odd1 + p1;
                    odd2  <= odd2 + p2;
                end
            endcase
        end
    end

    // Butterfly and saturate once, in the cycle before the next bin's
    // first products overwrite the sums
    function [23:0] saturate;
        input signed [26:0] value;
        begin
            if (value > 27'sd8388607)
                saturate = 24'h7fffff;
            else if (value < -27'sd8388608)
                saturate = 24'h800000;
            else
                saturate = value[23:0];
        end
    endfunction

    assign results[0 +: 24]   = saturate(even0 + odd0);
    assign results[24 +: 24]  = saturate(even1 + odd1);
    assign results[48 +: 24]  = saturate(even2 + odd2);
    assign results[72 +: 24]  = saturate(even2 - odd2);
    assign results[96 +: 24]  = saturate(even1 - odd1);
    assign results[120 +: 24] = saturate(even0 - odd0);

endmodule
