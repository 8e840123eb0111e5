// Sweep scheduling, coefficient store and coupling

module adec_sweep #(
    parameter LANES = 2
) (
    input  wire                   clk,
    input  wire                   root_clk,
    input  wire                   unit_enable,
    input  wire                   reset,
    input  wire                   test_enable,
    input  wire                   abort,

    input  wire                   frame_start,
    input  wire                   frame_ok,
    input  wire [191:0]           channel_map,

    input  wire [2:0]             hdr_substream,
    input  wire [2:0]             hdr_acmod,
    input  wire                   hdr_lfeon,
    input  wire                   hdr_cplinu,
    input  wire [3:0]             hdr_cplbegf,
    input  wire [3:0]             hdr_cplendf,
    input  wire [17:0]            hdr_cplbndstrc,
    input  wire [4:0]             hdr_chincpl,
    input  wire                   hdr_spxinu,
    input  wire [2:0]             hdr_spxbegf,
    input  wire [2:0]             hdr_spxendf,
    input  wire [17:0]            hdr_spxbndstrc,
    input  wire [4:0]             hdr_chinspx,
    input  wire [7:0]             hdr_cplstrt,
    input  wire [7:0]             hdr_cplend,
    input  wire [7:0]             hdr_spxstrt,
    input  wire [7:0]             hdr_spxend,
    input  wire [7:0]             hdr_spxsrc,
    input  wire [5:0]             hdr_frame_count,

    input  wire                   sec_start,
    input  wire [2:0]             sec_chan,
    input  wire                   sec_buffer,
    input  wire [7:0]             sec_end_bin,

    input  wire                   coef_valid,
    output wire                   coef_ready,
    input  wire [7:0]             coef_bin,
    input  wire [143:0]           coef_data,
    input  wire [15:0]            coef_side,
    input  wire                   coef_last,

    output reg                    si_next_buffer,
    output reg  [1:0]             si_next_set,
    output reg  [4:0]             si_next_cpl_band,
    output reg  [4:0]             si_next_spx_band,
    input  wire [LANES*16-1:0]    si_cplco,
    input  wire [LANES*16-1:0]    si_spxco,
    input  wire [5:0]             si_blksw,
    input  wire [5:0]             si_dithflag,
    input  wire [4:0]             si_spxblnd,

    output reg  [3:0]             swept_channels,
    output reg                    frame_done,
    output reg                    frame_has_pcm,

    output reg                    lane_in_valid,
    input  wire                   lane_in_ready,
    output reg                    lane_in_first,
    output reg  [4:0]             lane_in_group,
    output reg  [LANES*8*24-1:0]  lane_in_data,
    output reg  [LANES-1:0]       lane_in_short,
    output reg  [2:0]             lane_in_line,
    output reg  [2:0]             lane_in_block,
    output reg                    lane_in_frame_last
);

    localparam integer SET_TOTAL  = 6 / LANES;
    localparam integer BANK_TOTAL = 6 + LANES;
    localparam [2:0]   LANE_COUNT = LANES[2:0];
    localparam [2:0]   LAST_SET   = SET_TOTAL[2:0] - 3'd1;
    localparam [3:0]   BANKS      = BANK_TOTAL[3:0];

    // The set that reads block 1 frees the slots the next channel writes
    localparam [2:0] RELEASE_SET = (LANES == 1) ? 3'd1 : 3'd0;

    localparam SWEEP_IDLE   = 2'd0;
    localparam SWEEP_SETUP  = 2'd1;
    localparam SWEEP_ACTIVE = 2'd2;

    localparam PASS_IDLE   = 2'd0;
    localparam PASS_SETUP  = 2'd1;
    localparam PASS_ACTIVE = 2'd2;
    localparam PASS_DRAIN  = 2'd3;

    localparam TABLE_IDLE   = 2'd0;
    localparam TABLE_BANDS  = 2'd1;
    localparam TABLE_MODULO = 2'd2;
    localparam TABLE_DONE   = 2'd3;

    integer stage;
    integer position;
    integer subband;

    function [7:0] wrap_increment;
        input [7:0] value;
        input [7:0] length;
        begin
            wrap_increment = (value + 8'd1 == length) ? 8'd0 : value + 8'd1;
        end
    endfunction

    function [7:0] wrap_back_four;
        input [7:0] value;
        input [7:0] length;
        begin
            wrap_back_four = (value >= 8'd4) ? value - 8'd4 : value + length - 8'd4;
        end
    endfunction

    // Slot bases start at 0 and step by 6 in a ring of 10, so they are always
    // even and only bits 3:1 are kept
    function [3:1] add_six;
        input [3:1] base;
        begin
            add_six = (base >= 3'd2) ? base - 3'd2 : base + 3'd3;
        end
    endfunction

    function [3:0] bank_add_six;
        input [3:0] base;
        begin
            bank_add_six = (base + 4'd6 >= BANKS) ? base + 4'd6 - BANKS : base + 4'd6;
        end
    endfunction

    // Pick the band of a bin's 12-bin subband from the table of band numbers
    function [4:0] band_of;
        input [7:0]  bin;
        input [89:0] bands;
        input [7:0]  first;
        integer      index;
        reg   [18:0] above;
        begin
            above[0]  = 1'b1;
            above[18] = 1'b0;
            for (index = 1; index <= 17; index = index + 1)
                above[index] = ({24'd0, bin} >= {24'd0, first} + 12 * index);
            band_of = 5'd0;
            for (index = 0; index <= 17; index = index + 1) begin
                if (above[index] && !above[index+1])
                    band_of = band_of | bands[5*index+:5];
            end
        end
    endfunction

    // Declarations
    reg  [2:0]             full_channels;
    reg  [5:0]             present;
    reg  [23:0]            map_slots;
    wire [31:0]            slot_fields;
    wire [7:0]             cpl_channels;
    wire [7:0]             spx_channels;
    reg  [5:0]             enables;
    reg  [4:0]             spx_begin_sub;
    reg  [4:0]             spx_end_sub;
    reg  [17:1]            cpl_starts;
    reg  [17:1]            spx_starts;
    wire [31:0]            spx_start_flags;
    wire [31:0]            cpl_structure;
    wire [31:0]            spx_structure;
    reg  [89:0]            cpl_bands;
    reg  [89:0]            spx_bands;
    reg  [7:0]             spx_length;
    reg                    frame_live;
    reg                    sections_seen;
    reg  [3:0]             total_channels;
    reg  [2:0]             total_enabled;
    reg  [3:1]             main_base;
    reg  [3:1]             cpl_base;
    reg  [3:1]             cpl_next;
    reg  [3:0]             lane_count;
    reg  [3:0]             bank_next;
    reg                    record_valid [0:1];
    reg  [3:0]             record_index [0:1];
    reg                    record_ready [0:1];
    reg                    record_passed [0:1];
    reg  [2:0]             record_chan [0:1];
    reg                    record_buffer [0:1];
    reg  [7:0]             record_end [0:1];
    reg  [3:1]             record_main [0:1];
    reg  [3:1]             record_cpl [0:1];
    reg                    record_coupled [0:1];
    reg                    record_spx [0:1];
    reg                    record_enable [0:1];
    reg  [2:0]             record_line [0:1];
    reg  [3:1]             queue_main [0:1];
    reg  [3:1]             queue_cpl [0:1];
    reg                    queue_side [0:1];
    reg                    queue_lane [0:1];
    reg  [3:0]             queue_index [0:1];
    reg                    queue_head;
    reg                    queue_tail;
    wire                   sec_lane;
    wire                   sec_coupled;
    wire                   sec_spx;
    wire                   sec_enable;
    wire                   section_written;
    wire                   head_lane;
    wire [3:0]             head_index;
    wire [7:0]             write_bin;
    wire                   write_allowed;
    wire [4:0]             write_group;
    wire [3:0]             previous_index;
    wire                   previous_read;
    wire                   previous_source;
    reg  [2:0]             enabled_count;
    reg  [1:0]             sweep_state;
    reg  [3:0]             sweep_index;
    reg  [2:0]             sweep_set;
    reg  [4:0]             sweep_group;
    reg  [1:0]             pass_state;
    reg                    pass_record;
    reg  [1:0]             table_state;
    reg  [1:0]             outstanding;
    reg  [4:0]             table_sub;
    reg  [4:0]             table_start;
    reg  [3:0]             table_band;
    reg  [4:0]             middle_table [0:15];
    reg  [7:0]             remainder_low;
    reg  [7:0]             remainder_high;
    reg  [7:0]             offset_low_start;
    reg  [7:0]             offset_high_start;
    reg                    table_open;
    reg                    table_close;
    wire [4:0]             table_first;
    wire [7:0]             table_middle;
    reg                    table_write;
    reg  [3:0]             table_write_band;
    reg  [4:0]             table_write_middle;
    wire                   tables_ready;
    reg                    latch_active;
    reg  [1:0]             latch_count;
    reg                    latch_target;
    reg                    latch_buffer;
    wire                   latch_select;
    reg  [5:0]             sweep_blksw;
    reg  [5:0]             sweep_dithflag;
    reg  [4:0]             sweep_spxblnd;
    reg  [5:0]             pass_dithflag;
    reg  [4:0]             pass_spxblnd;
    wire                   latch_sweep;
    wire                   latch_pass;
    wire                   latch_done;
    wire                   latch_request;
    wire                   issue_block;
    wire                   store_port;
    reg  [2:0]             sweep_position;
    reg  [7:0]             sweep_bin;
    reg  [7:0]             sweep_source;
    reg                    sweep_extended;
    reg  [7:0]             sweep_offset_low;
    reg  [7:0]             sweep_offset_group;
    reg  [7:0]             sweep_offset_high;
    reg  [2:0]             enabled_started;
    reg                    sweep_last_enabled;
    reg                    group_parity;
    wire                   sweep_record;
    wire                   sweep_candidate;
    wire                   sweep_skip;
    wire                   sweep_begin;
    wire                   sweep_retire;
    wire                   sweep_issue;
    wire                   credit_free;
    wire                   sweep_spx_channel;
    wire [2:0]             next_position;
    wire [4:0]             next_group;
    wire [2:0]             next_set;
    wire                   group_end;
    wire                   set_end;
    wire                   channel_end;
    wire [7:0]             next_offset_low;
    wire [7:0]             next_offset_group;
    wire [7:0]             next_offset_high;
    wire [7:0]             next_bin;
    wire [7:0]             next_offset;
    wire                   next_extended;
    wire [7:0]             next_source;
    wire                   accept;
    reg  [7:0]             pass_bin;
    reg  [7:0]             pass_source;
    reg  [7:0]             pass_offset;
    reg  [4:0]             pass_sub;
    reg  [3:0]             pass_step;
    reg  [3:0]             pass_band;
    reg  [4:0]             pass_band_start;
    reg                    pass_band_first;
    reg                    pass_band_last;
    reg                    pass_all_issued;
    reg  [2:0]             burst_count;
    reg                    band_in_flight;
    reg  [3:0]             finish_band;
    reg  [4:0]             finish_subbands;
    reg  [4:0]             finish_middle;
    wire [3:0]             pass_candidate;
    wire                   pass_previous_free;
    wire                   pass_ready;
    wire                   pass_start;
    wire                   pass_advance;
    wire [4:0]             pass_first_sub;
    wire [7:0]             pass_middle;
    wire                   pass_issue;
    wire                   burst_issue;
    wire                   pass_drained;
    wire                   rms_busy;
    wire                   slot_valid;
    wire                   slot_pass;
    wire [2:0]             slot_set;
    wire [7:0]             slot_bin;
    wire [7:0]             slot_source;
    wire                   slot_record;
    wire [2:0]             slot_block;
    wire [5:0]             slot_dithflag;
    wire [15:0]            slot_dithflags;
    wire [LANES-1:0]       slot_dith;
    wire                   read_request;
    wire [7:0]             read_address;
    reg                    stage_valid [1:13];
    reg                    stage_pass [1:13];
    reg  [2:0]             stage_set [1:13];
    reg  [2:0]             stage_position [1:13];
    reg                    stage_parity [1:13];
    reg  [7:0]             stage_bin [1:7];
    reg                    stage_rebuild [2:7];
    reg                    stage_extended [1:13];
    reg  [2:0]             stage_chan [1:7];
    reg  [4:0]             stage_spxblnd [1:2];
    reg                    stage_band_first [1:8];
    reg                    stage_band_last [1:8];
    reg  [3:0]             stage_spx_band [3:6];
    reg  [4:0]             stage2_spx_band;
    reg  [4:0]             stage_ratio [3:7];
    reg                    stage1_record;
    reg  [7:0]             stage1_source;
    reg  [LANES-1:0]       stage1_dith;
    reg                    stage1_buffer;
    reg                    stage1_capture;
    reg                    stage1_hold;
    reg                    stage2_zero;
    reg  [3:1]             stage2_base;
    reg  [LANES-1:0]       stage2_dith;
    reg                    stage2_capture;
    reg                    stage2_hold;
    reg                    stage3_zero;
    reg  [LANES-1:0]       stage3_dith;
    reg                    stage3_capture;
    reg                    stage3_hold;
    reg  [LANES-1:0]       stage4_dith;
    wire [3:0]             pass_bank_base;
    wire [3:0]             stage6_bank;
    wire [LANES*4-1:0]     stage7_bank;
    wire                   stage1_in_cpl;
    wire                   stage1_rebuild;
    wire [4:0]             cpl_band;
    wire [2:0]             stage1_block;
    wire [2:0]             stage2_block;
    wire [2:0]             stage6_block;
    wire [2:0]             stage7_block;
    wire [2:0]             stage8_block;
    wire                   sample8;
    wire [4:0]             spx_band;
    wire [5:0]             blend_difference;
    wire [255:0]           read_data;
    wire [LANES*24-1:0]    source8;
    wire [LANES*24-1:0]    value13;
    wire [LANES*15-1:0]    nscale7;
    reg                    attribute_first [0:1];
    reg  [4:0]             attribute_group [0:1];
    reg  [LANES-1:0]       attribute_short [0:1];
    reg  [2:0]             attribute_line [0:1];
    reg  [2:0]             attribute_set [0:1];
    reg                    attribute_frame_last [0:1];
    reg                    attribute_channel_last [0:1];
    reg  [LANES*8*24-1:0]  assembly;
    integer                bin_slot;
    reg                    assembly_full;
    reg                    assembly_parity;
    reg                    output_channel_last;
    wire                   group_issue;
    wire                   land;
    wire                   move;
    wire [LANES-1:0]       set_short;
    wire [15:0]            set_blksw;

    genvar lane;

    // Frame constants

    always @(*) begin
        case (hdr_acmod)
            3'd0:    full_channels = 3'd2;
            3'd1:    full_channels = 3'd1;
            3'd2:    full_channels = 3'd2;
            3'd3:    full_channels = 3'd3;
            3'd4:    full_channels = 3'd3;
            3'd5:    full_channels = 3'd4;
            3'd6:    full_channels = 3'd4;
            default: full_channels = 3'd5;
        endcase
    end

    always @(*) begin
        for (position = 0; position < 5; position = position + 1)
            present[position] = (position < full_channels);
        present[5] = hdr_lfeon;
    end

    always @(*) begin
        map_slots = channel_map[24*hdr_substream+:24];
        for (position = 0; position < 6; position = position + 1)
            enables[position] = map_slots[4*position+3];
    end

    // Pad the tables that a 3-bit channel or 5-bit subband reads, so that a
    // value past the end selects 0 and never x
    assign slot_fields     = {8'd0, map_slots};
    assign cpl_channels    = {3'd0, hdr_chincpl};
    assign spx_channels    = {3'd0, hdr_chinspx};
    assign cpl_structure   = {14'd0, hdr_cplbndstrc};
    assign spx_structure   = {14'd0, hdr_spxbndstrc};
    assign spx_start_flags = {14'd0, spx_starts, 1'b0};

    // Mark the subbands that open a new band
    always @(posedge clk) begin
        spx_begin_sub <= (hdr_spxbegf < 3'd6) ? {2'b00, hdr_spxbegf} + 5'd2 : {1'b0, hdr_spxbegf, 1'b0} - 5'd3;
        spx_end_sub   <= (hdr_spxendf < 3'd3) ? {2'b00, hdr_spxendf} + 5'd5 : {1'b0, hdr_spxendf, 1'b0} + 5'd3;
        spx_length    <= hdr_spxstrt - hdr_spxsrc;
        for (subband = 1; subband <= 17; subband = subband + 1) begin
            cpl_starts[subband] <= (subband > {28'd0, hdr_cplbegf}) && (subband <= {28'd0, hdr_cplendf} + 2) &&
                                   !cpl_structure[(subband - {28'd0, hdr_cplbegf}) & 31];
            spx_starts[subband] <= (subband > spx_begin_sub) && (subband < spx_end_sub) &&
                                   !spx_structure[(subband - {27'd0, spx_begin_sub}) & 31];
        end
    end

    // Number the bands of every subband. Each entry adds one start to the
    // entry below, so the table settles 18 cycles after the header, long
    // before the first section is swept.
    always @(posedge clk) begin
        cpl_bands[4:0] <= 5'd0;
        spx_bands[4:0] <= 5'd0;
        for (subband = 1; subband <= 17; subband = subband + 1) begin
            cpl_bands[5*subband+:5] <= cpl_bands[5*(subband-1)+:5] + {4'd0, cpl_starts[subband]};
            spx_bands[5*subband+:5] <= spx_bands[5*(subband-1)+:5] + {4'd0, spx_starts[subband]};
        end
    end

    // Frame and section bookkeeping

    always @(*) begin
        enabled_count = 3'd0;
        for (position = 0; position < 6; position = position + 1)
            enabled_count = enabled_count + {2'b00, present[position] & enables[position]};
    end

    assign sec_lane    = (sec_chan != 3'd6);
    assign sec_coupled = hdr_cplinu && cpl_channels[sec_chan];
    assign sec_spx     = hdr_spxinu && spx_channels[sec_chan];
    assign sec_enable  = slot_fields[4*sec_chan+3];

    // Sweep state used by the wait rule and the pre-pass

    always @(posedge clk) begin
        if (reset || abort || frame_start) begin
            frame_live    <= !reset && !abort;
            sections_seen <= 1'b0;
            main_base     <= 3'd0;
            cpl_base      <= 3'd0;
            cpl_next      <= 3'd3;
            lane_count    <= 4'd0;
            queue_head    <= 1'b0;
            queue_tail    <= 1'b0;
        end else begin
            if (frame_done)
                frame_live <= 1'b0;

            // Give the section its slot bases
            if (sec_start) begin
                sections_seen <= 1'b1;
                queue_tail    <= !queue_tail;
                if (!sec_lane) begin
                    cpl_base <= main_base;
                    cpl_next <= add_six(main_base);
                end else begin
                    main_base  <= add_six(main_base);
                    lane_count <= lane_count + 4'd1;
                    if (hdr_cplinu && !sec_coupled)
                        cpl_next <= add_six(cpl_next);
                end
            end

            if (section_written)
                queue_head <= !queue_head;
        end
    end

    always @(posedge clk) begin
        if (sec_start) begin
            total_channels <= {1'b0, full_channels} + {3'd0, hdr_lfeon};
            total_enabled  <= enabled_count;
            queue_main[queue_tail]  <= main_base;
            queue_cpl[queue_tail]   <= !sec_lane ? main_base : (sec_coupled ? cpl_base : cpl_next);
            queue_side[queue_tail]  <= !sec_lane;
            queue_lane[queue_tail]  <= sec_lane;
            queue_index[queue_tail] <= lane_count;
        end
    end

    always @(posedge clk) begin
        if (reset || abort)
            frame_has_pcm <= 1'b0;
        else if (sec_start)
            frame_has_pcm <= (enabled_count != 3'd0);
    end

    // Channel records, two deep
    always @(posedge clk) begin
        if (reset || abort || frame_start) begin
            record_valid[0]  <= 1'b0;
            record_valid[1]  <= 1'b0;
            record_ready[0]  <= 1'b0;
            record_ready[1]  <= 1'b0;
            record_passed[0] <= 1'b0;
            record_passed[1] <= 1'b0;
        end else begin
            if (sec_start && sec_lane) begin
                record_valid[lane_count[0]]  <= 1'b1;
                record_ready[lane_count[0]]  <= 1'b0;
                record_passed[lane_count[0]] <= !(sec_spx && sec_enable);
            end
            if (section_written && head_lane)
                record_ready[head_index[0]] <= 1'b1;
            if (pass_state == PASS_DRAIN && pass_drained)
                record_passed[pass_record] <= 1'b1;
            if (sweep_retire)
                record_valid[sweep_index[0]] <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (sec_start && sec_lane) begin
            record_index[lane_count[0]]   <= lane_count;
            record_chan[lane_count[0]]    <= sec_chan;
            record_buffer[lane_count[0]]  <= sec_buffer;
            record_end[lane_count[0]]     <= sec_end_bin;
            record_main[lane_count[0]]    <= main_base;
            record_cpl[lane_count[0]]     <= sec_coupled ? cpl_base : cpl_next;
            record_coupled[lane_count[0]] <= sec_coupled;
            record_spx[lane_count[0]]     <= sec_spx;
            record_enable[lane_count[0]]  <= sec_enable;
            record_line[lane_count[0]]    <= slot_fields[4*sec_chan+:3];
        end
    end

    always @(posedge clk) begin
        if (reset || abort || frame_start)
            bank_next <= 4'd0;
        else if (pass_start)
            bank_next <= bank_add_six(bank_next);
    end

    // Nscale bank of each record, and its copies down to stage 6
    // With an even bank count the bases are even too, so bit 0 is not stored.
    generate
        if (BANK_TOTAL % 2 == 0) begin : bank_pairs
            reg [3:1] record_bank [0:1];
            reg [3:1] stage_bank [1:6];

            always @(posedge clk) begin
                if (pass_start)
                    record_bank[pass_candidate[0]] <= bank_next[3:1];
            end

            always @(posedge clk) begin
                stage_bank[1] <= record_bank[slot_record];
                for (stage = 2; stage <= 6; stage = stage + 1)
                    stage_bank[stage] <= stage_bank[stage-1];
            end

            assign pass_bank_base = {record_bank[pass_record], 1'b0};
            assign stage6_bank    = {stage_bank[6], 1'b0};
        end else begin : bank_singles
            reg [3:0] record_bank [0:1];
            reg [3:0] stage_bank [1:6];

            always @(posedge clk) begin
                if (pass_start)
                    record_bank[pass_candidate[0]] <= bank_next;
            end

            always @(posedge clk) begin
                stage_bank[1] <= record_bank[slot_record];
                for (stage = 2; stage <= 6; stage = stage + 1)
                    stage_bank[stage] <= stage_bank[stage-1];
            end

            assign pass_bank_base = record_bank[pass_record];
            assign stage6_bank    = stage_bank[6];
        end
    endgenerate

    // Hold a write until the channel before has read the bin
    assign head_lane      = queue_lane[queue_head];
    assign head_index     = queue_index[queue_head];
    assign write_group    = write_bin[7] ? ~write_bin[6:2] : write_bin[6:2];
    assign previous_index = head_index - 4'd1;

    // Extension sources are read again by later groups, so they wait for the whole set
    assign previous_source = hdr_spxinu && record_spx[previous_index[0]] && record_enable[previous_index[0]] &&
                             (write_bin >= hdr_spxsrc) && (write_bin < hdr_spxstrt);

    assign previous_read = (sweep_index > previous_index) ||
                           ((sweep_index == previous_index) && (sweep_state == SWEEP_ACTIVE) &&
                            ((sweep_set > RELEASE_SET) ||
                             ((sweep_set == RELEASE_SET) && !previous_source && (write_group < sweep_group))));

    assign write_allowed = !head_lane || (head_index == 4'd0) || previous_read;

    // Band tables and source offsets, once a frame

    assign table_first  = table_open ? table_sub : table_start;
    assign table_middle = 8'd25 + 8'd6 * ({3'd0, table_first} + {3'd0, table_sub} + 8'd1);
    assign tables_ready = (table_state == TABLE_DONE);

    always @(posedge clk) begin
        if (reset || abort || frame_start) begin
            table_state <= TABLE_IDLE;
        end else begin
            case (table_state)
                TABLE_IDLE: begin
                    if (sections_seen) begin
                        if (!hdr_spxinu || (spx_end_sub <= spx_begin_sub) || (hdr_spxstrt <= hdr_spxsrc))
                            table_state <= TABLE_DONE;
                        else
                            table_state <= TABLE_BANDS;
                    end
                end
                TABLE_BANDS: begin
                    if (table_sub + 5'd1 >= spx_end_sub)
                        table_state <= TABLE_MODULO;
                end
                TABLE_MODULO: begin
                    if (remainder_low < spx_length && remainder_high < spx_length)
                        table_state <= TABLE_DONE;
                end
                default: begin
                end
            endcase
        end
    end

    // Walk the extension subbands for each band's middle bin, with the band
    // edges of the next subband set a step ahead
    always @(posedge clk) begin
        if (table_state == TABLE_IDLE) begin
            table_sub      <= spx_begin_sub;
            table_open     <= 1'b1;
            table_close    <= (spx_begin_sub + 5'd1 == spx_end_sub) || spx_start_flags[spx_begin_sub + 5'd1];
            table_start    <= spx_begin_sub;
            table_band     <= 4'd0;
            remainder_low  <= hdr_spxstrt;
            remainder_high <= 8'd252 - hdr_spxstrt;
        end else if (table_state == TABLE_BANDS) begin
            table_sub   <= table_sub + 5'd1;
            table_open  <= spx_start_flags[table_sub + 5'd1];
            table_close <= (table_sub + 5'd2 == spx_end_sub) || spx_start_flags[table_sub + 5'd2];
            if (table_open)
                table_start <= table_sub;
            if (table_close)
                table_band <= table_band + 4'd1;
        end else if (table_state == TABLE_MODULO) begin
            if (remainder_low >= spx_length)
                remainder_low <= remainder_low - spx_length;
            if (remainder_high >= spx_length)
                remainder_high <= remainder_high - spx_length;
        end
    end

    // Write a band's middle the cycle after its last subband
    always @(posedge clk) begin
        if (reset || abort || frame_start)
            table_write <= 1'b0;
        else
            table_write <= (table_state == TABLE_BANDS) && table_close;
        table_write_band   <= table_band;
        table_write_middle <= table_middle[7:3];
        if (table_write)
            middle_table[table_write_band] <= table_write_middle;
    end

    // Offsets of bin 0 and bin 252 from spxstrt, modulo the source length
    always @(posedge clk) begin
        offset_low_start  <= (remainder_low == 8'd0) ? 8'd0 : spx_length - remainder_low;
        offset_high_start <= remainder_high;
    end

    // Side information latch for a channel's flags

    assign latch_sweep   = (sweep_state == SWEEP_SETUP) && (burst_count == 3'd0);
    assign latch_pass    = (pass_state == PASS_SETUP) && (burst_count == 3'd0);
    assign latch_request = !latch_active && (latch_sweep || latch_pass);
    assign latch_done    = latch_active && (latch_count == 2'd3);
    // A bin that the store reads or writes takes the port ahead of the next
    // lane read, so that the unpacker's read-merge-write keeps pace with a
    // plain or GAQ run; the lanes keep at least four of a run's six cycles.
    assign issue_block   = latch_active || latch_request || store_port;

    always @(posedge clk) begin
        if (reset || abort) begin
            latch_active <= 1'b0;
            latch_count  <= 2'd0;
        end else if (latch_active) begin
            latch_count <= latch_count + 2'd1;
            if (latch_count == 2'd3)
                latch_active <= 1'b0;
        end else if (latch_request) begin
            latch_active <= 1'b1;
            latch_count  <= 2'd0;
        end
    end

    assign latch_select = latch_sweep ? record_buffer[sweep_index[0]] : record_buffer[pass_record];

    always @(posedge clk) begin
        if (!latch_active) begin
            latch_target <= !latch_sweep;
            latch_buffer <= latch_select;
        end
        if (latch_done && !latch_target) begin
            sweep_blksw    <= si_blksw;
            sweep_dithflag <= si_dithflag;
            sweep_spxblnd  <= si_spxblnd;
        end
        if (latch_done && latch_target) begin
            pass_dithflag <= si_dithflag;
            pass_spxblnd  <= si_spxblnd;
        end
    end

    // Sweep scheduler

    assign sweep_record    = sweep_index[0];
    assign sweep_candidate = (sweep_state == SWEEP_IDLE) && record_valid[sweep_record] &&
                             (record_index[sweep_record] == sweep_index) && record_ready[sweep_record] && tables_ready;
    assign sweep_skip      = sweep_candidate && !record_enable[sweep_record] && (outstanding == 2'd0);
    assign sweep_begin     = sweep_candidate && record_enable[sweep_record] && frame_ok && record_passed[sweep_record];
    assign sweep_retire    = sweep_skip || (sweep_issue && channel_end);

    assign credit_free = (outstanding != 2'd2) || accept;
    assign sweep_issue = (sweep_state == SWEEP_ACTIVE) && (burst_count == 3'd0) && !issue_block &&
                         ((sweep_position != 3'd0) || credit_free);

    assign sweep_spx_channel = hdr_spxinu && record_spx[sweep_record];

    // Step through group m: bins 4m .. 4m+3, then 252-4m .. 255-4m
    assign next_position = sweep_position + 3'd1;
    assign group_end     = (sweep_position == 3'd7);
    assign set_end       = group_end && (sweep_group == 5'd31);
    assign channel_end   = set_end && (sweep_set == LAST_SET);
    assign next_group    = group_end ? sweep_group + 5'd1 : sweep_group;
    assign next_set      = set_end ? sweep_set + 3'd1 : sweep_set;

    assign next_offset_low   = set_end ? offset_low_start :
                               !sweep_position[2] ? wrap_increment(sweep_offset_low, spx_length) : sweep_offset_low;
    assign next_offset_group = set_end ? offset_high_start :
                               group_end ? wrap_back_four(sweep_offset_group, spx_length) : sweep_offset_group;
    assign next_offset_high  = (sweep_position == 3'd3) ? sweep_offset_group :
                               wrap_increment(sweep_offset_high, spx_length);

    assign next_bin      = {next_position[2], next_position[2] ? ~next_group : next_group, next_position[1:0]};
    assign next_offset   = next_position[2] ? next_offset_high : next_offset_low;
    assign next_extended = sweep_spx_channel && (next_bin >= hdr_spxstrt) && (next_bin < hdr_spxend);
    assign next_source   = next_extended ? hdr_spxsrc + next_offset : next_bin;

    always @(posedge clk) begin
        if (reset || abort || frame_start) begin
            sweep_state     <= SWEEP_IDLE;
            sweep_index     <= 4'd0;
            sweep_set       <= 3'd0;
            sweep_group     <= 5'd0;
            sweep_position  <= 3'd0;
            enabled_started <= 3'd0;
        end else begin
            case (sweep_state)
                SWEEP_IDLE: begin
                    if (sweep_skip)
                        sweep_index <= sweep_index + 4'd1;
                    else if (sweep_begin)
                        sweep_state <= SWEEP_SETUP;
                end
                SWEEP_SETUP: begin
                    sweep_set      <= 3'd0;
                    sweep_group    <= 5'd0;
                    sweep_position <= 3'd0;
                    if (latch_done && !latch_target) begin
                        enabled_started <= enabled_started + 3'd1;
                        sweep_state     <= SWEEP_ACTIVE;
                    end
                end
                default: begin
                    if (sweep_issue) begin
                        sweep_position <= next_position;
                        sweep_group    <= next_group;
                        sweep_set      <= next_set;
                        if (channel_end) begin
                            sweep_index <= sweep_index + 4'd1;
                            sweep_state <= SWEEP_IDLE;
                        end
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (sweep_state == SWEEP_SETUP) begin
            sweep_bin          <= 8'd0;
            sweep_source       <= 8'd0;
            sweep_extended     <= 1'b0;
            sweep_offset_low   <= offset_low_start;
            sweep_offset_group <= offset_high_start;
            sweep_offset_high  <= offset_high_start;
            sweep_last_enabled <= (enabled_started + 3'd1 == total_enabled);
        end else if (sweep_issue) begin
            sweep_bin          <= next_bin;
            sweep_source       <= next_source;
            sweep_extended     <= next_extended;
            sweep_offset_low   <= next_offset_low;
            sweep_offset_group <= next_offset_group;
            sweep_offset_high  <= next_offset_high;
        end
    end

    // RMS pre-pass over the extension sources

    assign pass_candidate = sweep_index + {3'd0, (sweep_state != SWEEP_IDLE)};

    // Reuse nscale banks only once the channel before is in its last set
    assign pass_previous_free = (sweep_state == SWEEP_IDLE) ||
                                ((sweep_state == SWEEP_ACTIVE) && (sweep_set == LAST_SET)) ||
                                !(record_spx[sweep_record] && record_enable[sweep_record]);

    assign pass_ready = (pass_state == PASS_IDLE) && tables_ready && record_valid[pass_candidate[0]] &&
                        (record_index[pass_candidate[0]] == pass_candidate) && record_ready[pass_candidate[0]] &&
                        !record_passed[pass_candidate[0]];
    assign pass_start = pass_ready && pass_previous_free;

    assign pass_first_sub  = pass_band_first ? pass_sub : pass_band_start;
    assign pass_middle     = 8'd25 + 8'd6 * ({3'd0, pass_first_sub} + {3'd0, pass_sub} + 8'd1);

    assign pass_issue  = (pass_state == PASS_ACTIVE) && !pass_all_issued && !sweep_issue && (burst_count == 3'd0) &&
                         !issue_block && (!pass_band_last || (!band_in_flight && !rms_busy));
    assign burst_issue  = (burst_count != 3'd0);
    assign pass_advance = burst_issue && (burst_count == LAST_SET);
    assign pass_drained = !band_in_flight && !rms_busy && (burst_count == 3'd0);

    always @(posedge clk) begin
        if (reset || abort || frame_start) begin
            pass_state  <= PASS_IDLE;
            pass_record <= 1'b0;
            burst_count <= 3'd0;
        end else begin
            case (pass_state)
                PASS_IDLE: begin
                    if (pass_start) begin
                        pass_record <= pass_candidate[0];
                        pass_state <= PASS_SETUP;
                    end
                end
                PASS_SETUP: begin
                    if (latch_done && latch_target)
                        pass_state <= PASS_ACTIVE;
                end
                PASS_ACTIVE: begin
                    if (pass_all_issued && burst_count == 3'd0)
                        pass_state <= PASS_DRAIN;
                end
                default: begin
                    if (pass_drained)
                        pass_state <= PASS_IDLE;
                end
            endcase

            if (pass_issue)
                burst_count <= 3'd1;
            else if (burst_issue)
                burst_count <= (burst_count == LAST_SET) ? 3'd0 : burst_count + 3'd1;
        end
    end

    // Walk destination bins spxstrt .. spxend-1 with their sources.
    // The band edges of the next bin are set with the step, off the issue path.
    always @(posedge clk) begin
        if (pass_state == PASS_SETUP) begin
            pass_bin        <= hdr_spxstrt;
            pass_source     <= hdr_spxsrc;
            pass_offset     <= 8'd0;
            pass_sub        <= spx_begin_sub;
            pass_step       <= 4'd0;
            pass_band       <= 4'd0;
            pass_band_start <= spx_begin_sub;
            pass_band_first <= 1'b1;
            pass_band_last  <= 1'b0;
            pass_all_issued <= 1'b0;
        end else if (pass_advance) begin
            pass_bin        <= pass_bin + 8'd1;
            pass_offset     <= wrap_increment(pass_offset, spx_length);
            pass_source     <= hdr_spxsrc + wrap_increment(pass_offset, spx_length);
            pass_step       <= (pass_step == 4'd11) ? 4'd0 : pass_step + 4'd1;
            pass_band_first <= (pass_step == 4'd11) && spx_start_flags[pass_sub + 5'd1];
            pass_band_last  <= (pass_step == 4'd10) && ((pass_sub + 5'd1 == spx_end_sub) || spx_start_flags[pass_sub + 5'd1]);
            if (pass_step == 4'd11)
                pass_sub <= pass_sub + 5'd1;
            if (pass_band_first)
                pass_band_start <= pass_sub;
            if (pass_band_last)
                pass_band <= pass_band + 4'd1;
            if (pass_bin + 8'd1 == hdr_spxend)
                pass_all_issued <= 1'b1;
        end
    end

    // Hand the band to the finisher once its last bin is in flight
    always @(posedge clk) begin
        if (reset || abort || frame_start)
            band_in_flight <= 1'b0;
        else if (pass_issue && pass_band_last)
            band_in_flight <= 1'b1;
        else if (rms_busy)
            band_in_flight <= 1'b0;
    end

    always @(posedge clk) begin
        if (pass_issue && pass_band_last) begin
            finish_band     <= pass_band;
            finish_subbands <= pass_sub + 5'd1 - pass_first_sub;
            finish_middle   <= pass_middle[7:3];
        end
    end

    // Slot issue

    assign slot_valid   = sweep_issue || pass_issue || burst_issue;
    assign slot_pass    = !sweep_issue;
    assign slot_set     = sweep_issue ? sweep_set : burst_count;
    assign slot_bin     = sweep_issue ? sweep_bin : pass_bin;
    assign slot_source  = sweep_issue ? sweep_source : pass_source;
    assign slot_record  = sweep_issue ? sweep_record : pass_record;
    assign slot_block   = LANE_COUNT * slot_set;

    assign slot_dithflag  = sweep_issue ? sweep_dithflag : pass_dithflag;
    assign slot_dithflags = {10'd0, slot_dithflag};

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : dither_flags
            assign slot_dith[lane] = slot_dithflags[(slot_block + lane) & 15];
        end
    endgenerate

    assign read_request = sweep_issue || pass_issue;
    assign read_address = slot_source;

    // Control pipeline, stage n is n cycles after the slot is issued.
    // The store drives its macro a cycle after the issue, so the word is in at stage 3.

    always @(posedge clk) begin
        if (reset || abort) begin
            for (stage = 1; stage <= 13; stage = stage + 1)
                stage_valid[stage] <= 1'b0;
        end else begin
            stage_valid[1] <= slot_valid;
            for (stage = 2; stage <= 13; stage = stage + 1)
                stage_valid[stage] <= stage_valid[stage-1];
        end
    end

    always @(posedge clk) begin
        stage_pass[1]       <= slot_pass;
        stage_set[1]        <= slot_set;
        stage_position[1]   <= sweep_position;
        stage_parity[1]     <= group_parity;
        stage_bin[1]        <= slot_bin;
        stage_extended[1]   <= sweep_issue && sweep_extended;
        stage_chan[1]       <= record_chan[slot_record];
        stage_spxblnd[1]    <= sweep_issue ? sweep_spxblnd : pass_spxblnd;
        stage_band_first[1] <= pass_band_first;
        stage_band_last[1]  <= pass_band_last;
        stage1_record       <= slot_record;
        stage1_source       <= slot_source;
        stage1_dith         <= slot_dith;
        stage1_buffer       <= record_buffer[slot_record];
        stage1_capture      <= pass_issue;
        stage1_hold         <= burst_issue;

        for (stage = 2; stage <= 13; stage = stage + 1) begin
            stage_pass[stage]     <= stage_pass[stage-1];
            stage_set[stage]      <= stage_set[stage-1];
            stage_position[stage] <= stage_position[stage-1];
            stage_parity[stage]   <= stage_parity[stage-1];
            stage_extended[stage] <= stage_extended[stage-1];
        end
        for (stage = 2; stage <= 7; stage = stage + 1) begin
            stage_bin[stage]  <= stage_bin[stage-1];
            stage_chan[stage] <= stage_chan[stage-1];
        end
        for (stage = 3; stage <= 7; stage = stage + 1)
            stage_rebuild[stage] <= stage_rebuild[stage-1];
        for (stage = 2; stage <= 8; stage = stage + 1) begin
            stage_band_first[stage] <= stage_band_first[stage-1];
            stage_band_last[stage]  <= stage_band_last[stage-1];
        end
        for (stage = 4; stage <= 6; stage = stage + 1)
            stage_spx_band[stage] <= stage_spx_band[stage-1];
        for (stage = 4; stage <= 7; stage = stage + 1)
            stage_ratio[stage] <= stage_ratio[stage-1];

        stage_spxblnd[2] <= stage_spxblnd[1];
        stage2_dith      <= stage1_dith;
        stage3_dith      <= stage2_dith;
        stage4_dith      <= stage3_dith;
        stage2_capture   <= stage1_capture;
        stage3_capture   <= stage2_capture;
        stage2_hold      <= stage1_hold;
        stage3_hold      <= stage2_hold;
        stage3_zero      <= stage2_zero;
    end

    assign stage1_block = LANE_COUNT * stage_set[1];
    assign stage2_block = LANE_COUNT * stage_set[2];
    assign stage6_block = LANE_COUNT * stage_set[6];
    assign stage7_block = LANE_COUNT * stage_set[7];
    assign stage8_block = LANE_COUNT * stage_set[8];
    assign sample8      = stage_valid[8] && stage_pass[8];

    // Place the bin in the coupling range and the channel's slots
    assign stage1_in_cpl  = hdr_cplinu && (stage1_source >= hdr_cplstrt) && (stage1_source < hdr_cplend);
    assign stage1_rebuild = record_coupled[stage1_record] && stage1_in_cpl;

    always @(posedge clk) begin
        stage_rebuild[2] <= stage1_rebuild;
        stage2_zero      <= !stage1_rebuild && (stage1_source >= record_end[stage1_record]);
        stage2_base      <= stage1_in_cpl ? record_cpl[stage1_record] : record_main[stage1_record];
    end

    // Look up the bands
    assign cpl_band = band_of(stage1_source, cpl_bands, 8'd37);
    assign spx_band = band_of(stage_bin[1], spx_bands, 8'd25);

    always @(posedge clk) begin
        stage2_spx_band   <= spx_band;
        stage_spx_band[3] <= stage2_spx_band[3:0];
    end

    // Address the side information at stage 3, so that its coordinates come
    // at stage 4 with the source values. These registers hold at stage 2 the
    // address that the side information registers for stage 3, because it
    // looks up each lane's source blocks a cycle ahead. Between slots the
    // buffer takes what latch_buffer takes at the same edge.
    always @(posedge clk) begin
        if (reset || abort) begin
            si_next_set      <= 2'd0;
            si_next_cpl_band <= 5'd0;
            si_next_spx_band <= 5'd0;
        end else if (stage_valid[1]) begin
            si_next_set      <= stage_set[1][1:0];
            si_next_cpl_band <= cpl_band;
            si_next_spx_band <= spx_band;
        end
    end

    always @(posedge clk) begin
        if (stage_valid[1] && !(reset || abort))
            si_next_buffer <= stage1_buffer;
        else if (!latch_active)
            si_next_buffer <= latch_select;
        else
            si_next_buffer <= latch_buffer;
    end

    // Datapath

    adec_coef_store store (
        .clk             (clk),
        .reset           (reset),
        .test_enable     (test_enable),
        .abort           (abort),
        .read_request    (read_request),
        .read_address    (read_address),
        .read_data       (read_data),
        .coef_valid      (coef_valid),
        .coef_ready      (coef_ready),
        .coef_bin        (coef_bin),
        .coef_data       (coef_data),
        .coef_side       (coef_side),
        .coef_last       (coef_last),
        .main_base       (queue_main[queue_head]),
        .cpl_base        (queue_cpl[queue_head]),
        .side_enable     (queue_side[queue_head]),
        .cplinu          (hdr_cplinu),
        .cplstrt         (hdr_cplstrt),
        .cplend          (hdr_cplend),
        .write_bin       (write_bin),
        .write_allowed   (write_allowed),
        .section_written (section_written),
        .port_wanted     (store_port)
    );

    // Blend ratio of the bin's band
    assign blend_difference = {1'b0, middle_table[stage2_spx_band[3:0]]} - {1'b0, stage_spxblnd[2]};

    always @(posedge clk) begin
        stage_ratio[3] <= blend_difference[5] ? 5'd0 : blend_difference[4:0];
    end

    // Each lane's nscale bank
    // With an even lane count the base, the block and the bank count are all
    // even, so bit 0 of a lane's bank is that of its lane number.
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : banks
            localparam [4:0] OFFSET = lane;

            wire [4:0] bank_sum;
            wire [3:0] bank;

            assign bank_sum = {1'b0, stage6_bank} + {2'b00, stage6_block} + OFFSET;
            assign bank     = (bank_sum >= {1'b0, BANKS}) ? bank_sum[3:0] - BANKS : bank_sum[3:0];

            if (LANES % 2 == 0) begin : pair
                reg [3:1] bank7;

                always @(posedge clk) begin
                    bank7 <= bank[3:1];
                end

                assign stage7_bank[4*lane+:4] = {bank7, OFFSET[0]};
            end else begin : single
                reg [3:0] bank7;

                always @(posedge clk) begin
                    bank7 <= bank;
                end

                assign stage7_bank[4*lane+:4] = bank7;
            end
        end
    endgenerate

    adec_coupling #(
        .LANES (LANES)
    ) coupling (
        .clk          (clk),
        .frame_count  (hdr_frame_count),
        .key_chan1    (stage_chan[1]),
        .key_bin1     (stage1_source),
        .block1       (stage1_block),
        .word         (read_data),
        .hold_capture (stage3_capture),
        .use_hold     (stage3_hold),
        .rotate2      (stage2_base),
        .block2       (stage2_block),
        .zero3        (stage3_zero),
        .dith4        (stage4_dith),
        .rebuild4     (stage_rebuild[4]),
        .cplco4       (si_cplco),
        .spxco4       (si_spxco),
        .rebuild7     (stage_rebuild[7]),
        .key_chan7    (stage_chan[7]),
        .key_bin7     (stage_bin[7]),
        .block7       (stage7_block),
        .nscale7      (nscale7),
        .ratio7       (stage_ratio[7]),
        .spxbin13     (stage_extended[13]),
        .source8      (source8),
        .value13      (value13)
    );

    adec_spx_rms #(
        .LANES (LANES)
    ) rms (
        .clk          (clk),
        .root_clk     (root_clk),
        .unit_enable  (unit_enable),
        .reset        (reset),
        .test_enable  (test_enable),
        .abort        (abort),
        .sample8      (sample8),
        .block8       (stage8_block),
        .band_first8  (stage_band_first[8]),
        .band_last8   (stage_band_last[8]),
        .source8      (source8),
        .band         (finish_band),
        .subbands     (finish_subbands),
        .middle       (finish_middle),
        .spxblnd      (pass_spxblnd),
        .bank_base    (pass_bank_base),
        .busy         (rms_busy),
        .read_band    (stage_spx_band[6]),
        .read_bank    (stage7_bank),
        .read_nscale  (nscale7)
    );

    // Group assembly and lane handshake

    assign group_issue = sweep_issue && (sweep_position == 3'd0);
    assign land        = stage_valid[13] && !stage_pass[13];
    assign accept      = lane_in_valid && lane_in_ready;
    assign move        = assembly_full && (!lane_in_valid || lane_in_ready);

    assign set_blksw = {10'd0, sweep_blksw};

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : shorts
            assign set_short[lane] = set_blksw[(LANE_COUNT*sweep_set+lane) & 15];
        end
    endgenerate

    always @(posedge clk) begin
        if (group_issue) begin
            attribute_first[group_parity]        <= (sweep_group == 5'd0);
            attribute_group[group_parity]        <= sweep_group;
            attribute_short[group_parity]        <= set_short;
            attribute_line[group_parity]         <= record_line[sweep_record];
            attribute_set[group_parity]          <= sweep_set;
            attribute_frame_last[group_parity]   <= sweep_last_enabled && (sweep_set == LAST_SET);
            attribute_channel_last[group_parity] <= (sweep_set == LAST_SET) && (sweep_group == 5'd31);
        end
    end

    always @(posedge clk) begin
        if (reset || abort || frame_start)
            group_parity <= 1'b0;
        else if (sweep_issue && group_end)
            group_parity <= !group_parity;
    end

    always @(posedge clk) begin
        if (reset || abort)
            outstanding <= 2'd0;
        else if (group_issue && !accept)
            outstanding <= outstanding + 2'd1;
        else if (accept && !group_issue)
            outstanding <= outstanding - 2'd1;
    end

    // Place each lane's bin of the group
    always @(posedge clk) begin
        if (land) begin
            for (position = 0; position < LANES; position = position + 1)
                for (bin_slot = 0; bin_slot < 8; bin_slot = bin_slot + 1)
                    if ({29'd0, stage_position[13]} == bin_slot)
                        assembly[24*(8*position+bin_slot)+:24] <= value13[24*position+:24];
        end
    end

    always @(posedge clk) begin
        if (reset || abort) begin
            assembly_full <= 1'b0;
        end else if (land && stage_position[13] == 3'd7) begin
            assembly_full <= 1'b1;
        end else if (move) begin
            assembly_full <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (land && stage_position[13] == 3'd7)
            assembly_parity <= stage_parity[13];
    end

    always @(posedge clk) begin
        if (reset || abort) begin
            lane_in_valid       <= 1'b0;
            lane_in_first       <= 1'b0;
            lane_in_group       <= 5'd0;
            lane_in_short       <= {LANES{1'b0}};
            lane_in_line        <= 3'd0;
            lane_in_block       <= 3'd0;
            lane_in_frame_last  <= 1'b0;
            output_channel_last <= 1'b0;
        end else if (move) begin
            lane_in_valid       <= 1'b1;
            lane_in_first       <= attribute_first[assembly_parity];
            lane_in_group       <= attribute_group[assembly_parity];
            lane_in_short       <= attribute_short[assembly_parity];
            lane_in_line        <= attribute_line[assembly_parity];
            lane_in_block       <= LANE_COUNT * attribute_set[assembly_parity];
            lane_in_frame_last  <= attribute_frame_last[assembly_parity];
            output_channel_last <= attribute_channel_last[assembly_parity];
        end else if (accept) begin
            lane_in_valid <= 1'b0;
        end
    end

    // Gate the lane input word, which loads once a group
    wire lane_data_enable;
    wire lane_data_clk;

    assign lane_data_enable = unit_enable & move | reset;

    adec_clock_gate gate_lane_in_data (
        .clk         (root_clk),
        .enable      (lane_data_enable),
        .test_enable (test_enable),
        .gated_clk   (lane_data_clk)
    );

    // Check that a closed gate holds back no load
    always @(posedge root_clk) begin
        if (unit_enable && !lane_data_enable)
            assert (!move);
    end

    always @(posedge lane_data_clk) begin
        if (move)
            lane_in_data <= assembly;
    end

    // Progress and frame end

    always @(posedge clk) begin
        if (reset || abort || frame_start)
            swept_channels <= 4'd0;
        else if (sweep_skip || (accept && output_channel_last))
            swept_channels <= swept_channels + 4'd1;
    end

    always @(posedge clk) begin
        if (reset || abort || frame_start)
            frame_done <= 1'b0;
        else
            frame_done <= frame_live && sections_seen && !frame_done && (swept_channels == total_channels);
    end

endmodule
