// Bit unpacker

module adec_unpacker (
    input  wire         clk,
    input  wire         reset,
    input  wire         abort,

    input  wire         fq_valid,
    input  wire [7:0]   fq_start,
    input  wire [2:0]   fq_substream,
    input  wire [8:0]   fq_words,
    input  wire         fq_complete,
    input  wire         fq_checked,
    input  wire         fq_dropped,
    output wire         fq_pop,

    output wire         fb_read_request,
    output wire [7:0]   fb_read_address,
    input  wire         fb_read_ack,
    input  wire         fb_read_valid,
    input  wire [127:0] fb_read_data,

    input  wire         frame_go,
    input  wire [3:0]   swept_channels,
    output wire         frame_start,
    output wire         frame_header_done,
    output wire         frame_end,
    output wire         parse_unsupported,
    output wire         parse_format_error,
    output wire         section_format_error,
    output wire         busy,

    output wire [2:0]   hdr_substream,
    output wire [2:0]   hdr_acmod,
    output wire         hdr_lfeon,
    output wire [1:0]   hdr_fscod,
    output wire [4:0]   hdr_dialnorm,
    output wire [7:0]   hdr_compr,
    output wire [1:0]   hdr_sdcycod,
    output wire [1:0]   hdr_fdcycod,
    output wire [1:0]   hdr_sgaincod,
    output wire [1:0]   hdr_dbpbcod,
    output wire [2:0]   hdr_floorcod,
    output wire [5:0]   hdr_csnroffst,
    output wire         hdr_cplinu,
    output wire [3:0]   hdr_cplbegf,
    output wire [3:0]   hdr_cplendf,
    output wire [17:0]  hdr_cplbndstrc,
    output wire [2:0]   hdr_cplfleak,
    output wire [2:0]   hdr_cplsleak,
    output wire [4:0]   hdr_chincpl,
    output wire         hdr_spxinu,
    output wire [1:0]   hdr_spxstrtf,
    output wire [2:0]   hdr_spxbegf,
    output wire [2:0]   hdr_spxendf,
    output wire [17:0]  hdr_spxbndstrc,
    output wire [4:0]   hdr_chinspx,
    output wire         hdr_cplahtinu,
    output wire [4:0]   hdr_chahtinu,
    output wire         hdr_lfeahtinu,
    output wire [7:0]   hdr_cplstrt,
    output wire [7:0]   hdr_cplend,
    output wire [7:0]   hdr_spxstrt,
    output wire [7:0]   hdr_spxend,
    output wire [7:0]   hdr_spxsrc,
    output wire [5:0]   hdr_frame_count,

    output wire         sec_start,
    output wire [2:0]   sec_chan,
    output wire         sec_buffer,
    output wire [7:0]   sec_first_bin,
    output wire [7:0]   sec_end_bin,
    output wire         sec_aht,
    output wire [1:0]   sec_expstr,
    output wire [1:0]   sec_gaqmod,
    output wire [3:0]   sec_fsnroffst,
    output wire [2:0]   sec_fgaincod,
    output wire         sec_deltbae,
    output wire [2:0]   sec_deltnseg,
    output wire [39:0]  sec_deltoffst,
    output wire [31:0]  sec_deltlen,
    output wire [23:0]  sec_deltba,
    output wire         bit_alloc_go,

    output wire         exp_field_valid,
    output wire         exp_field_absolute,
    output wire [6:0]   exp_field_value,
    input  wire         exp_done,

    input  wire         bap_valid,
    input  wire [4:0]   bap_value,
    input  wire [4:0]   bap_exponent,
    input  wire [7:0]   bap_bin,
    output wire         bap_pop,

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
    output wire         field_aht,

    output wire         si_write,
    output wire [2:0]   si_write_kind,
    output wire         si_write_buffer,
    output wire [2:0]   si_write_block,
    output wire [4:0]   si_write_band,
    output wire [7:0]   si_write_data
);

    // Parser side of the loop
    wire        parse_take_enable;
    wire [5:0]  parse_length;
    wire        mantissa_mode;
    wire        mantissa_done;
    wire        output_drained;
    wire        fetch_stop;
    wire        fetch_quiet;
    wire        parse_section_error;

    // Mantissa side of the loop
    wire        mantissa_ready;
    wire [5:0]  mantissa_length0;
    wire [5:0]  length1;
    wire [5:0]  length1_escape;
    wire [5:0]  length2;
    wire [5:0]  length2_escape;
    wire        mantissa_use_code;
    wire [1:0]  mantissa_gain_force;
    wire [7:0]  gain_map;
    wire [1:0]  escape_position;
    wire [14:0] zero_mask1;
    wire [14:0] zero_mask2;
    wire        mantissa_error;

    // Word supply
    wire [31:0] chunk0;
    wire [31:0] chunk1;
    wire        one_ready;
    wire        two_ready;
    wire [1:0]  fetch_advance;

    // Loop state: a two-chunk window and the bit offset of the next field in it
    reg  [63:0] window;
    reg  [4:0]  offset;
    reg  [31:0] offset_select;
    reg  [1:0]  window_fill;

    wire        primed;
    wire        take;
    wire [63:0] shifted;
    wire [32:0] top;

    assign primed  = window_fill[1];
    assign take    = primed & two_ready & (mantissa_mode ? mantissa_ready : parse_take_enable);
    assign shifted = window << offset;
    assign top     = shifted[63:31];

    // Read the gain code through the one-hot offset, which drives only the
    // few single-bit selects of the length decision and so needs no buffer tree
    wire [31:0] code_high_bits;
    wire [31:0] code_low_bits;
    wire [1:0]  gain_code;

    genvar k;

    generate
        for (k = 0; k < 32; k = k + 1) begin : code_bits
            assign code_high_bits[k] = window[63 - k];
            assign code_low_bits[k]  = window[62 - k];
        end
    endgenerate

    assign gain_code = {|(code_high_bits & offset_select), |(code_low_bits & offset_select)};

    // Gain of the field, from the code in the window or from the bin
    wire [5:0]  length0;
    wire        use_code;
    wire [1:0]  gain_force;
    wire [1:0]  gain;

    assign length0    = mantissa_mode ? mantissa_length0 : parse_length;
    assign use_code   = mantissa_mode & mantissa_use_code;
    assign gain_force = mantissa_mode ? mantissa_gain_force : 2'd0;
    assign gain       = use_code ? gain_map[2 * gain_code +: 2] : gain_force;

    // Look for the escape code at every start position of the unshifted
    // window, so that the compare runs beside the shifter instead of behind it.
    // The code is a one followed by small - 1 zeros. The gain code ahead of
    // the first field moves the code by up to two bits, which is applied to
    // the compare results to keep its fanout off the compare.
    wire [33:0] code_at1;
    wire [33:0] code_at2;
    wire [31:0] escape_at1;
    wire [31:0] escape_at2;
    wire        escape1;
    wire        escape2;

    generate
        for (k = 0; k < 34; k = k + 1) begin : code_positions
            assign code_at1[k] = window[63 - k] & ~|(window[62 - k -: 15] & zero_mask1);
            assign code_at2[k] = window[63 - k] & ~|(window[62 - k -: 15] & zero_mask2);
        end

        for (k = 0; k < 32; k = k + 1) begin : escape_positions
            localparam [5:0] POSITION = k;

            assign escape_at1[k] = code_at1[POSITION + {4'd0, escape_position}];
            assign escape_at2[k] = code_at2[POSITION + {4'd0, escape_position}];
        end
    endgenerate

    assign escape1 = |(escape_at1 & offset_select);
    assign escape2 = |(escape_at2 & offset_select);

    // Form every end position in parallel with the shift, then pick one
    wire [6:0]  sum0;
    wire [6:0]  sum1;
    wire [6:0]  sum1_escape;
    wire [6:0]  sum2;
    wire [6:0]  sum2_escape;
    wire [6:0]  sum;
    wire [5:0]  length;
    wire        escape;
    wire [1:0]  advance;

    assign sum0        = {2'd0, offset} + {1'b0, length0};
    assign sum1        = {2'd0, offset} + {1'b0, length1};
    assign sum1_escape = {2'd0, offset} + {1'b0, length1_escape};
    assign sum2        = {2'd0, offset} + {1'b0, length2};
    assign sum2_escape = {2'd0, offset} + {1'b0, length2_escape};

    // Pick the end position with one-hot selects, the gain and escape come last
    wire select0;
    wire select1;
    wire select1_escape;
    wire select2;
    wire select2_escape;

    assign select0        = gain == 2'd0;
    assign select1        = (gain == 2'd1) & ~escape1;
    assign select1_escape = (gain == 2'd1) & escape1;
    assign select2        = gain[1] & ~escape2;
    assign select2_escape = gain[1] & escape2;

    assign sum = ({7{select0}} & sum0)
               | ({7{select1}} & sum1)
               | ({7{select1_escape}} & sum1_escape)
               | ({7{select2}} & sum2)
               | ({7{select2_escape}} & sum2_escape);

    assign length = ({6{select0}} & length0)
                  | ({6{select1}} & length1)
                  | ({6{select1_escape}} & length1_escape)
                  | ({6{select2}} & length2)
                  | ({6{select2_escape}} & length2_escape);

    // Decode every end position ahead of the pick
    // Picking among decoded candidates keeps the 32-way decoder off the
    // one-hot pointer's path behind the gain and escape.
    wire [31:0] select_at0;
    wire [31:0] select_at1;
    wire [31:0] select_at1_escape;
    wire [31:0] select_at2;
    wire [31:0] select_at2_escape;
    wire [31:0] next_select;

    assign select_at0        = 32'd1 << sum0[4:0];
    assign select_at1        = 32'd1 << sum1[4:0];
    assign select_at1_escape = 32'd1 << sum1_escape[4:0];
    assign select_at2        = 32'd1 << sum2[4:0];
    assign select_at2_escape = 32'd1 << sum2_escape[4:0];

    assign next_select = ({32{select0}} & select_at0)
                       | ({32{select1}} & select_at1)
                       | ({32{select1_escape}} & select_at1_escape)
                       | ({32{select2}} & select_at2)
                       | ({32{select2_escape}} & select_at2_escape);

    assign escape  = (gain == 2'd1) ? escape1 : (gain == 2'd2) & escape2;
    assign advance = take ? sum[6:5] : 2'd0;

    // Prime the window with two chunks, then move it by whole chunks
    assign fetch_advance = primed ? advance : {1'b0, one_ready};

    always @(posedge clk) begin
        if (reset | frame_start | fetch_stop) begin
            window_fill   <= 2'd0;
            offset        <= 5'd0;
            offset_select <= 32'd1;
        end else if (~primed) begin
            if (one_ready)
                window_fill <= window_fill + 2'd1;
        end else if (take) begin
            offset        <= sum[4:0];
            offset_select <= next_select;
        end
    end

    always @(posedge clk) begin
        if (fetch_advance == 2'd1)
            window <= {window[31:0], chunk0};
        else if (fetch_advance == 2'd2)
            window <= {chunk0, chunk1};
    end

    assign section_format_error = parse_section_error | mantissa_error;

    adec_unpack_fetch fetch (
        .clk             (clk),
        .reset           (reset),
        .start           (frame_start),
        .stop            (fetch_stop),
        .fq_start        (fq_start),
        .fq_words        (fq_words),
        .fq_complete     (fq_complete),
        .fb_read_request (fb_read_request),
        .fb_read_address (fb_read_address),
        .fb_read_ack     (fb_read_ack),
        .fb_read_valid   (fb_read_valid),
        .fb_read_data    (fb_read_data),
        .advance         (fetch_advance),
        .chunk0          (chunk0),
        .chunk1          (chunk1),
        .one_ready       (one_ready),
        .two_ready       (two_ready),
        .quiet           (fetch_quiet)
    );

    adec_parser parser (
        .clk                  (clk),
        .reset                (reset),
        .abort                (abort),
        .fq_valid             (fq_valid),
        .fq_checked           (fq_checked),
        .fq_dropped           (fq_dropped),
        .fq_pop               (fq_pop),
        .frame_go             (frame_go),
        .swept_channels       (swept_channels),
        .frame_start          (frame_start),
        .frame_header_done    (frame_header_done),
        .frame_end            (frame_end),
        .parse_unsupported    (parse_unsupported),
        .parse_format_error   (parse_format_error),
        .section_format_error (parse_section_error),
        .busy                 (busy),
        .hdr_substream        (hdr_substream),
        .hdr_acmod            (hdr_acmod),
        .hdr_lfeon            (hdr_lfeon),
        .hdr_fscod            (hdr_fscod),
        .hdr_dialnorm         (hdr_dialnorm),
        .hdr_compr            (hdr_compr),
        .hdr_sdcycod          (hdr_sdcycod),
        .hdr_fdcycod          (hdr_fdcycod),
        .hdr_sgaincod         (hdr_sgaincod),
        .hdr_dbpbcod          (hdr_dbpbcod),
        .hdr_floorcod         (hdr_floorcod),
        .hdr_csnroffst        (hdr_csnroffst),
        .hdr_cplinu           (hdr_cplinu),
        .hdr_cplbegf          (hdr_cplbegf),
        .hdr_cplendf          (hdr_cplendf),
        .hdr_cplbndstrc       (hdr_cplbndstrc),
        .hdr_cplfleak         (hdr_cplfleak),
        .hdr_cplsleak         (hdr_cplsleak),
        .hdr_chincpl          (hdr_chincpl),
        .hdr_spxinu           (hdr_spxinu),
        .hdr_spxstrtf         (hdr_spxstrtf),
        .hdr_spxbegf          (hdr_spxbegf),
        .hdr_spxendf          (hdr_spxendf),
        .hdr_spxbndstrc       (hdr_spxbndstrc),
        .hdr_chinspx          (hdr_chinspx),
        .hdr_cplahtinu        (hdr_cplahtinu),
        .hdr_chahtinu         (hdr_chahtinu),
        .hdr_lfeahtinu        (hdr_lfeahtinu),
        .hdr_cplstrt          (hdr_cplstrt),
        .hdr_cplend           (hdr_cplend),
        .hdr_spxstrt          (hdr_spxstrt),
        .hdr_spxend           (hdr_spxend),
        .hdr_spxsrc           (hdr_spxsrc),
        .hdr_frame_count      (hdr_frame_count),
        .sec_start            (sec_start),
        .sec_chan             (sec_chan),
        .sec_buffer           (sec_buffer),
        .sec_first_bin        (sec_first_bin),
        .sec_end_bin          (sec_end_bin),
        .sec_aht              (sec_aht),
        .sec_expstr           (sec_expstr),
        .sec_gaqmod           (sec_gaqmod),
        .sec_fsnroffst        (sec_fsnroffst),
        .sec_fgaincod         (sec_fgaincod),
        .sec_deltbae          (sec_deltbae),
        .sec_deltnseg         (sec_deltnseg),
        .sec_deltoffst        (sec_deltoffst),
        .sec_deltlen          (sec_deltlen),
        .sec_deltba           (sec_deltba),
        .bit_alloc_go         (bit_alloc_go),
        .exp_field_valid      (exp_field_valid),
        .exp_field_absolute   (exp_field_absolute),
        .exp_field_value      (exp_field_value),
        .exp_done             (exp_done),
        .si_write             (si_write),
        .si_write_kind        (si_write_kind),
        .si_write_buffer      (si_write_buffer),
        .si_write_block       (si_write_block),
        .si_write_band        (si_write_band),
        .si_write_data        (si_write_data),
        .take                 (take),
        .top                  (top),
        .take_enable          (parse_take_enable),
        .length               (parse_length),
        .mantissa_mode        (mantissa_mode),
        .mantissa_done        (mantissa_done),
        .output_drained       (output_drained),
        .fetch_stop           (fetch_stop),
        .fetch_quiet          (fetch_quiet)
    );

    adec_unpack_mantissa mantissa (
        .clk             (clk),
        .reset           (reset),
        .flush           (abort),
        .go              (bit_alloc_go),
        .sec_chan        (sec_chan),
        .sec_aht         (sec_aht),
        .sec_gaqmod      (sec_gaqmod),
        .sec_end_bin     (sec_end_bin),
        .bap_valid       (bap_valid),
        .bap_value       (bap_value),
        .bap_exponent    (bap_exponent),
        .bap_bin         (bap_bin),
        .bap_pop         (bap_pop),
        .take            (take & mantissa_mode),
        .top             (top),
        .gain            (gain),
        .escape          (escape),
        .length          (length),
        .ready           (mantissa_ready),
        .length0         (mantissa_length0),
        .length1         (length1),
        .length1_escape  (length1_escape),
        .length2         (length2),
        .length2_escape  (length2_escape),
        .use_code        (mantissa_use_code),
        .gain_force      (mantissa_gain_force),
        .gain_map        (gain_map),
        .escape_position (escape_position),
        .zero_mask1      (zero_mask1),
        .zero_mask2      (zero_mask2),
        .done            (mantissa_done),
        .drained         (output_drained),
        .format_error    (mantissa_error),
        .field_valid     (field_valid),
        .field_ready     (field_ready),
        .dequant_empty   (dequant_empty),
        .field_kind      (field_kind),
        .field_value     (field_value),
        .field_bap       (field_bap),
        .field_exponent  (field_exponent),
        .field_bin       (field_bin),
        .field_index     (field_index),
        .field_last      (field_last),
        .field_chan      (field_chan),
        .field_aht       (field_aht)
    );

endmodule
