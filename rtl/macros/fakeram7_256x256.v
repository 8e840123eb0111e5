// Behavioural model of fakeram7_256x256

module fakeram7_256x256 (
    input  wire             clk,
    input  wire             ce_in,
    input  wire             we_in,
    input  wire [7:0]       addr_in,
    input  wire [255:0]     wd_in,
    output reg  [255:0]     rd_out
);

    reg [255:0] storage [0:255];

    // Read the old word, write the new one
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= storage[addr_in];
            if (we_in)
                storage[addr_in] <= wd_in;
        end
    end

endmodule
