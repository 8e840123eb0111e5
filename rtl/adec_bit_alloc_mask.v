// Excitation and masking curve, one band per cycle

module adec_bit_alloc_mask (
    input  wire               clk,
    input  wire               reset,
    input  wire               abort,
    input  wire               go,
    input  wire               coupling,
    input  wire               lfe,
    input  wire [5:0]         start_band,
    input  wire [1:0]         fscod,
    input  wire [7:0]         sdecay,
    input  wire [7:0]         fdecay,
    input  wire [11:0]        sgain,
    input  wire [11:0]        fgain,
    input  wire [11:0]        dbknee,
    input  wire signed [15:0] floor,
    input  wire signed [15:0] offset,
    input  wire [2:0]         cplfleak,
    input  wire [2:0]         cplsleak,
    input  wire               deltbae,
    input  wire [2:0]         deltnseg,
    input  wire [39:0]        deltoffst,
    input  wire [31:0]        deltlen,
    input  wire [23:0]        deltba,

    input  wire [2:0]         psd_count,
    input  wire               psd_finished,
    input  wire signed [13:0] psd_head,
    input  wire signed [13:0] psd_next,
    input  wire               mask_space,
    output wire               psd_pop,

    output reg                mask_valid,
    output reg  [15:0]        mask_value
);

    localparam [1:0] EXCITE_EARLY = 2'd0;
    localparam [1:0] EXCITE_LOW   = 2'd1;
    localparam [1:0] EXCITE_LEAK  = 2'd2;

    reg  [5:0]         band;
    reg                early;
    reg  [8:0]         lowcomp;
    reg  signed [15:0] fastleak;
    reg  signed [15:0] slowleak;

    wire               settled;
    wire [10:0]        delta;

    adec_bit_alloc_delta segments (
        .clk        (clk),
        .reset      (reset),
        .abort      (abort),
        .go         (go),
        .deltbae    (deltbae && !lfe),
        .deltnseg   (deltnseg),
        .deltoffst  (deltoffst),
        .deltlen    (deltlen),
        .deltba     (deltba),
        .band       (band),
        .band_step  (psd_pop),
        .settled    (settled),
        .delta      (delta)
    );

    // Issue a band once its psd, and the next band's where lowcomp or the
    // early break looks ahead, are integrated
    wire       low_band;
    wire       skip_lfe;
    wire [5:0] band_after;
    reg        needs_next;

    assign low_band   = !coupling && band < 6'd22;
    assign skip_lfe   = lfe && band == 6'd6;
    assign band_after = band + 6'd1;
    assign psd_pop    = psd_count != 3'd0
                     && (!needs_next || psd_count != 3'd1 || psd_finished)
                     && settled && mask_space;

    // Decide the look-ahead for the next band a cycle early
    function looks_ahead;
        input [5:0] next_band;
        begin
            looks_ahead = !coupling && next_band < 6'd22 && !(lfe && next_band == 6'd6);
        end
    endfunction

    always @(posedge clk) begin
        if (go)
            needs_next <= looks_ahead(start_band);
        else if (psd_pop)
            needs_next <= looks_ahead(band_after);
    end

    // Hold gain minus decay for the section, so a leak is compared with the
    // psd in one sum: leak - decay > psd - gain exactly when
    // psd - leak - (gain - decay) is negative. The low bits that every table
    // code gives alike are not stored: each fast gain is a multiple of 128
    // and each fast decay is 3 modulo 4, so the fast margin ends in 01, and
    // each slow gain is even and each slow decay odd, so the slow margin
    // ends in 1.
    wire signed [12:0] fast_difference;
    wire signed [12:0] slow_difference;
    wire signed [12:0] fast_margin;
    wire signed [12:0] slow_margin;
    reg         [12:2] fast_margin_high;
    reg         [12:1] slow_margin_high;

    assign fast_difference = $signed({1'b0, fgain}) - $signed({5'd0, fdecay});
    assign slow_difference = $signed({1'b0, sgain}) - $signed({5'd0, sdecay});
    assign fast_margin     = $signed({fast_margin_high, 2'b01});
    assign slow_margin     = $signed({slow_margin_high, 1'b1});

    always @(posedge clk) begin
        if (go) begin
            fast_margin_high <= fast_difference[12:2];
            slow_margin_high <= slow_difference[12:1];
        end
    end

    // Step lowcomp and the leaks
    wire signed [15:0] psd;
    wire signed [15:0] psd_ahead;
    wire signed [15:0] fast_floor;
    wire signed [15:0] slow_floor;
    wire signed [15:0] fast_decayed;
    wire signed [15:0] slow_decayed;
    wire signed [17:0] fast_gap;
    wire signed [17:0] slow_gap;
    wire               fast_keeps;
    wire               slow_keeps;
    wire               rise;
    wire               fall;
    reg  [8:0]         lowcomp_next;

    assign psd          = {{2{psd_head[13]}}, psd_head};
    assign psd_ahead    = {{2{psd_next[13]}}, psd_next};
    assign fast_floor   = psd - $signed({4'd0, fgain});
    assign slow_floor   = psd - $signed({4'd0, sgain});
    assign fast_decayed = fastleak - $signed({8'd0, fdecay});
    assign slow_decayed = slowleak - $signed({8'd0, sdecay});
    assign fast_gap     = {{2{psd[15]}}, psd} - {{2{fastleak[15]}}, fastleak}
                        - {{5{fast_margin[12]}}, fast_margin};
    assign slow_gap     = {{2{psd[15]}}, psd} - {{2{slowleak[15]}}, slowleak}
                        - {{5{slow_margin[12]}}, slow_margin};
    assign fast_keeps   = fast_gap[17];
    assign slow_keeps   = slow_gap[17];
    assign rise         = (psd + 16'sd256 == psd_ahead);
    assign fall         = (psd > psd_ahead);

    always @(*) begin
        if (skip_lfe || !low_band)
            lowcomp_next = lowcomp;
        else if (band >= 6'd20)
            lowcomp_next = (lowcomp > 9'd128) ? lowcomp - 9'd128 : 9'd0;
        else if (rise)
            lowcomp_next = (band < 6'd7) ? 9'd384 : 9'd320;
        else if (fall)
            lowcomp_next = (lowcomp > 9'd64) ? lowcomp - 9'd64 : 9'd0;
        else
            lowcomp_next = lowcomp;
    end

    wire early_band;

    assign early_band = early && band <= 6'd6;

    // Stage 1: loop state
    reg                s1_valid;
    reg  [1:0]         s1_mode;
    reg  [5:0]         s1_band;
    reg  signed [15:0] s1_psd;
    reg  [10:0]        s1_delta;

    always @(posedge clk) begin
        if (go) begin
            band     <= start_band;
            early    <= !coupling;
            lowcomp  <= 9'd0;
            fastleak <= {5'd0, cplfleak, 8'd0} + 16'sd768;
            slowleak <= {5'd0, cplsleak, 8'd0} + 16'sd768;
        end else if (psd_pop) begin
            band    <= band_after;
            lowcomp <= lowcomp_next;
            if (early_band) begin
                fastleak <= fast_floor;
                slowleak <= slow_floor;
                if (band == 6'd6 || (band >= 6'd2 && !skip_lfe && psd <= psd_ahead))
                    early <= 1'b0;
            end else begin
                fastleak <= fast_keeps ? fast_decayed : fast_floor;
                slowleak <= slow_keeps ? slow_decayed : slow_floor;
            end
        end
    end

    always @(posedge clk) begin
        if (reset || abort)
            s1_valid <= 1'b0;
        else
            s1_valid <= psd_pop;
    end

    // Load the stage every cycle, so the pop enables only the loop state
    always @(posedge clk) begin
        s1_mode  <= early_band ? EXCITE_EARLY : (low_band ? EXCITE_LOW : EXCITE_LEAK);
        s1_band  <= band;
        s1_psd   <= psd;
        s1_delta <= delta;
    end

    // Stage 2: excitation, knee and hearing threshold
    reg                s2_valid;
    reg  signed [15:0] s2_excite;
    reg  [11:0]        s2_knee;
    reg  [11:0]        s2_threshold;
    reg  [10:0]        s2_delta;

    wire signed [15:0] fast_low;
    wire signed [15:0] knee_gap;
    wire [11:0]        threshold;
    reg  signed [15:0] excite;

    adec_rom_hth hth (
        .fscod (fscod),
        .band  (s1_band),
        .value (threshold)
    );

    assign fast_low = fastleak - $signed({7'd0, lowcomp});
    assign knee_gap = $signed({4'd0, dbknee}) - s1_psd;

    always @(*) begin
        case (s1_mode)
            EXCITE_EARLY: excite = fast_low;
            EXCITE_LOW:   excite = (fast_low > slowleak) ? fast_low : slowleak;
            default:      excite = (fastleak > slowleak) ? fastleak : slowleak;
        endcase
    end

    always @(posedge clk) begin
        if (reset || abort)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin
        s2_excite    <= excite;
        s2_knee      <= (knee_gap > 16'sd0) ? knee_gap[13:2] : 12'd0;
        s2_threshold <= threshold;
        s2_delta     <= s1_delta;
    end

    // Stage 3: masking curve
    reg                s3_valid;
    reg         [15:2] s3_mask;
    reg  [10:0]        s3_delta;

    wire signed [15:0] raised;
    wire signed [15:0] masked;

    // Keep no bits 1:0 of the mask
    // The delta is a multiple of 128, each floor of 16 and each SNR offset
    // of 4, so these bits reach no bit of the quantized mask.
    assign raised = s2_excite + $signed({4'd0, s2_knee});
    assign masked = (raised > $signed({4'd0, s2_threshold})) ? raised : $signed({4'd0, s2_threshold});

    always @(posedge clk) begin
        if (reset || abort)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
    end

    always @(posedge clk) begin
        s3_mask  <= masked[15:2];
        s3_delta <= s2_delta;
    end

    // Stage 4: delta, SNR offset and floor
    reg                s4_valid;
    reg  signed [16:0] s4_mask;

    always @(posedge clk) begin
        if (reset || abort)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_valid;
    end

    always @(posedge clk) begin
        s4_mask <= $signed({s3_mask, 2'b00}) + $signed({{6{s3_delta[10]}}, s3_delta}) - offset;
    end

    // Stage 5: clamp, quantize to 0x1fe0 and restore the floor
    wire [15:0] quantized;

    assign quantized = s4_mask[16] ? 16'd0 : {3'd0, s4_mask[12:5], 5'd0};

    always @(posedge clk) begin
        if (reset || abort)
            mask_valid <= 1'b0;
        else
            mask_valid <= s4_valid;
    end

    always @(posedge clk) begin
        mask_value <= quantized + floor;
    end

endmodule
