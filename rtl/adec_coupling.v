// Coupling and spectral extension datapath

module adec_coupling #(
    parameter LANES = 2
) (
    input  wire                  clk,
    input  wire [5:0]            frame_count,

    input  wire [2:0]            key_chan0,
    input  wire [7:0]            key_bin0,
    input  wire [2:0]            block0,

    input  wire [255:0]          word,
    input  wire                  hold_capture,
    input  wire                  use_hold,
    input  wire [3:0]            rotate,
    input  wire [2:0]            block2,
    input  wire                  zero2,

    input  wire [LANES-1:0]      dith3,
    input  wire                  rebuild3,
    input  wire [LANES*16-1:0]   cplco3,
    input  wire [LANES*16-1:0]   spxco3,

    input  wire                  rebuild6,
    input  wire [2:0]            key_chan6,
    input  wire [7:0]            key_bin6,
    input  wire [2:0]            block6,
    input  wire [LANES*15-1:0]   nscale6,
    input  wire [15:0]           sblend6,

    input  wire                  spxbin12,

    output wire [LANES*24-1:0]   source7,
    output wire [LANES*24-1:0]   value12
);

    // Rotate the word so that block b sits in position b
    wire [143:0] rotated;
    wire [143:0] blocks;
    wire         zero_bap2;
    wire [4:0]   cplexp2;

    reg  [143:0] hold_blocks;
    reg          hold_zero_bap;
    reg  [4:0]   hold_cplexp;
    reg          zero_bap3;
    reg  [4:0]   cplexp3;
    reg  [15:0]  sblend7;

    genvar position;

    generate
        for (position = 0; position < 6; position = position + 1) begin : rotation
            wire [4:0] slot_sum;
            wire [3:0] slot;

            assign slot_sum = {1'b0, rotate} + position;
            assign slot     = (slot_sum >= 5'd10) ? slot_sum[3:0] - 4'd10 : slot_sum[3:0];

            assign rotated[24*position+23:24*position] = word[24*slot+:24];
        end
    endgenerate

    // Keep the word for the later sets of a pre-pass read
    always @(posedge clk) begin
        if (hold_capture) begin
            hold_blocks   <= rotated;
            hold_zero_bap <= word[245];
            hold_cplexp   <= word[244:240];
        end
    end

    assign blocks    = use_hold ? hold_blocks : rotated;
    assign zero_bap2 = use_hold ? hold_zero_bap : word[245];
    assign cplexp2   = use_hold ? hold_cplexp : word[244:240];

    always @(posedge clk) begin
        zero_bap3 <= zero_bap2;
        cplexp3   <= cplexp2;
        sblend7   <= sblend6;
    end

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            wire [2:0]         block_key0;
            wire [2:0]         block_select;
            wire [2:0]         block_key6;
            wire signed [23:0] noise_dither;
            wire signed [23:0] noise_spx;
            wire signed [23:0] dither_product;
            wire signed [23:0] couple_product;
            wire signed [23:0] blend_product;
            wire signed [23:0] scale_product;
            wire signed [23:0] coordinate_product;
            wire signed [23:0] dither;
            wire signed [23:0] selected;
            wire signed [23:0] source;
            wire signed [23:0] rebuilt;
            wire signed [23:0] extended;
            wire signed [24:0] sum;

            reg  signed [23:0] noise_dither1;
            reg  signed [23:0] coefficient3;
            reg  signed [23:0] source4;
            reg  signed [23:0] source5;
            reg  signed [23:0] source6;
            reg  signed [15:0] cplco4;
            reg  signed [23:0] source7_reg;
            reg  signed [23:0] noise_spx7;
            reg  [14:0]        nscale7;
            reg  signed [23:0] sum10;
            reg  signed [23:0] bypass8;
            reg  signed [23:0] bypass9;
            reg  signed [23:0] bypass10;
            reg  signed [23:0] bypass11;
            reg  signed [23:0] bypass12;
            reg  [15:0]        spxco4;
            reg  [15:0]        spxco5;
            reg  [15:0]        spxco6;
            reg  [15:0]        spxco7;
            reg  [15:0]        spxco8;
            reg  [15:0]        spxco9;
            reg  [15:0]        spxco10;

            // Domain-1 noise for the coupling dither
            assign block_key0 = block0 + lane;

            adec_noise noise_one (
                .key   ({2'd1, frame_count, key_chan0, block_key0, key_bin0}),
                .noise (noise_dither)
            );

            always @(posedge clk) begin
                noise_dither1 <= noise_dither;
            end

            adec_mul dither_mul (
                .clk (clk),
                .en  (1'b1),
                .a   (noise_dither1),
                .c   (16'sd23170),
                .p   (dither_product)
            );

            // Select this lane's block
            assign block_select = block2 + lane;
            assign selected     = blocks[24*block_select+:24];

            always @(posedge clk) begin
                coefficient3 <= zero2 ? 24'sd0 : selected;
            end

            // Pick the coupling input, dithered where the bap was zero
            assign dither = dither_product >>> cplexp3;

            assign source = !rebuild3 ? coefficient3 :
                            !zero_bap3 ? coefficient3 :
                            dith3[lane] ? dither : 24'sd0;

            always @(posedge clk) begin
                source4 <= source;
                source5 <= source4;
                source6 <= source5;
                cplco4  <= cplco3[16*lane+:16];
            end

            adec_mul couple_mul (
                .clk (clk),
                .en  (1'b1),
                .a   (source4),
                .c   (cplco4),
                .p   (couple_product)
            );

            // Scale by eight and saturate
            assign rebuilt = (couple_product > 24'sd1048575) ? 24'sd8388607 :
                             (couple_product < -24'sd1048576) ? -24'sd8388608 :
                             {couple_product[20:0], 3'd0};

            always @(posedge clk) begin
                source7_reg <= rebuild6 ? rebuilt : source6;
            end

            assign source7[24*lane+23:24*lane] = source7_reg;

            // Domain-2 noise for spectral extension
            assign block_key6 = block6 + lane;

            adec_noise noise_two (
                .key   ({2'd2, frame_count, key_chan6, block_key6, key_bin6}),
                .noise (noise_spx)
            );

            always @(posedge clk) begin
                noise_spx7 <= noise_spx;
                nscale7    <= nscale6[15*lane+:15];
            end

            adec_mul blend_mul (
                .clk (clk),
                .en  (1'b1),
                .a   (source7_reg),
                .c   (sblend7),
                .p   (blend_product)
            );

            adec_mul scale_mul (
                .clk (clk),
                .en  (1'b1),
                .a   (noise_spx7),
                .c   ({1'b0, nscale7}),
                .p   (scale_product)
            );

            // Add the blended source and the scaled noise
            assign sum = blend_product + scale_product;

            always @(posedge clk) begin
                if (sum > 25'sd8388607)
                    sum10 <= 24'sd8388607;
                else if (sum < -25'sd8388608)
                    sum10 <= -24'sd8388608;
                else
                    sum10 <= sum[23:0];
            end

            // Delay the coordinate to the last product
            always @(posedge clk) begin
                spxco4  <= spxco3[16*lane+:16];
                spxco5  <= spxco4;
                spxco6  <= spxco5;
                spxco7  <= spxco6;
                spxco8  <= spxco7;
                spxco9  <= spxco8;
                spxco10 <= spxco9;
            end

            adec_mul coordinate_mul (
                .clk (clk),
                .en  (1'b1),
                .a   (sum10),
                .c   (spxco10),
                .p   (coordinate_product)
            );

            // Delay the plain value past the extension products
            always @(posedge clk) begin
                bypass8  <= source7_reg;
                bypass9  <= bypass8;
                bypass10 <= bypass9;
                bypass11 <= bypass10;
                bypass12 <= bypass11;
            end

            assign extended = (coordinate_product > 24'sd1048575) ? 24'sd8388607 :
                              (coordinate_product < -24'sd1048576) ? -24'sd8388608 :
                              {coordinate_product[20:0], 3'd0};

            assign value12[24*lane+23:24*lane] = spxbin12 ? extended : bypass12;
        end
    endgenerate

endmodule
