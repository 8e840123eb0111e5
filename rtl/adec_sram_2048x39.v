// Single-port SRAM wrapper, 2048x39

module adec_sram_2048x39 (
    input  wire             clk,
    input  wire             enable,
    input  wire             write,
    input  wire [10:0]       address,
    input  wire [38:0]     write_data,
    output reg  [38:0]     read_data
);

    wire [38:0] macro_read_data;

    fakeram7_2048x39 memory (
        .clk     (clk),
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
