// Single-port SRAM wrapper, 256x128

module adec_sram_256x128 (
    input  wire             clk,
    input  wire             reset,
    input  wire             test_enable,
    input  wire             enable,
    input  wire             write,
    input  wire [7:0]       address,
    input  wire [127:0]     write_data,
    output reg  [127:0]     read_data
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

    wire [127:0] macro_read_data;

    fakeram_256x128 memory (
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
