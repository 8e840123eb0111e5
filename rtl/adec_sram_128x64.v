// Two-port register file wrapper, 128x64

module adec_sram_128x64 (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output reg  [63:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    // Gate the macro clocks
    // The macro draws its clock-pin energy on every edge, enabled or not, so
    // each port's clock stops in cycles without an access.
    wire read_clk;
    wire write_clk;

    adec_clock_gate gate_read (
        .clk         (clk),
        .enable      (read_enable | reset),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    adec_clock_gate gate_write (
        .clk         (clk),
        .enable      (write_enable | reset),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    wire [63:0] macro_read_data;

    fakeregfile_128x64 memory (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (macro_read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

    // Register read data at the macro pins
    always @(posedge clk) begin
        read_data <= macro_read_data;
    end

endmodule
