// Configuration registers and codebook loader

module adec_config (
    input  wire         clk,
    input  wire         reset,

    input  wire         beat_valid,
    input  wire [31:0]  beat_data,
    input  wire         beat_first,
    input  wire         beat_last,
    output wire         beat_ready,
    input  wire         drop,

    output reg  [191:0] channel_map,
    output reg  [6:0]   irq_enable,
    output reg          irq_clear_valid,
    output reg  [6:0]   irq_clear,
    output reg          error,
    output reg          busy,

    output reg          cb_write_valid,
    output reg  [7:0]   cb_write_address,
    output reg  [191:0] cb_write_data,
    output reg  [7:1]   cb_loaded
);

    localparam TYPE_MAP      = 8'h01;
    localparam TYPE_CODEBOOK = 8'h02;
    localparam TYPE_ENABLE   = 8'h03;
    localparam TYPE_CLEAR    = 8'h04;

    // Substream 0 maps slot c to line c, every other slot is off
    localparam [191:0] DEFAULT_MAP = {168'd0, 24'hDCBA98};

    integer s;

    assign beat_ready = 1'b1;

    // Packet header
    reg        in_packet;
    reg [7:0]  packet_type;
    reg [6:0]  packet_argument;
    reg [1:0]  beat_count;
    reg [23:0] map_data;

    wire       take;
    wire       data_beat;
    wire [2:0] packet_index;

    assign take         = beat_valid;
    assign data_beat    = take & ~beat_first;
    assign packet_index = packet_argument[2:0];

    always @(posedge clk) begin
        if (reset) begin
            in_packet  <= 1'b0;
            beat_count <= 2'd0;
        end else if (take) begin
            in_packet <= ~beat_last;
            if (beat_first)
                beat_count <= 2'd1;
            else if (beat_count != 2'd3)
                beat_count <= beat_count + 2'd1;
        end else if (drop) begin
            in_packet <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            packet_type     <= 8'd0;
            packet_argument <= 7'd0;
        end else if (take & beat_first) begin
            packet_type     <= beat_data[31:24];
            packet_argument <= beat_data[6:0];
        end
    end

    always @(posedge clk) begin
        if (data_beat & (beat_count == 2'd1))
            map_data <= beat_data[23:0];
    end

    // Codebook words, one every six data beats
    reg [7:0]  word_count;
    reg [2:0]  beat_in_word;
    reg        too_long;
    reg [7:0]  table_base;
    reg [7:1]  table_words;

    wire       codebook_packet;
    wire [7:0] table_size;
    wire       table_full;

    // Table t holds 2^t words from word 2^t - 2
    // Bit 0 of the size and of the first word are both set for table 0 only,
    // so the size takes its bit 0 from the first word's register.
    assign codebook_packet = packet_type == TYPE_CODEBOOK;
    assign table_size      = 8'd1 << packet_index;
    assign table_full      = word_count == {table_words, table_base[0]};

    // The size is registered from the first beat, so it is stale in the first
    // data beat. Only word 0 is taken there, which every table has.
    always @(posedge clk) begin
        table_words <= table_size[7:1];
        table_base  <= (8'd1 << packet_index) - 8'd2;
    end

    always @(posedge clk) begin
        if (reset) begin
            word_count     <= 8'd0;
            beat_in_word   <= 3'd0;
            too_long       <= 1'b0;
            cb_write_valid <= 1'b0;
        end else begin
            cb_write_valid <= 1'b0;
            if (take & beat_first) begin
                word_count   <= 8'd0;
                beat_in_word <= 3'd0;
                too_long     <= 1'b0;
            end else if (data_beat & codebook_packet) begin
                if (table_full | (packet_index == 3'd0)) begin
                    too_long <= 1'b1;
                end else if (beat_in_word == 3'd5) begin
                    beat_in_word   <= 3'd0;
                    word_count     <= word_count + 8'd1;
                    cb_write_valid <= 1'b1;
                end else begin
                    beat_in_word <= beat_in_word + 3'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (data_beat & codebook_packet & ~table_full) begin
            cb_write_data <= {beat_data, cb_write_data[191:32]};
            if (beat_in_word == 3'd5)
                cb_write_address <= table_base + word_count;
        end
    end

    // Check the packet one cycle after its last beat
    reg        end_valid;
    reg        map_duplicate;
    wire       map_good;
    wire       codebook_good;
    wire       enable_good;
    wire       clear_good;
    wire       packet_good;
    integer    first_slot;
    integer    second_slot;

    always @(*) begin
        map_duplicate = 1'b0;
        for (first_slot = 0; first_slot < 6; first_slot = first_slot + 1) begin
            for (second_slot = first_slot + 1; second_slot < 6; second_slot = second_slot + 1) begin
                if (map_data[4 * first_slot + 3] & map_data[4 * second_slot + 3] & (map_data[4 * first_slot +: 3] == map_data[4 * second_slot +: 3]))
                    map_duplicate = 1'b1;
            end
        end
    end

    assign map_good      = (packet_type == TYPE_MAP) & (beat_count == 2'd2) & ~map_duplicate;
    assign codebook_good = codebook_packet & (packet_index != 3'd0) & table_full & (beat_in_word == 3'd0) & ~too_long;
    assign enable_good   = (packet_type == TYPE_ENABLE) & (beat_count == 2'd1);
    assign clear_good    = (packet_type == TYPE_CLEAR) & (beat_count == 2'd1);
    assign packet_good   = map_good | codebook_good | enable_good | clear_good;

    always @(posedge clk) begin
        if (reset) begin
            end_valid       <= 1'b0;
            error           <= 1'b0;
            irq_clear_valid <= 1'b0;
            irq_clear       <= 7'd0;
            irq_enable      <= 7'd0;
            channel_map     <= DEFAULT_MAP;
            cb_loaded       <= 7'd0;
        end else begin
            end_valid       <= take & beat_last;
            error           <= end_valid & ~packet_good;
            irq_clear_valid <= end_valid & clear_good;

            if (end_valid & clear_good)
                irq_clear <= packet_argument;

            if (end_valid & enable_good)
                irq_enable <= packet_argument;

            if (end_valid & map_good) begin
                for (s = 0; s < 8; s = s + 1) begin
                    if (packet_index == s[2:0])
                        channel_map[24 * s +: 24] <= map_data;
                end
            end

            if (end_valid & codebook_good)
                cb_loaded[packet_index] <= 1'b1;

            // A new load clears its flag after any earlier set
            if (take & beat_first & (beat_data[31:24] == TYPE_CODEBOOK) & (beat_data[2:0] != 3'd0))
                cb_loaded[beat_data[2:0]] <= 1'b0;
        end
    end

    // Keep the core clock running through codebook writes
    always @(posedge clk) begin
        if (reset)
            busy <= 1'b0;
        else
            busy <= take | in_packet | end_valid | cb_write_valid;
    end

endmodule
