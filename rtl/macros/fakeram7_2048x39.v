// Behavioural model of fakeram7_2048x39

module fakeram7_2048x39 (
    input  wire             clk,
    input  wire             ce_in,
    input  wire             we_in,
    input  wire [10:0]       addr_in,
    input  wire [38:0]     wd_in,
    output reg  [38:0]     rd_out
);

    reg [38:0] storage [0:2047];

    // Read the old word, write the new one
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= storage[addr_in];
            if (we_in)
                storage[addr_in] <= wd_in;
        end
    end

endmodule
