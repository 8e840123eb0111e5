// Frame control testbench

`timescale 1ns/1ps
module adec_frame_ctrl_tb;
    reg clk = 0;
    always #1 clk = ~clk;
    reg reset = 1;

    reg fq_valid = 0; reg [2:0] fq_substream = 0; reg fq_checked = 0, fq_crc_error = 0, fq_size_error = 0, fq_dropped = 0;
    reg frame_start = 0, frame_header_done = 0, frame_end = 0, parse_unsupported = 0, parse_format_error = 0;
    reg section_format_error = 0, exp_format_error = 0, vq_missing = 0;
    reg [2:0] hdr_substream = 0, hdr_acmod = 0; reg hdr_lfeon = 0; reg [4:0] hdr_dialnorm = 0; reg [7:0] hdr_compr = 0;
    reg [191:0] channel_map = {168'd0, 24'hDCBA98};
    reg cfg_error = 0, cfg_busy = 0; reg [6:0] cfg_irq_enable = 0; reg cfg_irq_clear_valid = 0; reg [6:0] cfg_irq_clear = 0;
    reg sweep_frame_done = 0, sweep_frame_has_pcm = 0, pcm_frame_done = 0;
    reg stream_busy = 0, unpacker_busy = 0, bit_alloc_busy = 0, bit_alloc_go = 0; reg [1:0] lane_busy = 0;
    reg lane_in_valid = 0, window_busy = 0;
    wire abort, frame_go, frame_ok, cfg_allow, silence_valid, silence_last, line_clear_valid;
    reg silence_ready = 1;
    wire [13:0] silence_tag; wire [7:0] line_clear_mask;
    wire enable_core, enable_bit_alloc, enable_window; wire [1:0] enable_lane;
    wire status_busy, irq; wire [6:0] status_events; wire [2:0] status_substream; wire [4:0] status_dialnorm; wire [7:0] status_compr;

    adec_frame_ctrl #(
        .LANES (2)
    ) dut (
        .clk                  (clk),
        .reset                (reset),
        .fq_valid             (fq_valid),
        .fq_substream         (fq_substream),
        .fq_checked           (fq_checked),
        .fq_crc_error         (fq_crc_error),
        .fq_size_error        (fq_size_error),
        .fq_dropped           (fq_dropped),
        .frame_start          (frame_start),
        .frame_header_done    (frame_header_done),
        .frame_end            (frame_end),
        .parse_unsupported    (parse_unsupported),
        .parse_format_error   (parse_format_error),
        .section_format_error (section_format_error),
        .exp_format_error     (exp_format_error),
        .vq_missing           (vq_missing),
        .hdr_substream        (hdr_substream),
        .hdr_acmod            (hdr_acmod),
        .hdr_lfeon            (hdr_lfeon),
        .hdr_dialnorm         (hdr_dialnorm),
        .hdr_compr            (hdr_compr),
        .channel_map          (channel_map),
        .cfg_error            (cfg_error),
        .cfg_busy             (cfg_busy),
        .cfg_irq_enable       (cfg_irq_enable),
        .cfg_irq_clear_valid  (cfg_irq_clear_valid),
        .cfg_irq_clear        (cfg_irq_clear),
        .sweep_frame_done     (sweep_frame_done),
        .sweep_frame_has_pcm  (sweep_frame_has_pcm),
        .pcm_frame_done       (pcm_frame_done),
        .stream_busy          (stream_busy),
        .unpacker_busy        (unpacker_busy),
        .bit_alloc_busy       (bit_alloc_busy),
        .bit_alloc_go         (bit_alloc_go),
        .lane_busy            (lane_busy),
        .lane_in_valid        (lane_in_valid),
        .window_busy          (window_busy),
        .abort                (abort),
        .frame_go             (frame_go),
        .frame_ok             (frame_ok),
        .cfg_allow            (cfg_allow),
        .silence_valid        (silence_valid),
        .silence_ready        (silence_ready),
        .silence_tag          (silence_tag),
        .silence_last         (silence_last),
        .line_clear_valid     (line_clear_valid),
        .line_clear_mask      (line_clear_mask),
        .enable_core          (enable_core),
        .enable_bit_alloc     (enable_bit_alloc),
        .enable_window        (enable_window),
        .enable_lane          (enable_lane),
        .status_busy          (status_busy),
        .status_events        (status_events),
        .status_substream     (status_substream),
        .status_dialnorm      (status_dialnorm),
        .status_compr         (status_compr),
        .irq                  (irq)
    );

    integer errors = 0;
    integer abort_count = 0;
    integer cyc = 0;
    always @(posedge clk) begin
        cyc <= cyc + 1;
        if (abort) abort_count = abort_count + 1;
    end

    // Silence checker
    reg [7:0] expect_mask [0:15];
    integer expect_head = 0, expect_tail = 0;
    reg [7:0] cur_mask, cur_left;
    integer cur_line = -1, cur_block, cur_pos, beats = 0, clears = 0;
    integer pcm_outstanding = 0;
    integer ready_rate = 100;
    reg [7:0] last_clear_mask;
    reg expect_clear = 0;
    integer k;
    always @(negedge clk) silence_ready = ($urandom % 100) < ready_rate;

    // Check that the window clock runs while silence is offered
    always @(posedge clk) begin
        if (silence_valid && !enable_window) begin
            errors = errors + 1; $display("ERROR window gate closed with silence offered");
        end
    end

    always @(posedge clk) begin
        if (line_clear_valid) begin
            clears = clears + 1;
            last_clear_mask = line_clear_mask;
            if (!expect_clear || line_clear_mask !== cur_mask) begin
                errors = errors + 1; $display("ERROR line clear %h unexpected", line_clear_mask);
            end
            expect_clear = 0;
        end
        if (silence_valid && silence_ready) begin
            if (pcm_outstanding != 0) begin errors = errors + 1; $display("ERROR silence before earlier PCM ended"); end
            if (cur_line < 0) begin
                if (expect_head == expect_tail) begin
                    errors = errors + 1; $display("ERROR unexpected silence");
                    cur_mask = 8'hFF;
                end else begin
                    cur_mask = expect_mask[expect_head % 16];
                    expect_head = expect_head + 1;
                end
                cur_left = cur_mask;
                cur_line = 0;
                while (!cur_left[cur_line]) cur_line = cur_line + 1;
                cur_block = 0; cur_pos = 0;
            end
            if (silence_tag !== {cur_line[2:0], cur_block[2:0], cur_pos[7:0]}) begin
                errors = errors + 1;
                if (errors < 10) $display("ERROR silence tag %h expected line %0d block %0d pos %0d", silence_tag, cur_line, cur_block, cur_pos);
            end
            beats = beats + 1;
            // The window reports the end of a silence run like a frame end
            if (silence_last) begin
                fork
                    begin
                        repeat (6) @(negedge clk);
                        pcm_frame_done = 1;
                        @(negedge clk);
                        pcm_frame_done = 0;
                    end
                join_none
            end
            if (silence_last !== ((cur_left & ~(8'd1 << cur_line)) == 0 && cur_block == 5 && cur_pos == 255)) begin
                errors = errors + 1; $display("ERROR silence_last at %h", silence_tag);
            end
            if (cur_pos < 255) cur_pos = cur_pos + 1;
            else if (cur_block < 5) begin cur_block = cur_block + 1; cur_pos = 0; end
            else begin
                cur_left = cur_left & ~(8'd1 << cur_line);
                cur_block = 0; cur_pos = 0;
                if (cur_left == 0) begin cur_line = -1; expect_clear = 1; end
                else begin
                    while (!cur_left[cur_line]) cur_line = cur_line + 1;
                end
            end
        end
    end


    task wait_cycles(input integer n);
        begin repeat (n) @(negedge clk); end
    endtask

    // Check kind: 0 good, 1 CRC, 2 size. Header error: 0 none, 1 unsupported, 2 format.
    // With check_early the check completes before frame_start.
    task run_frame(input integer sub, input integer acmod, input integer lfe, input integer check_kind,
                   input integer header_err, input integer check_early, input integer sec_err, input integer vq,
                   input integer has_pcm, input integer pcm_delay, input integer late_format);
        integer aborts_before, t;
        reg aborting;
        begin
            aborts_before = abort_count;
            aborting = (check_kind != 0) || (header_err != 0);
            @(negedge clk);
            fq_valid = 1; fq_substream = sub; fq_checked = 0; fq_crc_error = 0; fq_size_error = 0;
            if (check_early) begin
                fq_checked = 1; fq_crc_error = (check_kind == 1); fq_size_error = (check_kind == 2);
            end
            t = 0;
            while (!frame_go) begin @(negedge clk); t = t + 1; end
            frame_start = 1; unpacker_busy = 1;
            @(negedge clk);
            frame_start = 0;
            hdr_substream = sub; hdr_acmod = acmod; hdr_lfeon = lfe; hdr_dialnorm = 3 + sub; hdr_compr = 8'h40 + sub;
            wait_cycles(5);
            if (header_err == 0) begin
                frame_header_done = 1; @(negedge clk); frame_header_done = 0;
            end else begin
                frame_header_done = 1;
                if (header_err == 1) parse_unsupported = 1; else parse_format_error = 1;
                @(negedge clk);
                frame_header_done = 0; parse_unsupported = 0; parse_format_error = 0;
            end
            wait_cycles(7);
            if (frame_ok && !check_early) begin errors = errors + 1; $display("ERROR frame_ok before the check"); end
            if (!check_early) begin
                fq_checked = 1; fq_crc_error = (check_kind == 1); fq_size_error = (check_kind == 2);
            end
            wait_cycles(3);
            if (aborting) begin
                if (abort_count != aborts_before + 1) begin errors = errors + 1; $display("ERROR abort count %0d", abort_count - aborts_before); end
                if (frame_ok) begin errors = errors + 1; $display("ERROR frame_ok on a failed frame"); end
                wait_cycles(4);
                frame_end = 1; fq_valid = 0; unpacker_busy = 0;
                @(negedge clk);
                frame_end = 0; fq_checked = 0;
            end else begin
                if (!frame_ok) begin errors = errors + 1; $display("ERROR no frame_ok"); end
                @(negedge clk);
                section_format_error = (sec_err == 1); exp_format_error = (sec_err == 2);
                @(negedge clk);
                section_format_error = 0; exp_format_error = 0; parse_format_error = late_format; vq_missing = vq;
                @(negedge clk);
                parse_format_error = 0; vq_missing = 0;
                wait_cycles(3);
                frame_end = 1; fq_valid = 0; unpacker_busy = 0;
                @(negedge clk);
                frame_end = 0; fq_checked = 0;
                wait_cycles(10);
                if (!frame_ok) begin errors = errors + 1; $display("ERROR frame_ok dropped early"); end
                if (frame_go) begin errors = errors + 1; $display("ERROR frame_go during sweep"); end
                if (abort_count != aborts_before) begin errors = errors + 1; $display("ERROR abort on a good frame"); end
                sweep_frame_done = 1; sweep_frame_has_pcm = has_pcm;
                if (has_pcm) pcm_outstanding = pcm_outstanding + 1;
                @(negedge clk);
                sweep_frame_done = 0;
                if (has_pcm) begin
                    fork
                        begin
                            window_busy = 1;
                            repeat (pcm_delay) @(negedge clk);
                            pcm_frame_done = 1;
                            pcm_outstanding = pcm_outstanding - 1;
                            // hold the pulse as a stopped window clock would
                            @(negedge clk);
                            window_busy = 0;
                            repeat (3) @(negedge clk);
                            pcm_frame_done = 0;
                        end
                    join_none
                end
            end
        end
    endtask

    task wait_idle;
        integer t;
        begin
            t = 0;
            while ((status_busy || pcm_outstanding || expect_head != expect_tail || cur_line >= 0) && t < 100000) begin @(negedge clk); t = t + 1; end
            wait_cycles(5);
            if (t >= 100000) begin errors = errors + 1; $display("ERROR stuck busy"); end
        end
    endtask

    task check_events(input [6:0] e, input [8*30-1:0] what);
        begin
            if (status_events !== e) begin errors = errors + 1; $display("ERROR %0s: events %b expected %b", what, status_events, e); end
            @(negedge clk); cfg_irq_clear_valid = 1; cfg_irq_clear = 7'h7F;
            @(negedge clk); cfg_irq_clear_valid = 0;
            @(negedge clk);
            if (status_events !== 0) begin errors = errors + 1; $display("ERROR events not cleared"); end
        end
    endtask

    task expect_silence(input [7:0] m);
        begin
            expect_mask[expect_tail % 16] = m;
            expect_tail = expect_tail + 1;
        end
    endtask

    integer b0, c0;
    initial begin
        repeat (3) @(posedge clk);
        #0.1;
        if (enable_core !== 1 || enable_bit_alloc !== 1 || enable_window !== 1 || enable_lane !== 2'b11) begin
            errors = errors + 1; $display("ERROR gates not open in reset");
        end
        @(negedge clk); reset = 0;
        wait_cycles(2);
        $display("reset state");
        if (abort !== 0 || frame_go !== 1 || frame_ok !== 0 || cfg_allow !== 1 || silence_valid !== 0 || line_clear_valid !== 0 ||
            status_busy !== 0 || status_events !== 0 || irq !== 0 || status_substream !== 0 || status_dialnorm !== 0 || status_compr !== 0) begin
            errors = errors + 1; $display("ERROR outputs after reset");
        end
        if (enable_core !== 0 || enable_bit_alloc !== 0 || enable_window !== 0 || enable_lane !== 0) begin
            errors = errors + 1; $display("ERROR gates open when idle");
        end

        $display("failed frame before any good frame gives no silence");
        run_frame(0, 7, 1, 1, 0, 0, 0, 0, 1, 100, 0);
        wait_idle;
        if (beats != 0) begin errors = errors + 1; $display("ERROR silence without a good frame"); end
        check_events(7'b0000010, "crc, no good frame");

        $display("good 3/2 frame with LFE, default map");
        run_frame(0, 7, 1, 0, 0, 0, 0, 0, 1, 300, 0);
        wait_idle;
        check_events(7'b0000001, "good frame");
        if (status_substream !== 0 || status_dialnorm !== 3 || status_compr !== 8'h40) begin errors = errors + 1; $display("ERROR status"); end

        $display("crc failure on substream 0 gives 6 lines of silence");
        expect_silence(8'h3F);
        c0 = clears; b0 = beats;
        run_frame(0, 7, 1, 1, 0, 0, 0, 0, 1, 100, 0);
        wait_idle;
        if (beats - b0 != 6 * 1536 || clears - c0 != 1) begin errors = errors + 1; $display("ERROR silence beats %0d clears %0d", beats - b0, clears - c0); end
        check_events(7'b0000010, "crc");

        $display("map of substream 1: 2/0 on lines 6 and 2, then size failure with a slow mixer");
        channel_map[24 +: 24] = {4'h0, 4'h0, 4'hD, 4'hC, 4'hA, 4'hE};
        run_frame(1, 2, 0, 0, 0, 1, 0, 0, 1, 50, 0);
        wait_idle;
        check_events(7'b0000001, "good 2/0");
        expect_silence(8'h44);
        ready_rate = 30;
        b0 = beats;
        run_frame(1, 2, 0, 2, 0, 1, 0, 0, 1, 50, 0);
        wait_idle;
        ready_rate = 100;
        if (beats - b0 != 2 * 1536) begin errors = errors + 1; $display("ERROR 2-line silence beats %0d", beats - b0); end
        check_events(7'b0000100, "size");
        if (status_substream !== 1) begin errors = errors + 1; $display("ERROR substream of failed frame"); end

        $display("header errors abort, section errors do not");
        expect_silence(8'h3F);
        run_frame(0, 7, 1, 0, 1, 0, 0, 0, 1, 50, 0);
        wait_idle;
        check_events(7'b0001000, "unsupported");
        expect_silence(8'h3F);
        run_frame(0, 7, 1, 0, 2, 0, 0, 0, 1, 50, 0);
        wait_idle;
        check_events(7'b0010000, "header format");
        run_frame(0, 7, 1, 0, 0, 0, 1, 0, 1, 50, 0);
        wait_idle;
        check_events(7'b0010001, "section format");
        run_frame(0, 7, 1, 0, 0, 0, 2, 1, 1, 50, 1);
        wait_idle;
        check_events(7'b0110001, "exponent format, vq, late header format");
        if (abort_count != 5) begin errors = errors + 1; $display("ERROR total aborts %0d", abort_count); end

        $display("check failure and header error together report the check");
        expect_silence(8'h3F);
        run_frame(0, 7, 1, 1, 1, 1, 0, 0, 1, 50, 0);
        wait_idle;
        check_events(7'b0000010, "crc with header error");

        $display("silence waits for the earlier frame's PCM");
        run_frame(0, 7, 1, 0, 0, 0, 0, 0, 1, 2000, 0);
        expect_silence(8'h3F);
        run_frame(0, 7, 1, 1, 0, 0, 0, 0, 1, 50, 0);
        wait_cycles(20);
        if (frame_go) begin errors = errors + 1; $display("ERROR frame_go with silence pending"); end
        if (cfg_allow) begin errors = errors + 1; $display("ERROR cfg_allow with PCM pending"); end
        if (!enable_window) begin errors = errors + 1; $display("ERROR window gate closed with silence pending"); end
        wait_idle;
        if (!frame_go || !cfg_allow) begin errors = errors + 1; $display("ERROR not ready after silence"); end
        check_events(7'b0000011, "good then crc");

        $display("frame without PCM, then a failure on that substream");
        channel_map[48 +: 24] = 24'h0;
        run_frame(2, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0);
        wait_idle;
        check_events(7'b0000001, "no pcm");
        b0 = beats;
        run_frame(2, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0);
        wait_idle;
        if (beats != b0) begin errors = errors + 1; $display("ERROR silence for an empty mask"); end
        check_events(7'b0000010, "crc on empty mask");

        $display("two good frames back to back with PCM overlapping the next decode");
        run_frame(3, 0, 0, 0, 0, 0, 0, 0, 1, 400, 0);
        run_frame(3, 0, 0, 0, 0, 0, 0, 0, 1, 400, 0);
        wait_idle;
        check_events(7'b0000001, "back to back");

        $display("configuration error, interrupt enable and clear");
        @(negedge clk); cfg_error = 1; @(negedge clk); cfg_error = 0;
        wait_cycles(2);
        if (status_events !== 7'b1000000 || irq !== 0) begin errors = errors + 1; $display("ERROR cfg event"); end
        cfg_irq_enable = 7'b1000000;
        wait_cycles(2);
        if (irq !== 1) begin errors = errors + 1; $display("ERROR irq not raised"); end
        @(negedge clk); cfg_irq_clear_valid = 1; cfg_irq_clear = 7'b0000001; @(negedge clk); cfg_irq_clear_valid = 0;
        wait_cycles(2);
        if (irq !== 1) begin errors = errors + 1; $display("ERROR irq cleared by another bit"); end
        @(negedge clk); cfg_irq_clear_valid = 1; cfg_irq_clear = 7'b1000000; @(negedge clk); cfg_irq_clear_valid = 0;
        wait_cycles(2);
        if (irq !== 0 || status_events !== 0) begin errors = errors + 1; $display("ERROR irq after clear"); end
        // set and clear in the same cycle: the new event stays
        @(negedge clk); cfg_error = 1; cfg_irq_clear_valid = 1; cfg_irq_clear = 7'h7F;
        @(negedge clk); cfg_error = 0; cfg_irq_clear_valid = 0;
        wait_cycles(2);
        if (status_events !== 7'b1000000) begin errors = errors + 1; $display("ERROR set lost to a clear"); end
        check_events(7'b1000000, "cfg");

        $display("reset clears lines and events");
        reset = 1; wait_cycles(3); reset = 0; wait_cycles(2);
        b0 = beats;
        run_frame(0, 7, 1, 1, 0, 0, 0, 0, 1, 50, 0);
        wait_idle;
        if (beats != b0) begin errors = errors + 1; $display("ERROR line mask survived reset"); end
        check_events(7'b0000010, "after reset");

        if (errors == 0) $display("PASS adec_frame_ctrl_tb (%0d silence beats)", beats);
        else $display("FAIL adec_frame_ctrl_tb: %0d errors", errors);
        $finish;
    end
    initial begin #2000000; $display("FAIL timeout"); $finish; end
endmodule
