// Coupling and spectral extension datapath

module adec_coupling #(
    parameter LANES = 2
) (
    input  wire                  clk,
    input  wire [5:0]            frame_count,

    input  wire [2:0]            key_chan1,
    input  wire [7:0]            key_bin1,
    input  wire [2:0]            block1,

    input  wire [255:0]          word,
    input  wire                  hold_capture,
    input  wire                  use_hold,
    input  wire [3:1]            rotate2,
    input  wire [2:0]            block2,
    input  wire                  zero3,

    input  wire [LANES-1:0]      dith4,
    input  wire                  rebuild4,
    input  wire [LANES*16-1:0]   cplco4,
    input  wire [LANES*16-1:0]   spxco4,

    input  wire                  rebuild7,
    input  wire [2:0]            key_chan7,
    input  wire [7:0]            key_bin7,
    input  wire [2:0]            block7,
    input  wire [LANES*15-1:0]   nscale7,
    input  wire [4:0]            ratio7,

    input  wire                  spxbin13,

    output wire [LANES*24-1:0]   source8,
    output wire [LANES*24-1:0]   value13
);

    // Rotate the word so that block b sits in position b
    wire [383:0] slots;
    wire [143:0] rotated;
    wire [143:0] blocks;
    wire [191:0] block_words;
    wire         zero_bap3;
    wire [4:0]   cplexp3;
    wire [15:0]  nblend_unused;
    wire [15:0]  sblend7;

    reg  [143:0] hold_blocks;
    reg          hold_zero_bap;
    reg  [4:0]   hold_cplexp;
    reg          zero_bap4;
    reg  [4:0]   cplexp4;
    reg  [15:0]  sblend8;

    // Pad the ten slots to sixteen, so that a 4-bit slot never selects x
    assign slots = {144'd0, word[239:0]};

    // The slot of each block is worked out a stage ahead of the word.
    // The base is even, so bit 0 of the slot is that of the position.
    genvar position;

    generate
        for (position = 0; position < 6; position = position + 1) begin : rotation
            localparam [4:0] POSITION = position;

            wire [4:0] slot_sum;
            wire [3:0] slot;
            reg  [3:1] slot3;

            assign slot_sum = {1'b0, rotate2, 1'b0} + POSITION;
            assign slot     = (slot_sum >= 5'd10) ? slot_sum[3:0] - 4'd10 : slot_sum[3:0];

            always @(posedge clk) begin
                slot3 <= slot[3:1];
            end

            assign rotated[24*position+23:24*position] = slots[24*{slot3, POSITION[0]}+:24];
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

    assign blocks      = use_hold ? hold_blocks : rotated;
    assign block_words = {48'd0, blocks};
    assign zero_bap3 = use_hold ? hold_zero_bap : word[245];
    assign cplexp3   = use_hold ? hold_cplexp : word[244:240];

    // Look up the blend factor ahead of its product
    adec_rom_blend blend_rom (
        .ratio  (ratio7),
        .nblend (nblend_unused),
        .sblend (sblend7)
    );

    always @(posedge clk) begin
        zero_bap4 <= zero_bap3;
        cplexp4   <= cplexp3;
        sblend8   <= sblend7;
    end

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            localparam [2:0] LANE = lane;

            wire [2:0]         block_key1;
            wire [2:0]         block_select;
            wire [2:0]         block_key7;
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

            reg  signed [23:0] noise_dither2;
            reg  signed [23:0] coefficient4;
            reg  signed [23:0] source5;
            reg  signed [23:0] source6;
            reg  signed [23:0] source7;
            reg  signed [15:0] cplco5;
            reg  signed [23:0] source8_reg;
            reg  signed [23:0] noise_spx8;
            reg  [14:0]        nscale8;
            reg  signed [23:0] sum11;
            reg  signed [23:0] bypass9;
            reg  signed [23:0] bypass10;
            reg  signed [23:0] bypass11;
            reg  signed [23:0] bypass12;
            reg  signed [23:0] bypass13;
            reg  [15:0]        spxco5;
            reg  [15:0]        spxco6;
            reg  [15:0]        spxco7;
            reg  [15:0]        spxco8;
            reg  [15:0]        spxco9;
            reg  [15:0]        spxco10;
            reg  [15:0]        spxco11;

            // Domain-1 noise for the coupling dither
            assign block_key1 = block1 + lane;

            adec_noise noise_one (
                .key   ({2'd1, frame_count, key_chan1, block_key1, key_bin1}),
                .noise (noise_dither)
            );

            always @(posedge clk) begin
                noise_dither2 <= noise_dither;
            end

            adec_mul dither_mul (
                .clk (clk),
                .en  (1'b1),
                .a   (noise_dither2),
                .c   (16'sd23170),
                .p   (dither_product)
            );

            // Select this lane's block
            // With an even lane count, block2 is even and bit 0 of the block
            // is that of the lane number.
            if (LANES % 2 == 0) begin : pair
                reg [2:1] block_high;

                always @(posedge clk) begin
                    block_high <= block2[2:1] + LANE[2:1];
                end

                assign block_select = {block_high, LANE[0]};
            end else begin : single
                reg [2:0] block_whole;

                always @(posedge clk) begin
                    block_whole <= block2 + LANE;
                end

                assign block_select = block_whole;
            end

            assign selected = block_words[24*block_select+:24];

            always @(posedge clk) begin
                coefficient4 <= zero3 ? 24'sd0 : selected;
            end

            // Pick the coupling input, dithered where the bap was zero
            assign dither = dither_product >>> cplexp4;

            assign source = !rebuild4 ? coefficient4 :
                            !zero_bap4 ? coefficient4 :
                            dith4[lane] ? dither : 24'sd0;

            // Take the coordinate with the source
            always @(posedge clk) begin
                source5 <= source;
                source6 <= source5;
                source7 <= source6;
                cplco5  <= cplco4[16*lane+:16];
            end

            adec_mul couple_mul (
                .clk (clk),
                .en  (1'b1),
                .a   (source5),
                .c   (cplco5),
                .p   (couple_product)
            );

            // Scale by eight and saturate
            assign rebuilt = (couple_product > 24'sd1048575) ? 24'sd8388607 :
                             (couple_product < -24'sd1048576) ? -24'sd8388608 :
                             {couple_product[20:0], 3'd0};

            always @(posedge clk) begin
                source8_reg <= rebuild7 ? rebuilt : source7;
            end

            assign source8[24*lane+23:24*lane] = source8_reg;

            // Domain-2 noise for spectral extension
            assign block_key7 = block7 + lane;

            adec_noise noise_two (
                .key   ({2'd2, frame_count, key_chan7, block_key7, key_bin7}),
                .noise (noise_spx)
            );

            always @(posedge clk) begin
                noise_spx8 <= noise_spx;
                nscale8    <= nscale7[15*lane+:15];
            end

            adec_mul blend_mul (
                .clk (clk),
                .en  (1'b1),
                .a   (source8_reg),
                .c   (sblend8),
                .p   (blend_product)
            );

            adec_mul scale_mul (
                .clk (clk),
                .en  (1'b1),
                .a   (noise_spx8),
                .c   ({1'b0, nscale8}),
                .p   (scale_product)
            );

            // Add the blended source and the scaled noise
            assign sum = blend_product + scale_product;

            always @(posedge clk) begin
                if (sum > 25'sd8388607)
                    sum11 <= 24'sd8388607;
                else if (sum < -25'sd8388608)
                    sum11 <= -24'sd8388608;
                else
                    sum11 <= sum[23:0];
            end

            // Delay the coordinate to the last product
            always @(posedge clk) begin
                spxco5  <= spxco4[16*lane+:16];
                spxco6  <= spxco5;
                spxco7  <= spxco6;
                spxco8  <= spxco7;
                spxco9  <= spxco8;
                spxco10 <= spxco9;
                spxco11 <= spxco10;
            end

            adec_mul coordinate_mul (
                .clk (clk),
                .en  (1'b1),
                .a   (sum11),
                .c   (spxco11),
                .p   (coordinate_product)
            );

            // Delay the plain value past the extension products
            always @(posedge clk) begin
                bypass9  <= source8_reg;
                bypass10 <= bypass9;
                bypass11 <= bypass10;
                bypass12 <= bypass11;
                bypass13 <= bypass12;
            end

            assign extended = (coordinate_product > 24'sd1048575) ? 24'sd8388607 :
                              (coordinate_product < -24'sd1048576) ? -24'sd8388608 :
                              {coordinate_product[20:0], 3'd0};

            assign value13[24*lane+23:24*lane] = spxbin13 ? extended : bypass13;
        end
    endgenerate

endmodule
