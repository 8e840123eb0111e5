// Side information buffers

module adec_side_info #(
    parameter LANES = 2
) (
    input  wire               clk,
    input  wire               root_clk,
    input  wire               unit_enable,
    input  wire               reset,
    input  wire               test_enable,
    input  wire               abort,

    input  wire               write,
    input  wire [2:0]         write_kind,
    input  wire               write_buffer,
    input  wire [2:0]         write_block,
    input  wire [4:0]         write_band,
    input  wire [7:0]         write_data,
    output reg  [5:0]         write_dithflag,

    input  wire               next_buffer,
    input  wire [1:0]         next_set,
    input  wire [4:0]         next_cpl_band,
    input  wire [4:0]         next_spx_band,
    output reg  [LANES*16-1:0] cplco,
    output reg  [LANES*16-1:0] spxco,
    output wire [5:0]         blksw,
    output wire [5:0]         dithflag,
    output wire [4:0]         spxblnd
);

    localparam [2:0] KIND_BLKSW    = 3'd0;
    localparam [2:0] KIND_DITHFLAG = 3'd1;
    localparam [2:0] KIND_CPLCO    = 3'd2;
    localparam [2:0] KIND_CPLREP   = 3'd3;
    localparam [2:0] KIND_MSTRCPL  = 3'd4;
    localparam [2:0] KIND_SPXCO    = 3'd5;
    localparam [2:0] KIND_SPXREP   = 3'd6;
    localparam [2:0] KIND_SPXHEAD  = 3'd7;

    // A block without coordinates of its own reads those of its source block.
    // Source 7 means none were sent, which reads as exponent 0 and mantissa 0.
    localparam [2:0] NO_SOURCE = 3'd7;

    localparam CPL_BANDS = 18;
    localparam SPX_BANDS = 17;

    localparam [3:0] LANE_COUNT = LANES[3:0];

    integer index;

    // Flags and masters of both buffers
    reg  [5:0] blksw_flags [0:1];
    reg  [5:0] dither_flags [0:1];
    reg  [1:0] cpl_master [0:1];
    reg  [1:0] spx_master [0:1];
    reg  [4:0] spx_blend [0:1];
    reg  [2:0] cpl_source [0:15];
    reg  [2:0] spx_source [0:15];
    reg  [1:0] cpl_master_next [0:1];
    reg  [1:0] spx_master_next [0:1];
    reg  [2:0] cpl_source_next [0:15];
    reg  [2:0] spx_source_next [0:15];

    wire [3:0] source_index;
    wire [2:0] previous_source_cpl;
    wire [2:0] previous_source_spx;

    // Gate the flags and sources, which change only on a write or reset
    wire flags_enable;
    wire flags_clk;

    assign flags_enable = unit_enable & write | reset;

    adec_clock_gate gate_flags (
        .clk         (root_clk),
        .enable      (flags_enable),
        .test_enable (test_enable),
        .gated_clk   (flags_clk)
    );

    // Check that a closed gate holds back no write
    always @(posedge root_clk) begin
        if (unit_enable && !flags_enable)
            assert (!reset && !write);
    end

    assign source_index        = {write_buffer, write_block};
    assign previous_source_cpl = (write_block == 3'd0) ? NO_SOURCE : cpl_source[source_index - 4'd1];
    assign previous_source_spx = (write_block == 3'd0) ? NO_SOURCE : spx_source[source_index - 4'd1];

    always @(posedge flags_clk) begin
        if (reset) begin
            for (index = 0; index < 2; index = index + 1) begin
                blksw_flags[index]  <= 6'd0;
                dither_flags[index] <= 6'h3F;
                spx_blend[index]    <= 5'd0;
            end
            write_dithflag <= 6'h3F;
        end else if (write) begin
            case (write_kind)
                KIND_BLKSW: begin
                    blksw_flags[write_buffer] <= write_data[5:0];
                end
                KIND_DITHFLAG: begin
                    dither_flags[write_buffer] <= write_data[5:0];
                    write_dithflag             <= write_data[5:0];
                end
                KIND_SPXHEAD: begin
                    spx_blend[write_buffer] <= write_data[6:2];
                end
                default: begin
                end
            endcase
        end
    end

    // Source blocks and masters after this cycle's write
    // The lane lookup reads these, so that a write in the cycle before the
    // read is seen exactly as the registers will hold it.
    always @(*) begin
        for (index = 0; index < 2; index = index + 1) begin
            cpl_master_next[index] = cpl_master[index];
            spx_master_next[index] = spx_master[index];
        end
        for (index = 0; index < 16; index = index + 1) begin
            cpl_source_next[index] = cpl_source[index];
            spx_source_next[index] = spx_source[index];
        end

        if (reset) begin
            for (index = 0; index < 2; index = index + 1) begin
                cpl_master_next[index] = 2'd0;
                spx_master_next[index] = 2'd0;
            end
            for (index = 0; index < 16; index = index + 1) begin
                cpl_source_next[index] = NO_SOURCE;
                spx_source_next[index] = NO_SOURCE;
            end
        end else if (write) begin
            case (write_kind)
                KIND_CPLCO:    cpl_source_next[source_index] = write_block;
                KIND_CPLREP:   cpl_source_next[source_index] = previous_source_cpl;
                KIND_MSTRCPL:  cpl_master_next[write_buffer] = write_data[1:0];
                KIND_SPXCO:    spx_source_next[source_index] = write_block;
                KIND_SPXREP:   spx_source_next[source_index] = previous_source_spx;
                KIND_SPXHEAD:  spx_master_next[write_buffer] = write_data[1:0];
                default: begin
                end
            endcase
        end
    end

    always @(posedge flags_clk) begin
        for (index = 0; index < 2; index = index + 1) begin
            cpl_master[index] <= cpl_master_next[index];
            spx_master[index] <= spx_master_next[index];
        end
        for (index = 0; index < 16; index = index + 1) begin
            cpl_source[index] <= cpl_source_next[index];
            spx_source[index] <= spx_source_next[index];
        end
    end

    // Coordinates as sent, {exponent, mantissa}, one register each
    wire        cpl_write;
    wire        spx_write;
    wire [1:0]  buffer_select;
    wire [5:0]  block_select;
    wire [17:0] band_select;
    wire [8*2*6*CPL_BANDS-1:0] cpl_coords;
    wire [6*2*6*SPX_BANDS-1:0] spx_coords;

    assign cpl_write     = write & (write_kind == KIND_CPLCO);
    assign spx_write     = write & (write_kind == KIND_SPXCO);
    assign buffer_select = 2'b01 << write_buffer;
    assign block_select  = 6'b000001 << write_block;
    assign band_select   = 18'd1 << write_band;

    // Gate the coordinate rows, written a few hundred times a frame
    wire coords_enable;
    wire coords_clk;

    assign coords_enable = unit_enable & (cpl_write | spx_write) | reset;

    adec_clock_gate gate_coords (
        .clk         (root_clk),
        .enable      (coords_enable),
        .test_enable (test_enable),
        .gated_clk   (coords_clk)
    );

    // Check that a closed gate holds back no write
    always @(posedge root_clk) begin
        if (unit_enable && !coords_enable)
            assert (!cpl_write && !spx_write);
    end

    genvar row_buffer;
    genvar row_block;
    genvar row_band;

    generate
        for (row_buffer = 0; row_buffer < 2; row_buffer = row_buffer + 1) begin : coord_buffers
            for (row_block = 0; row_block < 6; row_block = row_block + 1) begin : coord_blocks
                wire block_write;

                assign block_write = buffer_select[row_buffer] & block_select[row_block];

                for (row_band = 0; row_band < CPL_BANDS; row_band = row_band + 1) begin : cpl_rows
                    localparam ROW = (row_buffer * 6 + row_block) * CPL_BANDS + row_band;

                    reg [7:0] coord;

                    always @(posedge coords_clk) begin
                        if (cpl_write & block_write & band_select[row_band])
                            coord <= write_data;
                    end

                    assign cpl_coords[8*ROW +: 8] = coord;
                end

                for (row_band = 0; row_band < SPX_BANDS; row_band = row_band + 1) begin : spx_rows
                    localparam ROW = (row_buffer * 6 + row_block) * SPX_BANDS + row_band;

                    reg [5:0] coord;

                    always @(posedge coords_clk) begin
                        if (spx_write & block_write & band_select[row_band])
                            coord <= write_data[5:0];
                    end

                    assign spx_coords[6*ROW +: 6] = coord;
                end
            end
        end
    endgenerate

    // Read address
    // The sweep gives the address a cycle ahead, and an abort clears it.
    wire       address_clear;
    wire       address_buffer;
    wire [1:0] address_set;
    reg  [4:0] read_cpl_band;
    reg  [4:0] read_spx_band;
    reg  [1:0] cpl_scale;
    reg  [1:0] spx_scale;

    assign address_clear  = reset | abort;
    assign address_buffer = address_clear ? 1'b0 : next_buffer;
    assign address_set    = address_clear ? 2'd0 : next_set;

    always @(posedge clk) begin
        read_cpl_band <= address_clear ? 5'd0 : next_cpl_band;
        read_spx_band <= address_clear ? 5'd0 : next_spx_band;
        cpl_scale     <= cpl_master_next[address_buffer];
        spx_scale     <= spx_master_next[address_buffer];
    end

    // Load the buffer select into three equal copies, one for each group of
    // readers, so that none needs a buffer tree. keep stops synthesis from
    // merging them back into one flop.
    reg flag_buffer;
    reg cpl_buffer;
    reg spx_buffer;

    (* keep *)
    always @(posedge clk) begin
        flag_buffer <= address_buffer;
        cpl_buffer  <= address_buffer;
        spx_buffer  <= address_buffer;
    end

    // Plain outputs of the buffer being read
    assign blksw    = blksw_flags[flag_buffer];
    assign dithflag = dither_flags[flag_buffer];
    assign spxblnd  = spx_blend[flag_buffer];

    // Select the band in each of the six blocks with one-hot AND-OR trees,
    // then each lane's source block. A band past the last reads as zero, and
    // so does block 6, which no source names.
    wire [1:0]  cpl_buffer_select;
    wire [1:0]  spx_buffer_select;
    wire [17:0] cpl_band_select;
    wire [16:0] spx_band_select;
    wire [55:0] cpl_band_coords;
    wire [41:0] spx_band_coords;

    assign cpl_buffer_select = 2'b01 << cpl_buffer;
    assign spx_buffer_select = 2'b01 << spx_buffer;
    assign cpl_band_select    = 18'd1 << read_cpl_band;
    assign spx_band_select    = 17'd1 << read_spx_band;

    genvar block;
    genvar lane;
    genvar term;

    generate
        for (block = 0; block < 6; block = block + 1) begin : block_bands
            wire [8*2*CPL_BANDS-1:0] cpl_terms;
            wire [6*2*SPX_BANDS-1:0] spx_terms;
            wire [8*2*CPL_BANDS-1:0] cpl_any;
            wire [6*2*SPX_BANDS-1:0] spx_any;

            for (term = 0; term < 2 * CPL_BANDS; term = term + 1) begin : cpl_select
                localparam BUFFER = term / CPL_BANDS;
                localparam BAND   = term % CPL_BANDS;
                localparam ROW    = (BUFFER * 6 + block) * CPL_BANDS + BAND;

                assign cpl_terms[8*term +: 8] = cpl_coords[8*ROW +: 8] & {8{cpl_buffer_select[BUFFER] & cpl_band_select[BAND]}};

                if (term == 0) begin : first
                    assign cpl_any[7:0] = cpl_terms[7:0];
                end else begin : rest
                    assign cpl_any[8*term +: 8] = cpl_any[8*(term-1) +: 8] | cpl_terms[8*term +: 8];
                end
            end

            for (term = 0; term < 2 * SPX_BANDS; term = term + 1) begin : spx_select
                localparam BUFFER = term / SPX_BANDS;
                localparam BAND   = term % SPX_BANDS;
                localparam ROW    = (BUFFER * 6 + block) * SPX_BANDS + BAND;

                assign spx_terms[6*term +: 6] = spx_coords[6*ROW +: 6] & {6{spx_buffer_select[BUFFER] & spx_band_select[BAND]}};

                if (term == 0) begin : first
                    assign spx_any[5:0] = spx_terms[5:0];
                end else begin : rest
                    assign spx_any[6*term +: 6] = spx_any[6*(term-1) +: 6] | spx_terms[6*term +: 6];
                end
            end

            assign cpl_band_coords[8*block +: 8] = cpl_any[8*(2*CPL_BANDS-1) +: 8];
            assign spx_band_coords[6*block +: 6] = spx_any[6*(2*SPX_BANDS-1) +: 6];
        end

        assign cpl_band_coords[55:48] = 8'd0;
        assign spx_band_coords[41:36] = 6'd0;

        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            localparam [3:0] LANE_INDEX = lane;

            wire [3:0]  lane_block;
            reg  [2:0]  cpl_from;
            reg  [2:0]  spx_from;
            wire [7:0]  cpl_sent;
            wire [5:0]  spx_sent;
            wire [3:0]  cpl_exponent;
            wire [3:0]  cpl_mantissa;
            wire [3:0]  spx_exponent;
            wire [1:0]  spx_mantissa;
            wire [15:0] cpl_scaled;
            wire [15:0] spx_scaled;
            wire [4:0]  cpl_shift;
            wire [4:0]  spx_shift;

            // Look up the lane's source blocks a cycle ahead of the read
            assign lane_block = LANE_COUNT * {2'd0, address_set} + LANE_INDEX;

            always @(posedge clk) begin
                cpl_from <= (lane_block < 4'd6) ? cpl_source_next[{address_buffer, lane_block[2:0]}] : NO_SOURCE;
                spx_from <= (lane_block < 4'd6) ? spx_source_next[{address_buffer, lane_block[2:0]}] : NO_SOURCE;
            end

            assign cpl_sent   = (cpl_from == NO_SOURCE) ? 8'd0 : cpl_band_coords[8*cpl_from +: 8];
            assign spx_sent   = (spx_from == NO_SOURCE) ? 6'd0 : spx_band_coords[6*spx_from +: 6];

            // Coordinate from exponent, mantissa and master
            assign cpl_exponent = cpl_sent[7:4];
            assign cpl_mantissa = cpl_sent[3:0];
            assign spx_exponent = spx_sent[5:2];
            assign spx_mantissa = spx_sent[1:0];
            assign cpl_scaled   = (cpl_exponent == 4'd15) ? {1'b0, cpl_mantissa, 11'd0} : {1'b0, 1'b1, cpl_mantissa, 10'd0};
            assign spx_scaled   = (spx_exponent == 4'd15) ? {1'b0, spx_mantissa, 13'd0} : {1'b0, 1'b1, spx_mantissa, 12'd0};
            assign cpl_shift    = {1'b0, cpl_exponent} + {2'd0, cpl_scale, 1'b0} + {3'd0, cpl_scale};
            assign spx_shift    = {1'b0, spx_exponent} + {2'd0, spx_scale, 1'b0} + {3'd0, spx_scale};

            always @(posedge clk) begin
                if (reset) begin
                    cplco[16*lane +: 16] <= 16'd0;
                    spxco[16*lane +: 16] <= 16'd0;
                end else begin
                    cplco[16*lane +: 16] <= cpl_scaled >> cpl_shift;
                    spxco[16*lane +: 16] <= spx_scaled >> spx_shift;
                end
            end
        end
    endgenerate

endmodule
