// Frame control, silence, status and clock enables

module adec_frame_ctrl #(
    parameter LANES = 2
) (
    input  wire             clk,
    input  wire             reset,

    input  wire             fq_valid,
    input  wire [2:0]       fq_substream,
    input  wire             fq_checked,
    input  wire             fq_crc_error,
    input  wire             fq_size_error,
    input  wire             fq_dropped,

    input  wire             frame_start,
    input  wire             frame_header_done,
    input  wire             frame_end,
    input  wire             parse_unsupported,
    input  wire             parse_format_error,
    input  wire             section_format_error,
    input  wire             exp_format_error,
    input  wire             vq_missing,

    input  wire [2:0]       hdr_substream,
    input  wire [2:0]       hdr_acmod,
    input  wire             hdr_lfeon,
    input  wire [4:0]       hdr_dialnorm,
    input  wire [7:0]       hdr_compr,

    input  wire [191:0]     channel_map,
    input  wire             cfg_error,
    input  wire             cfg_busy,
    input  wire [6:0]       cfg_irq_enable,
    input  wire             cfg_irq_clear_valid,
    input  wire [6:0]       cfg_irq_clear,

    input  wire             sweep_frame_done,
    input  wire             sweep_frame_has_pcm,
    input  wire             pcm_frame_done,

    input  wire             stream_busy,
    input  wire             unpacker_busy,
    input  wire             bit_alloc_busy,
    input  wire             bit_alloc_go,
    input  wire [LANES-1:0] lane_busy,
    input  wire             lane_in_valid,
    input  wire             window_busy,

    output reg              abort,
    output reg              frame_go,
    output reg              frame_ok,
    output reg              cfg_allow,

    output reg              silence_valid,
    input  wire             silence_ready,
    output reg  [13:0]      silence_tag,
    output wire             silence_last,
    output reg              line_clear_valid,
    output reg  [7:0]       line_clear_mask,

    output wire             enable_core,
    output wire             enable_bit_alloc,
    output wire             enable_window,
    output wire [LANES-1:0] enable_lane,

    output reg              status_busy,
    output reg  [6:0]       status_events,
    output reg  [2:0]       status_substream,
    output reg  [4:0]       status_dialnorm,
    output reg  [7:0]       status_compr,
    output reg              irq
);

    integer slot;
    integer substream;

    // Frame in the core
    reg       in_core;
    reg [2:0] core_substream;
    reg       check_done;
    reg       crc_failed;
    reg       swept;
    reg       size_failed;
    reg       header_done;
    reg       header_unsupported;
    reg       header_format;
    reg       section_format;
    reg       vq_seen;
    reg       parse_done;
    reg       dropped;
    reg       aborted;

    // Flags restart with the frame, so a start reads them as clear
    wire      active;
    wire      check_event;
    wire      check_done_next;
    wire      crc_failed_next;
    wire      size_failed_next;
    wire      header_done_next;
    wire      header_unsupported_next;
    wire      header_format_next;
    wire      section_format_next;
    wire      vq_seen_next;
    wire      parse_done_next;
    wire      dropped_next;
    wire      swept_next;
    wire      failed;
    wire      abort_next;
    wire      leave_good;
    wire      leave_aborted;
    wire      in_core_next;
    wire      frame_ok_next;

    assign active = in_core | frame_start;

    assign check_event             = active & ~(check_done & ~frame_start) & fq_checked;
    assign check_done_next         = (check_done & ~frame_start) | check_event;
    assign crc_failed_next         = (crc_failed & ~frame_start) | (check_event & fq_crc_error);
    assign size_failed_next        = (size_failed & ~frame_start) | (check_event & fq_size_error);
    assign header_done_next        = (header_done & ~frame_start) | (active & frame_header_done);
    assign header_unsupported_next = (header_unsupported & ~frame_start) | (active & ~frame_ok & parse_unsupported);
    assign header_format_next      = (header_format & ~frame_start) | (active & ~frame_ok & parse_format_error);
    assign section_format_next     = (section_format & ~frame_start) | (active & (section_format_error | exp_format_error | (frame_ok & parse_format_error)));
    assign vq_seen_next            = (vq_seen & ~frame_start) | (active & vq_missing);
    assign parse_done_next         = (parse_done & ~frame_start) | (active & frame_end);
    assign swept_next              = (swept & ~frame_start) | (active & sweep_frame_done);
    assign dropped_next            = (dropped & ~frame_start) | (check_event & fq_dropped);

    // A frame whose packet was cut is given up like a failed one, but leaves
    // no event and no silence
    assign failed        = crc_failed_next | size_failed_next | header_unsupported_next | header_format_next | dropped_next;
    assign abort_next    = active & ~(aborted & ~frame_start) & ~frame_ok & failed;
    // Leave good only once the checks have passed
    // A frame with every slot disabled can finish its sweeps before its CRC
    // check, so the sweep's end is held until the frame is known good.
    assign leave_good    = in_core & ~aborted & frame_ok & swept_next;
    assign leave_aborted = in_core & aborted & parse_done_next;
    assign in_core_next  = active & ~leave_good & ~leave_aborted;
    assign frame_ok_next = in_core_next & (frame_ok | (~failed & ~abort_next & ~(aborted & ~frame_start) & header_done_next & check_done_next));

    always @(posedge clk) begin
        if (reset) begin
            in_core            <= 1'b0;
            core_substream     <= 3'd0;
            check_done         <= 1'b0;
            crc_failed         <= 1'b0;
            size_failed        <= 1'b0;
            header_done        <= 1'b0;
            header_unsupported <= 1'b0;
            header_format      <= 1'b0;
            section_format     <= 1'b0;
            vq_seen            <= 1'b0;
            parse_done         <= 1'b0;
            dropped            <= 1'b0;
            swept              <= 1'b0;
            aborted            <= 1'b0;
            abort              <= 1'b0;
            frame_ok           <= 1'b0;
        end else begin
            in_core            <= in_core_next;
            check_done         <= check_done_next;
            crc_failed         <= crc_failed_next;
            size_failed        <= size_failed_next;
            header_done        <= header_done_next;
            header_unsupported <= header_unsupported_next;
            header_format      <= header_format_next;
            section_format     <= section_format_next;
            vq_seen            <= vq_seen_next;
            parse_done         <= parse_done_next;
            dropped            <= dropped_next;
            swept              <= swept_next;
            aborted            <= (aborted & ~frame_start) | abort_next;
            abort              <= abort_next;
            frame_ok           <= frame_ok_next;
            if (frame_start)
                core_substream <= fq_substream;
        end
    end

    // Line mask of the frame in the core
    wire [23:0] slot_map;
    reg  [2:0]  full_channels;
    reg  [7:0]  frame_mask;

    assign slot_map = channel_map[24 * hdr_substream +: 24];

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
        frame_mask = 8'd0;
        for (slot = 0; slot < 6; slot = slot + 1) begin
            if (slot_map[4 * slot + 3] & ((slot == 5) ? hdr_lfeon : (slot < full_channels)))
                frame_mask = frame_mask | (8'd1 << slot_map[4 * slot +: 3]);
        end
    end

    // Frames that left the core, waiting for their PCM or silence
    reg        end_head;
    reg        end_tail;
    reg [1:0]  end_count;
    reg [1:0]  end_silence;
    reg [1:0]  end_has_pcm;
    reg [2:0]  end_substream [0:1];
    reg [7:0]  end_mask [0:1];
    reg [4:0]  end_dialnorm [0:1];
    reg [7:0]  end_compr [0:1];
    reg [5:0]  end_events [0:1];
    reg        silence_waiting;
    reg [1:0]  pcm_done_count;
    reg        pcm_done_previous;
    reg [1:0]  silence_done_count;
    reg [7:0]  line_mask [0:7];

    wire       push;
    wire [5:0] push_events;
    wire       head_present;
    wire       head_silence;
    wire       head_has_pcm;
    wire [2:0] head_substream;
    wire [7:0] head_line_mask;
    wire       pcm_done_edge;
    wire       silence_done_edge;
    wire       silence_sent;
    wire       good_complete;
    wire       silence_start;
    wire       silence_empty;
    wire       silence_queued;
    wire       silence_complete;
    wire       head_complete;
    wire [1:0] end_count_next;
    wire       silence_waiting_next;

    assign push        = leave_good | (leave_aborted & ~dropped_next);
    assign push_events = leave_good ? {vq_seen_next, section_format_next, 3'b000, 1'b1} :
                         size_failed_next ? 6'b000100 :
                         crc_failed_next ? 6'b000010 :
                         {1'b0, header_format_next, header_unsupported_next, 3'b000};

    assign head_present   = end_count != 2'd0;
    assign head_silence   = end_silence[end_head];
    assign head_has_pcm   = end_has_pcm[end_head];
    assign head_substream = end_substream[end_head];
    assign head_line_mask = line_mask[head_substream];

    // Count edges, the window clock can stop with its done pulse still high
    // The window also reports the last beat of a silence run. Output leaves in
    // order, so the next edge after a silence run is that run's and is dropped.
    assign silence_sent      = silence_valid & silence_ready & silence_last;
    assign silence_done_edge = pcm_frame_done & ~pcm_done_previous & (silence_done_count != 2'd0);
    assign pcm_done_edge     = pcm_frame_done & ~pcm_done_previous & (silence_done_count == 2'd0);

    // Complete a silence run at the handshake of its last beat, as a frame's
    // PCM completes. The next frame may start once the run is queued, because
    // its PCM can only leave behind the run.
    assign good_complete    = head_present & ~head_silence & (~head_has_pcm | (pcm_done_count != 2'd0));
    assign silence_start    = head_present & head_silence & ~silence_valid & (silence_done_count == 2'd0);
    assign silence_empty    = silence_start & (head_line_mask == 8'd0);
    assign silence_queued   = silence_empty | line_clear_valid;
    assign silence_complete = silence_empty | silence_done_edge;
    assign head_complete    = good_complete | silence_complete;

    assign end_count_next       = end_count + {1'b0, push} - {1'b0, head_complete};
    assign silence_waiting_next = (silence_waiting & ~silence_queued) | (leave_aborted & ~dropped_next);

    always @(posedge clk) begin
        if (reset) begin
            end_head           <= 1'b0;
            end_tail           <= 1'b0;
            end_count          <= 2'd0;
            end_silence        <= 2'd0;
            end_has_pcm        <= 2'd0;
            silence_waiting    <= 1'b0;
            pcm_done_count     <= 2'd0;
            pcm_done_previous  <= 1'b0;
            silence_done_count <= 2'd0;
        end else begin
            end_count          <= end_count_next;
            silence_waiting    <= silence_waiting_next;
            pcm_done_previous  <= pcm_frame_done;
            pcm_done_count     <= pcm_done_count + {1'b0, pcm_done_edge} - {1'b0, good_complete & head_has_pcm};
            silence_done_count <= silence_done_count + {1'b0, silence_sent} - {1'b0, silence_done_edge};
            if (head_complete)
                end_head <= ~end_head;
            if (push) begin
                end_tail              <= ~end_tail;
                end_silence[end_tail] <= leave_aborted;
                end_has_pcm[end_tail] <= leave_good & sweep_frame_has_pcm;
            end
        end
    end

    always @(posedge clk) begin
        if (push) begin
            end_substream[end_tail] <= leave_good ? hdr_substream : core_substream;
            end_mask[end_tail]      <= frame_mask;
            end_dialnorm[end_tail]  <= hdr_dialnorm;
            end_compr[end_tail]     <= hdr_compr;
            end_events[end_tail]    <= push_events;
        end
    end

    // Silence for a failed frame on the last good frame's lines
    reg  [7:0] silence_remaining;
    wire [7:0] line_bit;
    wire [7:0] later_lines;
    wire [7:0] line_candidates;
    wire [2:0] next_line;
    wire       line_end;

    assign line_bit        = 8'd1 << silence_tag[13:11];
    assign later_lines     = silence_remaining & ~line_bit;
    assign line_candidates = silence_start ? head_line_mask : later_lines;
    assign next_line       = line_candidates[0] ? 3'd0 : line_candidates[1] ? 3'd1 : line_candidates[2] ? 3'd2 : line_candidates[3] ? 3'd3 :
                             line_candidates[4] ? 3'd4 : line_candidates[5] ? 3'd5 : line_candidates[6] ? 3'd6 : 3'd7;
    assign line_end        = silence_tag[10:0] == {3'd5, 8'd255};
    assign silence_last    = line_end & (later_lines == 8'd0);

    always @(posedge clk) begin
        if (reset) begin
            silence_valid     <= 1'b0;
            silence_tag       <= 14'd0;
            silence_remaining <= 8'd0;
            line_clear_valid  <= 1'b0;
            line_clear_mask   <= 8'd0;
        end else begin
            line_clear_valid <= 1'b0;
            if (silence_start & ~silence_empty) begin
                silence_valid     <= 1'b1;
                silence_tag       <= {next_line, 11'd0};
                silence_remaining <= head_line_mask;
                line_clear_mask   <= head_line_mask;
            end else if (silence_valid & silence_ready) begin
                if (silence_last) begin
                    silence_valid    <= 1'b0;
                    line_clear_valid <= 1'b1;
                end else if (line_end) begin
                    silence_tag       <= {next_line, 11'd0};
                    silence_remaining <= later_lines;
                end else if (silence_tag[7:0] == 8'd255) begin
                    silence_tag[10:0] <= {silence_tag[10:8] + 3'd1, 8'd0};
                end else begin
                    silence_tag[7:0] <= silence_tag[7:0] + 8'd1;
                end
            end
        end
    end

    // Record line masks and status at each frame end
    always @(posedge clk) begin
        if (reset) begin
            for (substream = 0; substream < 8; substream = substream + 1)
                line_mask[substream] <= 8'd0;
            status_events    <= 7'd0;
            status_substream <= 3'd0;
            status_dialnorm  <= 5'd0;
            status_compr     <= 8'd0;
            irq              <= 1'b0;
        end else begin
            if (good_complete) begin
                line_mask[head_substream] <= end_mask[end_head];
                status_dialnorm           <= end_dialnorm[end_head];
                status_compr              <= end_compr[end_head];
            end
            if (head_complete)
                status_substream <= head_substream;
            status_events <= (status_events & ~({7{cfg_irq_clear_valid}} & cfg_irq_clear)) | {cfg_error, {6{head_complete}} & end_events[end_head]};
            irq           <= |(status_events & cfg_irq_enable);
        end
    end

    // Start, configuration and busy
    always @(posedge clk) begin
        if (reset) begin
            frame_go    <= 1'b0;
            cfg_allow   <= 1'b0;
            status_busy <= 1'b0;
        end else begin
            frame_go    <= ~in_core_next & ~silence_waiting_next & (end_count_next != 2'd2);
            cfg_allow   <= ~in_core_next & (end_count_next == 2'd0);
            status_busy <= stream_busy | fq_valid | cfg_busy | in_core | head_present;
        end
    end

    // Clock gate enables, reset opens every gate
    assign enable_core      = reset | fq_valid | in_core | abort | unpacker_busy | cfg_busy;
    assign enable_bit_alloc = reset | bit_alloc_busy | bit_alloc_go;
    assign enable_window    = reset | window_busy | (|lane_busy) | silence_waiting;
    assign enable_lane      = {LANES{reset | lane_in_valid}} | lane_busy;

endmodule
