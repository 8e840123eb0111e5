// Stream input

module adec_stream_in (
    input  wire         clk,
    input  wire         reset,
    input  wire         rst_n,

    input  wire [31:0]  s_axis_tdata,
    input  wire         s_axis_tvalid,
    output reg          s_axis_tready,
    input  wire         s_axis_tlast,
    input  wire [4:0]   s_axis_tuser,

    output reg          fb_write_valid,
    output reg  [7:0]   fb_write_address,
    output reg  [127:0] fb_write_data,
    input  wire         fb_write_ready,

    output wire         fq_valid,
    output wire [7:0]   fq_start,
    output wire [2:0]   fq_substream,
    output wire [8:0]   fq_words,
    output wire         fq_complete,
    output wire         fq_checked,
    output wire         fq_crc_error,
    output wire         fq_size_error,
    output wire         fq_dropped,
    input  wire         fq_pop,

    output reg          cfg_beat_valid,
    output reg  [31:0]  cfg_beat_data,
    output reg          cfg_beat_first,
    output reg          cfg_beat_last,
    input  wire         cfg_beat_ready,
    output reg          cfg_drop,
    input  wire         cfg_allow,

    output wire         busy
);

    integer e;

    // Input registers at the pins
    reg        pin_valid;
    reg        pin_ready;
    reg [31:0] pin_data;
    reg        pin_last;
    reg [4:0]  pin_user;
    wire       pin_accept;

    always @(posedge clk) begin
        pin_valid <= s_axis_tvalid;
        pin_ready <= s_axis_tready;
        pin_data  <= s_axis_tdata;
        pin_last  <= s_axis_tlast;
        pin_user  <= s_axis_tuser;
    end

    assign pin_accept = pin_valid & pin_ready;

    // Skid buffer
    // TREADY is registered and beats pass the pin registers, so up to three
    // beats can land after the decision to stop. Four entries keep one beat a
    // cycle with a full-rate consumer.
    reg [31:0] skid_data [0:3];
    reg [4:0]  skid_user [0:3];
    reg [3:0]  skid_last;
    reg [1:0]  skid_write_pointer;
    reg [1:0]  skid_read_pointer;
    reg [2:0]  skid_count;

    wire       take;
    wire       skid_pop;

    always @(posedge clk) begin
        if (pin_ready) begin
            skid_data[skid_write_pointer] <= pin_data;
            skid_user[skid_write_pointer] <= pin_user;
            skid_last[skid_write_pointer] <= pin_last;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            skid_write_pointer <= 2'd0;
            skid_read_pointer  <= 2'd0;
            skid_count         <= 3'd0;
        end else begin
            if (pin_accept)
                skid_write_pointer <= skid_write_pointer + 2'd1;
            if (skid_pop)
                skid_read_pointer <= skid_read_pointer + 2'd1;
            skid_count <= skid_count + {2'd0, pin_accept} - {2'd0, skid_pop};
        end
    end


    // Head beat, registered to keep the read mux off the decision paths
    reg         head_valid;
    reg  [31:0] head_data;
    reg         head_last;
    reg         head_config;
    reg         head_first;
    reg  [2:0]  head_substream;

    assign skid_pop = (skid_count != 3'd0) & (~head_valid | take);

    always @(posedge clk) begin
        if (reset)
            head_valid <= 1'b0;
        else if (~head_valid | take)
            head_valid <= skid_count != 3'd0;
    end

    always @(posedge clk) begin
        if (skid_pop) begin
            head_data      <= skid_data[skid_read_pointer];
            head_last      <= skid_last[skid_read_pointer];
            head_config    <= skid_user[skid_read_pointer][0];
            head_first     <= skid_user[skid_read_pointer][1];
            head_substream <= skid_user[skid_read_pointer][4:2];
        end
    end

    // Packet state
    reg        in_packet;
    reg        packet_config;
    reg [1:0]  frame_entry;
    reg [1:0]  beat_in_word;
    reg [10:0] frame_beats;
    reg [10:0] expected_beats;
    reg        header_bad;
    reg [8:0]  frame_words;
    reg        frame_cut;
    reg [95:0]  word_buffer;

    // Frame queue
    reg [7:0]  entry_start [0:3];
    reg [2:0]  entry_substream [0:3];
    reg [8:0]  entry_words [0:3];
    reg [3:0]  entry_last_seen;
    reg [3:0]  entry_crc_done;
    reg [3:0]  entry_crc_error;
    reg [3:0]  entry_size_error;
    reg [3:0]  entry_complete;
    reg [3:0]  entry_dropped;
    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;
    reg [2:0]  queue_count;
    reg [7:0]  write_pointer;
    reg [8:0]  used_words;
    reg [8:0]  release_words;
    reg [8:0]  release_less;
    wire [8:0] used_after_release;
    wire [8:0] used_after_growth;
    reg [1:0]  write_entry;

    // CRC pipeline
    reg        crc_valid;
    reg [31:0] crc_data;
    reg        crc_first;
    reg        crc_last;
    reg [1:0]  crc_entry;
    reg [15:0] crc_state;
    reg        check_valid;
    reg [1:0]  check_entry;
    wire [15:0] crc_next;

    // Classify the head beat
    wire        starts_packet;
    wire        cut;
    wire        stray_beat;
    wire        frame_beat;
    wire        config_beat;
    wire        drop_beat;
    wire [1:0]  word_position;
    wire        completes_word;
    wire        write_slot_free;
    wire        queue_room;
    wire        queue_empty;
    wire        frame_take;
    wire        config_take;
    wire [1:0]  beat_entry;
    wire [10:0] beats_so_far;
    wire [10:0] beats_expected;
    wire        beats_header_bad;
    wire        size_mismatch;
    wire [127:0] word_assembled;
    wire        pop_head;

    // A first-beat mark inside an open packet drops that packet for one
    // cycle, and the beat then starts its own packet
    assign starts_packet  = head_valid & ~in_packet & head_first;
    assign cut            = head_valid & in_packet & head_first;
    assign stray_beat     = head_valid & ~in_packet & ~head_first;
    assign frame_beat     = in_packet ? head_valid & ~head_first & ~packet_config : starts_packet & ~head_config;
    assign config_beat    = in_packet ? head_valid & ~head_first & packet_config : starts_packet & head_config;

    assign drop_beat      = in_packet & frame_words[8];
    assign word_position  = starts_packet ? 2'd0 : beat_in_word;
    assign completes_word = ~drop_beat & ((word_position == 2'd3) | head_last);

    assign write_slot_free = ~fb_write_valid | fb_write_ready;
    assign queue_room      = ~queue_count[2];
    assign queue_empty     = queue_count == 3'd0;

    assign frame_take  = frame_beat & (~starts_packet | queue_room) & (~completes_word | (write_slot_free & ~used_words[8]));
    assign config_take = config_beat & (~cfg_beat_valid | cfg_beat_ready) & (~starts_packet | (cfg_allow & queue_empty));
    assign take        = stray_beat | frame_take | config_take;

    assign beat_entry = starts_packet ? queue_tail : frame_entry;

    // Check size against frmsiz in the first beat
    assign beats_so_far     = starts_packet ? 11'd1 : frame_beats + 11'd1;
    assign beats_expected   = starts_packet ? ({1'b0, head_data[10:1]} + {10'd0, head_data[0]}) : expected_beats;
    assign beats_header_bad = starts_packet ? (~head_data[0] | (head_data[13:11] != head_substream)) : header_bad;
    assign size_mismatch    = (beats_so_far != beats_expected) | beats_header_bad | frame_cut | drop_beat;

    // Place the beat in its word, first byte in bits 127:120
    assign word_assembled[127:96] = (word_position == 2'd0) ? head_data : word_buffer[95:64];
    assign word_assembled[95:64]  = (word_position == 2'd1) ? head_data : (word_position == 2'd0) ? 32'd0 : word_buffer[63:32];
    assign word_assembled[63:32]  = (word_position == 2'd2) ? head_data : (word_position[1] == 1'b0) ? 32'd0 : word_buffer[31:0];
    assign word_assembled[31:0]   = (word_position == 2'd3) ? head_data : 32'd0;

    assign pop_head = fq_pop & ~queue_empty;

    // Subtract the last release, with and without a new word
    assign used_after_release = used_words - release_words;
    assign used_after_growth  = used_words - release_less;

    // Packet boundary
    // After each TLAST, TREADY drops and the next beat waits in the pin
    // registers, where its TUSER is read. A configuration packet is let in
    // only when every frame ahead has left, so none of its beats is taken
    // early. TREADY opens one cycle at a time until the waiting beat is taken.
    // The first beat of a configuration packet that cuts into an open packet
    // cannot be seen ahead, so TREADY drops right after it and stays low
    // until that beat is let in from the head.
    reg        at_boundary;
    reg        cut_hold;
    wire       waiting;
    wire       space;
    wire       config_clear;
    wire       open;
    wire       packet_ends;
    wire       packet_ended;
    wire       open_at_pins;
    wire       config_cuts;
    wire       config_cut;

    assign waiting      = pin_valid & ~pin_ready;
    assign space        = skid_count <= 3'd1;
    assign config_clear = cfg_allow & (queue_count == 3'd0) & (skid_count == 3'd0) & ~head_valid & ~in_packet;
    assign open         = at_boundary & waiting & space & (~(pin_user[1] & pin_user[0]) | config_clear);
    assign packet_ends  = s_axis_tvalid & s_axis_tready & s_axis_tlast;
    assign packet_ended = pin_accept & pin_last;
    assign open_at_pins = pin_accept ? ~pin_last : ~at_boundary;
    assign config_cuts  = s_axis_tvalid & s_axis_tready & s_axis_tuser[1] & s_axis_tuser[0] & open_at_pins;
    assign config_cut   = pin_accept & pin_user[1] & pin_user[0] & ~at_boundary;

    always @(posedge clk) begin
        if (reset)
            at_boundary <= 1'b1;
        else if (pin_accept)
            at_boundary <= pin_last;
    end

    always @(posedge clk) begin
        if (reset)
            cut_hold <= 1'b0;
        else
            cut_hold <= config_cut | (cut_hold & ~(config_take & starts_packet));
    end

    // Drop TREADY from the first edge of rst_n low, right after TLAST, and
    // right after a configuration packet's first beat that cuts into a packet
    // These terms come straight from pins, a deliberate exception to the input
    // registers, so that no beat behind them is taken unchecked.
    always @(posedge clk) begin
        s_axis_tready <= rst_n & ~packet_ends & ~packet_ended & ~config_cuts & ~config_cut & ~cut_hold
                       & ((at_boundary & ~pin_accept) ? open : space);
    end

    // Packet framing
    always @(posedge clk) begin
        if (reset) begin
            in_packet     <= 1'b0;
            packet_config <= 1'b0;
        end else if (cut) begin
            in_packet <= 1'b0;
        end else if (take & ~stray_beat) begin
            in_packet <= ~head_last;
            if (starts_packet)
                packet_config <= head_config;
        end
    end

    // Frame beats
    always @(posedge clk) begin
        if (reset) begin
            frame_entry    <= 2'd0;
            beat_in_word   <= 2'd0;
            frame_beats    <= 11'd0;
            expected_beats <= 11'd0;
            header_bad     <= 1'b0;
            frame_words    <= 9'd0;
            frame_cut      <= 1'b0;
        end else if (frame_take) begin
            frame_entry    <= beat_entry;
            frame_beats    <= beats_so_far;
            expected_beats <= beats_expected;
            header_bad     <= beats_header_bad;
            frame_cut      <= (frame_cut & ~starts_packet) | drop_beat;
            if (starts_packet)
                frame_words <= {8'd0, completes_word};
            else if (completes_word)
                frame_words <= frame_words + 9'd1;
            if (completes_word | drop_beat)
                beat_in_word <= 2'd0;
            else
                beat_in_word <= word_position + 2'd1;
        end
    end

    // Load while the head waits, a beat that is not taken reloads the same slot
    always @(posedge clk) begin
        if (head_valid & ~drop_beat)
            word_buffer <= word_assembled[127:32];
    end

    // Frame buffer write
    always @(posedge clk) begin
        if (reset) begin
            fb_write_valid <= 1'b0;
            write_entry    <= 2'd0;
            write_pointer  <= 8'd0;
        end else begin
            if (frame_take & completes_word) begin
                fb_write_valid <= 1'b1;
                write_entry    <= beat_entry;
                write_pointer  <= write_pointer + 8'd1;
            end else if (fb_write_ready) begin
                fb_write_valid <= 1'b0;
            end
        end
    end

    // Load whenever the write slot is free, only a taken word sets the valid
    always @(posedge clk) begin
        if (write_slot_free) begin
            fb_write_address <= write_pointer;
            fb_write_data    <= word_assembled;
        end
    end

    // Queue pointers and buffer space
    always @(posedge clk) begin
        if (reset) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
            used_words  <= 9'd0;
        end else begin
            if (frame_take & starts_packet)
                queue_tail <= queue_tail + 2'd1;
            if (pop_head)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_count + {2'd0, frame_take & starts_packet} - {2'd0, pop_head};
            used_words  <= (frame_take & completes_word) ? used_after_growth : used_after_release;
        end
    end

    // Release popped words a cycle late, which only delays free space
    always @(posedge clk) begin
        if (reset) begin
            release_words <= 9'd0;
            release_less  <= 9'h1FF;
        end else if (pop_head) begin
            release_words <= entry_words[queue_head];
            release_less  <= entry_words[queue_head] - 9'd1;
        end else begin
            release_words <= 9'd0;
            release_less  <= 9'h1FF;
        end
    end

    // Queue entries
    always @(posedge clk) begin
        if (frame_take & starts_packet) begin
            entry_start[queue_tail]     <= write_pointer;
            entry_substream[queue_tail] <= head_substream;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            entry_last_seen  <= 4'd0;
            entry_crc_done   <= 4'd0;
            entry_crc_error  <= 4'd0;
            entry_size_error <= 4'd0;
            entry_complete   <= 4'd0;
            entry_dropped    <= 4'd0;
            for (e = 0; e < 4; e = e + 1)
                entry_words[e] <= 9'd0;
        end else begin
            for (e = 0; e < 4; e = e + 1) begin
                if (entry_last_seen[e] & entry_crc_done[e] & ~(fb_write_valid & (write_entry == e[1:0])))
                    entry_complete[e] <= 1'b1;
            end

            if (fb_write_valid & fb_write_ready)
                entry_words[write_entry] <= entry_words[write_entry] + 9'd1;

            if (check_valid) begin
                entry_crc_done[check_entry]  <= 1'b1;
                entry_crc_error[check_entry] <= crc_state != 16'd0;
            end

            if (frame_take & head_last) begin
                entry_last_seen[beat_entry]  <= 1'b1;
                entry_size_error[beat_entry] <= size_mismatch;
            end

            // Complete a cut frame at once, with no check
            if (cut & ~packet_config) begin
                entry_last_seen[frame_entry] <= 1'b1;
                entry_crc_done[frame_entry]  <= 1'b1;
                entry_dropped[frame_entry]   <= 1'b1;
            end

            // Clear a new entry, its earlier frame was popped complete
            if (frame_take & starts_packet) begin
                entry_words[queue_tail]      <= 9'd0;
                entry_crc_done[queue_tail]   <= 1'b0;
                entry_crc_error[queue_tail]  <= 1'b0;
                entry_complete[queue_tail]   <= 1'b0;
                entry_last_seen[queue_tail]  <= head_last;
                entry_size_error[queue_tail] <= head_last & size_mismatch;
                entry_dropped[queue_tail]    <= 1'b0;
            end
        end
    end

    // CRC over every byte after the syncword
    always @(posedge clk) begin
        if (reset) begin
            crc_valid   <= 1'b0;
            check_valid <= 1'b0;
        end else begin
            crc_valid   <= frame_take;
            check_valid <= crc_valid & crc_last;
        end
    end

    always @(posedge clk) begin
        crc_data  <= starts_packet ? {16'd0, head_data[15:0]} : head_data;
        crc_first <= starts_packet;
        crc_last  <= head_last;
        crc_entry <= beat_entry;
        if (crc_valid)
            crc_state <= crc_next;
        check_entry <= crc_entry;
    end

    adec_crc16 crc (
        .state      (crc_first ? 16'd0 : crc_state),
        .data       (crc_data),
        .next_state (crc_next)
    );

    // Configuration beats
    always @(posedge clk) begin
        if (reset) begin
            cfg_beat_valid <= 1'b0;
        end else if (config_take) begin
            cfg_beat_valid <= 1'b1;
        end else if (cfg_beat_ready) begin
            cfg_beat_valid <= 1'b0;
        end
    end

    // Drop a cut configuration packet behind its last beat sent
    always @(posedge clk) begin
        if (reset)
            cfg_drop <= 1'b0;
        else
            cfg_drop <= cut & packet_config;
    end

    always @(posedge clk) begin
        if (config_take) begin
            cfg_beat_data  <= head_data;
            cfg_beat_first <= starts_packet;
            cfg_beat_last  <= head_last;
        end
    end

    // Queue head
    assign fq_valid      = ~queue_empty;
    assign fq_start      = entry_start[queue_head];
    assign fq_substream  = entry_substream[queue_head];
    assign fq_words      = entry_words[queue_head];
    assign fq_complete   = entry_complete[queue_head];
    assign fq_checked    = entry_complete[queue_head];
    assign fq_crc_error  = entry_crc_error[queue_head];
    assign fq_size_error = entry_size_error[queue_head];
    assign fq_dropped    = entry_dropped[queue_head];

    assign busy = in_packet | pin_accept | head_valid | (skid_count != 3'd0) | fb_write_valid | cfg_beat_valid | crc_valid | check_valid;

endmodule
