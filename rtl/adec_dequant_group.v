// Grouped mantissa split

module adec_dequant_group (
    input  wire [4:0]  bap,
    input  wire [6:0]  group,
    output reg  [11:0] codes,
    output reg         bad
);

    // Tabulate the digits of every group value, first block in the low code.
    // A lookup maps to far fewer levels than dividers by the level counts.
    wire [11:0] threes [0:127];
    wire [11:0] fives [0:127];
    wire [11:0] elevens [0:127];

    genvar value;

    generate
        for (value = 0; value < 128; value = value + 1) begin : digits
            localparam integer THREE_0  = value / 9;
            localparam integer THREE_1  = (value / 3) % 3;
            localparam integer THREE_2  = value % 3;
            localparam integer FIVE_0   = value / 25;
            localparam integer FIVE_1   = (value / 5) % 5;
            localparam integer FIVE_2   = value % 5;
            localparam integer ELEVEN_0 = value / 11;
            localparam integer ELEVEN_1 = value % 11;

            assign threes[value]  = {THREE_2[3:0], THREE_1[3:0], THREE_0[3:0]};
            assign fives[value]   = {FIVE_2[3:0], FIVE_1[3:0], FIVE_0[3:0]};
            assign elevens[value] = {4'd0, ELEVEN_1[3:0], ELEVEN_0[3:0]};
        end
    endgenerate

    always @(*) begin
        case (bap)
            5'd1: begin
                codes = threes[group];
                bad   = (group > 7'd26);
            end
            5'd2: begin
                codes = fives[group];
                bad   = (group > 7'd124);
            end
            default: begin
                codes = elevens[group];
                bad   = (group > 7'd120);
            end
        endcase
    end

endmodule
