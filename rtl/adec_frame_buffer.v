// Frame buffer

module adec_frame_buffer (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,

    input  wire         write_valid,
    input  wire [7:0]   write_address,
    input  wire [127:0] write_data,
    output wire         write_ready,

    input  wire         read_request,
    input  wire [7:0]   read_address,
    output wire         read_ack,
    output reg          read_valid,
    output wire [127:0] read_data
);

    reg read_pending;

    // Give the port to the read, the write waits
    assign read_ack    = read_request;
    assign write_ready = ~read_request;

    adec_sram_256x128 memory (
        .clk        (clk),
        .reset      (reset),
        .test_enable (test_enable),
        .enable     (read_request | write_valid),
        .write      (~read_request),
        .address    (read_request ? read_address : write_address),
        .write_data (write_data),
        .read_data  (read_data)
    );

    // Track read data through the macro and its output register
    always @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
            read_valid   <= 1'b0;
        end else begin
            read_pending <= read_request;
            read_valid   <= read_pending;
        end
    end

endmodule
