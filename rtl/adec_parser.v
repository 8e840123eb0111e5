// Frame header and section parser

module adec_parser (
    input  wire        clk,
    input  wire        reset,
    input  wire        abort,

    input  wire        fq_valid,
    input  wire        fq_checked,
    input  wire        fq_dropped,
    output reg         fq_pop,
    input  wire        frame_go,
    input  wire [3:0]  swept_channels,

    output reg         frame_start,
    output reg         frame_header_done,
    output reg         frame_end,
    output reg         parse_unsupported,
    output reg         parse_format_error,
    output reg         section_format_error,
    output wire        busy,

    output reg  [2:0]  hdr_substream,
    output reg  [2:0]  hdr_acmod,
    output reg         hdr_lfeon,
    output reg  [1:0]  hdr_fscod,
    output reg  [4:0]  hdr_dialnorm,
    output reg  [7:0]  hdr_compr,
    output reg  [1:0]  hdr_sdcycod,
    output reg  [1:0]  hdr_fdcycod,
    output reg  [1:0]  hdr_sgaincod,
    output reg  [1:0]  hdr_dbpbcod,
    output reg  [2:0]  hdr_floorcod,
    output reg  [5:0]  hdr_csnroffst,
    output reg         hdr_cplinu,
    output reg  [3:0]  hdr_cplbegf,
    output reg  [3:0]  hdr_cplendf,
    output reg  [17:0] hdr_cplbndstrc,
    output reg  [2:0]  hdr_cplfleak,
    output reg  [2:0]  hdr_cplsleak,
    output reg  [4:0]  hdr_chincpl,
    output reg         hdr_spxinu,
    output reg  [1:0]  hdr_spxstrtf,
    output reg  [2:0]  hdr_spxbegf,
    output reg  [2:0]  hdr_spxendf,
    output reg  [17:0] hdr_spxbndstrc,
    output reg  [4:0]  hdr_chinspx,
    output reg         hdr_cplahtinu,
    output reg  [4:0]  hdr_chahtinu,
    output reg         hdr_lfeahtinu,
    output reg  [7:0]  hdr_cplstrt,
    output reg  [7:0]  hdr_cplend,
    output reg  [7:0]  hdr_spxstrt,
    output reg  [7:0]  hdr_spxend,
    output reg  [7:0]  hdr_spxsrc,
    output reg  [5:0]  hdr_frame_count,

    output reg         sec_start,
    output reg  [2:0]  sec_chan,
    output reg         sec_buffer,
    output reg  [7:0]  sec_first_bin,
    output reg  [7:0]  sec_end_bin,
    output reg         sec_aht,
    output reg  [1:0]  sec_expstr,
    output reg  [1:0]  sec_gaqmod,
    output reg  [3:0]  sec_fsnroffst,
    output reg  [2:0]  sec_fgaincod,
    output reg         sec_deltbae,
    output reg  [2:0]  sec_deltnseg,
    output reg  [39:0] sec_deltoffst,
    output reg  [31:0] sec_deltlen,
    output reg  [23:0] sec_deltba,
    output reg         bit_alloc_go,

    output reg         exp_field_valid,
    output reg         exp_field_absolute,
    output reg  [6:0]  exp_field_value,
    input  wire        exp_done,

    output reg         si_write,
    output reg  [2:0]  si_write_kind,
    output reg         si_write_buffer,
    output reg  [2:0]  si_write_block,
    output reg  [4:0]  si_write_band,
    output reg  [7:0]  si_write_data,

    input  wire        take,
    input  wire [32:0] top,
    output reg         take_enable,
    output reg  [5:0]  length,
    output reg         mantissa_mode,
    input  wire        mantissa_done,
    input  wire        output_drained,
    output reg         fetch_stop,
    input  wire        fetch_quiet
);

    localparam [5:0] IDLE        = 6'd0;
    localparam [5:0] H_SYNC      = 6'd1;
    localparam [5:0] H_INFO      = 6'd2;
    localparam [5:0] H_BSI       = 6'd3;
    localparam [5:0] H_COMPR     = 6'd4;
    localparam [5:0] H_FLAGS     = 6'd5;
    localparam [5:0] H_CPLRANGE  = 6'd6;
    localparam [5:0] H_CPLCALC   = 6'd7;
    localparam [5:0] H_CPLBND    = 6'd8;
    localparam [5:0] H_CPLLEAK   = 6'd9;
    localparam [5:0] H_SPXINU    = 6'd10;
    localparam [5:0] H_SPXRANGE  = 6'd11;
    localparam [5:0] H_SPXCALC   = 6'd12;
    localparam [5:0] H_SPXCHECK  = 6'd13;
    localparam [5:0] H_SPXBND    = 6'd14;
    localparam [5:0] H_SPXCH     = 6'd15;
    localparam [5:0] H_AHTCPL    = 6'd16;
    localparam [5:0] H_AHTCH     = 6'd17;
    localparam [5:0] H_AHTLFE    = 6'd18;
    localparam [5:0] H_DONE      = 6'd19;
    localparam [5:0] SEC_NEXT    = 6'd20;
    localparam [5:0] SEC_WAIT    = 6'd21;
    localparam [5:0] S_BLKSW     = 6'd22;
    localparam [5:0] S_DITH      = 6'd23;
    localparam [5:0] S_MSTRCPL   = 6'd24;
    localparam [5:0] S_CPLCOE    = 6'd25;
    localparam [5:0] S_CPLCO     = 6'd26;
    localparam [5:0] S_SPXHEAD   = 6'd27;
    localparam [5:0] S_SPXCOE    = 6'd28;
    localparam [5:0] S_SPXCO     = 6'd29;
    localparam [5:0] S_EXPSTR    = 6'd30;
    localparam [5:0] S_CHBW      = 6'd31;
    localparam [5:0] S_SECCALC   = 6'd32;
    localparam [5:0] S_GRPCALC   = 6'd33;
    localparam [5:0] S_ABSEXP    = 6'd34;
    localparam [5:0] S_GROUPS    = 6'd35;
    localparam [5:0] S_SNR       = 6'd36;
    localparam [5:0] S_DELTBAE   = 6'd37;
    localparam [5:0] S_DELTNSEG  = 6'd38;
    localparam [5:0] S_DELTSEG   = 6'd39;
    localparam [5:0] S_GAQMOD    = 6'd40;
    localparam [5:0] S_BAGO      = 6'd41;
    localparam [5:0] S_MANT      = 6'd42;
    localparam [5:0] F_DRAIN     = 6'd43;
    localparam [5:0] F_POP       = 6'd44;
    localparam [5:0] F_END       = 6'd45;
    localparam [5:0] FAIL        = 6'd46;
    localparam [5:0] ABORT       = 6'd47;

    localparam [2:0] SI_BLKSW    = 3'd0;
    localparam [2:0] SI_DITHFLAG = 3'd1;
    localparam [2:0] SI_CPLCO    = 3'd2;
    localparam [2:0] SI_CPLREP   = 3'd3;
    localparam [2:0] SI_MSTRCPL  = 3'd4;
    localparam [2:0] SI_SPXCO    = 3'd5;
    localparam [2:0] SI_SPXREP   = 3'd6;
    localparam [2:0] SI_SPXHEAD  = 3'd7;

    localparam [2:0] CHAN_LFE = 3'd5;
    localparam [2:0] CHAN_CPL = 3'd6;

    reg  [5:0] state;
    reg  [5:0] frame_counter;
    reg        size_known;
    reg  [14:0] bits_left;

    // Frame-level flags that no unit outside reads
    reg        ahte;
    reg        blkswe;
    reg        dithflage;
    reg  [2:0] channels;
    reg  [4:0] subband_bits;
    reg  [4:0] cpl_subbands;
    reg  [4:0] cpl_last_band;
    reg  [3:0] spx_begin_sub;
    reg  [4:0] spx_end_sub;
    reg  [4:0] spx_subbands;
    reg  [4:0] spx_last_band;

    // Section walk
    reg  [2:0] phase;
    reg  [2:0] channel;
    reg  [2:0] lane_sections;
    reg  [2:0] pending_chan;
    reg  [2:0] section_chan;
    reg        section_buffer;
    reg        section_cpl;
    reg        section_lfe;
    reg        section_coupled;
    reg        section_spx;
    reg        section_aht;
    reg  [1:0] expstr;
    reg  [5:0] bandwidth;
    reg  [6:0] group_base;
    reg  [6:0] count;
    reg        last_item;
    reg  [2:0] block;
    reg  [4:0] band;
    reg  [2:0] segment;
    reg        exp_done_seen;

    // Delta segment slots are written by constant index
    integer    slot;

    wire       step;
    wire       in_header;
    wire       header_overrun;
    wire       flags_unsupported;

    assign step      = take_enable ? take : 1'b1;
    assign in_header = (state >= H_SYNC) & (state <= H_DONE);
    assign busy      = state != IDLE;

    // Fail a header field that runs past the end of the frame
    // Each field taken after frmsiz is compared with the bits left, so the
    // verdict comes with the field itself. In the flags group the fields with
    // a rule on their value always lie inside the frame, so that rule is
    // judged first there.
    assign header_overrun    = take & in_header & size_known & ({9'd0, length} > bits_left);
    assign flags_unsupported = ~top[32] | top[31] | top[30] | top[29] | top[28];

    always @(posedge clk) begin
        if (take & (state == H_INFO))
            bits_left <= {top[27:18], 5'd0};
        else if (take & in_header)
            bits_left <= bits_left - {9'd0, length};
    end

    // Field bits at fixed places in the window
    wire [4:0]  channel_mask;
    wire [4:0]  channel_first;
    wire [4:0]  channel_after_leak;
    wire [17:0] structure_bits;
    wire [5:0]  block_flags;
    wire [2:0]  acmod_channels;

    genvar i;

    generate
        for (i = 0; i < 5; i = i + 1) begin : channel_bits
            assign channel_mask[i]       = i < channels;
            assign channel_first[i]      = channel_mask[i] & top[32 - i];
            assign channel_after_leak[i] = channel_mask[i] & top[26 - i];
        end
        for (i = 1; i < 18; i = i + 1) begin : subband_flags
            assign structure_bits[i] = (i <= subband_bits) & top[33 - i];
        end
        for (i = 0; i < 6; i = i + 1) begin : block_bits
            assign block_flags[i] = top[32 - i];
        end
    endgenerate

    assign structure_bits[0] = 1'b0;

    assign acmod_channels = (top[28:26] == 3'd0) ? 3'd2 :
                            (top[28:26] == 3'd1) ? 3'd1 :
                            (top[28:26] == 3'd2) ? 3'd2 :
                            (top[28:26] == 3'd7) ? 3'd5 :
                            (top[28:26] == 3'd3) ? 3'd3 :
                            (top[28:26] == 3'd4) ? 3'd3 : 3'd4;

    // Coupling and SPX ranges
    wire [3:0] spx_begin_next;
    wire [4:0] spx_end_next;
    wire [4:0] cpl_structure_count;
    wire [4:0] spx_structure_count;

    assign spx_begin_next = (hdr_spxbegf < 3'd6) ? {1'b0, hdr_spxbegf} + 4'd2 : {hdr_spxbegf, 1'b0} - 4'd3;
    assign spx_end_next   = (hdr_spxendf < 3'd3) ? {2'd0, hdr_spxendf} + 5'd5 : {1'b0, hdr_spxendf, 1'b0} + 5'd3;

    // Count the joined subbands
    wire [4:0] cpl_running [0:17];
    wire [4:0] spx_running [0:17];

    assign cpl_running[0] = 5'd0;
    assign spx_running[0] = 5'd0;

    generate
        for (i = 1; i < 18; i = i + 1) begin : structure_count
            assign cpl_running[i] = cpl_running[i - 1] + {4'd0, hdr_cplbndstrc[i]};
            assign spx_running[i] = spx_running[i - 1] + {4'd0, hdr_spxbndstrc[i]};
        end
    endgenerate

    assign cpl_structure_count = cpl_running[17];
    assign spx_structure_count = spx_running[17];

    // Next section, its type and the lane gate
    wire       pending_cpl;
    wire       pending_lfe;
    wire       pending_full;
    wire       pending_coupled;
    wire       pending_spx;
    wire       pending_aht;
    wire       lane_gate;

    assign pending_cpl     = pending_chan == CHAN_CPL;
    assign pending_lfe     = pending_chan == CHAN_LFE;
    assign pending_full    = ~pending_cpl & ~pending_lfe;
    assign pending_coupled = pending_full & hdr_cplinu & hdr_chincpl[pending_chan];
    assign pending_spx     = pending_full & hdr_spxinu & hdr_chinspx[pending_chan];
    assign pending_aht     = pending_cpl ? hdr_cplahtinu : pending_lfe ? hdr_lfeahtinu : hdr_chahtinu[pending_chan];
    assign lane_gate       = pending_cpl | (({1'b0, swept_channels} + 5'd1) >= {2'd0, lane_sections});

    // Section range and exponent groups
    wire       section_full;
    wire       section_bandwidth;
    wire [7:0] section_end;
    wire [6:0] section_base;
    wire [6:0] group_pairs;
    wire [6:0] group_quads;

    assign section_full      = ~section_cpl & ~section_lfe;
    assign section_bandwidth = section_full & ~section_coupled & ~section_spx;

    assign section_end  = section_cpl     ? hdr_cplend :
                          section_lfe     ? 8'd7 :
                          section_coupled ? hdr_cplstrt :
                          section_spx     ? hdr_spxstrt :
                          8'd73 + {2'd0, bandwidth} + {1'b0, bandwidth, 1'b0};
    assign section_base = section_cpl     ? {cpl_subbands, 2'd0} :
                          section_coupled ? 7'd12 + {1'b0, hdr_cplbegf, 2'd0} :
                          section_spx     ? 7'd8 + {1'b0, spx_begin_sub, 2'd0} :
                          7'd24 + {1'b0, bandwidth};
    assign group_pairs  = (group_base + 7'd1) >> 1;
    assign group_quads  = (group_base + 7'd3) >> 2;

    always @(posedge clk) begin
        if (reset) begin
            state                <= IDLE;
            frame_counter        <= 6'd0;
            hdr_frame_count      <= 6'd0;
            take_enable          <= 1'b0;
            length               <= 6'd0;
            mantissa_mode        <= 1'b0;
            fq_pop               <= 1'b0;
            fetch_stop           <= 1'b0;
            frame_start          <= 1'b0;
            frame_header_done    <= 1'b0;
            frame_end            <= 1'b0;
            parse_unsupported    <= 1'b0;
            parse_format_error   <= 1'b0;
            section_format_error <= 1'b0;
            sec_start            <= 1'b0;
            bit_alloc_go         <= 1'b0;
            exp_field_valid      <= 1'b0;
            si_write             <= 1'b0;
            size_known           <= 1'b0;
            exp_done_seen        <= 1'b0;
        end else begin
            fq_pop               <= 1'b0;
            fetch_stop           <= 1'b0;
            frame_start          <= 1'b0;
            frame_header_done    <= 1'b0;
            frame_end            <= 1'b0;
            parse_unsupported    <= 1'b0;
            parse_format_error   <= 1'b0;
            section_format_error <= 1'b0;
            sec_start            <= 1'b0;
            bit_alloc_go         <= 1'b0;
            exp_field_valid      <= 1'b0;
            si_write             <= 1'b0;

            if (exp_done)
                exp_done_seen <= 1'b1;

            // A frame already popped ignores abort
            if (abort & (state != IDLE) & (state != F_END)) begin
                state         <= ABORT;
                take_enable   <= 1'b0;
                mantissa_mode <= 1'b0;
                fetch_stop    <= 1'b1;
            end else if (header_overrun & (state != H_FLAGS)) begin
                parse_format_error <= 1'b1;
                state              <= FAIL;
                take_enable        <= 1'b0;
                fetch_stop         <= 1'b1;
            end else begin
                case (state)
                    // Pop a cut frame that never started without counting it
                    IDLE: begin
                        if (fq_valid & fq_dropped) begin
                            if (fq_checked)
                                state <= F_POP;
                        end else if (fq_valid & frame_go) begin
                            frame_start     <= 1'b1;
                            hdr_frame_count <= frame_counter;
                            frame_counter   <= frame_counter + 6'd1;
                            size_known      <= 1'b0;
                            state           <= H_SYNC;
                            take_enable     <= 1'b1;
                            length          <= 6'd16;
                        end
                    end

                    H_SYNC: begin
                        if (step) begin
                            if (top[32:17] != 16'h0B77) begin
                                parse_format_error <= 1'b1;
                                state              <= FAIL;
                                take_enable        <= 1'b0;
                                fetch_stop         <= 1'b1;
                            end else begin
                                state  <= H_INFO;
                                length <= 6'd16;
                            end
                        end
                    end

                    H_INFO: begin
                        if (step) begin
                            size_known <= 1'b1;
                            if (top[32:31] != 2'd0) begin
                                parse_unsupported <= 1'b1;
                                state             <= FAIL;
                                take_enable       <= 1'b0;
                                fetch_stop        <= 1'b1;
                            end else begin
                                state  <= H_BSI;
                                length <= 6'd19;
                            end
                        end
                    end

                    H_BSI: begin
                        if (step) begin
                            channels <= acmod_channels;
                            if ((top[32:31] == 2'd3) | (top[30:29] != 2'd3) | (top[24:20] != 5'd16)) begin
                                parse_unsupported <= 1'b1;
                                state             <= FAIL;
                                take_enable       <= 1'b0;
                                fetch_stop        <= 1'b1;
                            end else if (top[14]) begin
                                state  <= H_COMPR;
                                length <= 6'd8;
                            end else begin
                                state  <= H_FLAGS;
                                length <= 6'd26;
                            end
                        end
                    end

                    H_COMPR: begin
                        if (step) begin
                            state  <= H_FLAGS;
                            length <= 6'd26;
                        end
                    end

                    H_FLAGS: begin
                        if (step) begin
                            ahte      <= top[27];
                            blkswe    <= top[26];
                            dithflage <= top[25];
                            if (flags_unsupported) begin
                                parse_unsupported <= 1'b1;
                                state             <= FAIL;
                                take_enable       <= 1'b0;
                                fetch_stop        <= 1'b1;
                            end else if (header_overrun) begin
                                parse_format_error <= 1'b1;
                                state              <= FAIL;
                                take_enable        <= 1'b0;
                                fetch_stop         <= 1'b1;
                            end else if (top[7]) begin
                                state  <= H_CPLRANGE;
                                length <= 6'd8;
                            end else begin
                                state  <= H_SPXINU;
                                length <= 6'd1;
                            end
                        end
                    end

                    H_CPLRANGE: begin
                        if (step) begin
                            if ({1'b0, top[32:29]} > {1'b0, top[28:25]} + 5'd2) begin
                                parse_format_error <= 1'b1;
                                state              <= FAIL;
                                take_enable        <= 1'b0;
                                fetch_stop         <= 1'b1;
                            end else begin
                                state       <= H_CPLCALC;
                                take_enable <= 1'b0;
                            end
                        end
                    end

                    H_CPLCALC: begin
                        subband_bits <= {1'b0, hdr_cplendf} + 5'd2 - {1'b0, hdr_cplbegf};
                        cpl_subbands <= {1'b0, hdr_cplendf} + 5'd3 - {1'b0, hdr_cplbegf};
                        take_enable  <= 1'b1;
                        if ({1'b0, hdr_cplendf} + 5'd2 == {1'b0, hdr_cplbegf}) begin
                            state  <= H_CPLLEAK;
                            length <= 6'd6 + {3'd0, channels};
                        end else begin
                            state  <= H_CPLBND;
                            length <= {2'd0, hdr_cplendf} + 6'd2 - {2'd0, hdr_cplbegf};
                        end
                    end

                    H_CPLBND: begin
                        if (step) begin
                            state  <= H_CPLLEAK;
                            length <= 6'd6 + {3'd0, channels};
                        end
                    end

                    H_CPLLEAK: begin
                        if (step) begin
                            if (channel_after_leak == 5'd0) begin
                                parse_format_error <= 1'b1;
                                state              <= FAIL;
                                take_enable        <= 1'b0;
                                fetch_stop         <= 1'b1;
                            end else begin
                                state  <= H_SPXINU;
                                length <= 6'd1;
                            end
                        end
                    end

                    H_SPXINU: begin
                        if (step) begin
                            if (top[32]) begin
                                state  <= H_SPXRANGE;
                                length <= 6'd8;
                            end else if (~ahte) begin
                                state       <= H_DONE;
                                take_enable <= 1'b0;
                            end else if (hdr_cplinu) begin
                                state  <= H_AHTCPL;
                                length <= 6'd1;
                            end else begin
                                state  <= H_AHTCH;
                                length <= {3'd0, channels};
                            end
                        end
                    end

                    H_SPXRANGE: begin
                        if (step) begin
                            state       <= H_SPXCALC;
                            take_enable <= 1'b0;
                        end
                    end

                    H_SPXCALC: begin
                        spx_begin_sub <= spx_begin_next;
                        spx_end_sub   <= spx_end_next;
                        state         <= H_SPXCHECK;
                    end

                    H_SPXCHECK: begin
                        subband_bits <= spx_end_sub - 5'd1 - {1'b0, spx_begin_sub};
                        spx_subbands <= spx_end_sub - {1'b0, spx_begin_sub};
                        if (({1'b0, spx_begin_sub} >= spx_end_sub) | (hdr_spxsrc >= hdr_spxstrt) | (hdr_cplinu & (hdr_cplend > hdr_spxstrt))) begin
                            parse_format_error <= 1'b1;
                            state              <= FAIL;
                            fetch_stop         <= 1'b1;
                        end else if (spx_end_sub == {1'b0, spx_begin_sub} + 5'd1) begin
                            state       <= H_SPXCH;
                            take_enable <= 1'b1;
                            length      <= {3'd0, channels};
                        end else begin
                            state       <= H_SPXBND;
                            take_enable <= 1'b1;
                            length      <= {1'b0, spx_end_sub} - 6'd1 - {2'd0, spx_begin_sub};
                        end
                    end

                    H_SPXBND: begin
                        if (step) begin
                            state  <= H_SPXCH;
                            length <= {3'd0, channels};
                        end
                    end

                    H_SPXCH: begin
                        if (step) begin
                            if (~ahte) begin
                                state       <= H_DONE;
                                take_enable <= 1'b0;
                            end else if (hdr_cplinu) begin
                                state  <= H_AHTCPL;
                                length <= 6'd1;
                            end else begin
                                state  <= H_AHTCH;
                                length <= {3'd0, channels};
                            end
                        end
                    end

                    H_AHTCPL: begin
                        if (step) begin
                            state  <= H_AHTCH;
                            length <= {3'd0, channels};
                        end
                    end

                    H_AHTCH: begin
                        if (step) begin
                            if (hdr_lfeon) begin
                                state  <= H_AHTLFE;
                                length <= 6'd1;
                            end else begin
                                state       <= H_DONE;
                                take_enable <= 1'b0;
                            end
                        end
                    end

                    H_AHTLFE: begin
                        if (step) begin
                            state       <= H_DONE;
                            take_enable <= 1'b0;
                        end
                    end

                    H_DONE: begin
                        cpl_last_band     <= cpl_subbands - cpl_structure_count - 5'd1;
                        spx_last_band     <= spx_subbands - spx_structure_count - 5'd1;
                        frame_header_done <= 1'b1;
                        phase             <= 3'd0;
                        channel           <= 3'd0;
                        lane_sections     <= 3'd0;
                        state             <= SEC_NEXT;
                    end

                    SEC_NEXT: begin
                        case (phase)
                            3'd0: begin
                                phase   <= 3'd1;
                                channel <= 3'd0;
                                if (hdr_cplinu) begin
                                    pending_chan <= CHAN_CPL;
                                    state        <= SEC_WAIT;
                                end
                            end
                            3'd1: begin
                                if (channel == channels) begin
                                    phase   <= 3'd2;
                                    channel <= 3'd0;
                                end else begin
                                    channel <= channel + 3'd1;
                                    if (hdr_cplinu & hdr_chincpl[channel]) begin
                                        pending_chan <= channel;
                                        state        <= SEC_WAIT;
                                    end
                                end
                            end
                            3'd2: begin
                                if (channel == channels) begin
                                    phase <= 3'd3;
                                end else begin
                                    channel <= channel + 3'd1;
                                    if (~(hdr_cplinu & hdr_chincpl[channel])) begin
                                        pending_chan <= channel;
                                        state        <= SEC_WAIT;
                                    end
                                end
                            end
                            3'd3: begin
                                phase <= 3'd4;
                                if (hdr_lfeon) begin
                                    pending_chan <= CHAN_LFE;
                                    state        <= SEC_WAIT;
                                end
                            end
                            default: begin
                                state      <= F_DRAIN;
                                fetch_stop <= 1'b1;
                            end
                        endcase
                    end

                    SEC_WAIT: begin
                        if (lane_gate) begin
                            section_chan    <= pending_chan;
                            section_cpl     <= pending_cpl;
                            section_lfe     <= pending_lfe;
                            section_coupled <= pending_coupled;
                            section_spx     <= pending_spx;
                            section_aht     <= pending_aht;
                            section_buffer  <= ~pending_cpl & lane_sections[0];
                            if (~pending_cpl)
                                lane_sections <= lane_sections + 3'd1;
                            if (pending_cpl) begin
                                state       <= S_EXPSTR;
                                take_enable <= 1'b1;
                                length      <= 6'd2;
                            end else begin
                                state       <= S_BLKSW;
                                take_enable <= pending_full & blkswe;
                                length      <= 6'd6;
                            end
                        end
                    end

                    S_BLKSW: begin
                        if (step) begin
                            si_write        <= 1'b1;
                            si_write_kind   <= SI_BLKSW;
                            si_write_buffer <= section_buffer;
                            si_write_data   <= take_enable ? {2'd0, block_flags} : 8'd0;
                            state           <= S_DITH;
                            take_enable     <= section_full & dithflage;
                            length          <= 6'd6;
                        end
                    end

                    S_DITH: begin
                        if (step) begin
                            si_write        <= 1'b1;
                            si_write_kind   <= SI_DITHFLAG;
                            si_write_buffer <= section_buffer;
                            si_write_data   <= take_enable ? {2'd0, block_flags} : 8'h3F;
                            take_enable     <= 1'b1;
                            if (section_coupled) begin
                                state  <= S_MSTRCPL;
                                length <= 6'd2;
                            end else if (section_spx) begin
                                state  <= S_SPXHEAD;
                                length <= 6'd7;
                            end else begin
                                state  <= S_EXPSTR;
                                length <= 6'd2;
                            end
                        end
                    end

                    S_MSTRCPL: begin
                        if (step) begin
                            si_write        <= 1'b1;
                            si_write_kind   <= SI_MSTRCPL;
                            si_write_buffer <= section_buffer;
                            si_write_data   <= {6'd0, top[32:31]};
                            block           <= 3'd0;
                            state           <= S_CPLCOE;
                            length          <= 6'd1;
                        end
                    end

                    S_CPLCOE: begin
                        if (step) begin
                            band <= 5'd0;
                            if (top[32]) begin
                                state  <= S_CPLCO;
                                length <= 6'd8;
                            end else begin
                                si_write        <= 1'b1;
                                si_write_kind   <= SI_CPLREP;
                                si_write_buffer <= section_buffer;
                                si_write_block  <= block;
                                si_write_band   <= 5'd0;
                                si_write_data   <= 8'd0;
                                if (block == 3'd0)
                                    section_format_error <= 1'b1;
                                if (block == 3'd5) begin
                                    state  <= section_spx ? S_SPXHEAD : S_EXPSTR;
                                    length <= section_spx ? 6'd7 : 6'd2;
                                end else begin
                                    block <= block + 3'd1;
                                end
                            end
                        end
                    end

                    S_CPLCO: begin
                        if (step) begin
                            si_write        <= 1'b1;
                            si_write_kind   <= SI_CPLCO;
                            si_write_buffer <= section_buffer;
                            si_write_block  <= block;
                            si_write_band   <= band;
                            si_write_data   <= top[32:25];
                            if (band != cpl_last_band) begin
                                band <= band + 5'd1;
                            end else if (block != 3'd5) begin
                                block  <= block + 3'd1;
                                state  <= S_CPLCOE;
                                length <= 6'd1;
                            end else begin
                                state  <= section_spx ? S_SPXHEAD : S_EXPSTR;
                                length <= section_spx ? 6'd7 : 6'd2;
                            end
                        end
                    end

                    S_SPXHEAD: begin
                        if (step) begin
                            si_write        <= 1'b1;
                            si_write_kind   <= SI_SPXHEAD;
                            si_write_buffer <= section_buffer;
                            si_write_data   <= {1'b0, top[30:26], top[32:31]};
                            block           <= 3'd0;
                            state           <= S_SPXCOE;
                            length          <= 6'd1;
                        end
                    end

                    S_SPXCOE: begin
                        if (step) begin
                            band <= 5'd0;
                            if (top[32]) begin
                                state  <= S_SPXCO;
                                length <= 6'd6;
                            end else begin
                                si_write        <= 1'b1;
                                si_write_kind   <= SI_SPXREP;
                                si_write_buffer <= section_buffer;
                                si_write_block  <= block;
                                si_write_band   <= 5'd0;
                                si_write_data   <= 8'd0;
                                if (block == 3'd0)
                                    section_format_error <= 1'b1;
                                if (block == 3'd5) begin
                                    state  <= S_EXPSTR;
                                    length <= 6'd2;
                                end else begin
                                    block <= block + 3'd1;
                                end
                            end
                        end
                    end

                    S_SPXCO: begin
                        if (step) begin
                            si_write        <= 1'b1;
                            si_write_kind   <= SI_SPXCO;
                            si_write_buffer <= section_buffer;
                            si_write_block  <= block;
                            si_write_band   <= band;
                            si_write_data   <= {2'd0, top[32:27]};
                            if (band != spx_last_band) begin
                                band <= band + 5'd1;
                            end else if (block != 3'd5) begin
                                block  <= block + 3'd1;
                                state  <= S_SPXCOE;
                                length <= 6'd1;
                            end else begin
                                state  <= S_EXPSTR;
                                length <= 6'd2;
                            end
                        end
                    end

                    // A bad strategy reads as D15
                    S_EXPSTR: begin
                        if (step) begin
                            if ((top[32:31] == 2'd0) | (section_lfe & (top[32:31] != 2'd1))) begin
                                expstr               <= 2'd1;
                                section_format_error <= 1'b1;
                            end else begin
                                expstr <= top[32:31];
                            end
                            bandwidth <= 6'd0;
                            if (section_bandwidth) begin
                                state  <= S_CHBW;
                                length <= 6'd6;
                            end else begin
                                state       <= S_SECCALC;
                                take_enable <= 1'b0;
                            end
                        end
                    end

                    S_CHBW: begin
                        if (step) begin
                            if (top[32:27] > 6'd60) begin
                                bandwidth            <= 6'd60;
                                section_format_error <= 1'b1;
                            end else begin
                                bandwidth <= top[32:27];
                            end
                            state       <= S_SECCALC;
                            take_enable <= 1'b0;
                        end
                    end

                    S_SECCALC: begin
                        sec_start     <= 1'b1;
                        sec_chan      <= section_chan;
                        sec_buffer    <= section_buffer;
                        sec_aht       <= section_aht;
                        sec_expstr    <= expstr;
                        sec_first_bin <= section_cpl ? hdr_cplstrt : 8'd0;
                        sec_end_bin   <= section_end;
                        sec_gaqmod    <= 2'd0;
                        sec_deltbae   <= 1'b0;
                        sec_deltnseg  <= 3'd0;
                        sec_deltoffst <= 40'd0;
                        sec_deltlen   <= 32'd0;
                        sec_deltba    <= 24'd0;
                        exp_done_seen <= 1'b0;
                        group_base    <= section_base;
                        state         <= S_GRPCALC;
                    end

                    S_GRPCALC: begin
                        if (section_lfe)
                            count <= 7'd2;
                        else if (expstr == 2'd1)
                            count <= group_base;
                        else if (expstr == 2'd2)
                            count <= group_pairs;
                        else
                            count <= group_quads;
                        state       <= S_ABSEXP;
                        take_enable <= 1'b1;
                        length      <= 6'd4;
                    end

                    S_ABSEXP: begin
                        if (step) begin
                            exp_field_valid    <= 1'b1;
                            exp_field_absolute <= 1'b1;
                            exp_field_value    <= {3'd0, top[32:29]};
                            last_item          <= count == 7'd1;
                            state              <= S_GROUPS;
                            length             <= 6'd7;
                        end
                    end

                    S_GROUPS: begin
                        if (step) begin
                            exp_field_valid    <= 1'b1;
                            exp_field_absolute <= 1'b0;
                            exp_field_value    <= top[32:26];
                            count              <= count - 7'd1;
                            last_item          <= count == 7'd2;
                            if (last_item) begin
                                state  <= S_SNR;
                                length <= 6'd7;
                            end
                        end
                    end

                    S_SNR: begin
                        if (step) begin
                            sec_fsnroffst <= top[32:29];
                            sec_fgaincod  <= top[28:26];
                            if (~section_lfe) begin
                                state  <= S_DELTBAE;
                                length <= 6'd1;
                            end else if (section_aht) begin
                                state  <= S_GAQMOD;
                                length <= 6'd2;
                            end else begin
                                state       <= S_BAGO;
                                take_enable <= 1'b0;
                            end
                        end
                    end

                    S_DELTBAE: begin
                        if (step) begin
                            sec_deltbae <= top[32];
                            if (top[32]) begin
                                state  <= S_DELTNSEG;
                                length <= 6'd3;
                            end else if (section_aht) begin
                                state  <= S_GAQMOD;
                                length <= 6'd2;
                            end else begin
                                state       <= S_BAGO;
                                take_enable <= 1'b0;
                            end
                        end
                    end

                    S_DELTNSEG: begin
                        if (step) begin
                            sec_deltnseg <= top[32:30];
                            segment      <= 3'd0;
                            state        <= S_DELTSEG;
                            length       <= 6'd12;
                        end
                    end

                    S_DELTSEG: begin
                        if (step) begin
                            for (slot = 0; slot < 8; slot = slot + 1) begin
                                if ({29'd0, segment} == slot) begin
                                    sec_deltoffst[5 * slot +: 5] <= top[32:28];
                                    sec_deltlen[4 * slot +: 4]   <= top[27:24];
                                    sec_deltba[3 * slot +: 3]    <= top[23:21];
                                end
                            end
                            segment                         <= segment + 3'd1;
                            if (segment == sec_deltnseg) begin
                                if (section_aht) begin
                                    state  <= S_GAQMOD;
                                    length <= 6'd2;
                                end else begin
                                    state       <= S_BAGO;
                                    take_enable <= 1'b0;
                                end
                            end
                        end
                    end

                    S_GAQMOD: begin
                        if (step) begin
                            sec_gaqmod  <= top[32:31];
                            state       <= S_BAGO;
                            take_enable <= 1'b0;
                        end
                    end

                    S_BAGO: begin
                        if (exp_done_seen | exp_done) begin
                            bit_alloc_go  <= 1'b1;
                            mantissa_mode <= 1'b1;
                            state         <= S_MANT;
                        end
                    end

                    S_MANT: begin
                        if (mantissa_done) begin
                            mantissa_mode <= 1'b0;
                            state         <= SEC_NEXT;
                        end
                    end

                    // Pop one cycle after the check, so that an abort for a failed check comes first
                    F_DRAIN: begin
                        if (output_drained & fetch_quiet & fq_checked)
                            state <= F_POP;
                    end

                    F_POP: begin
                        fq_pop <= 1'b1;
                        state  <= F_END;
                    end

                    F_END: begin
                        frame_end <= 1'b1;
                        state     <= IDLE;
                    end

                    // Take back the count of a cut frame
                    ABORT: begin
                        if (fq_checked & fetch_quiet) begin
                            fq_pop <= 1'b1;
                            state  <= F_END;
                            if (fq_dropped)
                                frame_counter <= hdr_frame_count;
                        end
                    end

                    default: begin
                        take_enable <= 1'b0;
                    end
                endcase
            end
        end
    end

    // Header fields, held until the next frame starts
    always @(posedge clk) begin
        if (reset) begin
            hdr_substream  <= 3'd0;
            hdr_acmod      <= 3'd0;
            hdr_lfeon      <= 1'b0;
            hdr_fscod      <= 2'd0;
            hdr_dialnorm   <= 5'd0;
            hdr_compr      <= 8'd0;
            hdr_sdcycod    <= 2'd0;
            hdr_fdcycod    <= 2'd0;
            hdr_sgaincod   <= 2'd0;
            hdr_dbpbcod    <= 2'd0;
            hdr_floorcod   <= 3'd0;
            hdr_csnroffst  <= 6'd0;
            hdr_cplinu     <= 1'b0;
            hdr_spxinu     <= 1'b0;
        end else if (step) begin
            case (state)
                H_INFO: begin
                    hdr_substream <= top[30:28];
                end
                H_BSI: begin
                    hdr_fscod    <= top[32:31];
                    hdr_acmod    <= top[28:26];
                    hdr_lfeon    <= top[25];
                    hdr_dialnorm <= top[19:15];
                    hdr_compr    <= 8'd0;
                    hdr_cplinu   <= 1'b0;
                    hdr_spxinu   <= 1'b0;
                end
                H_COMPR: begin
                    hdr_compr <= top[32:25];
                end
                H_FLAGS: begin
                    hdr_sdcycod   <= top[24:23];
                    hdr_fdcycod   <= top[22:21];
                    hdr_sgaincod  <= top[20:19];
                    hdr_dbpbcod   <= top[18:17];
                    hdr_floorcod  <= top[16:14];
                    hdr_csnroffst <= top[13:8];
                    hdr_cplinu    <= top[7];
                end
                H_SPXINU: begin
                    hdr_spxinu <= top[32];
                end
                default: begin
                end
            endcase
        end
    end

    // Coupling, SPX and AHT fields, cleared while the frame starts
    always @(posedge clk) begin
        if (reset | frame_start) begin
            hdr_cplbegf    <= 4'd0;
            hdr_cplendf    <= 4'd0;
            hdr_cplbndstrc <= 18'd0;
            hdr_cplfleak   <= 3'd0;
            hdr_cplsleak   <= 3'd0;
            hdr_chincpl    <= 5'd0;
            hdr_spxstrtf   <= 2'd0;
            hdr_spxbegf    <= 3'd0;
            hdr_spxendf    <= 3'd0;
            hdr_spxbndstrc <= 18'd0;
            hdr_chinspx    <= 5'd0;
            hdr_cplahtinu  <= 1'b0;
            hdr_chahtinu   <= 5'd0;
            hdr_lfeahtinu  <= 1'b0;
            hdr_cplstrt    <= 8'd0;
            hdr_cplend     <= 8'd0;
            hdr_spxstrt    <= 8'd0;
            hdr_spxend     <= 8'd0;
            hdr_spxsrc     <= 8'd0;
        end else if (step) begin
            case (state)
                H_CPLRANGE: begin
                    hdr_cplbegf <= top[32:29];
                    hdr_cplendf <= top[28:25];
                    hdr_cplstrt <= 8'd37 + {top[32:29], 3'd0} + {1'b0, top[32:29], 2'd0};
                    hdr_cplend  <= 8'd73 + {top[28:25], 3'd0} + {1'b0, top[28:25], 2'd0};
                end
                H_CPLBND: begin
                    hdr_cplbndstrc <= structure_bits;
                end
                H_CPLLEAK: begin
                    hdr_cplfleak <= top[32:30];
                    hdr_cplsleak <= top[29:27];
                    hdr_chincpl  <= channel_after_leak;
                end
                H_SPXRANGE: begin
                    hdr_spxstrtf <= top[32:31];
                    hdr_spxbegf  <= top[30:28];
                    hdr_spxendf  <= top[27:25];
                end
                H_SPXCALC: begin
                    hdr_spxstrt <= 8'd25 + {spx_begin_next, 3'd0} + {1'b0, spx_begin_next, 2'd0};
                    hdr_spxend  <= 8'd25 + {spx_end_next, 3'd0} + {1'b0, spx_end_next, 2'd0};
                    hdr_spxsrc  <= 8'd25 + {3'd0, hdr_spxstrtf, 3'd0} + {4'd0, hdr_spxstrtf, 2'd0};
                end
                H_SPXBND: begin
                    hdr_spxbndstrc <= structure_bits;
                end
                H_SPXCH: begin
                    hdr_chinspx <= channel_first;
                end
                H_AHTCPL: begin
                    hdr_cplahtinu <= top[32];
                end
                H_AHTCH: begin
                    hdr_chahtinu <= channel_first;
                end
                H_AHTLFE: begin
                    hdr_lfeahtinu <= top[32];
                end
                default: begin
                end
            endcase
        end
    end

endmodule
