// Spectral extension band RMS

module adec_spx_rms #(
    parameter LANES = 2
) (
    input  wire                   clk,
    input  wire                   root_clk,
    input  wire                   unit_enable,
    input  wire                   reset,
    input  wire                   test_enable,
    input  wire                   abort,

    input  wire                   sample8,
    input  wire [2:0]             block8,
    input  wire                   band_first8,
    input  wire                   band_last8,
    input  wire [LANES*24-1:0]    source8,

    input  wire [3:0]             band,
    input  wire [4:0]             subbands,
    input  wire [4:0]             middle,
    input  wire [4:0]             spxblnd,
    input  wire [3:0]             bank_base,
    output wire                   busy,

    input  wire [3:0]             read_band,
    input  wire [LANES*4-1:0]     read_bank,
    output wire [LANES*15-1:0]    read_nscale
);

    localparam integer BANK_TOTAL = 6 + LANES;
    localparam [2:0]   LANE_COUNT = LANES[2:0];
    localparam [2:0]   LAST_BLOCK = 3'd6 - LANE_COUNT;
    localparam [3:0]   BANKS      = BANK_TOTAL[3:0];

    localparam IDLE    = 2'd0;
    localparam PRODUCT = 2'd1;
    localparam ROOT    = 2'd2;
    localparam SCALE   = 2'd3;

    reg  [LANES*16-1:0] level9;
    reg  [LANES*16-1:0] square_high10;
    reg  [LANES*17-1:0] square_middle10;
    reg  [LANES*16-1:0] square_low10;
    reg  [LANES*31-1:0] square11;
    reg                 sample9;
    reg                 sample10;
    reg  [2:0]          block9;
    reg  [2:0]          block10;
    reg                 band_first9;
    reg                 band_first10;
    reg                 band_last9;
    reg                 band_last10;
    reg                 band_done11;
    reg                 band_done12;
    reg  [5:0]          active11;
    reg  [5:0]          restart11;

    reg  [37:0]         total [0:5];
    reg  [37:0]         snapshot [0:5];
    reg  [14:0]         nscale_store [0:BANKS*15-1];
    reg  [BANKS*15-1:0] band_nscale;

    reg  [1:0]          state;
    reg  [3:0]          step;
    reg                 pending;
    reg  [3:0]          finish_band;
    reg  [4:0]          finish_subbands;
    reg  [4:0]          finish_middle;
    reg  [4:0]          finish_spxblnd;
    reg  [3:0]          finish_bank_base;
    reg  [12:0]         finish_reciprocal;
    reg  [14:0]         finish_reciprocal3;
    reg  [15:0]         finish_nblend;
    reg  [23:0]         level;
    reg                 level_valid;
    reg  [2:0]          level_block;
    reg  [16:0]         part [0:5];
    reg                 part_valid;
    reg  [2:0]          part_block;
    reg  [36:0]         mean;
    reg                 mean_valid;
    reg  [2:0]          mean_block;
    reg  [5:0]          saturate;
    reg  [29:0]         radicand [0:5];
    reg  [16:0]         remainder [0:5];
    reg  [14:0]         root [0:5];
    reg  [14:0]         scale_root;
    reg                 store_enable;
    reg  [3:0]          store_bank;

    wire [15:0]         reciprocal;
    wire [15:0]         nblend;
    wire [15:0]         sblend_unused;
    wire [5:0]          ratio_difference;
    wire [4:0]          ratio;
    wire [2:0]          scale_block;
    wire signed [23:0]  nscale_product;

    // Take h = x >>> 8 of the samples only
    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : levels
            always @(posedge clk) begin
                level9[16*lane+:16] <= sample8 ? source8[24*lane+8+:16] : 16'd0;
            end
        end
    endgenerate

    // Square h from its signed high and unsigned low bytes
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : squares
            wire signed [7:0]  high;
            wire signed [8:0]  low;
            wire [15:0]        high_square;
            wire signed [16:0] mixed;
            wire [15:0]        low_square;
            wire [30:0]        square;

            assign high = level9[16*lane+8+:8];
            assign low  = {1'b0, level9[16*lane+:8]};

            always @(posedge clk) begin
                square_high10[16*lane+:16]   <= high * high;
                square_middle10[17*lane+:17] <= high * low;
                square_low10[16*lane+:16]    <= low[7:0] * low[7:0];
            end

            assign high_square = square_high10[16*lane+:16];
            assign mixed       = square_middle10[17*lane+:17];
            assign low_square  = square_low10[16*lane+:16];
            assign square      = {high_square[14:0], 16'd0} + {{5{mixed[16]}}, mixed, 9'd0} + {15'd0, low_square};

            always @(posedge clk) begin
                square11[31*lane+:31] <= square;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset || abort) begin
            sample9     <= 1'b0;
            sample10    <= 1'b0;
            band_done11 <= 1'b0;
            band_done12 <= 1'b0;
        end else begin
            sample9     <= sample8;
            sample10    <= sample9;
            band_done11 <= sample10 && band_last10 && (block10 == LAST_BLOCK);
            band_done12 <= band_done11;
        end
        block9       <= block8;
        block10      <= block9;
        band_first9  <= band_first8;
        band_first10 <= band_first9;
        band_last9   <= band_last8;
        band_last10  <= band_last9;
    end

    // Mark the blocks that a sample covers, and a band's first sample
    genvar index;

    generate
        for (index = 0; index < 6; index = index + 1) begin : coverage
            wire [2:0] offset;
            wire       covered;

            assign offset  = index - block10;
            assign covered = sample10 && (index >= block10) && (offset < LANE_COUNT);

            always @(posedge clk) begin
                active11[index]  <= covered;
                restart11[index] <= covered && band_first10;
            end
        end
    endgenerate

    // Accumulate each block's sum of squares. A set's first block is a
    // multiple of the lane count, so block b always comes from lane b mod LANES.
    generate
        for (index = 0; index < 6; index = index + 1) begin : accumulators
            wire [37:0] addend;

            assign addend = {7'd0, square11[31*(index%LANES)+:31]};

            always @(posedge clk) begin
                if (active11[index])
                    total[index] <= restart11[index] ? addend : total[index] + addend;
            end

            // Take the band's totals once its last set is in
            always @(posedge clk) begin
                if (band_done12)
                    snapshot[index] <= total[index];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (band_done12) begin
            finish_band      <= band;
            finish_subbands  <= subbands;
            finish_middle    <= middle;
            finish_spxblnd   <= spxblnd;
            finish_bank_base <= bank_base;
        end
    end

    always @(posedge clk) begin
        if (reset || abort)
            pending <= 1'b0;
        else if (band_done12)
            pending <= 1'b1;
        else if (state == IDLE)
            pending <= 1'b0;
    end

    assign busy = pending || (state != IDLE);

    // Finish the band's six blocks, with the square roots side by side
    adec_rom_recip recip_rom (
        .subbands (finish_subbands),
        .value    (reciprocal)
    );

    assign ratio_difference = {1'b0, finish_middle} - {1'b0, finish_spxblnd};
    assign ratio            = ratio_difference[5] ? 5'd0 : ratio_difference[4:0];

    adec_rom_blend blend_rom (
        .ratio  (ratio),
        .nblend (nblend),
        .sblend (sblend_unused)
    );

    // Settle the table values while the band waits to start
    always @(posedge clk) begin
        finish_reciprocal  <= reciprocal[12:0];
        finish_reciprocal3 <= {2'b00, reciprocal[12:0]} + {1'b0, reciprocal[12:0], 1'b0};
        finish_nblend      <= nblend;
    end

    always @(posedge clk) begin
        if (reset || abort) begin
            state <= IDLE;
            step  <= 4'd0;
        end else begin
            case (state)
                IDLE: begin
                    step <= 4'd0;
                    if (pending)
                        state <= PRODUCT;
                end
                PRODUCT: begin
                    step <= step + 4'd1;
                    if (step == 4'd8) begin
                        step  <= 4'd0;
                        state <= ROOT;
                    end
                end
                ROOT: begin
                    step <= step + 4'd1;
                    if (step == 4'd14) begin
                        step  <= 4'd0;
                        state <= SCALE;
                    end
                end
                default: begin
                    step <= step + 4'd1;
                    if (step == 4'd8)
                        state <= IDLE;
                end
            endcase
        end
    end

    // Mean square as ((total >> 14) * recip) >> 16, one block a cycle,
    // from six 4-bit slices of the level, each two digits of 0 to 3 times recip
    genvar slice;

    generate
        for (slice = 0; slice < 6; slice = slice + 1) begin : slices
            wire [1:0]  low_digit;
            wire [1:0]  high_digit;
            wire [14:0] low_multiple;
            wire [14:0] high_multiple;

            assign low_digit     = level[4*slice+:2];
            assign high_digit    = level[4*slice+2+:2];
            assign low_multiple  = (low_digit == 2'd3) ? finish_reciprocal3 :
                                   (low_digit == 2'd2) ? {1'b0, finish_reciprocal, 1'b0} :
                                   (low_digit == 2'd1) ? {2'b00, finish_reciprocal} : 15'd0;
            assign high_multiple = (high_digit == 2'd3) ? finish_reciprocal3 :
                                   (high_digit == 2'd2) ? {1'b0, finish_reciprocal, 1'b0} :
                                   (high_digit == 2'd1) ? {2'b00, finish_reciprocal} : 15'd0;

            always @(posedge clk) begin
                part[slice] <= {2'b00, low_multiple} + {high_multiple, 2'b00};
            end
        end
    endgenerate

    always @(posedge clk) begin
        level       <= snapshot[step[2:0]][37:14];
        level_block <= step[2:0];
        part_block  <= level_block;
        mean        <= {20'd0, part[0]} + {16'd0, part[1], 4'd0} + {12'd0, part[2], 8'd0} +
                       {8'd0, part[3], 12'd0} + {4'd0, part[4], 16'd0} + {part[5], 20'd0};
        mean_block  <= part_block;
    end

    always @(posedge clk) begin
        if (reset || abort) begin
            level_valid <= 1'b0;
            part_valid  <= 1'b0;
            mean_valid  <= 1'b0;
        end else begin
            level_valid <= (state == PRODUCT) && (step < 4'd6);
            part_valid  <= level_valid;
            mean_valid  <= part_valid;
        end
    end

    // Square root of ms << 14, one result bit a cycle
    genvar unit;

    generate
        for (unit = 0; unit < 6; unit = unit + 1) begin : roots
            wire [18:0] shifted;
            wire [18:0] trial;

            assign shifted = {remainder[unit], radicand[unit][29:28]};
            assign trial   = {2'b00, root[unit], 2'b01};

            always @(posedge clk) begin
                if (mean_valid && mean_block == unit) begin
                    saturate[unit]  <= |mean[36:32];
                    radicand[unit]  <= {mean[31:16], 14'd0};
                    remainder[unit] <= 17'd0;
                    root[unit]      <= 15'd0;
                end else if (state == ROOT) begin
                    radicand[unit] <= {radicand[unit][27:0], 2'b00};
                    if (saturate[unit]) begin
                        root[unit] <= 15'h7fff;
                    end else if (shifted >= trial) begin
                        remainder[unit] <= shifted[16:0] - trial[16:0];
                        root[unit]      <= {root[unit][13:0], 1'b1};
                    end else begin
                        remainder[unit] <= shifted[16:0];
                        root[unit]      <= {root[unit][13:0], 1'b0};
                    end
                end
            end
        end
    endgenerate

    // Scale each RMS by the noise blend factor
    assign scale_block = (step < 4'd6) ? step[2:0] : 3'd5;

    always @(posedge clk) begin
        scale_root <= root[scale_block];
    end

    adec_mul scale_mul (
        .clk (clk),
        .en  (1'b1),
        .a   ({9'd0, scale_root}),
        .c   (finish_nblend),
        .p   (nscale_product)
    );

    // Write nscale for the block into its bank, one bank further each cycle
    always @(posedge clk) begin
        if (reset || abort)
            store_enable <= 1'b0;
        else
            store_enable <= (state == SCALE) && (step >= 4'd2) && (step < 4'd8);
    end

    always @(posedge clk) begin
        if (!store_enable)
            store_bank <= finish_bank_base;
        else
            store_bank <= (store_bank + 4'd1 == BANKS) ? 4'd0 : store_bank + 4'd1;
    end

    // Gate the nscale banks, which load only while a band is scaled
    wire store_gate_enable;
    wire store_clk;

    assign store_gate_enable = unit_enable & store_enable | reset;

    adec_clock_gate gate_nscale_store (
        .clk         (root_clk),
        .enable      (store_gate_enable),
        .test_enable (test_enable),
        .gated_clk   (store_clk)
    );

    // Check that a closed gate holds back no write
    always @(posedge root_clk) begin
        if (unit_enable && !store_gate_enable)
            assert (!store_enable);
    end

    genvar bank;
    genvar entry;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : banks
            for (entry = 0; entry < 15; entry = entry + 1) begin : entries
                always @(posedge store_clk) begin
                    if (store_enable && (store_bank == bank) && (finish_band == entry))
                        nscale_store[bank*15+entry] <= nscale_product[14:0];
                end
            end

            // Read the band from every bank, then each lane's bank
            always @(posedge clk) begin
                band_nscale[15*bank+:15] <= nscale_store[bank*15+read_band];
            end
        end

        for (lane = 0; lane < LANES; lane = lane + 1) begin : reads
            assign read_nscale[15*lane+:15] = band_nscale[15*read_bank[4*lane+:4]+:15];
        end
    endgenerate

endmodule
