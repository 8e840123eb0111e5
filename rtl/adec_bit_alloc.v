// Parametric bit allocation

module adec_bit_alloc (
    input  wire        clk,
    input  wire        reset,
    input  wire        abort,
    input  wire        go,
    input  wire [2:0]  sec_chan,
    input  wire [7:0]  sec_first_bin,
    input  wire [7:0]  sec_end_bin,
    input  wire        sec_aht,
    input  wire [3:0]  sec_fsnroffst,
    input  wire [2:0]  sec_fgaincod,
    input  wire        sec_deltbae,
    input  wire [2:0]  sec_deltnseg,
    input  wire [39:0] sec_deltoffst,
    input  wire [31:0] sec_deltlen,
    input  wire [23:0] sec_deltba,
    input  wire [1:0]  hdr_fscod,
    input  wire [1:0]  hdr_sdcycod,
    input  wire [1:0]  hdr_fdcycod,
    input  wire [1:0]  hdr_sgaincod,
    input  wire [1:0]  hdr_dbpbcod,
    input  wire [2:0]  hdr_floorcod,
    input  wire [5:0]  hdr_csnroffst,
    input  wire [2:0]  hdr_cplfleak,
    input  wire [2:0]  hdr_cplsleak,
    output wire [7:0]  exp_read_offset,
    input  wire [4:0]  exp_read_data,
    output wire        bap_valid,
    output wire [4:0]  bap_value,
    output wire [4:0]  bap_exponent,
    output wire [7:0]  bap_bin,
    input  wire        bap_pop,
    output wire        busy
);

    // Section parameters
    wire [7:0]  sdecay;
    wire [7:0]  fdecay;
    wire [11:0] sgain;
    wire [11:0] dbknee;
    wire [11:0] fgain;
    wire [15:0] floor;
    wire [5:0]  start_band;
    wire [7:0]  last_bin;

    adec_rom_ba_params params (
        .sdcycod  (hdr_sdcycod),
        .fdcycod  (hdr_fdcycod),
        .sgaincod (hdr_sgaincod),
        .dbpbcod  (hdr_dbpbcod),
        .floorcod (hdr_floorcod),
        .fgaincod (sec_fgaincod),
        .sdecay   (sdecay),
        .fdecay   (fdecay),
        .sgain    (sgain),
        .dbknee   (dbknee),
        .fgain    (fgain),
        .floor    (floor)
    );

    adec_rom_masktab first_band (
        .bin  (sec_first_bin),
        .band (start_band)
    );

    assign last_bin = sec_end_bin - 8'd1;

    // Fold snroffset = (((csnroffst - 15) << 4) + fsnroffst) << 2 into the floor
    reg  signed [15:0] offset;
    wire signed [15:0] snroffset;

    assign snroffset = $signed({4'd0, hdr_csnroffst, 6'd0}) + $signed({10'd0, sec_fsnroffst, 2'd0})
                     - 16'sd960;

    always @(posedge clk) begin
        if (go)
            offset <= snroffset + $signed(floor);
    end

    // Exponent read port, even slots for integration, odd slots for bap
    reg        slot;
    reg        running;
    reg  [4:0] read_exponent;
    reg        integrate_read;
    reg        integrate_wait;
    reg        integrate_data;
    reg        allocate_read;
    reg        allocate_wait;
    reg        allocate_data;

    always @(posedge clk) begin
        if (reset || abort || go)
            slot <= 1'b0;
        else
            slot <= !slot;
    end

    // Register the exponent once, so it is used three cycles after issue
    always @(posedge clk) begin
        read_exponent <= exp_read_data;
    end

    // Integration: band psd by log-addition, one bin every two cycles
    reg  [7:0]  integrate_bin;
    reg  [5:0]  integrate_band;
    reg         integrate_active;
    reg         integrate_first;
    reg  [2:0]  psd_pending;
    reg  [2:0]  psd_count;
    wire [7:0]  integrate_limit;
    wire        integrate_band_ends;
    wire        integrate_issue;
    wire        psd_pop;
    wire        psd_push;

    adec_rom_bndtab integrate_table (
        .band      (integrate_band + 6'd1),
        .first_bin (integrate_limit)
    );

    assign integrate_band_ends = (integrate_bin + 8'd1 == integrate_limit) || (integrate_bin == last_bin);
    assign integrate_issue     = integrate_active && !slot && (psd_count + psd_pending < 3'd4);

    always @(posedge clk) begin
        if (reset || abort) begin
            integrate_active <= 1'b0;
        end else if (go) begin
            integrate_active <= 1'b1;
            integrate_bin    <= sec_first_bin;
            integrate_band   <= start_band;
            integrate_first  <= 1'b1;
        end else if (integrate_issue) begin
            integrate_bin   <= integrate_bin + 8'd1;
            integrate_first <= integrate_band_ends;
            if (integrate_band_ends)
                integrate_band <= integrate_band + 6'd1;
            if (integrate_bin == last_bin)
                integrate_active <= 1'b0;
        end
    end

    reg  [1:0] integrate_flags_read;
    reg  [1:0] integrate_flags_wait;
    reg  [1:0] integrate_flags_data;

    always @(posedge clk) begin
        if (reset || abort) begin
            integrate_read <= 1'b0;
            integrate_wait <= 1'b0;
            integrate_data <= 1'b0;
        end else begin
            integrate_read <= integrate_issue;
            integrate_wait <= integrate_read;
            integrate_data <= integrate_wait;
        end
        integrate_flags_read <= {integrate_first, integrate_band_ends};
        integrate_flags_wait <= integrate_flags_read;
        integrate_flags_data <= integrate_flags_wait;
    end

    // Stage 1: difference and larger term
    reg  signed [13:0] psd_sum;
    reg  signed [13:0] larger;
    reg  [7:0]         latab_index;
    reg                add_valid;
    reg                add_first;
    reg                add_last;

    wire signed [13:0] bin_psd;
    wire signed [14:0] difference;
    wire [13:0]        magnitude;

    assign bin_psd    = 14'sd3072 - $signed({2'd0, read_exponent, 7'd0});
    assign difference = psd_sum - bin_psd;
    assign magnitude  = difference[14] ? bin_psd - psd_sum : difference[13:0];

    always @(posedge clk) begin
        if (reset || abort)
            add_valid <= 1'b0;
        else
            add_valid <= integrate_data;
    end

    always @(posedge clk) begin
        add_first   <= integrate_flags_data[1];
        add_last    <= integrate_flags_data[0];
        larger      <= (integrate_flags_data[1] || difference[14]) ? bin_psd : psd_sum;
        latab_index <= (magnitude[13:9] != 5'd0) ? 8'd255 : magnitude[8:1];
    end

    // Stage 2: add the log-addition term
    wire [6:0]         latab_value;
    wire signed [13:0] psd_next_sum;

    adec_rom_latab latab (
        .index (latab_index),
        .value (latab_value)
    );

    assign psd_next_sum = larger + (add_first ? 14'sd0 : $signed({7'd0, latab_value}));
    assign psd_push     = add_valid && add_last;

    always @(posedge clk) begin
        if (add_valid)
            psd_sum <= psd_next_sum;
    end

    // Band psd queue toward the masking stage
    // Queue slots are written by constant index
    integer     entry_slot;

    reg  [55:0] psd_queue;
    reg  [1:0]  psd_write;
    reg  [1:0]  psd_read;
    wire [1:0]  psd_after;
    reg         psd_finished;

    assign psd_after = psd_read + 2'd1;

    always @(posedge clk) begin
        if (psd_push)
            for (entry_slot = 0; entry_slot < 4; entry_slot = entry_slot + 1)
                if ({30'd0, psd_write} == entry_slot)
                    psd_queue[14*entry_slot +: 14] <= psd_next_sum;
    end

    always @(posedge clk) begin
        if (reset || abort || go) begin
            psd_write    <= 2'd0;
            psd_read     <= 2'd0;
            psd_count    <= 3'd0;
            psd_pending  <= 3'd0;
            psd_finished <= 1'b0;
        end else begin
            if (psd_push)
                psd_write <= psd_write + 2'd1;
            if (psd_pop)
                psd_read <= psd_read + 2'd1;
            psd_count   <= psd_count + {2'd0, psd_push} - {2'd0, psd_pop};
            psd_pending <= psd_pending + {2'd0, integrate_issue && integrate_band_ends} - {2'd0, psd_push};
            if (psd_push && !integrate_active && psd_pending == 3'd1)
                psd_finished <= 1'b1;
        end
    end

    // Masking curve for each band
    reg  [2:0]  mask_reserved;
    wire        mask_valid;
    wire [15:0] mask_value;
    wire        mask_pop;

    adec_bit_alloc_mask masking (
        .clk          (clk),
        .reset        (reset),
        .abort        (abort),
        .go           (go),
        .coupling     (sec_chan == 3'd6),
        .lfe          (sec_chan == 3'd5),
        .start_band   (start_band),
        .fscod        (hdr_fscod),
        .sdecay       (sdecay),
        .fdecay       (fdecay),
        .sgain        (sgain),
        .fgain        (fgain),
        .dbknee       (dbknee),
        .floor        (floor),
        .offset       (offset),
        .cplfleak     (hdr_cplfleak),
        .cplsleak     (hdr_cplsleak),
        .deltbae      (sec_deltbae),
        .deltnseg     (sec_deltnseg),
        .deltoffst    (sec_deltoffst),
        .deltlen      (sec_deltlen),
        .deltba       (sec_deltba),
        .psd_count    (psd_count),
        .psd_finished (psd_finished),
        .psd_head     (psd_queue[14*psd_read +: 14]),
        .psd_next     (psd_queue[14*psd_after +: 14]),
        .mask_space   (mask_reserved < 3'd4),
        .psd_pop      (psd_pop),
        .mask_valid   (mask_valid),
        .mask_value   (mask_value)
    );

    reg  [63:0] mask_queue;
    reg  [1:0]  mask_write;
    reg  [1:0]  mask_read;
    reg  [2:0]  mask_count;

    always @(posedge clk) begin
        if (mask_valid)
            for (entry_slot = 0; entry_slot < 4; entry_slot = entry_slot + 1)
                if ({30'd0, mask_write} == entry_slot)
                    mask_queue[16*entry_slot +: 16] <= mask_value;
    end

    always @(posedge clk) begin
        if (reset || abort || go) begin
            mask_write    <= 2'd0;
            mask_read     <= 2'd0;
            mask_count    <= 3'd0;
            mask_reserved <= 3'd0;
        end else begin
            if (mask_valid)
                mask_write <= mask_write + 2'd1;
            if (mask_pop)
                mask_read <= mask_read + 2'd1;
            mask_count    <= mask_count + {2'd0, mask_valid} - {2'd0, mask_pop};
            mask_reserved <= mask_reserved + {2'd0, psd_pop} - {2'd0, mask_pop};
        end
    end

    // Allocation: one bap per bin against its band's mask
    reg  [7:0]  allocate_bin;
    reg  [5:0]  allocate_band;
    reg         allocate_active;
    reg         allocate_loaded;
    reg  [15:0] allocate_mask;
    reg  [2:0]  bap_reserved;
    wire [7:0]  allocate_limit;
    wire        allocate_band_ends;
    wire        allocate_issue;

    adec_rom_bndtab allocate_table (
        .band      (allocate_band + 6'd1),
        .first_bin (allocate_limit)
    );

    assign mask_pop           = allocate_active && !allocate_loaded && mask_count != 3'd0;
    assign allocate_band_ends = (allocate_bin + 8'd1 == allocate_limit) || (allocate_bin == last_bin);
    assign allocate_issue     = allocate_active && allocate_loaded && slot && bap_reserved < 3'd4;

    always @(posedge clk) begin
        if (reset || abort) begin
            allocate_active <= 1'b0;
            allocate_loaded <= 1'b0;
        end else if (go) begin
            allocate_active <= 1'b1;
            allocate_loaded <= 1'b0;
            allocate_bin    <= sec_first_bin;
            allocate_band   <= start_band;
        end else if (mask_pop) begin
            allocate_loaded <= 1'b1;
            allocate_mask   <= mask_queue[16*mask_read +: 16];
        end else if (allocate_issue) begin
            allocate_bin <= allocate_bin + 8'd1;
            if (allocate_band_ends) begin
                allocate_loaded <= 1'b0;
                allocate_band   <= allocate_band + 6'd1;
            end
            if (allocate_bin == last_bin)
                allocate_active <= 1'b0;
        end
    end

    reg  [7:0]  allocate_bin_read;
    reg  [15:0] allocate_mask_read;
    reg  [7:0]  allocate_bin_wait;
    reg  [15:0] allocate_mask_wait;
    reg  [7:0]  allocate_bin_data;
    reg  [15:0] allocate_mask_data;

    always @(posedge clk) begin
        if (reset || abort) begin
            allocate_read <= 1'b0;
            allocate_wait <= 1'b0;
            allocate_data <= 1'b0;
        end else begin
            allocate_read <= allocate_issue;
            allocate_wait <= allocate_read;
            allocate_data <= allocate_wait;
        end
        allocate_bin_read  <= allocate_bin;
        allocate_mask_read <= allocate_mask;
        allocate_bin_wait  <= allocate_bin_read;
        allocate_mask_wait <= allocate_mask_read;
        allocate_bin_data  <= allocate_bin_wait;
        allocate_mask_data <= allocate_mask_wait;
    end

    // Offer the read offset of the slot's owner
    // The exponent unit takes bin - 1, with bin 0 as 8'hff, and registers it
    // in decoded form. Its read in a cycle without an issue is not used.
    assign exp_read_offset = integrate_issue ? integrate_bin - 8'd1 : allocate_bin - 8'd1;

    // Stage 1: bap table address, (psd - mask) >> 5 clamped to 0 .. 63
    reg                address_valid;
    reg  [5:0]         table_address;
    reg  [4:0]         address_exponent;
    reg  [7:0]         address_bin;
    wire signed [16:0] excess;

    assign excess = $signed({3'd0, bin_psd}) - $signed({allocate_mask_data[15], allocate_mask_data});

    always @(posedge clk) begin
        if (reset || abort)
            address_valid <= 1'b0;
        else
            address_valid <= allocate_data;
    end

    always @(posedge clk) begin
        address_exponent <= read_exponent;
        address_bin      <= allocate_bin_data;
        if (excess[16])
            table_address <= 6'd0;
        else if (excess[15:11] != 5'd0)
            table_address <= 6'd63;
        else
            table_address <= excess[10:5];
    end

    // Stage 2: bap or hebap into the output queue
    wire [3:0]  bap;
    wire [4:0]  hebap;
    wire [17:0] entry;

    adec_rom_baptab baptab (
        .address (table_address),
        .bap     (bap)
    );

    adec_rom_hebaptab hebaptab (
        .address (table_address),
        .hebap   (hebap)
    );

    assign entry = {sec_aht ? hebap : {1'b0, bap}, address_exponent, address_bin};

    reg  [71:0] bap_queue;
    reg  [1:0]  bap_write;
    reg  [1:0]  bap_read;
    reg  [2:0]  bap_count;

    always @(posedge clk) begin
        if (address_valid)
            for (entry_slot = 0; entry_slot < 4; entry_slot = entry_slot + 1)
                if ({30'd0, bap_write} == entry_slot)
                    bap_queue[18*entry_slot +: 18] <= entry;
    end

    always @(posedge clk) begin
        if (reset || abort) begin
            bap_write    <= 2'd0;
            bap_read     <= 2'd0;
            bap_count    <= 3'd0;
            bap_reserved <= 3'd0;
        end else begin
            if (address_valid)
                bap_write <= bap_write + 2'd1;
            if (bap_pop && bap_valid)
                bap_read <= bap_read + 2'd1;
            bap_count    <= bap_count + {2'd0, address_valid} - {2'd0, bap_pop && bap_valid};
            bap_reserved <= bap_reserved + {2'd0, allocate_issue} - {2'd0, bap_pop && bap_valid};
        end
    end

    assign bap_valid    = (bap_count != 3'd0);
    assign bap_value    = bap_queue[18*bap_read + 13 +: 5];
    assign bap_exponent = bap_queue[18*bap_read + 8 +: 5];
    assign bap_bin      = bap_queue[18*bap_read +: 8];

    // Busy until the last entry has been taken
    always @(posedge clk) begin
        if (reset || abort)
            running <= 1'b0;
        else if (go)
            running <= 1'b1;
        else if (!allocate_active && !allocate_read && !allocate_wait && !allocate_data && !address_valid)
            running <= 1'b0;
    end

    assign busy = running || bap_valid;

endmodule
