// Unpacker mantissa rate
`timescale 1ns/1ps

module unpacker_rate_tb;

    localparam BINS      = 73;
    localparam MAX_BITS  = 32768;
    localparam MAX_FIELD = 1024;

    reg clk = 1'b0;
    reg reset = 1'b1;

    always #0.5 clk = ~clk;

    // Frame under construction, first bit at index 0
    reg  [0:MAX_BITS-1] stream;
    integer             stream_bits;

    // Expected fields of the run
    reg  [2:0]  expect_kind [0:MAX_FIELD-1];
    reg  [15:0] expect_value [0:MAX_FIELD-1];
    reg  [7:0]  expect_bin [0:MAX_FIELD-1];
    reg  [2:0]  expect_index [0:MAX_FIELD-1];
    reg  [4:0]  bin_bap [0:BINS-1];
    integer     expect_count;
    integer     escapes;

    reg  [31:0] random_state;
    reg  [10:0] frame_size;
    integer     failures;

    // Frame buffer and its queue head
    reg          fb_write_valid;
    reg  [7:0]   fb_write_address;
    reg  [127:0] fb_write_data;
    wire         fb_write_ready;
    wire         fb_read_request;
    wire [7:0]   fb_read_address;
    wire         fb_read_ack;
    wire         fb_read_valid;
    wire [127:0] fb_read_data;

    reg          fq_valid;
    reg  [8:0]   fq_words;
    wire         fq_pop;

    adec_frame_buffer frame_buffer (
        .clk           (clk),
        .reset         (reset),
        .test_enable   (1'b0),
        .write_valid   (fb_write_valid),
        .write_address (fb_write_address),
        .write_data    (fb_write_data),
        .write_ready   (fb_write_ready),
        .read_request  (fb_read_request),
        .read_address  (fb_read_address),
        .read_ack      (fb_read_ack),
        .read_valid    (fb_read_valid),
        .read_data     (fb_read_data)
    );

    // Neighbours of the unpacker
    reg          exp_done;
    reg          bap_valid;
    reg  [4:0]   bap_value;
    reg  [7:0]   bap_bin;

    wire         frame_start;
    wire         frame_header_done;
    wire         frame_end;
    wire         parse_unsupported;
    wire         parse_format_error;
    wire         section_format_error;
    wire         busy;
    wire         sec_start;
    wire         bit_alloc_go;
    wire         exp_field_valid;
    wire         exp_field_absolute;
    wire [6:0]   exp_field_value;
    wire         bap_pop;
    wire         field_valid;
    wire [2:0]   field_kind;
    wire [15:0]  field_value;
    wire [4:0]   field_bap;
    wire [4:0]   field_exponent;
    wire [7:0]   field_bin;
    wire [2:0]   field_index;
    wire         field_last;
    wire [2:0]   field_chan;
    wire         field_aht;
    wire         si_write;

    adec_unpacker unpacker (
        .clk                  (clk),
        .reset                (reset),
        .abort                (1'b0),
        .fq_valid             (fq_valid),
        .fq_start             (8'd0),
        .fq_substream         (3'd0),
        .fq_words             (fq_words),
        .fq_complete          (fq_valid),
        .fq_checked           (fq_valid),
        .fq_dropped           (1'b0),
        .fq_pop               (fq_pop),
        .fb_read_request      (fb_read_request),
        .fb_read_address      (fb_read_address),
        .fb_read_ack          (fb_read_ack),
        .fb_read_valid        (fb_read_valid),
        .fb_read_data         (fb_read_data),
        .frame_go             (1'b1),
        .swept_channels       (4'd15),
        .frame_start          (frame_start),
        .frame_header_done    (frame_header_done),
        .frame_end            (frame_end),
        .parse_unsupported    (parse_unsupported),
        .parse_format_error   (parse_format_error),
        .section_format_error (section_format_error),
        .busy                 (busy),
        .hdr_substream        (),
        .hdr_acmod            (),
        .hdr_lfeon            (),
        .hdr_fscod            (),
        .hdr_dialnorm         (),
        .hdr_compr            (),
        .hdr_sdcycod          (),
        .hdr_fdcycod          (),
        .hdr_sgaincod         (),
        .hdr_dbpbcod          (),
        .hdr_floorcod         (),
        .hdr_csnroffst        (),
        .hdr_cplinu           (),
        .hdr_cplbegf          (),
        .hdr_cplendf          (),
        .hdr_cplbndstrc       (),
        .hdr_cplfleak         (),
        .hdr_cplsleak         (),
        .hdr_chincpl          (),
        .hdr_spxinu           (),
        .hdr_spxstrtf         (),
        .hdr_spxbegf          (),
        .hdr_spxendf          (),
        .hdr_spxbndstrc       (),
        .hdr_chinspx          (),
        .hdr_cplahtinu        (),
        .hdr_chahtinu         (),
        .hdr_lfeahtinu        (),
        .hdr_cplstrt          (),
        .hdr_cplend           (),
        .hdr_spxstrt          (),
        .hdr_spxend           (),
        .hdr_spxsrc           (),
        .hdr_frame_count      (),
        .sec_start            (sec_start),
        .sec_chan             (),
        .sec_buffer           (),
        .sec_first_bin        (),
        .sec_end_bin          (),
        .sec_aht              (),
        .sec_expstr           (),
        .sec_gaqmod           (),
        .sec_fsnroffst        (),
        .sec_fgaincod         (),
        .sec_deltbae          (),
        .sec_deltnseg         (),
        .sec_deltoffst        (),
        .sec_deltlen          (),
        .sec_deltba           (),
        .bit_alloc_go         (bit_alloc_go),
        .exp_field_valid      (exp_field_valid),
        .exp_field_absolute   (exp_field_absolute),
        .exp_field_value      (exp_field_value),
        .exp_done             (exp_done),
        .bap_valid            (bap_valid),
        .bap_value            (bap_value),
        .bap_exponent         (5'd4),
        .bap_bin              (bap_bin),
        .bap_pop              (bap_pop),
        .field_valid          (field_valid),
        .field_ready          (1'b1),
        .dequant_empty        (1'b1),
        .field_kind           (field_kind),
        .field_value          (field_value),
        .field_bap            (field_bap),
        .field_exponent       (field_exponent),
        .field_bin            (field_bin),
        .field_index          (field_index),
        .field_last           (field_last),
        .field_chan           (field_chan),
        .field_aht            (field_aht),
        .si_write             (si_write),
        .si_write_kind        (),
        .si_write_buffer      (),
        .si_write_block       (),
        .si_write_band        (),
        .si_write_data        ()
    );

    // Append bits to the frame, most significant first
    task put;
        input [31:0]  value;
        input integer width;
        integer       bit_number;
        begin
            for (bit_number = width - 1; bit_number >= 0; bit_number = bit_number - 1) begin
                stream[stream_bits] = value[bit_number];
                stream_bits = stream_bits + 1;
            end
        end
    endtask

    task expect_field;
        input [2:0]  kind;
        input [15:0] value;
        input [7:0]  bin;
        input [2:0]  index;
        begin
            expect_kind[expect_count]  = kind;
            expect_value[expect_count] = value;
            expect_bin[expect_count]   = bin;
            expect_index[expect_count] = index;
            expect_count = expect_count + 1;
        end
    endtask

    function [31:0] next_random;
        input [31:0] state;
        begin
            next_random = state ^ (state << 13);
            next_random = next_random ^ (next_random >> 17);
            next_random = next_random ^ (next_random << 5);
        end
    endfunction

    function integer gaq_bits;
        input integer hebap;
        begin
            gaq_bits = (hebap == 18) ? 14 : (hebap == 19) ? 16 : hebap - 5;
        end
    endfunction

    function integer plain_bits;
        input integer bap;
        begin
            plain_bits = (bap == 3) ? 3 : (bap == 5) ? 4 : (bap == 14) ? 14 : (bap == 15) ? 16 : bap - 1;
        end
    endfunction

    // Header of a 1/0 frame with one full-bandwidth channel of 73 bins
    task put_header;
        input integer ahte;
        begin
            put(16'h0B77, 16);
            put(0, 2);
            put(0, 3);
            put(0, 11);
            put(0, 2);
            put(3, 2);
            put(1, 3);
            put(0, 1);
            put(16, 5);
            put(0, 5);
            put(0, 1);
            put(1, 1);
            put(0, 4);
            put(ahte, 1);
            put(0, 2);
            put(0, 11);
            put(0, 6);
            put(0, 1);
            put(0, 1);
            if (ahte)
                put(1, 1);
        end
    endtask

    // Section up to the mantissas: D45 exponents, no delta allocation
    task put_section_start;
        input integer aht;
        input integer gaqmod;
        integer       group;
        begin
            put(3, 2);
            put(0, 6);
            put(8, 4);
            for (group = 0; group < 6; group = group + 1)
                put(62, 7);
            put(5, 4);
            put(2, 3);
            put(0, 1);
            if (aht)
                put(gaqmod, 2);
        end
    endtask

    // Plain mantissas with every ungrouped bap
    task put_plain_bins;
        integer bin;
        integer block;
        integer bits;
        integer bap;
        integer code;
        begin
            for (bin = 0; bin < BINS; bin = bin + 1) begin
                bap = (bin % 12 == 0) ? 3 : (bin % 12 == 1) ? 5 : 6 + bin % 12 - 2;
                bin_bap[bin] = bap;
                bits = plain_bits(bap);
                for (block = 0; block < 6; block = block + 1) begin
                    random_state = next_random(random_state);
                    if (bap == 3 || bap == 5) begin
                        code = random_state % ((1 << bits) - 1);
                        put(code, bits);
                        expect_field(3'd1, code, bin, block);
                    end else begin
                        code = random_state & ((1 << bits) - 1);
                        put(code, bits);
                        expect_field(3'd3, (code ^ (1 << (bits - 1))) - (1 << (bits - 1)), bin, block);
                    end
                end
            end
        end
    endtask

    // Gain-adaptive mantissas with gain codes and escapes
    task put_gaq_bins;
        input integer gaqmod;
        integer bin;
        integer block;
        integer bits;
        integer small_bits;
        integer gain;
        integer code;
        integer value;
        integer limit;
        begin
            for (bin = 0; bin < BINS; bin = bin + 1) begin
                bin_bap[bin] = 8 + bin % 12;
                bits = gaq_bits(8 + bin % 12);
                random_state = next_random(random_state);
                code = (gaqmod == 3) ? random_state % 3 : random_state % 2;
                gain = (gaqmod == 3) ? code : code * gaqmod;
                if (gaqmod != 0)
                    put(code, (gaqmod == 3) ? 2 : 1);
                small_bits = bits - gain;
                for (block = 0; block < 6; block = block + 1) begin
                    random_state = next_random(random_state);
                    value = (random_state & ((1 << bits) - 1)) - (1 << (bits - 1));
                    limit = 1 << (small_bits - 1);
                    if (gain == 0) begin
                        put(value, bits);
                    end else if (random_state[31:30] != 2'd0 && value > -limit && value < limit) begin
                        put(value, small_bits);
                    end else if (random_state[31:30] != 2'd0) begin
                        value = value % limit;
                        if (value == -limit)
                            value = 0;
                        put(value, small_bits);
                    end else begin
                        put(limit, small_bits);
                        put(value, bits);
                        escapes = escapes + 1;
                    end
                    expect_field(3'd5, value, bin, block);
                end
            end
        end
    endtask

    // Load the frame into the frame buffer, then offer it to the unpacker
    integer words;
    integer word;

    task load_frame;
        begin
            put(0, 64);
            words = (stream_bits + 127) / 128;
            if (words % 2)
                words = words + 1;
            frame_size    = words * 8 - 1;
            stream[21:31] = frame_size;
            for (word = 0; word < words; word = word + 1) begin
                @(posedge clk);
                fb_write_valid   <= 1'b1;
                fb_write_address <= word;
                fb_write_data    <= stream[128 * word +: 128];
                @(posedge clk);
                while (!fb_write_ready)
                    @(posedge clk);
                fb_write_valid <= 1'b0;
            end
            @(posedge clk);
            fq_words <= words;
            fq_valid <= 1'b1;
        end
    endtask

    // Bap FIFO and exponent stand-ins
    integer exp_fields;
    integer bin_head;
    integer bins_open;

    always @(posedge clk) begin
        if (reset) begin
            exp_done   <= 1'b0;
            exp_fields <= 0;
            bins_open  <= 0;
            bin_head   <= 0;
        end else begin
            exp_done <= exp_field_valid & (exp_fields == 6);
            if (exp_field_valid)
                exp_fields <= exp_fields + 1;
            if (sec_start)
                exp_fields <= 0;
            if (bit_alloc_go) begin
                bins_open <= 1;
                bin_head  <= 0;
            end else if (bap_pop) begin
                bin_head <= bin_head + 1;
            end
        end
    end

    always @(*) begin
        bap_valid = bins_open && bin_head < BINS;
        bap_value = bin_bap[bin_head < BINS ? bin_head : 0];
        bap_bin   = bin_head;
    end

    always @(posedge clk) begin
        if (fq_pop)
            fq_valid <= 1'b0;
    end

    // Count and check the fields
    integer taken;
    integer first_cycle;
    integer last_cycle;
    integer cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (field_valid) begin
            if (taken < expect_count && (field_kind !== expect_kind[taken] || field_value !== expect_value[taken] ||
                field_bin !== expect_bin[taken] || field_index !== expect_index[taken])) begin
                $display("FAIL field %0d: kind %0d value %h bin %0d index %0d, expected kind %0d value %h bin %0d index %0d",
                         taken, field_kind, field_value, field_bin, field_index, expect_kind[taken],
                         expect_value[taken], expect_bin[taken], expect_index[taken]);
                failures = failures + 1;
            end
            if (taken == 0)
                first_cycle = cycle;
            last_cycle = cycle;
            taken = taken + 1;
        end
        if (section_format_error | parse_format_error | parse_unsupported) begin
            $display("FAIL format error reported");
            failures = failures + 1;
        end
    end

    task run;
        input [8*24-1:0] name;
        input integer    ahte;
        input integer    gaqmod;
        integer          wait_cycles;
        begin
            stream       = {MAX_BITS{1'b0}};
            stream_bits  = 0;
            expect_count = 0;
            escapes      = 0;
            taken        = 0;
            put_header(ahte);
            put_section_start(ahte, gaqmod);
            if (ahte)
                put_gaq_bins(gaqmod);
            else
                put_plain_bins;
            $display("%0s: frame of %0d bits, %0d mantissa fields, %0d escapes", name, stream_bits, expect_count, escapes);
            load_frame;
            wait_cycles = 0;
            while (!frame_end && wait_cycles < 20000) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (taken != expect_count) begin
                $display("FAIL %0s: %0d of %0d fields", name, taken, expect_count);
                failures = failures + 1;
            end
            $display("%0s: fields %0d cycles %0d bins %0d", name, taken, last_cycle - first_cycle + 1, BINS);
            if (last_cycle - first_cycle + 1 > taken) begin
                $display("FAIL %0s: below one field per cycle", name);
                failures = failures + 1;
            end
            if (last_cycle - first_cycle + 1 > 6 * BINS) begin
                $display("FAIL %0s: below one bin in six cycles", name);
                failures = failures + 1;
            end
            repeat (10) @(posedge clk);
        end
    endtask

    initial begin
        failures         = 0;
        random_state     = 32'h1234_5678;
        cycle            = 0;
        taken            = 0;
        fb_write_valid   = 1'b0;
        fb_write_address = 8'd0;
        fb_write_data    = 128'd0;
        fq_valid         = 1'b0;
        fq_words         = 9'd0;
        repeat (8) @(posedge clk);
        reset <= 1'b0;
        run("plain, bap 3, 5, 6 to 15", 0, 0);
        run("GAQ, gaqmod 3, escapes", 1, 3);
        run("GAQ, gaqmod 1, escapes", 1, 1);
        run("GAQ, gaqmod 2, escapes", 1, 2);
        run("GAQ, gaqmod 0", 1, 0);
        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL %0d", failures);
        $finish;
    end

endmodule
