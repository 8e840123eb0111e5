// Mantissa dequantizer

module adec_dequant (
    input  wire         clk,
    input  wire         root_clk,
    input  wire         unit_enable,
    input  wire         reset,
    input  wire         test_enable,
    input  wire         abort,

    input  wire         field_valid,
    output reg          field_ready,
    output wire         queue_empty,
    input  wire [2:0]   field_kind,
    input  wire [15:0]  field_value,
    input  wire [4:0]   field_bap,
    input  wire [4:0]   field_exponent,
    input  wire [7:0]   field_bin,
    input  wire [2:0]   field_index,
    input  wire         field_last,
    input  wire [2:0]   field_chan,
    input  wire         field_aht,
    input  wire [7:0]   sec_end_bin,
    input  wire [5:0]   dithflag,
    input  wire [5:0]   frame_count,

    input  wire         cb_write_valid,
    input  wire [7:0]   cb_write_address,
    input  wire [191:0] cb_write_data,
    input  wire [7:1]   cb_loaded,
    output reg          vq_missing,

    output wire         coef_valid,
    input  wire         coef_ready,
    output wire [7:0]   coef_bin,
    output wire [143:0] coef_data,
    output wire [15:0]  coef_side,
    output wire         coef_last
);

    localparam [2:0] KIND_ZERO   = 3'd0;
    localparam [2:0] KIND_SINGLE = 3'd1;
    localparam [2:0] KIND_GROUP  = 3'd2;
    localparam [2:0] KIND_VECTOR = 3'd4;
    localparam [2:0] KIND_GAIN   = 3'd5;

    localparam [1:0] SOURCE_DITHER = 2'd0;
    localparam [1:0] SOURCE_LEVEL  = 2'd1;
    localparam [1:0] SOURCE_VALUE  = 2'd2;
    localparam [1:0] SOURCE_VECTOR = 2'd3;

    genvar b;

    // Field handshake
    wire accept;
    wire field_completes;
    wire field_ends_section;
    wire bin_starts;
    wire bin_open_next;
    wire queue_release;
    wire [2:0] queue_count_next;

    reg        bin_open;
    reg  [2:0] queue_count;

    assign accept          = field_valid && field_ready;
    assign field_completes = field_last || (field_kind == KIND_ZERO);
    assign bin_starts      = accept && !bin_open;
    assign bin_open_next   = accept ? !field_completes : bin_open;

    assign queue_count_next = queue_count + {2'b0, bin_starts} - {2'b0, queue_release};

    // Reserve a queue entry for every bin before its first field is taken.
    // A head that the IDCT starts leaves after the next cycle, well before
    // the new bin's first write four cycles after it is taken.
    wire head_leaving;

    always @(posedge clk) begin
        if (reset || abort) begin
            bin_open    <= 1'b0;
            queue_count <= 3'd0;
            field_ready <= 1'b0;
        end else begin
            bin_open    <= bin_open_next;
            queue_count <= queue_count_next;
            field_ready <= !(accept && field_kind == KIND_ZERO)
                        && (bin_open_next || queue_count_next < 3'd4
                            || (queue_count_next == 3'd4 && head_leaving));
        end
    end

    // No bin is open or waits in the queue, so a run of plain or GAQ bins
    // that starts now finds every entry free
    assign queue_empty = queue_count == 3'd0;

    // Hold end bin and dither flags from a section's first field on, because
    // the unpacker may already parse the next section's side information
    reg        section_open;
    reg  [7:0] section_end;
    reg  [5:0] section_dither;

    wire [7:0] end_bin;
    wire [5:0] dither_flags;

    assign end_bin            = section_open ? section_end : sec_end_bin;
    assign dither_flags       = section_open ? section_dither : dithflag;
    assign field_ends_section = field_completes && (field_bin == end_bin - 8'd1);

    always @(posedge clk) begin
        if (reset || abort)
            section_open <= 1'b0;
        else if (accept)
            section_open <= !field_ends_section;
    end

    always @(posedge clk) begin
        if (accept) begin
            section_end    <= end_bin;
            section_dither <= dither_flags;
        end
    end

    // Stage 1: registered field, second pass for a zero-bap bin
    reg        s1_valid;
    reg        s1_pass;
    reg  [2:0] s1_kind;
    reg [15:0] s1_value;
    reg  [4:0] s1_bap;
    reg  [4:0] s1_exponent;
    reg  [7:0] s1_bin;
    reg  [2:0] s1_index;
    reg        s1_field_last;
    reg        s1_ends_section;
    reg  [2:0] s1_chan;
    reg        s1_aht;
    reg  [5:0] s1_dither;

    always @(posedge clk) begin
        if (reset || abort) begin
            s1_valid <= 1'b0;
            s1_pass  <= 1'b0;
        end else if (accept) begin
            s1_valid <= 1'b1;
            s1_pass  <= 1'b0;
        end else if (s1_valid && s1_kind == KIND_ZERO && !s1_pass) begin
            s1_pass  <= 1'b1;
        end else begin
            s1_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            s1_kind         <= field_kind;
            s1_value        <= field_value;
            s1_bap          <= field_bap;
            s1_exponent     <= field_exponent;
            s1_bin          <= field_bin;
            s1_index        <= field_index;
            s1_field_last   <= field_last;
            s1_ends_section <= field_ends_section;
            s1_chan         <= field_chan;
            s1_aht          <= field_aht;
            s1_dither       <= dither_flags;
        end
    end

    // Codebook address, index i of table t at word 2^t - 2 + (i >> 1)
    reg        table_loaded;
    reg  [7:0] table_base;
    reg  [6:0] index_mask;
    wire       s1_vector;
    wire [7:0] vector_address;

    always @(*) begin
        case (s1_bap[2:0])
            3'd1: table_loaded = cb_loaded[1];
            3'd2: table_loaded = cb_loaded[2];
            3'd3: table_loaded = cb_loaded[3];
            3'd4: table_loaded = cb_loaded[4];
            3'd5: table_loaded = cb_loaded[5];
            3'd6: table_loaded = cb_loaded[6];
            3'd7: table_loaded = cb_loaded[7];
            default: table_loaded = 1'b0;
        endcase
    end

    always @(*) begin
        table_base = (8'd1 << s1_bap[2:0]) - 8'd2;
        index_mask = (7'd1 << s1_bap[2:0]) - 7'd1;
    end

    assign s1_vector      = s1_valid && s1_kind == KIND_VECTOR;
    assign vector_address = table_base + {1'b0, s1_value[7:1] & index_mask};

    always @(posedge clk) begin
        if (reset || abort)
            vq_missing <= 1'b0;
        else
            vq_missing <= s1_vector && !table_loaded;
    end

    // Plain and gain-adaptive mantissas, q << (24 - bits)
    reg  [4:0]  value_bits;
    wire [23:0] value_mantissa;

    always @(*) begin
        if (s1_kind == KIND_GAIN) begin
            case (s1_bap)
                5'd18:   value_bits = 5'd14;
                5'd19:   value_bits = 5'd16;
                default: value_bits = s1_bap - 5'd5;
            endcase
        end else begin
            case (s1_bap)
                5'd14:   value_bits = 5'd14;
                5'd15:   value_bits = 5'd16;
                default: value_bits = s1_bap - 5'd1;
            endcase
        end
    end

    assign value_mantissa = {8'd0, s1_value} << (5'd24 - value_bits);

    // Dither for the pass's three blocks
    wire [71:0] dither_products;

    adec_dequant_dither dither (
        .clk         (clk),
        .load        (s1_valid && s1_kind == KIND_ZERO),
        .frame_count (frame_count),
        .chan        (s1_chan),
        .pass        (s1_pass),
        .bin         (s1_bin),
        .products    (dither_products)
    );

    // Bin fields carried from stage 2 to stage 4
    localparam META_MISSING   = 0;
    localparam META_HALF      = 1;
    localparam META_DITHER    = 2;
    localparam META_AHT       = 5;
    localparam META_COUPLING  = 6;
    localparam META_ENDS      = 7;
    localparam META_COMPLETES = 8;
    localparam META_PASS      = 9;
    localparam META_INDEX     = 10;
    localparam META_BIN       = 13;
    localparam META_EXPONENT  = 21;
    localparam META_BAP       = 26;
    localparam META_KIND      = 29;
    localparam META_BITS      = 32;

    wire                 s1_completes;
    wire [2:0]           s1_dither_pass;
    wire [META_BITS-1:0] s1_meta;

    assign s1_completes   = (s1_kind == KIND_ZERO) ? s1_pass : s1_field_last;
    assign s1_dither_pass = s1_pass ? s1_dither[5:3] : s1_dither[2:0];

    assign s1_meta = {s1_kind,
                      s1_bap[2:0],
                      s1_exponent,
                      s1_bin,
                      s1_index,
                      s1_pass,
                      s1_completes,
                      s1_ends_section,
                      s1_chan == 3'd6,
                      s1_aht,
                      s1_dither_pass,
                      s1_value[0],
                      !table_loaded};

    // Stage 2: codebook request, dither multiply
    reg                  s2_valid;
    reg  [META_BITS-1:0] s2_meta;
    reg  [6:0]           s2_value;
    reg  [23:0]          s2_mantissa;

    always @(posedge clk) begin
        if (reset || abort)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin
        s2_meta     <= s1_meta;
        s2_value    <= s1_value[6:0];
        s2_mantissa <= value_mantissa;
    end

    // Register every codebook pin. A write lands one cycle after the
    // loader's strobe, with its own copy of the data, because the loader
    // shifts the next word in at once.
    reg          codebook_enable;
    reg          codebook_write;
    reg  [7:0]   codebook_address;
    reg  [191:0] codebook_write_data;

    always @(posedge clk) begin
        if (reset) begin
            codebook_enable <= 1'b0;
            codebook_write  <= 1'b0;
        end else begin
            codebook_enable <= cb_write_valid || (s1_vector && table_loaded && !abort);
            codebook_write  <= cb_write_valid;
        end
    end

    always @(posedge clk) begin
        codebook_address    <= cb_write_valid ? cb_write_address : vector_address;
        codebook_write_data <= cb_write_data;
    end

    wire [255:0] codebook_data;

    adec_sram_256x256 codebook (
        .clk        (clk),
        .reset      (reset),
        .test_enable (test_enable),
        .enable     (codebook_enable),
        .write      (codebook_write),
        .address    (codebook_address),
        .write_data ({64'd0, codebook_write_data}),
        .read_data  (codebook_data)
    );

    // Level codes, one code repeated for a single field
    wire [2:0]  s2_kind;
    wire [2:0]  s2_bap;
    wire [11:0] group_codes;
    wire        group_bad;
    reg  [3:0]  single_code;
    reg         single_bad;

    assign s2_kind = s2_meta[META_KIND +: 3];
    assign s2_bap  = s2_meta[META_BAP +: 3];

    adec_dequant_group splitter (
        .bap   ({2'd0, s2_bap}),
        .group (s2_value),
        .codes (group_codes),
        .bad   (group_bad)
    );

    always @(*) begin
        if (s2_bap == 3'd3) begin
            single_code = {1'b0, s2_value[2:0]};
            single_bad  = (s2_value[2:0] == 3'd7);
        end else begin
            single_code = s2_value[3:0];
            single_bad  = (s2_value[3:0] == 4'd15);
        end
    end

    // Stage 3: levels, write and zero masks
    reg                  s3_valid;
    reg  [META_BITS-1:0] s3_meta;
    reg  [11:0]          s3_codes;
    reg                  s3_bad;
    reg  [23:0]          s3_mantissa;

    always @(posedge clk) begin
        if (reset || abort)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
    end

    always @(posedge clk) begin
        s3_meta     <= s2_meta;
        s3_codes    <= (s2_kind == KIND_SINGLE) ? {3{single_code}} : group_codes;
        s3_bad      <= (s2_kind == KIND_SINGLE) ? single_bad : group_bad;
        s3_mantissa <= s2_mantissa;
    end

    wire [2:0] s3_kind;
    wire [2:0] s3_index;
    wire [2:0] s3_dither;
    wire       s3_group4;

    assign s3_kind   = s3_meta[META_KIND +: 3];
    assign s3_index  = s3_meta[META_INDEX +: 3];
    assign s3_dither = s3_meta[META_DITHER +: 3];
    assign s3_group4 = (s3_meta[META_BAP +: 3] == 3'd4);

    wire [71:0] levels;

    generate
        for (b = 0; b < 3; b = b + 1) begin : level_lookup
            adec_rom_levels rom (
                .bap   (s3_meta[META_BAP +: 3]),
                .code  (s3_codes[4*b +: 4]),
                .level (levels[24*b +: 24])
            );
        end
    endgenerate

    reg  [5:0] write_mask;
    reg  [5:0] zero_mask;
    reg  [1:0] source;

    generate
        for (b = 0; b < 6; b = b + 1) begin : masks
            always @(*) begin
                case (s3_kind)
                    KIND_ZERO: begin
                        write_mask[b] = (s3_meta[META_PASS] == (b >= 3));
                        zero_mask[b]  = s3_meta[META_COUPLING] || !s3_dither[b % 3];
                    end
                    KIND_SINGLE: begin
                        write_mask[b] = (s3_index == b);
                        zero_mask[b]  = s3_bad;
                    end
                    KIND_GROUP: begin
                        write_mask[b] = s3_group4 ? (s3_index == b / 2) : (s3_index == b / 3);
                        zero_mask[b]  = s3_bad;
                    end
                    KIND_VECTOR: begin
                        write_mask[b] = 1'b1;
                        zero_mask[b]  = s3_meta[META_MISSING];
                    end
                    default: begin
                        write_mask[b] = (s3_index == b);
                        zero_mask[b]  = 1'b0;
                    end
                endcase
            end
        end
    endgenerate

    always @(*) begin
        case (s3_kind)
            KIND_ZERO:   source = SOURCE_DITHER;
            KIND_SINGLE: source = SOURCE_LEVEL;
            KIND_GROUP:  source = SOURCE_LEVEL;
            KIND_VECTOR: source = SOURCE_VECTOR;
            default:     source = SOURCE_VALUE;
        endcase
    end

    // Stage 4: select, shift by the exponent, write the queue
    reg                  s4_valid;
    reg  [META_BITS-1:0] s4_meta;
    reg  [23:0]          s4_mantissa;
    reg  [71:0]          s4_levels;
    reg  [5:0]           s4_write_mask;
    reg  [5:0]           s4_zero_mask;
    reg  [1:0]           s4_source;
    reg                  s4_group4;

    always @(posedge clk) begin
        if (reset || abort)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_valid;
    end

    always @(posedge clk) begin
        s4_meta       <= s3_meta;
        s4_mantissa   <= s3_mantissa;
        s4_levels     <= levels;
        s4_write_mask <= write_mask;
        s4_zero_mask  <= zero_mask;
        s4_source     <= source;
        s4_group4     <= s3_group4;
    end

    wire [4:0]  s4_exponent;
    wire        s4_completes;
    wire        s4_zero_bap;
    wire [95:0] vector;

    assign s4_exponent  = s4_meta[META_EXPONENT +: 5];
    assign s4_completes = s4_valid && s4_meta[META_COMPLETES];
    assign s4_zero_bap  = s4_meta[META_COUPLING] && s4_meta[META_KIND +: 3] == KIND_ZERO;

    assign vector = s4_meta[META_HALF] ? codebook_data[191:96] : codebook_data[95:0];

    wire [143:0] coefficients;

    generate
        for (b = 0; b < 6; b = b + 1) begin : shift
            reg         [23:0] mantissa;
            wire        [23:0] level;
            wire signed [23:0] shifted;

            assign level = s4_group4 ? s4_levels[24*(b % 2) +: 24] : s4_levels[24*(b % 3) +: 24];

            always @(*) begin
                case (s4_source)
                    SOURCE_DITHER: mantissa = dither_products[24*(b % 3) +: 24];
                    SOURCE_LEVEL:  mantissa = level;
                    SOURCE_VALUE:  mantissa = s4_mantissa;
                    default:       mantissa = {vector[16*b +: 16], 8'd0};
                endcase
            end

            assign shifted = $signed(mantissa) >>> s4_exponent;

            assign coefficients[24*b +: 24] = s4_zero_mask[b] ? 24'd0 : shifted;
        end
    endgenerate

    // Bin queue, four entries, filled at stage 4 and emptied at issue
    reg  [575:0] queue_data;
    reg  [31:0]  queue_bin;
    reg  [23:0]  queue_side;
    reg  [3:0]   queue_ends;
    reg  [3:0]   queue_aht;
    reg  [3:0]   queue_full;
    reg  [1:0]   queue_write;
    reg  [1:0]   queue_read;
    reg  [1:0]   head_entry;

    wire [143:0] head_data;
    wire         head_aht;

    // Gate the queue's coefficients, written at stage 4 only
    wire queue_enable;
    wire queue_clk;

    assign queue_enable = unit_enable & s4_valid & (|s4_write_mask) | reset;

    adec_clock_gate gate_queue_data (
        .clk         (root_clk),
        .enable      (queue_enable),
        .test_enable (test_enable),
        .gated_clk   (queue_clk)
    );

    // Check that a closed gate holds back no write
    always @(posedge root_clk) begin
        if (unit_enable && !queue_enable)
            assert (!(s4_valid && s4_write_mask != 6'd0));
    end

    genvar e;

    generate
        for (e = 0; e < 4; e = e + 1) begin : queue_entries
            for (b = 0; b < 6; b = b + 1) begin : blocks
                always @(posedge queue_clk) begin
                    if (s4_valid && s4_write_mask[b] && queue_write == e)
                        queue_data[144*e + 24*b +: 24] <= coefficients[24*b +: 24];
                end
            end

            always @(posedge clk) begin
                if (s4_completes && queue_write == e) begin
                    queue_bin[8*e +: 8]  <= s4_meta[META_BIN +: 8];
                    queue_side[6*e +: 6] <= {s4_zero_bap, s4_zero_bap ? s4_exponent : 5'd0};
                    queue_ends[e]        <= s4_meta[META_ENDS];
                    queue_aht[e]         <= s4_meta[META_AHT];
                end
            end
        end
    endgenerate

    // Select head data with a copy of the read pointer, so the pointer
    // that decides the issue stays lightly loaded
    assign head_data = queue_data[144*head_entry +: 144];
    assign head_aht  = queue_aht[queue_read];

    // Issue the head bin to the output directly or through the IDCT
    reg  [1:0] output_count;
    reg        output_write;
    reg        output_read;

    reg        operands_ready;

    wire       issue;
    wire       issue_bypass;
    wire       issue_transform;
    wire       transform_busy;
    wire       transform_last_read;

    assign issue           = queue_full[queue_read] && !transform_busy && !output_count[1]
                          && (operands_ready || !head_aht);
    assign issue_bypass    = issue && !head_aht;
    assign issue_transform = issue && head_aht;
    assign queue_release   = issue_bypass || transform_last_read;
    assign head_leaving    = issue_transform;

    // The IDCT loads the head's first operands, blocks 0 and 1, in every
    // cycle that starts no bin and is not its second pass. They are current
    // if the head neither moved nor had those blocks written in that cycle.
    wire head_written;

    assign head_written = s4_valid && queue_write == queue_read && s4_write_mask[1:0] != 2'b00;

    always @(posedge clk) begin
        if (reset || abort)
            operands_ready <= 1'b0;
        else
            operands_ready <= !queue_release && !issue_transform && !head_written;
    end

    always @(posedge clk) begin
        if (reset || abort) begin
            queue_full  <= 4'b0000;
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            head_entry  <= 2'd0;
        end else begin
            if (s4_completes) begin
                queue_full[queue_write] <= 1'b1;
                queue_write             <= queue_write + 2'd1;
            end
            if (queue_release) begin
                queue_full[queue_read] <= 1'b0;
                queue_read             <= queue_read + 2'd1;
                head_entry             <= head_entry + 2'd1;
            end
        end
    end

    wire         result_valid;
    wire         result_tag;
    wire [143:0] results;

    adec_idct6 idct (
        .clk          (clk),
        .reset        (reset),
        .abort        (abort),
        .start        (issue_transform),
        .start_tag    (output_write),
        .values       (head_data),
        .busy         (transform_busy),
        .last_read    (transform_last_read),
        .result_valid (result_valid),
        .result_tag   (result_tag),
        .results      (results)
    );

    // Copy a bypassed bin in the cycle after its issue, from registered
    // selects. Its queue entry is released at issue but cannot be written
    // again before the next bin's stage 4, four cycles after that bin is
    // taken.
    reg          copy_valid;
    reg          copy_entry;
    reg  [1:0]   copy_source;

    wire [143:0] copy_data;

    always @(posedge clk) begin
        if (reset || abort)
            copy_valid <= 1'b0;
        else
            copy_valid <= issue_bypass;
    end

    always @(posedge clk) begin
        copy_entry  <= output_write;
        copy_source <= head_entry;
    end

    assign copy_data = queue_data[144*copy_source +: 144];

    // Output buffer, two entries, reserved in bin order at issue
    reg  [287:0] output_data;
    reg  [15:0]  output_bin;
    reg  [11:0]  output_side;
    reg  [1:0]   output_ends;
    reg  [1:0]   output_done;

    // Gate the output coefficients, loaded by a copy or an IDCT result
    wire output_enable;
    wire output_clk;

    assign output_enable = unit_enable & (copy_valid | result_valid) | reset;

    adec_clock_gate gate_output_data (
        .clk         (root_clk),
        .enable      (output_enable),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    // Check that a closed gate holds back no load
    always @(posedge root_clk) begin
        if (unit_enable && !output_enable)
            assert (!copy_valid && !result_valid);
    end

    generate
        for (e = 0; e < 2; e = e + 1) begin : output_entries
            always @(posedge clk) begin
                if (issue && output_write == e) begin
                    output_bin[8*e +: 8]  <= queue_bin[8*head_entry +: 8];
                    output_side[6*e +: 6] <= queue_side[6*head_entry +: 6];
                    output_ends[e]        <= queue_ends[head_entry];
                end
            end

            always @(posedge output_clk) begin
                if (copy_valid && copy_entry == e)
                    output_data[144*e +: 144] <= copy_data;
                else if (result_valid && result_tag == e)
                    output_data[144*e +: 144] <= results;
            end
        end
    endgenerate

    // Prepare both outcomes of the output handshake, so the late ready
    // only picks one in front of each register
    reg  [1:0] done_filled;
    wire [1:0] done_popped;
    wire [1:0] count_kept;
    wire [1:0] count_popped;

    always @(*) begin
        done_filled = output_done;
        if (copy_valid)
            done_filled[copy_entry] = 1'b1;
        if (result_valid)
            done_filled[result_tag] = 1'b1;
    end

    assign done_popped  = coef_valid ? done_filled & ~(2'b01 << output_read) : done_filled;
    assign count_kept   = output_count + {1'b0, issue};
    assign count_popped = coef_valid ? (issue ? output_count : output_count - 2'd1) : count_kept;

    always @(posedge clk) begin
        if (reset || abort) begin
            output_done  <= 2'b00;
            output_count <= 2'd0;
            output_write <= 1'b0;
            output_read  <= 1'b0;
        end else begin
            if (issue)
                output_write <= !output_write;
            output_done  <= coef_ready ? done_popped : done_filled;
            output_count <= coef_ready ? count_popped : count_kept;
            output_read  <= coef_ready ? output_read ^ coef_valid : output_read;
        end
    end

    assign coef_valid = output_done[output_read];
    assign coef_bin   = output_read ? output_bin[15:8] : output_bin[7:0];
    assign coef_data  = output_read ? output_data[287:144] : output_data[143:0];
    assign coef_side  = {10'd0, output_read ? output_side[11:6] : output_side[5:0]};
    assign coef_last  = output_ends[output_read];

endmodule
