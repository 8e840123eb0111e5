// Single-port SRAM wrapper, 2048x39

module adec_sram_2048x39 (
    input  wire             clk,
    input  wire             reset,
    input  wire             test_enable,
    input  wire             enable,
    input  wire             write,
    input  wire [10:0]       address,
    input  wire [38:0]     write_data,
    output reg  [38:0]     read_data
);

    // Gate the macro clock
    // The macro draws its clock-pin energy on every edge, enabled or not, so
    // its clock stops in cycles without an access.
    wire memory_clk;

    adec_clock_gate gate_memory (
        .clk         (clk),
        .enable      (enable | reset),
        .test_enable (test_enable),
        .gated_clk   (memory_clk)
    );

    wire [38:0] macro_read_data;

    fakeram7_2048x39 memory (
        .clk     (memory_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (macro_read_data)
    );

    // Register read data at the macro pins
    always @(posedge clk) begin
        read_data <= macro_read_data;
    end

endmodule
