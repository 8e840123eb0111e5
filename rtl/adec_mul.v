// Rounded fractional multiply

module adec_mul (
    input  wire               clk,
    input  wire               en,
    input  wire signed [23:0] a,
    input  wire signed [15:0] c,
    output wire signed [23:0] p
);

    wire [7:0] times_one;
    wire [7:0] times_two;
    wire [7:0] negate;

    adec_mul_encode encode (
        .c         (c),
        .times_one (times_one),
        .times_two (times_two),
        .negate    (negate)
    );

    adec_mul_booth booth (
        .clk       (clk),
        .en        (en),
        .a         (a),
        .times_one (times_one),
        .times_two (times_two),
        .negate    (negate),
        .p         (p)
    );

endmodule

// Radix-4 Booth digits of the constant

module adec_mul_encode (
    input  wire [15:0] c,
    output wire [7:0]  times_one,
    output wire [7:0]  times_two,
    output wire [7:0]  negate
);

    genvar digit;

    wire [16:0] extended_c;

    assign extended_c = {c, 1'b0};

    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : booth
            wire [2:0] bits;

            assign bits             = extended_c[2*digit+2:2*digit];
            assign times_one[digit] = bits[1] ^ bits[0];
            assign times_two[digit] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
            assign negate[digit]    = bits[2];
        end
    endgenerate

endmodule

// Multiply by Booth digits

module adec_mul_booth (
    input  wire               clk,
    input  wire               en,
    input  wire signed [23:0] a,
    input  wire [7:0]         times_one,
    input  wire [7:0]         times_two,
    input  wire [7:0]         negate,
    output reg  signed [23:0] p
);

    // Sign-extension rows of the eight partial products and the rounding bit,
    // folded into one constant: 2^14 - sum(2^(25 + 2i)) modulo 2^40.
    localparam [39:0] OFFSET = 40'h5556004000;

    genvar digit;

    wire [25:0] extended_a;
    wire [39:0] rows [0:7];
    wire [39:0] negate_row;

    assign extended_a = {{2{a[23]}}, a};

    // Form the partial products
    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : booth
            wire [25:0] magnitude;
            wire [25:0] product;

            assign magnitude   = ({26{times_one[digit]}} & extended_a) | ({26{times_two[digit]}} & {extended_a[24:0], 1'b0});
            assign product     = magnitude ^ {26{negate[digit]}};
            assign rows[digit] = {14'd0, ~product[25], product[24:0]} << (2 * digit);
        end
    endgenerate

    assign negate_row = {25'd0, negate[7], 1'b0, negate[6], 1'b0, negate[5], 1'b0, negate[4],
                         1'b0, negate[3], 1'b0, negate[2], 1'b0, negate[1], 1'b0, negate[0]};

    // Reduce ten rows to two with carry-save adders
    wire [39:0] sum_1a;
    wire [39:0] sum_1b;
    wire [39:0] sum_1c;
    wire [39:0] carry_1a;
    wire [39:0] carry_1b;
    wire [39:0] carry_1c;
    wire [39:0] sum_2a;
    wire [39:0] sum_2b;
    wire [39:0] carry_2a;
    wire [39:0] carry_2b;
    wire [39:0] sum_3;
    wire [39:0] carry_3;
    wire [39:0] sum_4;
    wire [39:0] carry_4;
    wire [39:0] sum_5;
    wire [39:0] carry_5;

    assign sum_1a   = rows[0] ^ rows[1] ^ rows[2];
    assign carry_1a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    assign sum_1b   = rows[3] ^ rows[4] ^ rows[5];
    assign carry_1b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    assign sum_1c   = rows[6] ^ rows[7] ^ negate_row;
    assign carry_1c = ((rows[6] & rows[7]) | (rows[6] & negate_row) | (rows[7] & negate_row)) << 1;

    assign sum_2a   = sum_1a ^ carry_1a ^ sum_1b;
    assign carry_2a = ((sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b)) << 1;
    assign sum_2b   = carry_1b ^ sum_1c ^ carry_1c;
    assign carry_2b = ((carry_1b & sum_1c) | (carry_1b & carry_1c) | (sum_1c & carry_1c)) << 1;

    assign sum_3    = sum_2a ^ carry_2a ^ sum_2b;
    assign carry_3  = ((sum_2a & carry_2a) | (sum_2a & sum_2b) | (carry_2a & sum_2b)) << 1;

    assign sum_4    = sum_3 ^ carry_3 ^ carry_2b;
    assign carry_4  = ((sum_3 & carry_3) | (sum_3 & carry_2b) | (carry_3 & carry_2b)) << 1;

    assign sum_5    = sum_4 ^ carry_4 ^ OFFSET;
    assign carry_5  = ((sum_4 & carry_4) | (sum_4 & OFFSET) | (carry_4 & OFFSET)) << 1;

    // Resolve the carry out of the discarded low bits
    wire [15:0] low_sum;

    assign low_sum = {1'b0, sum_5[14:0]} + {1'b0, carry_5[14:0]};

    // Register the carry-save product
    reg [24:0] saved_sum;
    reg [24:0] saved_carry;
    reg        saved_low_carry;

    always @(posedge clk) begin
        if (en) begin
            saved_sum       <= sum_5[39:15];
            saved_carry     <= carry_5[39:15];
            saved_low_carry <= low_sum[15];
        end
    end

    // Add, then saturate to 24 bits
    wire [24:0] product;

    assign product = saved_sum + saved_carry + {24'd0, saved_low_carry};

    always @(posedge clk) begin
        if (en) begin
            if (product[24] != product[23])
                p <= product[24] ? -24'sd8388608 : 24'sd8388607;
            else
                p <= product[23:0];
        end
    end

endmodule
