// Behavioural model of fakeregfile_128x64

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] storage [0:127];

    // Read the old word
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= storage[raddr_in];
    end

    // Write the masked bits
    always @(posedge wclk) begin
        if (wen_in)
            storage[waddr_in] <= (storage[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

endmodule
