// Unpacker word fetch

module adec_unpack_fetch (
    input  wire         clk,
    input  wire         reset,
    input  wire         start,
    input  wire         stop,

    input  wire [7:0]   fq_start,
    input  wire [8:0]   fq_words,
    input  wire         fq_complete,

    output reg          fb_read_request,
    output reg  [7:0]   fb_read_address,
    input  wire         fb_read_ack,
    input  wire         fb_read_valid,
    input  wire [127:0] fb_read_data,

    input  wire [1:0]   advance,
    output wire [31:0]  chunk0,
    output wire [31:0]  chunk1,
    output wire         one_ready,
    output wire         two_ready,
    output wire         quiet
);

    reg         active;
    reg  [8:0]  fetch_index;
    reg         fill_slot;
    reg         request_slot;
    reg  [1:0]  slot_valid;
    reg  [1:0]  slot_pending;
    reg  [127:0] slot_data0;
    reg  [127:0] slot_data1;
    reg  [2:0]  read_chunk;
    reg  [1:0]  flight_valid;
    reg  [1:0]  flight_slot;

    wire        fill_free;
    wire        word_written;
    wire        word_past_end;
    wire        issue;
    wire        zero_fill;
    wire        arrive;
    wire        arrive_slot;
    wire [2:0]  chunk_plus1;
    wire [2:0]  chunk_plus2;
    wire        done_plus1;
    wire        done_plus2;
    wire        word_done;
    wire [2:0]  next_chunk;
    wire [255:0] words;

    // Pick the next word to fill
    assign fill_free     = ~slot_valid[fill_slot] & ~slot_pending[fill_slot];
    assign word_written  = fetch_index < fq_words;
    assign word_past_end = ~word_written & fq_complete;
    assign issue         = active & ~fb_read_request & fill_free & word_written;
    assign zero_fill     = active & ~fb_read_request & fill_free & word_past_end;

    assign arrive      = fb_read_valid & flight_valid[1];
    assign arrive_slot = flight_slot[1];

    // Consume chunks, freeing a word once its last chunk leaves. Both
    // outcomes are formed ahead because the advance comes late in the cycle.
    assign chunk_plus1 = read_chunk + 3'd1;
    assign chunk_plus2 = read_chunk + 3'd2;
    assign done_plus1  = read_chunk[1:0] == 2'd3;
    assign done_plus2  = read_chunk[1];
    assign word_done   = advance[1] ? done_plus2 : advance[0] & done_plus1;
    assign next_chunk  = advance[1] ? chunk_plus2 : advance[0] ? chunk_plus1 : read_chunk;

    always @(posedge clk) begin
        if (reset) begin
            active          <= 1'b0;
            fetch_index     <= 9'd0;
            fill_slot       <= 1'b0;
            request_slot    <= 1'b0;
            slot_valid      <= 2'b00;
            slot_pending    <= 2'b00;
            read_chunk      <= 3'd0;
            fb_read_request <= 1'b0;
            flight_valid    <= 2'b00;
            flight_slot     <= 2'b00;
        end else begin
            flight_valid <= {flight_valid[0], fb_read_request & fb_read_ack};
            flight_slot  <= {flight_slot[0], request_slot};

            if (fb_read_request & fb_read_ack)
                fb_read_request <= 1'b0;

            if (start) begin
                active       <= 1'b1;
                fetch_index  <= 9'd0;
                fill_slot    <= 1'b0;
                slot_valid   <= 2'b00;
                slot_pending <= 2'b00;
                read_chunk   <= 3'd0;
            end else if (stop) begin
                active       <= 1'b0;
                slot_valid   <= 2'b00;
                slot_pending <= 2'b00;
            end else begin
                if (issue) begin
                    fb_read_request         <= 1'b1;
                    request_slot            <= fill_slot;
                    slot_pending[fill_slot] <= 1'b1;
                    fetch_index             <= fetch_index + 9'd1;
                    fill_slot               <= ~fill_slot;
                end

                // Words past the end of a complete frame read as zero
                if (zero_fill) begin
                    slot_valid[fill_slot] <= 1'b1;
                    fill_slot             <= ~fill_slot;
                end

                if (arrive & active) begin
                    slot_valid[arrive_slot]   <= 1'b1;
                    slot_pending[arrive_slot] <= 1'b0;
                end

                if (word_done)
                    slot_valid[read_chunk[2]] <= 1'b0;

                read_chunk <= next_chunk;
            end
        end
    end

    always @(posedge clk) begin
        if (issue)
            fb_read_address <= fq_start + fetch_index[7:0];
    end

    always @(posedge clk) begin
        if (arrive & ~arrive_slot)
            slot_data0 <= fb_read_data;
        else if (zero_fill & ~fill_slot)
            slot_data0 <= 128'd0;
    end

    always @(posedge clk) begin
        if (arrive & arrive_slot)
            slot_data1 <= fb_read_data;
        else if (zero_fill & fill_slot)
            slot_data1 <= 128'd0;
    end

    // Present the next two chunks, first byte in the high bits
    assign words           = {slot_data0, slot_data1};
    assign chunk0          = words[255 - 32 * read_chunk -: 32];
    assign chunk1          = words[255 - 32 * chunk_plus1 -: 32];

    assign one_ready = active & slot_valid[read_chunk[2]];
    assign two_ready = active & slot_valid[read_chunk[2]] & ((read_chunk[1:0] != 2'd3) | slot_valid[~read_chunk[2]]);
    assign quiet     = ~fb_read_request & ~flight_valid[0] & ~flight_valid[1];

endmodule
