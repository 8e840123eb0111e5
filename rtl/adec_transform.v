// Transform lanes and window

module adec_transform #(
    parameter LANES = 2
) (
    input  wire                  clk,
    input  wire [LANES-1:0]      clk_lane,
    input  wire                  clk_window,
    input  wire                  enable_window,
    input  wire                  reset,
    input  wire                  test_enable,
    input  wire                  rst_n,

    // Block sets from the sweep
    input  wire                  in_valid,
    output wire                  in_ready,
    input  wire                  in_first,
    input  wire [4:0]            in_group,
    input  wire [LANES*192-1:0]  in_data,
    input  wire [LANES-1:0]      in_short,
    input  wire [2:0]            in_line,
    input  wire [2:0]            in_block,
    input  wire                  in_frame_last,

    // Silence and line marks
    input  wire                  silence_valid,
    output wire                  silence_ready,
    input  wire [13:0]           silence_tag,
    input  wire                  silence_last,
    input  wire                  line_clear_valid,
    input  wire [7:0]            line_clear_mask,
    output wire                  frame_done,

    // Clock enables
    output wire [LANES-1:0]      lane_busy,
    output wire                  window_busy,

    // PCM stream
    output wire [31:0]           m_axis_tdata,
    output wire                  m_axis_tvalid,
    input  wire                  m_axis_tready,
    output wire                  m_axis_tlast,
    output wire [14:0]           m_axis_tuser
);

    // Lane control, shared by all lanes
    wire             read_enable0;
    wire             read_enable1;
    wire [6:0]       read_address0;
    wire [6:0]       read_address1;
    wire             select_butterfly;
    wire             select_b_bank;
    wire             select_post_bank;
    wire [1:0]       select_pre_slot;
    wire [LANES-1:0] select_pre_short;
    wire [LANES-1:0] select_post_short;
    wire [31:0]      twiddle_long;
    wire [31:0]      twiddle_short;
    wire [31:0]      post_twiddle_long;
    wire [31:0]      post_twiddle_short;
    wire             multiply_enable;
    wire             post_multiply_enable;
    wire             result_valid;
    wire             result_second;
    wire [LANES-1:0] write_enable0;
    wire [LANES-1:0] write_enable1;
    wire [6:0]       write_address0;
    wire [6:0]       write_address1;
    wire [LANES-1:0] write_subtract0;
    wire [LANES-1:0] write_subtract1;
    wire             sequencer_busy;

    // Window credit and set tags
    wire             pair_space;
    wire             post_issue;
    wire [LANES-1:0] post_short;
    wire [2:0]       post_line;
    wire [2:0]       post_block;
    wire             post_last;

    wire [LANES*48-1:0] result;

    // The lanes run in lockstep, so the sequencer runs on lane 0's clock
    // and every lane reports the same busy flag.
    assign lane_busy = {LANES{sequencer_busy}};

    adec_lane_sequencer #(
        .LANES (LANES)
    ) sequencer (
        .clk                  (clk_lane[0]),
        .reset                (reset),
        .in_valid             (in_valid),
        .in_ready             (in_ready),
        .in_short             (in_short),
        .in_line              (in_line),
        .in_block             (in_block),
        .in_frame_last        (in_frame_last),
        .read_enable0         (read_enable0),
        .read_enable1         (read_enable1),
        .read_address0        (read_address0),
        .read_address1        (read_address1),
        .select_butterfly     (select_butterfly),
        .select_b_bank        (select_b_bank),
        .select_post_bank     (select_post_bank),
        .select_pre_slot      (select_pre_slot),
        .select_pre_short     (select_pre_short),
        .select_post_short    (select_post_short),
        .twiddle_long         (twiddle_long),
        .twiddle_short        (twiddle_short),
        .post_twiddle_long    (post_twiddle_long),
        .post_twiddle_short   (post_twiddle_short),
        .multiply_enable      (multiply_enable),
        .post_multiply_enable (post_multiply_enable),
        .result_valid         (result_valid),
        .result_second        (result_second),
        .write_enable0        (write_enable0),
        .write_enable1        (write_enable1),
        .write_address0       (write_address0),
        .write_address1       (write_address1),
        .write_subtract0      (write_subtract0),
        .write_subtract1      (write_subtract1),
        .window_space         (pair_space),
        .post_issue           (post_issue),
        .post_short           (post_short),
        .post_line            (post_line),
        .post_block           (post_block),
        .post_last            (post_last),
        .busy                 (sequencer_busy)
    );

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            adec_lane transform_lane (
                .clk                  (clk_lane[lane]),
                .reset                (reset),
                .test_enable          (test_enable),
                .in_data              (in_data[lane*192 +: 192]),
                .read_enable0         (read_enable0),
                .read_enable1         (read_enable1),
                .read_address0        (read_address0),
                .read_address1        (read_address1),
                .select_butterfly     (select_butterfly),
                .select_b_bank        (select_b_bank),
                .select_post_bank     (select_post_bank),
                .select_pre_slot      (select_pre_slot),
                .select_pre_short     (select_pre_short[lane]),
                .select_post_short    (select_post_short[lane]),
                .twiddle_long         (twiddle_long),
                .twiddle_short        (twiddle_short),
                .post_twiddle_long    (post_twiddle_long),
                .post_twiddle_short   (post_twiddle_short),
                .multiply_enable      (multiply_enable),
                .post_multiply_enable (post_multiply_enable),
                .write_enable0        (write_enable0[lane]),
                .write_enable1        (write_enable1[lane]),
                .write_address0       (write_address0),
                .write_address1       (write_address1),
                .write_subtract0      (write_subtract0[lane]),
                .write_subtract1      (write_subtract1[lane]),
                .result               (result[lane*48 +: 48])
            );
        end
    endgenerate

    adec_window #(
        .LANES (LANES)
    ) window (
        .clk              (clk),
        .clk_window       (clk_window),
        .unit_enable      (enable_window),
        .reset            (reset),
        .test_enable      (test_enable),
        .rst_n            (rst_n),
        .post_issue       (post_issue),
        .post_short       (post_short),
        .post_line        (post_line),
        .post_block       (post_block),
        .post_last        (post_last),
        .pair_space       (pair_space),
        .result_valid     (result_valid),
        .result_second    (result_second),
        .result           (result),
        .silence_valid    (silence_valid),
        .silence_ready    (silence_ready),
        .silence_tag      (silence_tag),
        .silence_last     (silence_last),
        .line_clear_valid (line_clear_valid),
        .line_clear_mask  (line_clear_mask),
        .frame_done       (frame_done),
        .busy             (window_busy),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tready    (m_axis_tready),
        .m_axis_tlast     (m_axis_tlast),
        .m_axis_tuser     (m_axis_tuser)
    );

endmodule
