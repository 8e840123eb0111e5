// Blanco-ADEC top

module adec #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire        s_axis_tlast,
    input  wire [4:0]  s_axis_tuser,

    output wire [31:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire        m_axis_tlast,
    output wire [14:0] m_axis_tuser,

    output wire        status_busy,
    output wire [6:0]  status_events,
    output wire [2:0]  status_substream,
    output wire [4:0]  status_dialnorm,
    output wire [7:0]  status_compr,
    output wire        irq,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // Reset register next to the pin
    reg reset;

    always @(posedge clk) begin
        reset <= ~rst_n;
    end

    // Scan chains are stitched after synthesis
    assign scan_out = 16'd0;

    // Gated clocks
    wire             clk_core;
    wire             clk_bit_alloc;
    wire             clk_window;
    wire [LANES-1:0] clk_lane;
    wire             enable_core;
    wire             enable_bit_alloc;
    wire             enable_window;
    wire [LANES-1:0] enable_lane;

    adec_clock_gate gate_core (
        .clk         (clk),
        .enable      (enable_core),
        .test_enable (scan_mode),
        .gated_clk   (clk_core)
    );

    adec_clock_gate gate_bit_alloc (
        .clk         (clk),
        .enable      (enable_bit_alloc),
        .test_enable (scan_mode),
        .gated_clk   (clk_bit_alloc)
    );

    adec_clock_gate gate_window (
        .clk         (clk),
        .enable      (enable_window),
        .test_enable (scan_mode),
        .gated_clk   (clk_window)
    );

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gate_lanes
            adec_clock_gate gate (
                .clk         (clk),
                .enable      (enable_lane[lane]),
                .test_enable (scan_mode),
                .gated_clk   (clk_lane[lane])
            );
        end
    endgenerate

    // Frame buffer write
    wire         fb_write_valid;
    wire [7:0]   fb_write_address;
    wire [127:0] fb_write_data;
    wire         fb_write_ready;

    // Frame buffer read
    wire         fb_read_request;
    wire [7:0]   fb_read_address;
    wire         fb_read_ack;
    wire         fb_read_valid;
    wire [127:0] fb_read_data;

    // Frame queue head
    wire         fq_valid;
    wire [7:0]   fq_start;
    wire [2:0]   fq_substream;
    wire [8:0]   fq_words;
    wire         fq_complete;
    wire         fq_checked;
    wire         fq_crc_error;
    wire         fq_size_error;
    wire         fq_dropped;
    wire         fq_pop;

    // Configuration beats
    wire         cfg_beat_valid;
    wire [31:0]  cfg_beat_data;
    wire         cfg_beat_first;
    wire         cfg_beat_last;
    wire         cfg_beat_ready;
    wire         cfg_drop;
    wire         cfg_allow;

    // Configuration state
    wire [191:0] cfg_map;
    wire [6:0]   cfg_irq_enable;
    wire         cfg_irq_clear_valid;
    wire [6:0]   cfg_irq_clear;
    wire         cfg_error;
    wire         cfg_busy;
    wire         cb_write_valid;
    wire [7:0]   cb_write_address;
    wire [191:0] cb_write_data;
    wire [7:1]   cb_loaded;

    // Frame control
    wire         abort;
    wire         frame_go;
    wire         frame_ok;
    wire         stream_busy;

    // Unpacker events
    wire         frame_start;
    wire         frame_header_done;
    wire         frame_end;
    wire         parse_unsupported;
    wire         parse_format_error;
    wire         section_format_error;
    wire         unpacker_busy;

    // Frame header
    wire [2:0]   hdr_substream;
    wire [2:0]   hdr_acmod;
    wire         hdr_lfeon;
    wire [1:0]   hdr_fscod;
    wire [4:0]   hdr_dialnorm;
    wire [7:0]   hdr_compr;
    wire [1:0]   hdr_sdcycod;
    wire [1:0]   hdr_fdcycod;
    wire [1:0]   hdr_sgaincod;
    wire [1:0]   hdr_dbpbcod;
    wire [2:0]   hdr_floorcod;
    wire [5:0]   hdr_csnroffst;
    wire         hdr_cplinu;
    wire [3:0]   hdr_cplbegf;
    wire [3:0]   hdr_cplendf;
    wire [17:0]  hdr_cplbndstrc;
    wire [2:0]   hdr_cplfleak;
    wire [2:0]   hdr_cplsleak;
    wire [4:0]   hdr_chincpl;
    wire         hdr_spxinu;
    wire [1:0]   hdr_spxstrtf;
    wire [2:0]   hdr_spxbegf;
    wire [2:0]   hdr_spxendf;
    wire [17:0]  hdr_spxbndstrc;
    wire [4:0]   hdr_chinspx;
    wire         hdr_cplahtinu;
    wire [4:0]   hdr_chahtinu;
    wire         hdr_lfeahtinu;
    wire [7:0]   hdr_cplstrt;
    wire [7:0]   hdr_cplend;
    wire [7:0]   hdr_spxstrt;
    wire [7:0]   hdr_spxend;
    wire [7:0]   hdr_spxsrc;
    wire [5:0]   hdr_frame_count;

    // Channel section
    wire         sec_start;
    wire [2:0]   sec_chan;
    wire         sec_buffer;
    wire [7:0]   sec_first_bin;
    wire [7:0]   sec_end_bin;
    wire         sec_aht;
    wire [1:0]   sec_expstr;
    wire [1:0]   sec_gaqmod;
    wire [3:0]   sec_fsnroffst;
    wire [2:0]   sec_fgaincod;
    wire         sec_deltbae;
    wire [2:0]   sec_deltnseg;
    wire [39:0]  sec_deltoffst;
    wire [31:0]  sec_deltlen;
    wire [23:0]  sec_deltba;
    wire         bit_alloc_go;

    // Exponent fields
    wire         exp_field_valid;
    wire         exp_field_absolute;
    wire [6:0]   exp_field_value;
    wire         exp_done;
    wire         exp_format_error;
    wire [7:0]   exp_read_offset;
    wire [4:0]   exp_read_data;

    // Bap FIFO head
    wire         bap_valid;
    wire [4:0]   bap_value;
    wire [4:0]   bap_exponent;
    wire [7:0]   bap_bin;
    wire         bap_pop;
    wire         bit_alloc_busy;

    // Mantissa fields
    wire         field_valid;
    wire         field_ready;
    wire         dequant_empty;
    wire [2:0]   field_kind;
    wire [15:0]  field_value;
    wire [4:0]   field_bap;
    wire [4:0]   field_exponent;
    wire [7:0]   field_bin;
    wire [2:0]   field_index;
    wire         field_last;
    wire [2:0]   field_chan;
    wire         field_aht;

    // Side information
    wire         si_write;
    wire [2:0]   si_write_kind;
    wire         si_write_buffer;
    wire [2:0]   si_write_block;
    wire [4:0]   si_write_band;
    wire [7:0]   si_write_data;
    wire [5:0]   si_write_dithflag;
    wire         si_next_buffer;
    wire [1:0]   si_next_set;
    wire [4:0]   si_next_cpl_band;
    wire [4:0]   si_next_spx_band;
    wire [LANES*16-1:0] si_cplco;
    wire [LANES*16-1:0] si_spxco;
    wire [5:0]   si_blksw;
    wire [5:0]   si_dithflag;
    wire [4:0]   si_spxblnd;

    // Coefficient words
    wire         coef_valid;
    wire         coef_ready;
    wire [7:0]   coef_bin;
    wire [143:0] coef_data;
    wire [15:0]  coef_side;
    wire         coef_last;
    wire         vq_missing;

    // Sweep progress
    wire [3:0]   swept_channels;
    wire         sweep_frame_done;
    wire         sweep_frame_has_pcm;

    // Lane input
    wire                      lane_in_valid;
    wire                      lane_in_ready;
    wire                      lane_in_first;
    wire [4:0]                lane_in_group;
    wire [LANES*8*24-1:0]     lane_in_data;
    wire [LANES-1:0]          lane_in_short;
    wire [2:0]                lane_in_line;
    wire [2:0]                lane_in_block;
    wire                      lane_in_frame_last;

    wire [LANES-1:0]          lane_busy;

    // Silence and line marks
    wire         silence_valid;
    wire         silence_ready;
    wire [13:0]  silence_tag;
    wire         silence_last;
    wire         line_clear_valid;
    wire [7:0]   line_clear_mask;
    wire         pcm_frame_done;
    wire         window_busy;

    adec_stream_in stream_in (
        .clk                (clk),
        .reset              (reset),
        .rst_n              (rst_n),
        .s_axis_tdata       (s_axis_tdata),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tready      (s_axis_tready),
        .s_axis_tlast       (s_axis_tlast),
        .s_axis_tuser       (s_axis_tuser),
        .fb_write_valid     (fb_write_valid),
        .fb_write_address   (fb_write_address),
        .fb_write_data      (fb_write_data),
        .fb_write_ready     (fb_write_ready),
        .fq_valid           (fq_valid),
        .fq_start           (fq_start),
        .fq_substream       (fq_substream),
        .fq_words           (fq_words),
        .fq_complete        (fq_complete),
        .fq_checked         (fq_checked),
        .fq_crc_error       (fq_crc_error),
        .fq_size_error      (fq_size_error),
        .fq_dropped         (fq_dropped),
        .fq_pop             (fq_pop),
        .cfg_beat_valid     (cfg_beat_valid),
        .cfg_beat_data      (cfg_beat_data),
        .cfg_beat_first     (cfg_beat_first),
        .cfg_beat_last      (cfg_beat_last),
        .cfg_beat_ready     (cfg_beat_ready),
        .cfg_drop           (cfg_drop),
        .cfg_allow          (cfg_allow),
        .busy               (stream_busy)
    );

    adec_frame_buffer frame_buffer (
        .clk                (clk),
        .reset              (reset),
        .test_enable        (scan_mode),
        .write_valid        (fb_write_valid),
        .write_address      (fb_write_address),
        .write_data         (fb_write_data),
        .write_ready        (fb_write_ready),
        .read_request       (fb_read_request),
        .read_address       (fb_read_address),
        .read_ack           (fb_read_ack),
        .read_valid         (fb_read_valid),
        .read_data          (fb_read_data)
    );

    adec_config configuration (
        .clk                (clk),
        .reset              (reset),
        .beat_valid         (cfg_beat_valid),
        .beat_data          (cfg_beat_data),
        .beat_first         (cfg_beat_first),
        .beat_last          (cfg_beat_last),
        .beat_ready         (cfg_beat_ready),
        .drop               (cfg_drop),
        .channel_map        (cfg_map),
        .irq_enable         (cfg_irq_enable),
        .irq_clear_valid    (cfg_irq_clear_valid),
        .irq_clear          (cfg_irq_clear),
        .error              (cfg_error),
        .busy               (cfg_busy),
        .cb_write_valid     (cb_write_valid),
        .cb_write_address   (cb_write_address),
        .cb_write_data      (cb_write_data),
        .cb_loaded          (cb_loaded)
    );

    adec_unpacker unpacker (
        .clk                (clk_core),
        .reset              (reset),
        .abort              (abort),
        .fq_valid           (fq_valid),
        .fq_start           (fq_start),
        .fq_substream       (fq_substream),
        .fq_words           (fq_words),
        .fq_complete        (fq_complete),
        .fq_checked         (fq_checked),
        .fq_dropped         (fq_dropped),
        .fq_pop             (fq_pop),
        .fb_read_request    (fb_read_request),
        .fb_read_address    (fb_read_address),
        .fb_read_ack        (fb_read_ack),
        .fb_read_valid      (fb_read_valid),
        .fb_read_data       (fb_read_data),
        .frame_go           (frame_go),
        .swept_channels     (swept_channels),
        .frame_start        (frame_start),
        .frame_header_done  (frame_header_done),
        .frame_end          (frame_end),
        .parse_unsupported  (parse_unsupported),
        .parse_format_error (parse_format_error),
        .section_format_error (section_format_error),
        .busy               (unpacker_busy),
        .hdr_substream      (hdr_substream),
        .hdr_acmod          (hdr_acmod),
        .hdr_lfeon          (hdr_lfeon),
        .hdr_fscod          (hdr_fscod),
        .hdr_dialnorm       (hdr_dialnorm),
        .hdr_compr          (hdr_compr),
        .hdr_sdcycod        (hdr_sdcycod),
        .hdr_fdcycod        (hdr_fdcycod),
        .hdr_sgaincod       (hdr_sgaincod),
        .hdr_dbpbcod        (hdr_dbpbcod),
        .hdr_floorcod       (hdr_floorcod),
        .hdr_csnroffst      (hdr_csnroffst),
        .hdr_cplinu         (hdr_cplinu),
        .hdr_cplbegf        (hdr_cplbegf),
        .hdr_cplendf        (hdr_cplendf),
        .hdr_cplbndstrc     (hdr_cplbndstrc),
        .hdr_cplfleak       (hdr_cplfleak),
        .hdr_cplsleak       (hdr_cplsleak),
        .hdr_chincpl        (hdr_chincpl),
        .hdr_spxinu         (hdr_spxinu),
        .hdr_spxstrtf       (hdr_spxstrtf),
        .hdr_spxbegf        (hdr_spxbegf),
        .hdr_spxendf        (hdr_spxendf),
        .hdr_spxbndstrc     (hdr_spxbndstrc),
        .hdr_chinspx        (hdr_chinspx),
        .hdr_cplahtinu      (hdr_cplahtinu),
        .hdr_chahtinu       (hdr_chahtinu),
        .hdr_lfeahtinu      (hdr_lfeahtinu),
        .hdr_cplstrt        (hdr_cplstrt),
        .hdr_cplend         (hdr_cplend),
        .hdr_spxstrt        (hdr_spxstrt),
        .hdr_spxend         (hdr_spxend),
        .hdr_spxsrc         (hdr_spxsrc),
        .hdr_frame_count    (hdr_frame_count),
        .sec_start          (sec_start),
        .sec_chan           (sec_chan),
        .sec_buffer         (sec_buffer),
        .sec_first_bin      (sec_first_bin),
        .sec_end_bin        (sec_end_bin),
        .sec_aht            (sec_aht),
        .sec_expstr         (sec_expstr),
        .sec_gaqmod         (sec_gaqmod),
        .sec_fsnroffst      (sec_fsnroffst),
        .sec_fgaincod       (sec_fgaincod),
        .sec_deltbae        (sec_deltbae),
        .sec_deltnseg       (sec_deltnseg),
        .sec_deltoffst      (sec_deltoffst),
        .sec_deltlen        (sec_deltlen),
        .sec_deltba         (sec_deltba),
        .bit_alloc_go       (bit_alloc_go),
        .exp_field_valid    (exp_field_valid),
        .exp_field_absolute (exp_field_absolute),
        .exp_field_value    (exp_field_value),
        .exp_done           (exp_done),
        .bap_valid          (bap_valid),
        .bap_value          (bap_value),
        .bap_exponent       (bap_exponent),
        .bap_bin            (bap_bin),
        .bap_pop            (bap_pop),
        .field_valid        (field_valid),
        .field_ready        (field_ready),
        .dequant_empty      (dequant_empty),
        .field_kind         (field_kind),
        .field_value        (field_value),
        .field_bap          (field_bap),
        .field_exponent     (field_exponent),
        .field_bin          (field_bin),
        .field_index        (field_index),
        .field_last         (field_last),
        .field_chan         (field_chan),
        .field_aht          (field_aht),
        .si_write           (si_write),
        .si_write_kind      (si_write_kind),
        .si_write_buffer    (si_write_buffer),
        .si_write_block     (si_write_block),
        .si_write_band      (si_write_band),
        .si_write_data      (si_write_data)
    );

    adec_side_info #(
        .LANES (LANES)
    ) side_info (
        .clk                (clk_core),
        .root_clk           (clk),
        .unit_enable        (enable_core),
        .reset              (reset),
        .test_enable        (scan_mode),
        .abort              (abort),
        .write              (si_write),
        .write_kind         (si_write_kind),
        .write_buffer       (si_write_buffer),
        .write_block        (si_write_block),
        .write_band         (si_write_band),
        .write_data         (si_write_data),
        .write_dithflag     (si_write_dithflag),
        .next_buffer        (si_next_buffer),
        .next_set           (si_next_set),
        .next_cpl_band      (si_next_cpl_band),
        .next_spx_band      (si_next_spx_band),
        .cplco              (si_cplco),
        .spxco              (si_spxco),
        .blksw              (si_blksw),
        .dithflag           (si_dithflag),
        .spxblnd            (si_spxblnd)
    );

    adec_exponent exponent (
        .clk                (clk_core),
        .root_clk           (clk),
        .unit_enable        (enable_core),
        .reset              (reset),
        .test_enable        (scan_mode),
        .abort              (abort),
        .sec_start          (sec_start),
        .sec_chan           (sec_chan),
        .sec_expstr         (sec_expstr),
        .sec_first_bin      (sec_first_bin),
        .sec_end_bin        (sec_end_bin),
        .field_valid        (exp_field_valid),
        .field_absolute     (exp_field_absolute),
        .field_value        (exp_field_value),
        .done               (exp_done),
        .format_error       (exp_format_error),
        .read_offset        (exp_read_offset),
        .read_data          (exp_read_data)
    );

    adec_bit_alloc bit_alloc (
        .clk                (clk_bit_alloc),
        .reset              (reset),
        .abort              (abort),
        .go                 (bit_alloc_go),
        .sec_chan           (sec_chan),
        .sec_first_bin      (sec_first_bin),
        .sec_end_bin        (sec_end_bin),
        .sec_aht            (sec_aht),
        .sec_fsnroffst      (sec_fsnroffst),
        .sec_fgaincod       (sec_fgaincod),
        .sec_deltbae        (sec_deltbae),
        .sec_deltnseg       (sec_deltnseg),
        .sec_deltoffst      (sec_deltoffst),
        .sec_deltlen        (sec_deltlen),
        .sec_deltba         (sec_deltba),
        .hdr_fscod          (hdr_fscod),
        .hdr_sdcycod        (hdr_sdcycod),
        .hdr_fdcycod        (hdr_fdcycod),
        .hdr_sgaincod       (hdr_sgaincod),
        .hdr_dbpbcod        (hdr_dbpbcod),
        .hdr_floorcod       (hdr_floorcod),
        .hdr_csnroffst      (hdr_csnroffst),
        .hdr_cplfleak       (hdr_cplfleak),
        .hdr_cplsleak       (hdr_cplsleak),
        .exp_read_offset    (exp_read_offset),
        .exp_read_data      (exp_read_data),
        .bap_valid          (bap_valid),
        .bap_value          (bap_value),
        .bap_exponent       (bap_exponent),
        .bap_bin            (bap_bin),
        .bap_pop            (bap_pop),
        .busy               (bit_alloc_busy)
    );

    adec_dequant dequant (
        .clk                (clk_core),
        .root_clk           (clk),
        .unit_enable        (enable_core),
        .reset              (reset),
        .test_enable        (scan_mode),
        .abort              (abort),
        .field_valid        (field_valid),
        .field_ready        (field_ready),
        .queue_empty        (dequant_empty),
        .field_kind         (field_kind),
        .field_value        (field_value),
        .field_bap          (field_bap),
        .field_exponent     (field_exponent),
        .field_bin          (field_bin),
        .field_index        (field_index),
        .field_last         (field_last),
        .field_chan         (field_chan),
        .field_aht          (field_aht),
        .sec_end_bin        (sec_end_bin),
        .dithflag           (si_write_dithflag),
        .frame_count        (hdr_frame_count),
        .cb_write_valid     (cb_write_valid),
        .cb_write_address   (cb_write_address),
        .cb_write_data      (cb_write_data),
        .cb_loaded          (cb_loaded),
        .vq_missing         (vq_missing),
        .coef_valid         (coef_valid),
        .coef_ready         (coef_ready),
        .coef_bin           (coef_bin),
        .coef_data          (coef_data),
        .coef_side          (coef_side),
        .coef_last          (coef_last)
    );

    adec_sweep #(
        .LANES (LANES)
    ) sweep (
        .clk                (clk_core),
        .root_clk           (clk),
        .unit_enable        (enable_core),
        .reset              (reset),
        .test_enable        (scan_mode),
        .abort              (abort),
        .frame_start        (frame_start),
        .frame_ok           (frame_ok),
        .channel_map        (cfg_map),
        .hdr_substream      (hdr_substream),
        .hdr_acmod          (hdr_acmod),
        .hdr_lfeon          (hdr_lfeon),
        .hdr_cplinu         (hdr_cplinu),
        .hdr_cplbegf        (hdr_cplbegf),
        .hdr_cplendf        (hdr_cplendf),
        .hdr_cplbndstrc     (hdr_cplbndstrc),
        .hdr_chincpl        (hdr_chincpl),
        .hdr_spxinu         (hdr_spxinu),
        .hdr_spxbegf        (hdr_spxbegf),
        .hdr_spxendf        (hdr_spxendf),
        .hdr_spxbndstrc     (hdr_spxbndstrc),
        .hdr_chinspx        (hdr_chinspx),
        .hdr_cplstrt        (hdr_cplstrt),
        .hdr_cplend         (hdr_cplend),
        .hdr_spxstrt        (hdr_spxstrt),
        .hdr_spxend         (hdr_spxend),
        .hdr_spxsrc         (hdr_spxsrc),
        .hdr_frame_count    (hdr_frame_count),
        .sec_start          (sec_start),
        .sec_chan           (sec_chan),
        .sec_buffer         (sec_buffer),
        .sec_end_bin        (sec_end_bin),
        .coef_valid         (coef_valid),
        .coef_ready         (coef_ready),
        .coef_bin           (coef_bin),
        .coef_data          (coef_data),
        .coef_side          (coef_side),
        .coef_last          (coef_last),
        .si_next_buffer     (si_next_buffer),
        .si_next_set        (si_next_set),
        .si_next_cpl_band   (si_next_cpl_band),
        .si_next_spx_band   (si_next_spx_band),
        .si_cplco           (si_cplco),
        .si_spxco           (si_spxco),
        .si_blksw           (si_blksw),
        .si_dithflag        (si_dithflag),
        .si_spxblnd         (si_spxblnd),
        .swept_channels     (swept_channels),
        .frame_done         (sweep_frame_done),
        .frame_has_pcm      (sweep_frame_has_pcm),
        .lane_in_valid      (lane_in_valid),
        .lane_in_ready      (lane_in_ready),
        .lane_in_first      (lane_in_first),
        .lane_in_group      (lane_in_group),
        .lane_in_data       (lane_in_data),
        .lane_in_short      (lane_in_short),
        .lane_in_line       (lane_in_line),
        .lane_in_block      (lane_in_block),
        .lane_in_frame_last (lane_in_frame_last)
    );

    adec_transform #(
        .LANES (LANES)
    ) transform (
        .clk                (clk),
        .clk_lane           (clk_lane),
        .clk_window         (clk_window),
        .enable_window      (enable_window),
        .reset              (reset),
        .test_enable        (scan_mode),
        .rst_n              (rst_n),
        .in_valid           (lane_in_valid),
        .in_ready           (lane_in_ready),
        .in_first           (lane_in_first),
        .in_group           (lane_in_group),
        .in_data            (lane_in_data),
        .in_short           (lane_in_short),
        .in_line            (lane_in_line),
        .in_block           (lane_in_block),
        .in_frame_last      (lane_in_frame_last),
        .silence_valid      (silence_valid),
        .silence_ready      (silence_ready),
        .silence_tag        (silence_tag),
        .silence_last       (silence_last),
        .line_clear_valid   (line_clear_valid),
        .line_clear_mask    (line_clear_mask),
        .frame_done         (pcm_frame_done),
        .lane_busy          (lane_busy),
        .window_busy        (window_busy),
        .m_axis_tdata       (m_axis_tdata),
        .m_axis_tvalid      (m_axis_tvalid),
        .m_axis_tready      (m_axis_tready),
        .m_axis_tlast       (m_axis_tlast),
        .m_axis_tuser       (m_axis_tuser)
    );

    adec_frame_ctrl #(
        .LANES (LANES)
    ) frame_ctrl (
        .clk                (clk),
        .reset              (reset),
        .fq_valid           (fq_valid),
        .fq_substream       (fq_substream),
        .fq_checked         (fq_checked),
        .fq_crc_error       (fq_crc_error),
        .fq_size_error      (fq_size_error),
        .fq_dropped         (fq_dropped),
        .frame_start        (frame_start),
        .frame_header_done  (frame_header_done),
        .frame_end          (frame_end),
        .parse_unsupported  (parse_unsupported),
        .parse_format_error (parse_format_error),
        .section_format_error (section_format_error),
        .exp_format_error   (exp_format_error),
        .vq_missing         (vq_missing),
        .hdr_substream      (hdr_substream),
        .hdr_acmod          (hdr_acmod),
        .hdr_lfeon          (hdr_lfeon),
        .hdr_dialnorm       (hdr_dialnorm),
        .hdr_compr          (hdr_compr),
        .channel_map        (cfg_map),
        .cfg_error          (cfg_error),
        .cfg_busy           (cfg_busy),
        .cfg_irq_enable     (cfg_irq_enable),
        .cfg_irq_clear_valid(cfg_irq_clear_valid),
        .cfg_irq_clear      (cfg_irq_clear),
        .sweep_frame_done   (sweep_frame_done),
        .sweep_frame_has_pcm(sweep_frame_has_pcm),
        .pcm_frame_done     (pcm_frame_done),
        .stream_busy        (stream_busy),
        .unpacker_busy      (unpacker_busy),
        .bit_alloc_busy     (bit_alloc_busy),
        .bit_alloc_go       (bit_alloc_go),
        .lane_busy          (lane_busy),
        .lane_in_valid      (lane_in_valid),
        .window_busy        (window_busy),
        .abort              (abort),
        .frame_go           (frame_go),
        .frame_ok           (frame_ok),
        .cfg_allow          (cfg_allow),
        .silence_valid      (silence_valid),
        .silence_ready      (silence_ready),
        .silence_tag        (silence_tag),
        .silence_last       (silence_last),
        .line_clear_valid   (line_clear_valid),
        .line_clear_mask    (line_clear_mask),
        .enable_core        (enable_core),
        .enable_bit_alloc   (enable_bit_alloc),
        .enable_window      (enable_window),
        .enable_lane        (enable_lane),
        .status_busy        (status_busy),
        .status_events      (status_events),
        .status_substream   (status_substream),
        .status_dialnorm    (status_dialnorm),
        .status_compr       (status_compr),
        .irq                (irq)
    );

endmodule
