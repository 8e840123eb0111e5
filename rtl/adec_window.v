// Window and overlap

module adec_window #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                clk_window,
    input  wire                unit_enable,
    input  wire                reset,
    input  wire                test_enable,
    input  wire                rst_n,

    // Post-twiddle pairs from the lanes
    input  wire                post_issue,
    input  wire [LANES-1:0]    post_short,
    input  wire [2:0]          post_line,
    input  wire [2:0]          post_block,
    input  wire                post_last,
    output wire                pair_space,
    input  wire                result_valid,
    input  wire                result_second,
    input  wire [LANES*48-1:0] result,

    // Silence and line marks
    input  wire                silence_valid,
    output wire                silence_ready,
    input  wire [13:0]         silence_tag,
    input  wire                silence_last,
    input  wire                line_clear_valid,
    input  wire [7:0]          line_clear_mask,
    output wire                frame_done,
    output wire                busy,

    // PCM stream
    output wire [31:0]         m_axis_tdata,
    output wire                m_axis_tvalid,
    input  wire                m_axis_tready,
    output wire                m_axis_tlast,
    output wire [14:0]         m_axis_tuser
);

    localparam [1:0] PHASES       = (LANES < 2) ? 2'd2 : LANES[1:0];
    localparam [1:0] LAST_LANE    = LANES[1:0] - 2'd1;
    localparam [1:0] RELEASE_LANE = (LANES > 2) ? LANES[1:0] - 2'd2 : 2'd0;
    localparam [3:0] DEPTH        = 4'd8;
    localparam [3:0] ITEMS        = {2'd0, LANES[1:0]};
    localparam       LANE_BITS    = (LANES > 2) ? 2 : 1;

    // Pair buffer
    reg [LANES*48-1:0] first_value [0:1];
    reg [LANES*48-1:0] second_value [0:1];
    reg [LANES-1:0]    pair_short [0:1];
    reg [2:0]          pair_line [0:1];
    reg [2:0]          pair_block [0:1];
    reg                pair_last [0:1];
    reg [1:0]          pair_full;
    reg [1:0]          pair_count;
    reg                allocate_pointer;
    reg                arrive_pointer;
    reg                head_pointer;

    // Position and phase
    reg [5:0]          window_pair;
    reg [1:0]          window_position;
    reg [1:0]          phase;
    reg                slot_active;
    reg                set_empty;

    // Window value queue
    reg [15:0]         weight_a [0:1];
    reg [15:0]         weight_b [0:1];
    reg                weight_head;
    reg                weight_tail;
    reg [1:0]          weight_count;
    reg [5:0]          lookup_pair;
    reg                lookup_half;
    reg                lookup_b;
    reg [7:0]          lookup_index;

    // Output FIFO
    reg [39:0]         fifo_entry [0:DEPTH-1];
    reg [3:0]          fifo_write_pointer;
    reg [3:0]          fifo_read_pointer;
    reg [3:0]          fifo_reserve_pointer;
    wire [3:0]         fifo_reserved;
    wire               fifo_pop;

    // Item pipeline
    reg                item1_valid;
    reg                item2_valid;
    reg                item3_valid;
    reg                item4_valid;
    reg [17:0]         item1_tag;
    reg [17:0]         item2_tag;
    reg [17:0]         item3_tag;
    reg [14:0]         item4_tag;
    reg [23:0]         pcm_operand;
    reg [23:0]         delay_operand;
    reg [15:0]         pcm_weight;
    reg [15:0]         delay_weight;
    reg [23:0]         delay_chain;
    reg [24:0]         pcm_sum;
    reg                multiply_enable;

    wire [7:0]         line_marks;

    // Form the four positions of a pair
    function [7:0] position_of;
        input [5:0] pair;
        input [1:0] position;
        reg   [5:0] base;
        reg         low;
        begin
            base        = {pair[1], pair[2], pair[3], pair[4], pair[5], 1'b0};
            base        = pair[0] ? ~base : base;
            low         = position[0] ^ position[1];
            position_of = {position[0], low ? ~base : base, low};
        end
    endfunction

    // Take the pairs from the lanes
    assign pair_space = pair_count != 2'd2;

    always @(posedge clk_window) begin
        if (post_issue) begin
            pair_short[allocate_pointer] <= post_short;
            pair_line[allocate_pointer]  <= post_line;
            pair_block[allocate_pointer] <= post_block;
            pair_last[allocate_pointer]  <= post_last;
        end
    end

    // Gate the window values, which load only with a lane result
    wire values_enable;
    wire values_clk;

    assign values_enable = unit_enable & result_valid | reset;

    adec_clock_gate gate_values (
        .clk         (clk),
        .enable      (values_enable),
        .test_enable (test_enable),
        .gated_clk   (values_clk)
    );

    // Check that a closed gate holds back no load
    always @(posedge clk) begin
        if (unit_enable && !values_enable)
            assert (!result_valid);
    end

    always @(posedge values_clk) begin
        if (result_valid & ~result_second)
            first_value[arrive_pointer] <= result;
        if (result_valid & result_second)
            second_value[arrive_pointer] <= result;
    end

    // Start a slot when the pair, its window values and output room are there
    //
    // A slot forms one position for lanes 0 to LANES - 1 in consecutive
    // cycles and always starts on phase 0. Lane 0 reads the overlap SRAM one
    // cycle after it starts and the last lane writes three cycles after its
    // own start, so reads fall on phase 1 and writes on another phase, and
    // the single port never sees both in one cycle.
    //
    // The pair's credit goes back to the sequencer before its last items
    // leave. New values arrive nine cycles after the credit is used, but the
    // new tags are written two cycles after it, so with three lanes the
    // credit waits for lane 1.
    wire slot_start;
    wire item_go;
    wire last_item;
    wire [1:0] item_lane;
    wire pair_end;
    wire pair_release;
    wire set_start;
    wire set_end;

    assign slot_start = (phase == 2'd0) & pair_full[head_pointer] & (weight_count != 2'd0)
                      & (fifo_reserved <= DEPTH - ITEMS);
    assign item_go    = slot_start | slot_active;
    assign item_lane  = (LANES == 1) ? 2'd0 : phase;
    assign last_item  = item_go & (item_lane == LAST_LANE);
    assign pair_end   = window_position == 2'd3;
    assign pair_release = item_go & pair_end & (item_lane == RELEASE_LANE);
    assign set_start  = slot_start & (window_pair == 6'd0) & (window_position == 2'd0);
    assign set_end    = slot_start & (window_pair == 6'd63) & pair_end;

    always @(posedge clk_window) begin
        if (reset) begin
            pair_full        <= 2'b00;
            pair_count       <= 2'd0;
            allocate_pointer <= 1'b0;
            arrive_pointer   <= 1'b0;
            head_pointer     <= 1'b0;
            window_pair      <= 6'd0;
            window_position  <= 2'd0;
            phase            <= 2'd0;
            slot_active      <= 1'b0;
        end else begin
            pair_count <= pair_count + {1'b0, post_issue} - {1'b0, pair_release};
            if (post_issue)
                allocate_pointer <= ~allocate_pointer;
            if (result_valid & result_second) begin
                pair_full[arrive_pointer] <= 1'b1;
                arrive_pointer            <= ~arrive_pointer;
            end
            phase <= (phase == PHASES - 2'd1) ? 2'd0 : phase + 2'd1;
            if (LANES > 1)
                slot_active <= item_go & ~last_item;
            if (last_item) begin
                window_position <= window_position + 2'd1;
                if (pair_end) begin
                    window_pair             <= window_pair + 6'd1;
                    pair_full[head_pointer] <= 1'b0;
                    head_pointer            <= ~head_pointer;
                end
            end
        end
    end

    always @(posedge clk_window) begin
        if (reset)
            set_empty <= 1'b1;
        else if (set_start)
            set_empty <= line_marks[pair_line[head_pointer]];
    end

    // Look up the window values ahead of the slots
    // Positions p and 255 - p use the same two values, w[p] and w[255 - p],
    // one for the PCM half and one for the delay half, so an entry of the
    // queue serves two slots. The ROM index is kept in its own register,
    // formed from the next lookup, so the ROM starts straight from flops.
    wire [15:0] lookup_value;
    wire        lookup_go;
    wire        weight_pop;
    wire [5:0]  next_pair;
    wire        next_half;

    assign lookup_go  = weight_count != 2'd2;
    assign weight_pop = slot_start & window_position[0];
    assign next_pair  = (lookup_b & lookup_half) ? lookup_pair + 6'd1 : lookup_pair;
    assign next_half  = lookup_b ? ~lookup_half : lookup_half;

    adec_rom_window window_rom (
        .index (lookup_index),
        .value (lookup_value)
    );

    always @(posedge clk_window) begin
        if (lookup_go & ~lookup_b)
            weight_a[weight_tail] <= lookup_value;
        if (lookup_go & lookup_b)
            weight_b[weight_tail] <= lookup_value;
    end

    always @(posedge clk_window) begin
        if (reset) begin
            weight_head  <= 1'b0;
            weight_tail  <= 1'b0;
            weight_count <= 2'd0;
            lookup_pair  <= 6'd0;
            lookup_half  <= 1'b0;
            lookup_b     <= 1'b0;
            lookup_index <= 8'd0;
        end else begin
            weight_count <= weight_count + {1'b0, lookup_go & lookup_b} - {1'b0, weight_pop};
            if (weight_pop)
                weight_head <= ~weight_head;
            if (lookup_go) begin
                lookup_b     <= ~lookup_b;
                lookup_half  <= next_half;
                lookup_pair  <= next_pair;
                lookup_index <= position_of(next_pair, {next_half, ~lookup_b});
                if (lookup_b)
                    weight_tail <= ~weight_tail;
            end
        end
    end

    // Load the slot's window values with their signs
    wire [15:0] value_a;
    wire [15:0] value_b;
    wire [15:0] pcm_value;
    wire [15:0] delay_value;
    wire        pcm_negative;
    wire        delay_negative;

    assign value_a        = weight_a[weight_head];
    assign value_b        = weight_b[weight_head];
    assign pcm_value      = window_position[0] ? value_b : value_a;
    assign delay_value    = window_position[0] ? value_a : value_b;
    assign pcm_negative   = ~(window_position[0] ^ window_position[1]);
    assign delay_negative = ~window_position[1];

    always @(posedge clk_window) begin
        if (slot_start) begin
            pcm_weight   <= pcm_negative ? -pcm_value : pcm_value;
            delay_weight <= delay_negative ? -delay_value : delay_value;
        end
    end

    // Select the item's PCM and delay sources
    wire [47:0]      first_lane;
    wire [47:0]      second_lane;
    wire             item_short;
    wire [LANES-1:0] head_short;

    assign head_short  = pair_short[head_pointer];
    assign first_lane  = first_value[head_pointer][item_lane*48 +: 48];
    assign second_lane = second_value[head_pointer][item_lane*48 +: 48];
    assign item_short  = head_short[item_lane[LANE_BITS-1:0]];

    always @(posedge clk_window) begin
        if (item_go) begin
            if (window_position[1])
                pcm_operand <= second_lane[23:0];
            else
                pcm_operand <= item_short ? second_lane[47:24] : first_lane[47:24];
            if (window_position[1])
                delay_operand <= item_short ? first_lane[47:24] : second_lane[47:24];
            else
                delay_operand <= first_lane[23:0];
        end
    end

    // Tag each item
    // Bits from the top are frame end, line empty, last lane, first lane,
    // then the PCM tag of line, block and position.
    wire [17:0] item_tag;
    wire        item_empty;
    wire [2:0]  item_block;

    assign item_empty = set_start ? line_marks[pair_line[head_pointer]] : set_empty;
    assign item_block = pair_block[head_pointer] + {1'b0, item_lane};
    assign item_tag   = {pair_last[head_pointer] & (window_pair == 6'd63) & pair_end & (item_lane == LAST_LANE),
                         item_empty, item_lane == LAST_LANE, item_lane == 2'd0,
                         pair_line[head_pointer], item_block, position_of(window_pair, window_position)};

    always @(posedge clk_window) begin
        if (reset) begin
            item1_valid     <= 1'b0;
            item2_valid     <= 1'b0;
            item3_valid     <= 1'b0;
            item4_valid     <= 1'b0;
            multiply_enable <= 1'b0;
        end else begin
            item1_valid     <= item_go;
            item2_valid     <= item1_valid;
            item3_valid     <= item2_valid;
            item4_valid     <= item3_valid;
            multiply_enable <= item_go | item1_valid;
        end
    end

    always @(posedge clk_window) begin
        item1_tag <= item_tag;
        item2_tag <= item1_tag;
        item3_tag <= item2_tag;
        item4_tag <= {item3_tag[17], item3_tag[13:0]};
    end

    // Window the PCM half and the delay half
    wire [23:0] pcm_product;
    wire [23:0] delay_product;

    adec_mul multiply_pcm (
        .clk (clk_window),
        .en  (multiply_enable),
        .a   (pcm_operand),
        .c   (pcm_weight),
        .p   (pcm_product)
    );

    adec_mul multiply_delay (
        .clk (clk_window),
        .en  (multiply_enable),
        .a   (delay_operand),
        .c   (delay_weight),
        .p   (delay_product)
    );

    // Read the stored delay for lane 0 and write the last lane's delay
    // Every macro pin comes from a register loaded one cycle ahead, because
    // the macro sits far from the logic. The read reaches the macro in item 1
    // and the write in item 3. With one lane the write would fall on the read
    // phase, so it is held for one more cycle and takes its data from the
    // delay chain.
    wire [38:0] overlap_read_data;
    wire        read_next;
    wire        write_next;
    wire [10:0] write_address_next;
    wire [23:0] overlap_write_data;
    reg         overlap_enable;
    reg         overlap_write;
    reg  [10:0] overlap_address;

    assign read_next = item_go & item_tag[14] & ~item_tag[16];

    generate
        if (LANES == 1) begin : late_write
            assign write_next         = item3_valid;
            assign write_address_next = {item3_tag[13:11], item3_tag[7:0]};
            assign overlap_write_data = delay_chain;
        end else begin : direct_write
            assign write_next         = item2_valid & item2_tag[15];
            assign write_address_next = {item2_tag[13:11], item2_tag[7:0]};
            assign overlap_write_data = delay_product;
        end
    endgenerate

    always @(posedge clk_window) begin
        if (reset) begin
            overlap_enable <= 1'b0;
            overlap_write  <= 1'b0;
        end else begin
            overlap_enable <= read_next | write_next;
            overlap_write  <= write_next;
        end
    end

    always @(posedge clk_window) begin
        overlap_address <= write_next ? write_address_next : {item_tag[13:11], item_tag[7:0]};
    end

    adec_sram_2048x39 overlap (
        .clk        (clk_window),
        .reset      (reset),
        .test_enable (test_enable),
        .enable     (overlap_enable),
        .write      (overlap_write),
        .address    (overlap_address),
        .write_data ({15'd0, overlap_write_data}),
        .read_data  (overlap_read_data)
    );

    // Add the delay, then scale in the next cycle
    wire [23:0] delay_in;
    wire [24:0] overlap_sum;
    wire [23:0] pcm;

    assign delay_in    = item3_tag[14] ? (item3_tag[16] ? 24'd0 : overlap_read_data[23:0]) : delay_chain;
    assign overlap_sum = {pcm_product[23], pcm_product} + {delay_in[23], delay_in};

    always @(posedge clk_window) begin
        if (item3_valid) begin
            delay_chain <= delay_product;
            pcm_sum     <= overlap_sum;
        end
    end

    assign pcm = (pcm_sum[24] != pcm_sum[23]) ? (pcm_sum[24] ? 24'h800000 : 24'h7fffff)
               : (pcm_sum[23] != pcm_sum[22]) ? (pcm_sum[23] ? 24'h800000 : 24'h7fffff)
               : {pcm_sum[22:0], 1'b0};

    // Queue PCM and silence for the output register
    // Entries are reserved in push order by a third pointer, and the room
    // left is taken from the registered read pointer, so m_axis_tready
    // reaches only the output register and the read pointer.
    wire        silence_push;
    wire        fifo_push;
    wire        fifo_valid;
    wire [39:0] push_entry;
    wire        pcm_active;

    assign pcm_active    = (pair_count != 2'd0) | slot_active | item1_valid | item2_valid | item3_valid
                         | item4_valid | overlap_enable;
    assign fifo_reserved = fifo_reserve_pointer - fifo_read_pointer;
    assign silence_ready = (fifo_reserved != DEPTH) & ~pcm_active;
    assign silence_push  = silence_valid & silence_ready;
    assign fifo_push     = item4_valid | silence_push;
    assign push_entry    = item4_valid ? {item4_tag[14], 1'b0, item4_tag[13:0], pcm}
                                       : {silence_last, 1'b1, silence_tag, 24'd0};
    assign fifo_valid    = fifo_write_pointer != fifo_read_pointer;

    always @(posedge clk_window) begin
        if (fifo_push)
            fifo_entry[fifo_write_pointer[2:0]] <= push_entry;
    end

    always @(posedge clk_window) begin
        if (reset) begin
            fifo_write_pointer   <= 4'd0;
            fifo_read_pointer    <= 4'd0;
            fifo_reserve_pointer <= 4'd0;
        end else begin
            if (fifo_push)
                fifo_write_pointer <= fifo_write_pointer + 4'd1;
            if (fifo_pop)
                fifo_read_pointer <= fifo_read_pointer + 4'd1;
            fifo_reserve_pointer <= fifo_reserve_pointer + (slot_start ? ITEMS : 4'd0) + {3'd0, silence_push};
        end
    end

    assign busy = pcm_active | (fifo_reserve_pointer != fifo_read_pointer);

    // Output register and line marks
    adec_window_output output_stage (
        .clk              (clk),
        .reset            (reset),
        .rst_n            (rst_n),
        .fifo_valid       (fifo_valid),
        .fifo_head        (fifo_entry[fifo_read_pointer[2:0]]),
        .fifo_pop         (fifo_pop),
        .set_end          (set_end),
        .set_line         (pair_line[head_pointer]),
        .line_clear_valid (line_clear_valid),
        .line_clear_mask  (line_clear_mask),
        .line_marks       (line_marks),
        .frame_done       (frame_done),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tready    (m_axis_tready),
        .m_axis_tlast     (m_axis_tlast),
        .m_axis_tuser     (m_axis_tuser)
    );

endmodule
