// Unpacker field probe, RTL

`timescale 1ns/1ps

module adec_field_probe (
    input  wire       hold,
    output wire       present,
    output wire       can_hold,
    output wire       mode,
    output wire       taken,
    output wire [2:0] kind,
    output wire       last,
    output wire [2:0] chan,
    output wire       primed,
    output wire       fetch_active,
    output wire [1:0] slot_valid,
    output wire [2:0] read_chunk,
    output wire       field_ready,
    output wire       take
);

    assign present  = 1'b1;
    assign can_hold = 1'b1;

    // Registers only, so that the netlist probe can give the same signals
    assign mode         = adec_tb.dut.unpacker.parser.mantissa_mode;
    assign taken        = adec_tb.dut.unpacker.mantissa.s1_valid;
    assign kind         = adec_tb.dut.unpacker.mantissa.s1_kind;
    assign last         = adec_tb.dut.unpacker.mantissa.s1_last;
    assign chan         = adec_tb.dut.unpacker.mantissa.chan;
    assign primed       = adec_tb.dut.unpacker.window_fill[1];
    assign fetch_active = adec_tb.dut.unpacker.fetch.active;
    assign slot_valid   = adec_tb.dut.unpacker.fetch.slot_valid;
    assign read_chunk   = adec_tb.dut.unpacker.fetch.read_chunk;
    assign field_ready  = adec_tb.dut.dequant.field_ready;

    assign take = adec_tb.dut.unpacker.take;

    // Hold the take low while the bench asks, to stall the unpacker
    always @(hold) begin
        if (hold)
            force adec_tb.dut.unpacker.take = 1'b0;
        else
            release adec_tb.dut.unpacker.take;
    end

endmodule
