// Position noise

module adec_noise (
    input  wire [21:0]        key,
    output wire signed [23:0] noise
);

    wire [31:0] seed;
    wire [31:0] round1_a;
    wire [31:0] round1_b;
    wire [31:0] round1_c;
    wire [31:0] round2_a;
    wire [31:0] round2_b;
    wire [31:0] round2_c;

    assign seed = {10'd0, key} ^ 32'h2545F491;

    // Run two xorshift rounds
    assign round1_a = seed ^ (seed << 13);
    assign round1_b = round1_a ^ (round1_a >> 17);
    assign round1_c = round1_b ^ (round1_b << 5);
    assign round2_a = round1_c ^ (round1_c << 13);
    assign round2_b = round2_a ^ (round2_a >> 17);
    assign round2_c = round2_b ^ (round2_b << 5);

    assign noise = round2_c[23:0];

endmodule
