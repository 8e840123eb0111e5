// Stream input and frame buffer testbench

`timescale 1ns/1ps
module adec_stream_in_tb;
    reg clk = 0;
    always #1 clk = ~clk;
    reg rst_n = 0;
    reg reset = 1;
    always @(posedge clk) reset <= ~rst_n;

    reg  [31:0] tdata;
    reg         tvalid;
    wire        tready;
    reg         tlast;
    reg  [4:0]  tuser;

    wire fbw_valid; wire [7:0] fbw_addr; wire [127:0] fbw_data; wire fbw_ready;
    reg  fbr_req; reg [7:0] fbr_addr; wire fbr_ack; wire fbr_valid; wire [127:0] fbr_data;
    wire fq_valid; wire [7:0] fq_start; wire [2:0] fq_sub; wire [8:0] fq_words;
    wire fq_complete, fq_checked, fq_crc_error, fq_size_error, fq_dropped;
    reg  fq_pop;
    wire cfg_valid; wire [31:0] cfg_data; wire cfg_first, cfg_last, cfg_drop; reg cfg_ready; reg cfg_allow;
    wire busy;

    adec_stream_in dut (
        .clk              (clk),
        .reset            (reset),
        .rst_n            (rst_n),
        .s_axis_tdata     (tdata),
        .s_axis_tvalid    (tvalid),
        .s_axis_tready    (tready),
        .s_axis_tlast     (tlast),
        .s_axis_tuser     (tuser),
        .fb_write_valid   (fbw_valid),
        .fb_write_address (fbw_addr),
        .fb_write_data    (fbw_data),
        .fb_write_ready   (fbw_ready),
        .fq_valid         (fq_valid),
        .fq_start         (fq_start),
        .fq_substream     (fq_sub),
        .fq_words         (fq_words),
        .fq_complete      (fq_complete),
        .fq_checked       (fq_checked),
        .fq_crc_error     (fq_crc_error),
        .fq_size_error    (fq_size_error),
        .fq_dropped       (fq_dropped),
        .fq_pop           (fq_pop),
        .cfg_beat_valid   (cfg_valid),
        .cfg_beat_data    (cfg_data),
        .cfg_beat_first   (cfg_first),
        .cfg_beat_last    (cfg_last),
        .cfg_beat_ready   (cfg_ready),
        .cfg_drop         (cfg_drop),
        .cfg_allow        (cfg_allow),
        .busy             (busy)
    );

    adec_frame_buffer fb (
        .clk           (clk),
        .reset         (reset),
        .test_enable   (1'b0),
        .write_valid   (fbw_valid),
        .write_address (fbw_addr),
        .write_data    (fbw_data),
        .write_ready   (fbw_ready),
        .read_request  (fbr_req),
        .read_address  (fbr_addr),
        .read_ack      (fbr_ack),
        .read_valid    (fbr_valid),
        .read_data     (fbr_data)
    );

    // Packets: kind 0 frame, 1 configuration, 2 dropped
    localparam MAXP = 200;
    localparam MAXB = 1100;
    reg [31:0] pdata [0:MAXP*MAXB-1];
    integer plen [0:MAXP-1];
    integer pkind [0:MAXP-1];
    integer psub [0:MAXP-1];
    integer pcrc [0:MAXP-1];
    integer psize [0:MAXP-1];
    integer npackets = 0;
    integer errors = 0;

    function [15:0] crc_byte(input [15:0] c, input [7:0] b);
        integer k; reg [15:0] x; reg fb;
        begin
            x = c;
            for (k = 7; k >= 0; k = k - 1) begin
                fb = x[15] ^ b[k];
                x = {x[14:0], 1'b0};
                if (fb) x = x ^ 16'h8005;
            end
            crc_byte = x;
        end
    endfunction

    // Build a frame. Mode: 0 good, 1 CRC bit flip, 2 wrong frmsiz, 3 odd word count, 4 substream mismatch.
    task make_frame(input integer nbeats, input integer sub, input integer mode);
        integer b, k, base, frmsiz, hsub;
        reg [15:0] c; reg [31:0] w;
        begin
            base = npackets * MAXB;
            frmsiz = 2 * nbeats - 1;
            hsub = sub;
            if (mode == 2) frmsiz = 2 * nbeats + 1;
            if (mode == 3) frmsiz = 2 * nbeats - 2;
            if (mode == 4) hsub = (sub + 1) % 8;
            for (b = 0; b < nbeats; b = b + 1) pdata[base + b] = $random;
            pdata[base][31:16] = 16'h0B77;
            pdata[base][15:14] = 2'd0;
            pdata[base][13:11] = hsub;
            pdata[base][10:0] = frmsiz;
            c = 0;
            for (b = 0; b < nbeats; b = b + 1) begin
                w = pdata[base + b];
                for (k = 3; k >= 0; k = k - 1) begin
                    if (!(b == 0 && k >= 2) && !(b == nbeats - 1 && k <= 1))
                        c = crc_byte(c, w[8*k +: 8]);
                end
            end
            if (nbeats > 1) pdata[base + nbeats - 1][15:0] = c;
            if (mode == 1) begin
                b = base + 1 + ($urandom % (nbeats - 1));
                k = $urandom % 32;
                pdata[b][k] = ~pdata[b][k];
            end
            plen[npackets] = nbeats;
            pkind[npackets] = 0;
            psub[npackets] = sub;
            pcrc[npackets] = (mode == 1);
            psize[npackets] = (mode >= 2) || nbeats > 1024;
            npackets = npackets + 1;
        end
    endtask

    task make_config(input integer nbeats);
        integer b, base;
        begin
            base = npackets * MAXB;
            for (b = 0; b < nbeats; b = b + 1) pdata[base + b] = $random;
            plen[npackets] = nbeats;
            pkind[npackets] = 1;
            psub[npackets] = 0;
            npackets = npackets + 1;
        end
    endtask

    // Source
    integer src_p = 0, src_b = 0;
    integer src_gap = 20;   // percent of cycles with tvalid low
    reg src_enable = 0;
    reg src_stray = 0;
    always @(posedge clk) begin
        if (tvalid && tready) begin
            if (src_b + 1 == plen[src_p]) begin
                src_b <= 0; src_p <= src_p + 1;
            end else src_b <= src_b + 1;
        end
    end
    reg tvalid_reg;
    always @(negedge clk) begin
        tvalid_reg = src_enable && (src_p < npackets) && (($urandom % 100) >= src_gap);
    end

    // Drive the beat
    // The events are listed by hand because @(*) on the packet store makes
    // Icarus watch each of its 220,000 words and take about 19 minutes to
    // build. A packet is complete when npackets counts it.
    always @(tvalid_reg or src_p or src_b or src_stray or npackets) begin
        tvalid = tvalid_reg;
        tdata = pdata[src_p * MAXB + src_b];
        tlast = (src_b + 1 == plen[src_p]);
        tuser = {psub[src_p][2:0], (src_b == 0 && !src_stray) ? 1'b1 : 1'b0, pkind[src_p][0]};
    end

    // Reader of the queue head
    integer rd_p = 0;          // packet index of current head frame
    integer rd_issued = 0, rd_got = 0;
    integer rd_rate = 3;       // min cycles between reads
    integer rd_wait = 0;
    integer rd_hold = 0;       // percent of cycles the reader stalls
    integer frames_done = 0;
    reg [127:0] expect_word;
    function integer words_of(input integer p);
        integer n;
        begin
            n = (plen[p] + 3) / 4;
            if (n > 256) n = 256;
            words_of = n;
        end
    endfunction
    function [127:0] word_of(input integer p, input integer w);
        integer j; reg [127:0] x;
        begin
            x = 0;
            for (j = 0; j < 4; j = j + 1)
                if (4 * w + j < plen[p]) x[127 - 32*j -: 32] = pdata[p * MAXB + 4 * w + j];
            word_of = x;
        end
    endfunction
    always @(posedge clk) begin
        fq_pop <= 0;
        fbr_req <= 0;
        if (reset) begin
            rd_issued <= 0; rd_got <= 0; rd_wait <= 0;
        end else begin
            if (rd_wait > 0) rd_wait <= rd_wait - 1;
            if (fbr_valid) begin
                while (pkind[rd_p] != 0 && rd_p < npackets) rd_p = rd_p + 1;
                expect_word = word_of(rd_p, rd_got);
                if (fbr_data !== expect_word) begin
                    errors = errors + 1;
                    $display("ERROR word %0d of packet %0d: %h expected %h", rd_got, rd_p, fbr_data, expect_word);
                end
                rd_got <= rd_got + 1;
            end
            if (fq_valid && !fq_pop) begin
                while (pkind[rd_p] != 0 && rd_p < npackets) rd_p = rd_p + 1;
                if (fq_sub !== psub[rd_p][2:0]) begin
                    errors = errors + 1; $display("ERROR substream packet %0d: %0d expected %0d kind %0d np %0d t %0t", rd_p, fq_sub, psub[rd_p], pkind[rd_p], npackets, $time);
                end
                if (rd_issued < fq_words && rd_wait == 0 && ($urandom % 100) >= rd_hold) begin
                    fbr_req <= 1;
                    fbr_addr <= fq_start + rd_issued;
                    rd_issued <= rd_issued + 1;
                    rd_wait <= rd_rate - 1;
                end
                if (fq_complete && rd_issued == fq_words && rd_got == fq_words && !fbr_req) begin
                    if (fq_words != words_of(rd_p) || fq_size_error !== psize[rd_p][0] || fq_checked !== 1'b1) begin
                        errors = errors + 1;
                        $display("ERROR frame %0d: words %0d/%0d crc %b/%0d size %b/%0d", rd_p, fq_words, words_of(rd_p),
                                 fq_crc_error, pcrc[rd_p], fq_size_error, psize[rd_p]);
                    end
                    if (!psize[rd_p] && fq_crc_error !== pcrc[rd_p][0]) begin
                        errors = errors + 1;
                        $display("ERROR frame %0d crc flag %b expected %0d", rd_p, fq_crc_error, pcrc[rd_p]);
                    end
                    fq_pop <= 1;
                    rd_issued <= 0; rd_got <= 0;
                    rd_p = rd_p + 1;
                    frames_done = frames_done + 1;
                end
            end
        end
    end

    // Configuration sink
    integer cf_p = 0, cf_b = 0;
    integer cfg_rate = 90;
    always @(negedge clk) cfg_ready = ($urandom % 100) < cfg_rate;
    always @(posedge clk) begin
        if (cfg_valid && cfg_ready) begin
            while (pkind[cf_p] != 1) cf_p = cf_p + 1;
            if (cfg_data !== pdata[cf_p * MAXB + cf_b] || cfg_first !== (cf_b == 0) || cfg_last !== (cf_b + 1 == plen[cf_p])) begin
                errors = errors + 1;
                $display("ERROR config packet %0d beat %0d", cf_p, cf_b);
            end
            if (cf_b + 1 == plen[cf_p]) begin cf_b = 0; cf_p = cf_p + 1; end
            else cf_b = cf_b + 1;
        end
    end
    // Flag no drop, since every packet carries its first-beat mark once
    always @(posedge clk) begin
        if (!reset && ((fq_valid && fq_dropped) || cfg_drop)) begin
            errors = errors + 1;
            $display("ERROR packet dropped without a cut: fq_dropped %b cfg_drop %b", fq_valid && fq_dropped, cfg_drop);
        end
    end

    // Take a configuration first beat only when allowed and the queue is empty
    reg allow_before = 0;
    reg queue_before = 0;
    always @(posedge clk) begin
        allow_before <= cfg_allow;
        queue_before <= fq_valid;
        if (tvalid && tready && tuser[1] && tuser[0] && (!allow_before || queue_before)) begin
            errors = errors + 1; $display("ERROR configuration beat accepted while not allowed");
        end
    end
    always @(posedge clk) begin
        if (dut.config_take && dut.starts_packet && (!cfg_allow || fq_valid)) begin
            errors = errors + 1; $display("ERROR config taken while not allowed");
        end
    end

    integer cyc = 0;
    always @(posedge clk) cyc <= cyc + 1;

    // Hold TREADY low from the first edge of rst_n low
    reg rst_n_q = 0;
    always @(posedge clk) begin
        rst_n_q <= rst_n;
        #0.1;
        if (!rst_n_q && tready) begin errors = errors + 1; $display("ERROR tready high after rst_n low edge"); end
    end

    integer i, t0, t1, n, seed, seed_dummy;
    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            seed_dummy = $urandom(seed);
            seed_dummy = $random(seed);
        end
        tvalid_reg = 0; fq_pop = 0; fbr_req = 0; fbr_addr = 0; cfg_allow = 1; cfg_ready = 1;
        repeat (10) @(posedge clk);
        rst_n <= 1;
        repeat (3) @(posedge clk);

        $display("random traffic");
        for (i = 0; i < 60; i = i + 1) begin
            n = ($urandom % 8 == 0) ? 1 + $urandom % 1024 : 1 + $urandom % 200;
            if (n < 2) n = 2;
            if ($urandom % 6 == 0) make_config(1 + $urandom % 20);
            else make_frame(n, $urandom % 8, ($urandom % 3 == 0) ? 1 + $urandom % 4 : 0);
        end
        src_enable = 1;
        src_gap = 10; rd_rate = 3; rd_hold = 30;
        fork
            begin : allow_toggle
                forever begin
                    @(negedge clk);
                    if ($urandom % 50 == 0) cfg_allow = ~cfg_allow;
                end
            end
        join_none
        wait (src_p == npackets);
        wait (!fq_valid && !busy);
        repeat (20) @(posedge clk);
        $display("  frames checked %0d, packets %0d", frames_done, npackets);

        $display("one-beat frame, exact 256-word frame and oversize frame");
        make_frame(2, 3, 0);
        make_frame(1024, 5, 0);
        make_frame(1030, 6, 2);
        make_frame(40, 1, 0);
        wait (src_p == npackets);
        wait (!fq_valid && !busy);
        repeat (20) @(posedge clk);

        $display("full rate with a fast reader");
        src_gap = 0; rd_rate = 4; rd_hold = 0;
        make_frame(1024, 0, 0);
        t0 = cyc;
        wait (src_p == npackets);
        t1 = cyc;
        $display("  1024 beats in %0d cycles", t1 - t0);
        if (t1 - t0 > 1032) begin errors = errors + 1; $display("ERROR input not at full rate"); end
        wait (!fq_valid && !busy);

        $display("buffer full stall");
        rd_hold = 100;
        make_frame(600, 2, 0);
        make_frame(600, 2, 0);
        make_frame(600, 2, 0);
        repeat (3000) @(posedge clk);
        if (src_p >= npackets) begin errors = errors + 1; $display("ERROR no stall on full buffer"); end
        rd_hold = 0;
        wait (src_p == npackets);
        wait (!fq_valid && !busy);

        $display("reset inside a frame, then its tail without a first mark");
        src_gap = 20;
        make_frame(300, 4, 0);
        wait (src_p == npackets - 1 && src_b == 100);
        @(negedge clk);
        rst_n = 0;
        src_enable = 0;
        @(posedge clk);
        repeat (9) @(posedge clk);
        pkind[npackets - 1] = 2;
        @(negedge clk);
        rst_n = 1;
        rd_p = npackets; rd_issued = 0; rd_got = 0;
        // the rest of the cut frame follows without a first mark
        src_stray = 1;
        src_enable = 1;
        make_frame(33, 7, 0);
        wait (src_p == npackets - 1);
        src_stray = 0;
        wait (src_p == npackets);
        wait (!fq_valid && !busy);
        repeat (10) @(posedge clk);
        if (rd_p != npackets) begin errors = errors + 1; $display("ERROR frame after reset not read"); end

        if (errors == 0) $display("PASS adec_stream_in_tb (%0d frames)", frames_done);
        else $display("FAIL adec_stream_in_tb: %0d errors", errors);
        $finish;
    end
    initial begin
        #4000000;
        $display("FAIL timeout src_p %0d npackets %0d rd_p %0d", src_p, npackets, rd_p);
        $finish;
    end
endmodule
