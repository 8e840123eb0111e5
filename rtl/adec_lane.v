// Transform lane

module adec_lane (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,
    input  wire [191:0] in_data,

    // Bank reads, request cycle
    input  wire         read_enable0,
    input  wire         read_enable1,
    input  wire [6:0]   read_address0,
    input  wire [6:0]   read_address1,

    // Operand selection, read data cycle
    input  wire         select_butterfly,
    input  wire         select_b_bank,
    input  wire         select_post_bank,
    input  wire [1:0]   select_pre_slot,
    input  wire         select_pre_short,
    input  wire         select_post_short,
    input  wire [31:0]  twiddle_long,
    input  wire [31:0]  twiddle_short,
    input  wire [31:0]  post_twiddle_long,
    input  wire [31:0]  post_twiddle_short,

    // Multiplier enables
    input  wire         multiply_enable,
    input  wire         post_multiply_enable,

    // Bank writes, with the subtract selects one cycle ahead
    input  wire         write_enable0,
    input  wire         write_enable1,
    input  wire [6:0]   write_address0,
    input  wire [6:0]   write_address1,
    input  wire         write_subtract0,
    input  wire         write_subtract1,

    // Post-twiddle result, imaginary part high
    output wire [47:0]  result
);

    // Banks
    wire [63:0] bank0_data;
    wire [63:0] bank1_data;
    reg  [47:0] bank0_write;
    reg  [47:0] bank1_write;

    adec_sram_128x64 bank0 (
        .clk           (clk),
        .reset         (reset),
        .test_enable   (test_enable),
        .read_enable   (read_enable0),
        .read_address  (read_address0),
        .read_data     (bank0_data),
        .write_enable  (write_enable0),
        .write_address (write_address0),
        .write_data    ({16'd0, bank0_write}),
        .write_mask    ({16'd0, {48{1'b1}}})
    );

    adec_sram_128x64 bank1 (
        .clk           (clk),
        .reset         (reset),
        .test_enable   (test_enable),
        .read_enable   (read_enable1),
        .read_address  (read_address1),
        .read_data     (bank1_data),
        .write_enable  (write_enable1),
        .write_address (write_address1),
        .write_data    ({16'd0, bank1_write}),
        .write_mask    ({16'd0, {48{1'b1}}})
    );

    // Pick the pre-twiddle inputs from the held group
    reg  [23:0] pre_a;
    reg  [23:0] pre_b;

    always @(*) begin
        case ({select_pre_short, select_pre_slot})
            3'b000: begin
                pre_a = in_data[5*24 +: 24];
                pre_b = in_data[2*24 +: 24];
            end
            3'b001: begin
                pre_a = in_data[7*24 +: 24];
                pre_b = in_data[0*24 +: 24];
            end
            3'b010: begin
                pre_a = in_data[1*24 +: 24];
                pre_b = in_data[6*24 +: 24];
            end
            3'b011: begin
                pre_a = in_data[3*24 +: 24];
                pre_b = in_data[4*24 +: 24];
            end
            3'b100: begin
                pre_a = in_data[7*24 +: 24];
                pre_b = in_data[1*24 +: 24];
            end
            3'b101: begin
                pre_a = in_data[6*24 +: 24];
                pre_b = in_data[0*24 +: 24];
            end
            3'b110: begin
                pre_a = in_data[3*24 +: 24];
                pre_b = in_data[5*24 +: 24];
            end
            default: begin
                pre_a = in_data[2*24 +: 24];
                pre_b = in_data[4*24 +: 24];
            end
        endcase
    end

    // Encode the selected twiddles into Booth digits
    wire [31:0] twiddle;
    wire [31:0] post_twiddle;
    wire [23:0] twiddle_real_digits;
    wire [23:0] twiddle_imag_digits;
    wire [23:0] post_real_digits;
    wire [23:0] post_imag_digits;

    assign twiddle      = select_pre_short ? twiddle_short : twiddle_long;
    assign post_twiddle = select_post_short ? post_twiddle_short : post_twiddle_long;

    adec_mul_encode twiddle_real_encode (
        .c         (twiddle[15:0]),
        .times_one (twiddle_real_digits[7:0]),
        .times_two (twiddle_real_digits[15:8]),
        .negate    (twiddle_real_digits[23:16])
    );

    adec_mul_encode twiddle_imag_encode (
        .c         (twiddle[31:16]),
        .times_one (twiddle_imag_digits[7:0]),
        .times_two (twiddle_imag_digits[15:8]),
        .negate    (twiddle_imag_digits[23:16])
    );

    adec_mul_encode post_real_encode (
        .c         (post_twiddle[15:0]),
        .times_one (post_real_digits[7:0]),
        .times_two (post_real_digits[15:8]),
        .negate    (post_real_digits[23:16])
    );

    adec_mul_encode post_imag_encode (
        .c         (post_twiddle[31:16]),
        .times_one (post_imag_digits[7:0]),
        .times_two (post_imag_digits[15:8]),
        .negate    (post_imag_digits[23:16])
    );

    // Register the multiplier operands
    wire [47:0] b_data;
    wire [47:0] a_data;
    wire [47:0] z_data;
    reg  [23:0] operand_real;
    reg  [23:0] operand_imag;
    reg  [23:0] post_real;
    reg  [23:0] post_imag;
    reg  [47:0] a_delay [0:3];

    assign b_data = select_b_bank ? bank1_data[47:0] : bank0_data[47:0];
    assign a_data = select_b_bank ? bank0_data[47:0] : bank1_data[47:0];
    assign z_data = select_post_bank ? bank1_data[47:0] : bank0_data[47:0];

    always @(posedge clk) begin
        operand_real <= select_butterfly ? b_data[23:0] : pre_a;
        operand_imag <= select_butterfly ? b_data[47:24] : pre_b;
        post_real    <= z_data[23:0];
        post_imag    <= z_data[47:24];
    end

    // Register the twiddle digits once for each multiplier
    // The copies hold the same value. Each bit then drives the 26 bits of one
    // partial-product row, where a shared register drove two multipliers'
    // encoders and rows through a buffer tree. The keep attribute stops
    // synthesis from merging the copies.
    reg  [23:0] operand_digits_real_real;
    reg  [23:0] operand_digits_imag_imag;
    reg  [23:0] operand_digits_imag_real;
    reg  [23:0] operand_digits_real_imag;
    reg  [23:0] post_digits_real_real;
    reg  [23:0] post_digits_imag_imag;
    reg  [23:0] post_digits_imag_real;
    reg  [23:0] post_digits_real_imag;

    (* keep *)
    always @(posedge clk) begin
        operand_digits_real_real <= twiddle_real_digits;
        operand_digits_imag_real <= twiddle_real_digits;
        operand_digits_imag_imag <= twiddle_imag_digits;
        operand_digits_real_imag <= twiddle_imag_digits;
        post_digits_real_real    <= post_real_digits;
        post_digits_imag_real    <= post_real_digits;
        post_digits_imag_imag    <= post_imag_digits;
        post_digits_real_imag    <= post_imag_digits;
    end

    // Delay the butterfly's a input to the sum stage
    always @(posedge clk) begin
        a_delay[0] <= select_butterfly ? a_data : 48'd0;
        a_delay[1] <= a_delay[0];
        a_delay[2] <= a_delay[1];
        a_delay[3] <= a_delay[2];
    end

    // Rotate b, the pre-twiddle input or the FFT output
    wire [23:0] t_real;
    wire [23:0] t_imag;
    wire [23:0] y_real;
    wire [23:0] y_imag;

    adec_lane_complex_mul butterfly_multiply (
        .clk              (clk),
        .enable           (multiply_enable),
        .x_real           (operand_real),
        .x_imag           (operand_imag),
        .digits_real_real (operand_digits_real_real),
        .digits_imag_imag (operand_digits_imag_imag),
        .digits_imag_real (operand_digits_imag_real),
        .digits_real_imag (operand_digits_real_imag),
        .y_real           (t_real),
        .y_imag           (t_imag)
    );

    adec_lane_complex_mul post_multiply (
        .clk              (clk),
        .enable           (post_multiply_enable),
        .x_real           (post_real),
        .x_imag           (post_imag),
        .digits_real_real (post_digits_real_real),
        .digits_imag_imag (post_digits_imag_imag),
        .digits_imag_real (post_digits_imag_real),
        .digits_real_imag (post_digits_real_imag),
        .y_real           (y_real),
        .y_imag           (y_imag)
    );

    assign result = {y_imag, y_real};

    // Form a + t for one bank and a - t for the other, each part saturated
    // The subtract select inverts t ahead of the adders rather than choosing
    // after them, so the write data registers see no multiplexer behind the
    // saturation.
    function [23:0] saturate;
        input [24:0] value;
        begin
            if (value[24] != value[23])
                saturate = value[24] ? 24'h800000 : 24'h7fffff;
            else
                saturate = value[23:0];
        end
    endfunction

    wire [24:0] a_real;
    wire [24:0] a_imag;
    wire [24:0] t_real_wide;
    wire [24:0] t_imag_wide;
    wire [24:0] bank0_real;
    wire [24:0] bank0_imag;
    wire [24:0] bank1_real;
    wire [24:0] bank1_imag;

    assign a_real      = {a_delay[3][23], a_delay[3][23:0]};
    assign a_imag      = {a_delay[3][47], a_delay[3][47:24]};
    assign t_real_wide = {t_real[23], t_real};
    assign t_imag_wide = {t_imag[23], t_imag};
    assign bank0_real  = a_real + (t_real_wide ^ {25{write_subtract0}}) + {24'd0, write_subtract0};
    assign bank0_imag  = a_imag + (t_imag_wide ^ {25{write_subtract0}}) + {24'd0, write_subtract0};
    assign bank1_real  = a_real + (t_real_wide ^ {25{write_subtract1}}) + {24'd0, write_subtract1};
    assign bank1_imag  = a_imag + (t_imag_wide ^ {25{write_subtract1}}) + {24'd0, write_subtract1};

    // Register each bank's write data right before the macro
    always @(posedge clk) begin
        bank0_write <= {saturate(bank0_imag), saturate(bank0_real)};
        bank1_write <= {saturate(bank1_imag), saturate(bank1_real)};
    end

endmodule
