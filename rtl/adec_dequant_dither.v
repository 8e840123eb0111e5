// Dither for three blocks

module adec_dequant_dither (
    input  wire        clk,
    input  wire        load,
    input  wire [5:0]  frame_count,
    input  wire [2:0]  chan,
    input  wire        pass,
    input  wire [7:0]  bin,
    output wire [71:0] products
);

    localparam [15:0] SCALE = 16'd23170;

    reg [71:0] noise;

    genvar lane;

    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : lanes
            wire [2:0]  block;
            wire [23:0] lane_noise;

            assign block = {1'b0, pass, pass} + lane;

            adec_noise source (
                .key   ({2'd0, frame_count, chan, block, bin}),
                .noise (lane_noise)
            );

            // Hold the noise between dither bins so the multiplier stays quiet
            always @(posedge clk) begin
                if (load)
                    noise[24*lane +: 24] <= lane_noise;
            end

            adec_mul scale (
                .clk (clk),
                .en  (1'b1),
                .a   (noise[24*lane +: 24]),
                .c   (SCALE),
                .p   (products[24*lane +: 24])
            );
        end
    endgenerate

endmodule
