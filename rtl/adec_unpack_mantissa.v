// Unpacker mantissa fields

module adec_unpack_mantissa (
    input  wire         clk,
    input  wire         reset,
    input  wire         flush,
    input  wire         go,
    input  wire [2:0]   sec_chan,
    input  wire         sec_aht,
    input  wire [1:0]   sec_gaqmod,
    input  wire [7:0]   sec_end_bin,

    input  wire         bap_valid,
    input  wire [4:0]   bap_value,
    input  wire [4:0]   bap_exponent,
    input  wire [7:0]   bap_bin,
    output wire         bap_pop,

    input  wire         take,
    input  wire [32:0]  top,
    input  wire [1:0]   gain,
    input  wire         escape,
    input  wire [5:0]   length,
    output wire         ready,
    output reg  [5:0]   length0,
    output reg  [5:0]   length1,
    output reg  [5:0]   length1_escape,
    output reg  [5:0]   length2,
    output reg  [5:0]   length2_escape,
    output reg          use_code,
    output reg  [1:0]   gain_force,
    output reg  [7:0]   gain_map,
    output reg  [1:0]   escape_position,
    output reg  [14:0]  zero_mask1,
    output reg  [14:0]  zero_mask2,

    output reg          done,
    output wire         drained,
    output reg          format_error,

    output wire         field_valid,
    input  wire         field_ready,
    input  wire         dequant_empty,
    output wire [2:0]   field_kind,
    output wire [15:0]  field_value,
    output wire [4:0]   field_bap,
    output wire [4:0]   field_exponent,
    output wire [7:0]   field_bin,
    output wire [2:0]   field_index,
    output wire         field_last,
    output wire [2:0]   field_chan,
    output wire         field_aht
);

    localparam [2:0] KIND_ZERO   = 3'd0;
    localparam [2:0] KIND_SINGLE = 3'd1;
    localparam [2:0] KIND_GROUP  = 3'd2;
    localparam [2:0] KIND_PLAIN  = 3'd3;
    localparam [2:0] KIND_VECTOR = 3'd4;
    localparam [2:0] KIND_GAIN   = 3'd5;

    // Section mode
    reg        active;
    reg        final_seen;
    reg  [2:0] chan;
    reg        aht_mode;
    reg        gain_mode;
    reg  [1:0] gain_length;
    reg        gain_code_check;
    reg  [7:0] last_bin;

    // Decode the bap at the FIFO head
    reg  [2:0] head_kind;
    reg  [2:0] head_last_index;
    reg  [4:0] head_plain;
    reg  [4:0] head_bits;

    always @(*) begin
        head_bits = (bap_value == 5'd18) ? 5'd14 : (bap_value >= 5'd19) ? 5'd16 : bap_value - 5'd5;
        if (aht_mode) begin
            if (bap_value == 5'd0) begin
                head_kind       = KIND_ZERO;
                head_last_index = 3'd0;
                head_plain      = 5'd0;
            end else if (bap_value < 5'd8) begin
                head_kind       = KIND_VECTOR;
                head_last_index = 3'd0;
                head_plain      = bap_value + 5'd1;
            end else begin
                head_kind       = KIND_GAIN;
                head_last_index = 3'd5;
                head_plain      = head_bits;
            end
        end else begin
            case (bap_value)
                5'd0: begin
                    head_kind       = KIND_ZERO;
                    head_last_index = 3'd0;
                    head_plain      = 5'd0;
                end
                5'd1: begin
                    head_kind       = KIND_GROUP;
                    head_last_index = 3'd1;
                    head_plain      = 5'd5;
                end
                5'd2: begin
                    head_kind       = KIND_GROUP;
                    head_last_index = 3'd1;
                    head_plain      = 5'd7;
                end
                5'd3: begin
                    head_kind       = KIND_SINGLE;
                    head_last_index = 3'd5;
                    head_plain      = 5'd3;
                end
                5'd4: begin
                    head_kind       = KIND_GROUP;
                    head_last_index = 3'd2;
                    head_plain      = 5'd7;
                end
                5'd5: begin
                    head_kind       = KIND_SINGLE;
                    head_last_index = 3'd5;
                    head_plain      = 5'd4;
                end
                5'd14: begin
                    head_kind       = KIND_PLAIN;
                    head_last_index = 3'd5;
                    head_plain      = 5'd14;
                end
                5'd6, 5'd7, 5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13: begin
                    head_kind       = KIND_PLAIN;
                    head_last_index = 3'd5;
                    head_plain      = bap_value - 5'd1;
                end
                default: begin
                    head_kind       = KIND_PLAIN;
                    head_last_index = 3'd5;
                    head_plain      = 5'd16;
                end
            endcase
        end
    end

    // Bin queue: the next bin behind the current one
    reg        next_valid;
    reg  [2:0] next_kind;
    reg  [2:0] next_last_index;
    reg  [4:0] next_plain;
    reg  [4:0] next_bits;
    reg        next_gain;
    reg        next_final;
    reg  [4:0] next_bap;
    reg  [4:0] next_exponent;
    reg  [7:0] next_bin;

    reg        cur_valid;
    reg  [2:0] cur_kind;
    reg  [2:0] cur_last_index;
    reg  [4:0] cur_bits;
    reg        cur_gain;
    reg        cur_final;
    reg  [4:0] cur_bap;
    reg  [4:0] cur_exponent;
    reg  [7:0] cur_bin;
    reg  [2:0] field_number;
    reg        last_field;

    reg        last_fast;
    reg        run_start;

    wire       finishing;
    wire       next_move;
    wire       next_fast;
    wire       next_free;
    wire       load_next;

    assign finishing = take & last_field;
    assign next_move = next_valid & (~cur_valid | finishing);
    assign next_free = ~next_valid | next_move;
    assign load_next = active & ~final_seen & bap_valid & next_free;
    assign bap_pop   = load_next;
    assign next_fast = (next_kind == KIND_SINGLE) | (next_kind == KIND_PLAIN) | (next_kind == KIND_GAIN);

    // Run start: a plain or GAQ bin that follows a bin of another kind, or
    // that is the section's first bin. Its first field waits until every
    // field before it has left the output FIFO and the dequantizer's bin
    // queue is empty; the run then goes on at one field per cycle, since the
    // store writes a bin in fewer cycles than a run brings one.
    always @(posedge clk) begin
        if (reset | flush) begin
            last_fast <= 1'b0;
            run_start <= 1'b0;
        end else begin
            if (go)
                last_fast <= 1'b0;
            else if (next_move)
                last_fast <= next_fast;

            if (next_move)
                run_start <= next_fast & ~last_fast;
            else if (take)
                run_start <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset | flush) begin
            active     <= 1'b0;
            final_seen <= 1'b0;
            next_valid <= 1'b0;
            cur_valid  <= 1'b0;
            done       <= 1'b0;
        end else begin
            done <= finishing & cur_final;

            if (go) begin
                active     <= 1'b1;
                final_seen <= 1'b0;
            end else if (finishing & cur_final) begin
                active <= 1'b0;
            end

            if (load_next) begin
                next_valid <= 1'b1;
                final_seen <= bap_bin == last_bin;
            end else if (next_move) begin
                next_valid <= 1'b0;
            end

            if (next_move)
                cur_valid <= 1'b1;
            else if (finishing)
                cur_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (go) begin
            chan            <= sec_chan;
            aht_mode        <= sec_aht;
            gain_mode       <= sec_aht & (sec_gaqmod != 2'd0);
            gain_length     <= (sec_gaqmod == 2'd3) ? 2'd2 : 2'd1;
            gain_code_check <= sec_gaqmod == 2'd3;
            last_bin        <= sec_end_bin - 8'd1;
            case (sec_gaqmod)
                2'd1:    gain_map <= 8'b01_01_00_00;
                2'd2:    gain_map <= 8'b10_10_00_00;
                2'd3:    gain_map <= 8'b00_10_01_00;
                default: gain_map <= 8'b00_00_00_00;
            endcase
        end
    end

    always @(posedge clk) begin
        if (load_next) begin
            next_kind       <= head_kind;
            next_last_index <= head_last_index;
            next_plain      <= head_plain;
            next_bits       <= head_bits;
            next_gain       <= gain_mode & (head_kind == KIND_GAIN);
            next_final      <= bap_bin == last_bin;
            next_bap        <= bap_value;
            next_exponent   <= bap_exponent;
            next_bin        <= bap_bin;
        end
    end

    // Length candidates for the first field of a bin, gain field included
    wire [5:0] first_bits;
    wire [5:0] first_small;

    assign first_bits  = {1'b0, next_bits};
    assign first_small = {4'd0, gain_length} + first_bits;

    // Zeros that follow the leading one of an escape code, bit 14 first, for
    // small fields of m - 1 and m - 2 bits
    wire [14:0] next_mask1;
    wire [14:0] next_mask2;
    wire [14:0] cur_mask1;
    wire [14:0] cur_mask2;

    genvar zero_bit;

    generate
        for (zero_bit = 0; zero_bit < 15; zero_bit = zero_bit + 1) begin : escape_zeros
            localparam [4:0] BITS_FOR_ONE = 16 - zero_bit;
            localparam [4:0] BITS_FOR_TWO = 17 - zero_bit;

            assign next_mask1[zero_bit] = BITS_FOR_ONE < next_bits;
            assign next_mask2[zero_bit] = BITS_FOR_TWO < next_bits;
            assign cur_mask1[zero_bit]  = BITS_FOR_ONE < cur_bits;
            assign cur_mask2[zero_bit]  = BITS_FOR_TWO < cur_bits;
        end
    endgenerate

    // Length candidates for the later fields of a bin
    wire [5:0] later_bits;

    assign later_bits = {1'b0, cur_bits};

    always @(posedge clk) begin
        if (next_move) begin
            cur_kind       <= next_kind;
            cur_last_index <= next_last_index;
            cur_bits       <= next_bits;
            cur_gain       <= next_gain;
            cur_final      <= next_final;
            cur_bap        <= next_bap;
            cur_exponent   <= next_exponent;
            cur_bin        <= next_bin;
            field_number   <= 3'd0;
            last_field     <= next_last_index == 3'd0;
            if (next_gain) begin
                length0         <= first_small;
                length1         <= first_small - 6'd1;
                length1_escape  <= first_small + first_bits - 6'd1;
                length2         <= first_small - 6'd2;
                length2_escape  <= first_small + first_bits - 6'd2;
                use_code        <= 1'b1;
                gain_force      <= 2'd0;
                escape_position <= gain_length;
                zero_mask1      <= next_mask1;
                zero_mask2      <= next_mask2;
            end else begin
                length0         <= {1'b0, next_plain};
                length1         <= {1'b0, next_plain};
                length1_escape  <= {1'b0, next_plain};
                length2         <= {1'b0, next_plain};
                length2_escape  <= {1'b0, next_plain};
                use_code        <= 1'b0;
                gain_force      <= 2'd0;
                escape_position <= 2'd0;
                zero_mask1      <= 15'd0;
                zero_mask2      <= 15'd0;
            end
        end else if (take & ~last_field) begin
            field_number <= field_number + 3'd1;
            last_field   <= field_number + 3'd1 == cur_last_index;
            if (cur_gain) begin
                length0         <= later_bits;
                length1         <= later_bits - 6'd1;
                length1_escape  <= later_bits + later_bits - 6'd1;
                length2         <= later_bits - 6'd2;
                length2_escape  <= later_bits + later_bits - 6'd2;
                use_code        <= 1'b0;
                gain_force      <= gain;
                escape_position <= 2'd0;
                zero_mask1      <= cur_mask1;
                zero_mask2      <= cur_mask2;
            end
        end
    end

    // Output credits: the FIFO, stage 1 and every taken field share four
    reg  [2:0] credits;
    reg        credit_ok;
    wire       pop;
    wire [2:0] credits_next;

    assign credits_next = credits - {2'd0, take} + {2'd0, pop};
    assign ready        = cur_valid & credit_ok & ~(run_start & ~(drained & dequant_empty));
    assign drained      = credits == 3'd4;

    always @(posedge clk) begin
        if (reset | flush) begin
            credits   <= 3'd4;
            credit_ok <= 1'b1;
        end else begin
            credits   <= credits_next;
            credit_ok <= credits_next != 3'd0;
        end
    end

    // Stage 1: the taken field
    reg         s1_valid;
    reg  [2:0]  s1_kind;
    reg  [4:0]  s1_bap;
    reg  [4:0]  s1_exponent;
    reg  [7:0]  s1_bin;
    reg  [2:0]  s1_index;
    reg         s1_last;
    reg  [32:0] s1_top;
    reg  [5:0]  s1_length;
    reg  [4:0]  s1_width;
    reg         s1_signed;
    reg         s1_gain_error;

    always @(posedge clk) begin
        if (reset | flush)
            s1_valid <= 1'b0;
        else
            s1_valid <= take;
    end

    always @(posedge clk) begin
        if (take) begin
            s1_kind       <= cur_kind;
            s1_bap        <= cur_bap;
            s1_exponent   <= cur_exponent;
            s1_bin        <= cur_bin;
            s1_index      <= field_number;
            s1_last       <= last_field;
            s1_top        <= top;
            s1_length     <= length;
            s1_signed     <= (cur_kind == KIND_PLAIN) | (cur_kind == KIND_GAIN);
            s1_gain_error <= use_code & gain_code_check & (top[32:31] == 2'b11);
            if (cur_kind == KIND_GAIN)
                s1_width <= ((gain == 2'd0) | escape) ? cur_bits : cur_bits - {3'd0, gain};
            else
                s1_width <= length[4:0];
        end
    end

    // Align the field to the right and extend it
    wire [32:0] aligned;
    wire [15:0] raw;
    wire [3:0]  sign_index;
    wire        sign;
    wire [15:0] value;
    wire        range_error;

    assign aligned = s1_top >> (6'd33 - s1_length);
    assign raw     = aligned[15:0];
    assign sign_index = s1_width[3:0] - 4'd1;
    assign sign       = s1_signed & raw[sign_index];

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : extend
            assign value[bit_index] = (bit_index < s1_width) ? raw[bit_index] : sign;
        end
    endgenerate

    assign range_error = ((s1_kind == KIND_SINGLE) & (s1_bap == 5'd3) & (raw[2:0] == 3'd7))
                       | ((s1_kind == KIND_SINGLE) & (s1_bap == 5'd5) & (raw[3:0] == 4'd15))
                       | ((s1_kind == KIND_GROUP) & (s1_bap == 5'd1) & (raw[4:0] > 5'd26))
                       | ((s1_kind == KIND_GROUP) & (s1_bap == 5'd2) & (raw[6:0] > 7'd124))
                       | ((s1_kind == KIND_GROUP) & (s1_bap == 5'd4) & (raw[6:0] > 7'd120));

    always @(posedge clk) begin
        if (reset | flush)
            format_error <= 1'b0;
        else
            format_error <= s1_valid & (range_error | s1_gain_error);
    end

    // Output FIFO, head in entry 0
    localparam ENTRY_BITS = 45;

    reg  [ENTRY_BITS-1:0] entry0;
    reg  [ENTRY_BITS-1:0] entry1;
    reg  [ENTRY_BITS-1:0] entry2;
    reg  [ENTRY_BITS-1:0] entry3;
    reg  [2:0]            count;

    wire [ENTRY_BITS-1:0] entry_new;
    wire [2:0]            push_index;

    assign entry_new  = {chan, aht_mode, s1_kind, value, s1_bap, s1_exponent, s1_bin, s1_index, s1_last};
    assign pop        = (count != 3'd0) & field_ready;
    assign push_index = count - {2'd0, pop};

    always @(posedge clk) begin
        if (reset | flush)
            count <= 3'd0;
        else
            count <= count + {2'd0, s1_valid} - {2'd0, pop};
    end

    always @(posedge clk) begin
        if (s1_valid & (push_index == 3'd0))
            entry0 <= entry_new;
        else if (pop)
            entry0 <= entry1;
        if (s1_valid & (push_index == 3'd1))
            entry1 <= entry_new;
        else if (pop)
            entry1 <= entry2;
        if (s1_valid & (push_index == 3'd2))
            entry2 <= entry_new;
        else if (pop)
            entry2 <= entry3;
        if (s1_valid & (push_index == 3'd3))
            entry3 <= entry_new;
    end

    assign field_valid    = count != 3'd0;
    assign field_chan     = entry0[44:42];
    assign field_aht      = entry0[41];
    assign field_kind     = entry0[40:38];
    assign field_value    = entry0[37:22];
    assign field_bap      = entry0[21:17];
    assign field_exponent = entry0[16:12];
    assign field_bin      = entry0[11:4];
    assign field_index    = entry0[3:1];
    assign field_last     = entry0[0];

endmodule
