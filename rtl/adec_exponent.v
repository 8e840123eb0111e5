// Exponent decoder

module adec_exponent (
    input  wire       clk,
    input  wire       root_clk,
    input  wire       unit_enable,
    input  wire       reset,
    input  wire       test_enable,
    input  wire       abort,

    input  wire       sec_start,
    input  wire [2:0] sec_chan,
    input  wire [1:0] sec_expstr,
    input  wire [7:0] sec_first_bin,
    input  wire [7:0] sec_end_bin,

    input  wire       field_valid,
    input  wire       field_absolute,
    input  wire [6:0] field_value,

    output reg        done,
    output reg        format_error,

    input  wire [7:0] read_offset,
    output reg  [4:0] read_data
);

    localparam COUPLING_CHANNEL = 3'd6;

    integer group;
    integer entry;

    // Section, captured with the absolute exponent
    reg        coupling;
    reg [1:0]  size_shift;
    reg [8:0]  start_bin;
    reg [7:0]  end_bin;
    reg [3:0]  absolute_value;
    reg [6:0]  start_group;

    wire [7:0] start_offset;
    wire [7:0] start_index;

    always @(posedge clk) begin
        if (reset) begin
            coupling       <= 1'b0;
            size_shift     <= 2'd0;
            start_bin      <= 9'd1;
            end_bin        <= 8'd0;
            absolute_value <= 4'd0;
        end else if (field_valid & field_absolute) begin
            coupling       <= sec_chan == COUPLING_CHANNEL;
            size_shift     <= (sec_expstr == 2'd3) ? 2'd2 : (sec_expstr == 2'd2) ? 2'd1 : 2'd0;
            start_bin      <= (sec_chan == COUPLING_CHANNEL) ? {1'b0, sec_first_bin} : 9'd1;
            end_bin        <= sec_end_bin;
            absolute_value <= field_value[3:0];
        end
    end

    // Find the first group number
    // Every range starts one bin past a multiple of three group sizes, so the
    // division by three is exact. It is done as a multiply by 43, the inverse
    // of 3 modulo 128.
    assign start_offset = start_bin[7:0] - 8'd1;
    assign start_index  = start_offset >> size_shift;

    always @(posedge clk) begin
        start_group <= start_index[6:0] + {start_index[5:0], 1'd0} + {start_index[3:0], 3'd0} + {start_index[1:0], 5'd0};
    end

    // Stage A: take the field
    reg        a_valid;
    reg        a_absolute;
    reg [6:0]  a_value;

    always @(posedge clk) begin
        if (reset | abort) begin
            a_valid    <= 1'b0;
            a_absolute <= 1'b0;
        end else begin
            a_valid    <= field_valid;
            a_absolute <= field_absolute;
        end
    end

    always @(posedge clk) begin
        a_value <= field_value;
    end

    // Stage B: first digit, a group above 124 reads as 62
    reg        b_valid;
    reg        b_absolute;
    reg [2:0]  b_digit0;
    reg [4:0]  b_rest;

    wire       a_over;
    wire [6:0] a_group;
    wire [2:0] a_digit0;
    wire [4:0] a_rest;

    assign a_over   = a_value > 7'd124;
    assign a_group  = a_over ? 7'd62 : a_value;
    assign a_digit0 = (a_group >= 7'd100) ? 3'd4 : (a_group >= 7'd75) ? 3'd3 : (a_group >= 7'd50) ? 3'd2 : (a_group >= 7'd25) ? 3'd1 : 3'd0;
    assign a_rest   = a_group[4:0] - {a_digit0[0], 4'd0} - {a_digit0[1:0], 3'd0} - {2'd0, a_digit0};

    always @(posedge clk) begin
        if (reset | abort) begin
            b_valid      <= 1'b0;
            b_absolute   <= 1'b0;
            format_error <= 1'b0;
        end else begin
            b_valid      <= a_valid;
            b_absolute   <= a_absolute;
            format_error <= a_valid & ~a_absolute & a_over;
        end
    end

    always @(posedge clk) begin
        b_digit0 <= a_digit0;
        b_rest   <= a_rest;
    end

    // Stage C: second and third digits
    reg        c_valid;
    reg        c_absolute;
    reg [2:0]  c_digit0;
    reg [2:0]  c_digit1;
    reg [2:0]  c_digit2;

    wire [2:0] b_digit1;
    wire [2:0] b_digit2;

    assign b_digit1 = (b_rest >= 5'd20) ? 3'd4 : (b_rest >= 5'd15) ? 3'd3 : (b_rest >= 5'd10) ? 3'd2 : (b_rest >= 5'd5) ? 3'd1 : 3'd0;
    assign b_digit2 = b_rest[2:0] - {b_digit1[0], 2'd0} - b_digit1;

    always @(posedge clk) begin
        if (reset | abort) begin
            c_valid    <= 1'b0;
            c_absolute <= 1'b0;
        end else begin
            c_valid    <= b_valid;
            c_absolute <= b_absolute;
        end
    end

    always @(posedge clk) begin
        c_digit0 <= b_digit0;
        c_digit1 <= b_digit1;
        c_digit2 <= b_digit2;
    end

    // Stage D: fold the three clamped steps into offset and limits
    // Each step is p -> clamp(p + delta, 0, 24). A chain of them is again
    // clamp(p + offset, low, high), so the loop in stage E needs one add and
    // two compares against limits moved by the offset.
    reg        d_valid;
    reg        d_absolute;
    reg [4:0]  d_offset1;
    reg [4:0]  d_offset2;
    reg [4:0]  d_offset3;
    reg [4:0]  d_low2;
    reg [4:0]  d_low3;
    reg [4:0]  d_high2;
    reg [4:0]  d_high3;
    reg signed [6:0] d_below1;
    reg signed [6:0] d_below2;
    reg signed [6:0] d_below3;
    reg signed [6:0] d_above1;
    reg signed [6:0] d_above2;
    reg signed [6:0] d_above3;

    wire signed [6:0] delta0;
    wire signed [6:0] delta1;
    wire signed [6:0] delta2;
    wire signed [6:0] offset2;
    wire signed [6:0] offset3;
    wire signed [6:0] low2;
    wire signed [6:0] high2;
    wire signed [6:0] low3_sum;
    wire signed [6:0] high3_sum;
    wire signed [6:0] low3;
    wire signed [6:0] high3;

    assign delta0    = $signed({4'd0, c_digit0}) - 7'sd2;
    assign delta1    = $signed({4'd0, c_digit1}) - 7'sd2;
    assign delta2    = $signed({4'd0, c_digit2}) - 7'sd2;
    assign offset2   = delta0 + delta1;
    assign offset3   = offset2 + delta2;
    assign low2      = (delta1 < 7'sd0) ? 7'sd0 : delta1;
    assign high2     = (delta1 > 7'sd0) ? 7'sd24 : 7'sd24 + delta1;
    assign low3_sum  = low2 + delta2;
    assign high3_sum = high2 + delta2;
    assign low3      = (low3_sum < 7'sd0) ? 7'sd0 : low3_sum;
    assign high3     = (high3_sum > 7'sd24) ? 7'sd24 : high3_sum;

    always @(posedge clk) begin
        if (reset | abort) begin
            d_valid    <= 1'b0;
            d_absolute <= 1'b0;
        end else begin
            d_valid    <= c_valid;
            d_absolute <= c_absolute;
        end
    end

    always @(posedge clk) begin
        d_offset1 <= delta0[4:0];
        d_offset2 <= offset2[4:0];
        d_offset3 <= offset3[4:0];
        d_low2    <= low2[4:0];
        d_low3    <= low3[4:0];
        d_high2   <= high2[4:0];
        d_high3   <= high3[4:0];
        d_below1  <= -delta0;
        d_below2  <= low2 - offset2;
        d_below3  <= low3 - offset3;
        d_above1  <= 7'sd24 - delta0;
        d_above2  <= high2 - offset2;
        d_above3  <= high3 - offset3;
    end

    // Stage E: running exponent and register file write
    reg [4:0]  previous;
    reg [4:0]  first_exponent;
    reg [6:0]  group_index;
    reg [8:0]  bin_pointer;
    reg [4:0]  exponent_file [0:251];

    wire signed [6:0] previous_signed;
    wire [4:0] sum1;
    wire [4:0] sum2;
    wire [4:0] sum3;
    wire [4:0] exponent1;
    wire [4:0] exponent2;
    wire [4:0] exponent3;
    wire       write_group;
    wire [8:0] next_pointer;

    assign previous_signed = $signed({2'd0, previous});
    assign sum1 = previous + d_offset1;
    assign sum2 = previous + d_offset2;
    assign sum3 = previous + d_offset3;

    assign exponent1 = (previous_signed < d_below1) ? 5'd0 : (previous_signed > d_above1) ? 5'd24 : sum1;
    assign exponent2 = (previous_signed < d_below2) ? d_low2 : (previous_signed > d_above2) ? d_high2 : sum2;
    assign exponent3 = (previous_signed < d_below3) ? d_low3 : (previous_signed > d_above3) ? d_high3 : sum3;

    assign write_group  = d_valid & ~d_absolute;
    assign next_pointer = bin_pointer + ({7'd0, 2'd3} << size_shift);

    always @(posedge clk) begin
        if (d_valid & d_absolute) begin
            previous       <= coupling ? {absolute_value, 1'b0} : {1'b0, absolute_value};
            first_exponent <= {1'b0, absolute_value};
            group_index    <= start_group;
            bin_pointer    <= start_bin;
        end else if (write_group) begin
            previous    <= exponent3;
            group_index <= group_index + 7'd1;
            bin_pointer <= next_pointer;
        end
    end

    // Gate the register file, which takes one group in about a hundred cycles
    wire file_enable;
    wire file_clk;

    assign file_enable = unit_enable & write_group | reset;

    adec_clock_gate gate_exponent_file (
        .clk         (root_clk),
        .enable      (file_enable),
        .test_enable (test_enable),
        .gated_clk   (file_clk)
    );

    // Check that a closed gate holds back no write
    always @(posedge root_clk) begin
        if (unit_enable && !file_enable)
            assert (!write_group);
    end

    always @(posedge file_clk) begin
        for (group = 0; group < 84; group = group + 1) begin
            if (write_group & (group_index == group[6:0])) begin
                exponent_file[3 * group]     <= exponent1;
                exponent_file[3 * group + 1] <= exponent2;
                exponent_file[3 * group + 2] <= exponent3;
            end
        end
    end

    always @(posedge clk) begin
        if (reset | abort)
            done <= 1'b0;
        else
            done <= write_group & (next_pointer >= {1'b0, end_bin});
    end

    // Read, bin 0 holds the absolute exponent
    // The offset is bin - 1, with bin 0 as 8'hff, and arrives a cycle ahead of
    // the read. It is registered as two one-hot halves of the index, so that
    // the 252-entry read starts from selects that each drive 16 gates rather
    // than from a shifter and a decoder.
    wire [7:0]  next_index;
    reg         read_first;
    reg  [15:0] read_row;
    reg  [15:0] read_column;

    assign next_index = read_offset >> size_shift;

    always @(posedge clk) begin
        read_first  <= read_offset == 8'hff;
        read_row    <= 16'd1 << next_index[7:4];
        read_column <= 16'd1 << next_index[3:0];
    end

    // Pick the entry whose row and column are both selected
    reg [4:0] selected;

    always @(*) begin
        selected = 5'd0;
        for (entry = 0; entry < 252; entry = entry + 1)
            selected = selected | ({5{read_row[entry / 16] & read_column[entry % 16]}} & exponent_file[entry]);
    end

    always @(posedge clk) begin
        if (read_first)
            read_data <= first_exponent;
        else
            read_data <= selected;
    end

endmodule
