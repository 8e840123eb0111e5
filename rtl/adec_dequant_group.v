// Grouped mantissa split

module adec_dequant_group (
    input  wire [4:0]  bap,
    input  wire [6:0]  group,
    output reg  [11:0] codes,
    output reg         bad
);

    wire [6:0] third_1;
    wire [6:0] third_2;
    wire [6:0] fifth_1;
    wire [6:0] fifth_2;
    wire [6:0] eleventh;

    // Divide by the level counts
    assign third_1  = group / 7'd9;
    assign third_2  = group / 7'd3;
    assign fifth_1  = group / 7'd25;
    assign fifth_2  = group / 7'd5;
    assign eleventh = group / 7'd11;

    // Pick the digits, first block in the low code
    always @(*) begin
        case (bap)
            5'd1: begin
                codes = {group[3:0] - 4'd3 * third_2[3:0],
                         third_2[3:0] - 4'd3 * third_1[3:0],
                         third_1[3:0]};
                bad = (group > 7'd26);
            end
            5'd2: begin
                codes = {group[3:0] - 4'd5 * fifth_2[3:0],
                         fifth_2[3:0] - 4'd5 * fifth_1[3:0],
                         fifth_1[3:0]};
                bad = (group > 7'd124);
            end
            default: begin
                codes = {4'd0,
                         group[3:0] - 4'd11 * eleventh[3:0],
                         eleventh[3:0]};
                bad = (group > 7'd120);
            end
        endcase
    end

endmodule
