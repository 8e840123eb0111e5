// Unpacker field probe, RTL

`timescale 1ns/1ps

module adec_field_probe (
    input  wire        hold,
    output wire        present,
    output wire        can_hold,
    output wire        mode,
    output wire        taken,
    output wire [2:0]  kind,
    output wire        last,
    output wire [2:0]  chan,
    output wire        primed,
    output wire        fetch_active,
    output wire [1:0]  slot_valid,
    output wire [2:0]  read_chunk,
    output wire        field_ready,
    output wire        take,
    output wire        fill_slot,
    output wire [1:0]  slot_pending,
    output wire        read_request,
    output wire [8:0]  fetch_index,
    output wire [1:0]  frame_head,
    output wire [35:0] frame_words,
    output wire [3:0]  frame_complete
);

    genvar entry;

    assign present  = 1'b1;
    assign can_hold = 1'b1;

    // Registers only, so that the netlist probe can give the same signals
    assign mode           = adec_tb.dut.unpacker.parser.mantissa_mode;
    assign taken          = adec_tb.dut.unpacker.mantissa.s1_valid;
    assign kind           = adec_tb.dut.unpacker.mantissa.s1_kind;
    assign last           = adec_tb.dut.unpacker.mantissa.s1_last;
    assign chan           = adec_tb.dut.unpacker.mantissa.chan;
    assign primed         = adec_tb.dut.unpacker.window_fill[1];
    assign fetch_active   = adec_tb.dut.unpacker.fetch.active;
    assign slot_valid     = adec_tb.dut.unpacker.fetch.slot_valid;
    assign read_chunk     = adec_tb.dut.unpacker.fetch.read_chunk;
    assign field_ready    = adec_tb.dut.dequant.field_ready;
    assign fill_slot      = adec_tb.dut.unpacker.fetch.fill_slot;
    assign slot_pending   = adec_tb.dut.unpacker.fetch.slot_pending;
    assign read_request   = adec_tb.dut.unpacker.fetch.fb_read_request;
    assign fetch_index    = adec_tb.dut.unpacker.fetch.fetch_index;
    assign frame_head     = adec_tb.dut.stream_in.queue_head;
    assign frame_complete = adec_tb.dut.stream_in.entry_complete;

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : words
            assign frame_words[9*entry +: 9] = adec_tb.dut.stream_in.entry_words[entry];
        end
    endgenerate

    assign take = adec_tb.dut.unpacker.take;

    // Hold the take low while the bench asks, to stall the unpacker
    always @(hold) begin
        if (hold)
            force adec_tb.dut.unpacker.take = 1'b0;
        else
            release adec_tb.dut.unpacker.take;
    end

endmodule
