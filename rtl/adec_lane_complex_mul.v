// Lane complex multiplier

module adec_lane_complex_mul (
    input  wire               clk,
    input  wire               enable,
    input  wire signed [23:0] x_real,
    input  wire signed [23:0] x_imag,

    // Booth digits of the twiddle for each product, {negate, times_two, times_one}
    input  wire [23:0]        digits_real_real,
    input  wire [23:0]        digits_imag_imag,
    input  wire [23:0]        digits_imag_real,
    input  wire [23:0]        digits_real_imag,

    output reg  signed [23:0] y_real,
    output reg  signed [23:0] y_imag
);

    wire signed [23:0] real_real;
    wire signed [23:0] imag_imag;
    wire signed [23:0] imag_real;
    wire signed [23:0] real_imag;

    adec_mul_booth multiply_real_real (
        .clk       (clk),
        .en        (enable),
        .a         (x_real),
        .times_one (digits_real_real[7:0]),
        .times_two (digits_real_real[15:8]),
        .negate    (digits_real_real[23:16]),
        .p         (real_real)
    );

    adec_mul_booth multiply_imag_imag (
        .clk       (clk),
        .en        (enable),
        .a         (x_imag),
        .times_one (digits_imag_imag[7:0]),
        .times_two (digits_imag_imag[15:8]),
        .negate    (digits_imag_imag[23:16]),
        .p         (imag_imag)
    );

    adec_mul_booth multiply_imag_real (
        .clk       (clk),
        .en        (enable),
        .a         (x_imag),
        .times_one (digits_imag_real[7:0]),
        .times_two (digits_imag_real[15:8]),
        .negate    (digits_imag_real[23:16]),
        .p         (imag_real)
    );

    adec_mul_booth multiply_real_imag (
        .clk       (clk),
        .en        (enable),
        .a         (x_real),
        .times_one (digits_real_imag[7:0]),
        .times_two (digits_real_imag[15:8]),
        .negate    (digits_real_imag[23:16]),
        .p         (real_imag)
    );

    // Combine the products, each sum saturated
    wire signed [24:0] difference;
    wire signed [24:0] sum;

    assign difference = {real_real[23], real_real} - {imag_imag[23], imag_imag};
    assign sum        = {imag_real[23], imag_real} + {real_imag[23], real_imag};

    always @(posedge clk) begin
        if (difference[24] != difference[23])
            y_real <= difference[24] ? 24'sh800000 : 24'sh7fffff;
        else
            y_real <= difference[23:0];
        if (sum[24] != sum[23])
            y_imag <= sum[24] ? 24'sh800000 : 24'sh7fffff;
        else
            y_imag <= sum[23:0];
    end

endmodule
