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
    output reg  [1:0]   result_index,
    output reg          result_tag,
    output wire [23:0]  result_low,
    output wire [23:0]  result_high
);

    wire [18*16-1:0] weights;

    reg  [1:0]  pass;
    reg         pass_tag;
    reg         issued;
    reg  [1:0]  issued_index;
    reg         issued_tag;
    reg         product_valid;
    reg  [1:0]  product_index;
    reg         product_tag;

    wire        issue;
    wire [1:0]  issue_index;
    wire        issue_tag;
    wire [143:0] products;

    reg  signed [25:0] sum_even;
    reg  signed [25:0] sum_odd;
    wire signed [26:0] total;
    wire signed [26:0] difference;

    adec_rom_idct rom (
        .weights (weights)
    );

    // Run passes 1 and 2 after the start cycle
    always @(posedge clk) begin
        if (reset || abort) begin
            pass <= 2'd0;
        end else if (start && !busy) begin
            pass <= 2'd1;
        end else if (busy) begin
            pass <= (pass == 2'd2) ? 2'd0 : pass + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (start && !busy)
            pass_tag <= start_tag;
    end

    assign busy        = (pass != 2'd0);
    assign last_pass   = (pass == 2'd2);
    assign issue       = busy || start;
    assign issue_index = pass;
    assign issue_tag   = busy ? pass_tag : start_tag;

    // Multiply each block by its weight for output m = pass
    genvar j;

    generate
        for (j = 0; j < 6; j = j + 1) begin : taps
            adec_mul multiplier (
                .clk (clk),
                .en  (issue || issued),
                .a   (values[24*j +: 24]),
                .c   (weights[16*(6*pass + j) +: 16]),
                .p   (products[24*j +: 24])
            );
        end
    endgenerate

    // Track each pass through the multipliers
    always @(posedge clk) begin
        if (reset || abort) begin
            issued        <= 1'b0;
            product_valid <= 1'b0;
            result_valid  <= 1'b0;
        end else begin
            issued        <= issue;
            product_valid <= issued;
            result_valid  <= product_valid;
        end
    end

    always @(posedge clk) begin
        issued_index  <= issue_index;
        issued_tag    <= issue_tag;
        product_index <= issued_index;
        product_tag   <= issued_tag;
        result_index  <= product_index;
        result_tag    <= product_tag;
    end

    // Sum even and odd taps at full width
    always @(posedge clk) begin
        sum_even <= widen(products[0 +: 24]) + widen(products[48 +: 24]) + widen(products[96 +: 24]);
        sum_odd  <= widen(products[24 +: 24]) + widen(products[72 +: 24]) + widen(products[120 +: 24]);
    end

    // Butterfly and saturate once
    assign total      = sum_even + sum_odd;
    assign difference = sum_even - sum_odd;

    assign result_low  = saturate(total);
    assign result_high = saturate(difference);

    function signed [25:0] widen;
        input [23:0] value;
        begin
            widen = {{2{value[23]}}, value};
        end
    endfunction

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

endmodule
