// Spectral extension band RMS

module adec_spx_rms #(
    parameter LANES = 2
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   abort,

    input  wire                   sample7,
    input  wire [2:0]             block7,
    input  wire                   band_first7,
    input  wire                   band_last7,
    input  wire [LANES*24-1:0]    source7,

    input  wire [3:0]             band,
    input  wire [4:0]             subbands,
    input  wire [4:0]             middle,
    input  wire [4:0]             spxblnd,
    input  wire [3:0]             bank_base,
    output wire                   busy,

    input  wire [LANES*4-1:0]     read_bank,
    input  wire [3:0]             read_band,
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

    reg  [LANES*24-1:0] square_high8;
    reg  [LANES*25-1:0] square_low8;
    reg                 sample8;
    reg  [2:0]          block8;
    reg                 band_first8;
    reg                 band_last8;

    reg  [37:0]         total [0:5];
    reg  [37:0]         snapshot [0:5];
    reg  [14:0]         nscale_store [0:BANKS*15-1];

    reg  [1:0]          state;
    reg  [3:0]          step;
    reg                 pending;
    reg  [3:0]          finish_band;
    reg  [4:0]          finish_subbands;
    reg  [4:0]          finish_middle;
    reg  [4:0]          finish_spxblnd;
    reg  [3:0]          finish_bank_base;
    reg  [29:0]         mean_high;
    reg  [19:0]         mean_low;
    reg                 mean_valid;
    reg  [2:0]          mean_block;
    reg  [5:0]          saturate;
    reg  [29:0]         radicand [0:5];
    reg  [16:0]         remainder [0:5];
    reg  [14:0]         root [0:5];

    wire                band_done;
    wire [15:0]         reciprocal;
    wire [15:0]         nblend;
    wire [15:0]         sblend_unused;
    wire [5:0]          ratio_difference;
    wire [4:0]          ratio;
    wire [2:0]          product_block;
    wire [2:0]          scale_block;
    wire [2:0]          store_block;
    wire [23:0]         level;
    wire [36:0]         product;
    wire [4:0]          bank_sum;
    wire [3:0]          bank;
    wire signed [23:0]  nscale_product;

    // Square the source values in two byte products
    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : squares
            wire signed [15:0] level_in;

            assign level_in = source7[24*lane+23:24*lane+8];

            always @(posedge clk) begin
                square_high8[24*lane+:24] <= level_in * $signed(level_in[15:8]);
                square_low8[25*lane+:25]  <= level_in * $signed({1'b0, level_in[7:0]});
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset || abort)
            sample8 <= 1'b0;
        else
            sample8 <= sample7;
        block8      <= block7;
        band_first8 <= band_first7;
        band_last8  <= band_last7;
    end

    assign band_done = sample8 && band_last8 && (block8 == LAST_BLOCK);

    // Accumulate each block's sum of squares
    genvar index;

    generate
        for (index = 0; index < 6; index = index + 1) begin : accumulators
            wire        active;
            wire [2:0]  offset;
            wire [37:0] square_high;
            wire [37:0] square_low;
            wire [37:0] next;

            assign offset      = index - block8;
            assign active      = sample8 && (index >= block8) && (offset < LANE_COUNT);
            assign square_high = {{6{square_high8[24*offset+23]}}, square_high8[24*offset+:24], 8'd0};
            assign square_low  = {{13{square_low8[25*offset+24]}}, square_low8[25*offset+:25]};
            assign next        = (band_first8 ? 38'd0 : total[index]) + square_high + square_low;

            always @(posedge clk) begin
                if (active)
                    total[index] <= next;
            end

            // Take the band's totals after the last set of its last bin
            always @(posedge clk) begin
                if (band_done)
                    snapshot[index] <= active ? next : total[index];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (band_done) begin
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
        else if (band_done)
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
                    if (step == 4'd6) begin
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
                    if (step == 4'd7)
                        state <= IDLE;
                end
            endcase
        end
    end

    // Mean square as ((total >> 14) * recip) >> 16, one block a cycle
    assign product_block = step[2:0];
    assign level         = snapshot[product_block][37:14];
    assign product       = {mean_high, 7'd0} + {17'd0, mean_low};

    always @(posedge clk) begin
        mean_high  <= level[23:7] * reciprocal[12:0];
        mean_low   <= level[6:0] * reciprocal[12:0];
        mean_block <= product_block;
    end

    always @(posedge clk) begin
        if (reset || abort)
            mean_valid <= 1'b0;
        else
            mean_valid <= (state == PRODUCT) && (step < 4'd6);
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
                    saturate[unit]  <= |product[36:32];
                    radicand[unit]  <= {product[31:16], 14'd0};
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
    assign store_block = step[2:0] - 3'd2;

    adec_mul scale_mul (
        .clk (clk),
        .en  (1'b1),
        .a   ({9'd0, root[scale_block]}),
        .c   (nblend),
        .p   (nscale_product)
    );

    // Write nscale for the block into its bank
    assign bank_sum = {1'b0, finish_bank_base} + {2'b00, store_block};
    assign bank     = (bank_sum >= {1'b0, BANKS}) ? bank_sum[3:0] - BANKS : bank_sum[3:0];

    always @(posedge clk) begin
        if (state == SCALE && step >= 4'd2)
            nscale_store[bank * 15 + finish_band] <= nscale_product[14:0];
    end

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : reads
            assign read_nscale[15*lane+:15] = nscale_store[read_bank[4*lane+:4] * 15 + read_band];
        end
    endgenerate

endmodule
