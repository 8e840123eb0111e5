// Configuration testbench

`timescale 1ns/1ps
module adec_config_tb;
    reg clk = 0;
    always #1 clk = ~clk;
    reg reset = 1;
    reg beat_valid = 0; reg [31:0] beat_data = 0; reg beat_first = 0, beat_last = 0;
    wire beat_ready;
    wire [191:0] channel_map; wire [6:0] irq_enable; wire irq_clear_valid; wire [6:0] irq_clear;
    wire error, busy, cb_write_valid; wire [7:0] cb_write_address; wire [191:0] cb_write_data; wire [7:1] cb_loaded;

    adec_config dut (.clk(clk), .reset(reset), .beat_valid(beat_valid), .beat_data(beat_data), .beat_first(beat_first),
        .beat_last(beat_last), .beat_ready(beat_ready), .drop(1'b0), .channel_map(channel_map), .irq_enable(irq_enable),
        .irq_clear_valid(irq_clear_valid), .irq_clear(irq_clear), .error(error), .busy(busy),
        .cb_write_valid(cb_write_valid), .cb_write_address(cb_write_address), .cb_write_data(cb_write_data), .cb_loaded(cb_loaded));

    integer errors = 0;
    integer error_count = 0, clear_count = 0;
    reg [6:0] last_clear;
    reg [191:0] cb_mem [0:255];
    reg [255:0] cb_written;
    reg busy_gap = 0;
    always @(posedge clk) begin
        if (error) error_count = error_count + 1;
        if (irq_clear_valid) begin clear_count = clear_count + 1; last_clear = irq_clear; end
        if (cb_write_valid) begin
            cb_mem[cb_write_address] = cb_write_data;
            cb_written[cb_write_address] = 1'b1;
            if (!busy) begin errors = errors + 1; $display("ERROR codebook write without busy"); end
        end
    end

    integer gap = 0;
    reg [31:0] pkt [0:1000];
    reg continued = 0;
    reg [1000:0] pkt_first, pkt_last;
    task send(input integer n);
        integer b;
        begin
            for (b = 0; b < n; b = b + 1) begin
                while (($urandom % 100) < gap) begin
                    @(negedge clk); beat_valid = 0;
                end
                @(negedge clk);
                beat_valid = 1; beat_data = pkt[b]; beat_first = (b == 0) && !continued; beat_last = (b == n - 1);
            end
            @(negedge clk);
            beat_valid = 0;
        end
    endtask

    task settle;
        begin repeat (4) @(posedge clk); end
    endtask

    task expect_errors(input integer n, input [8*40-1:0] what);
        begin
            settle;
            if (error_count != n) begin errors = errors + 1; $display("ERROR %0s: error count %0d expected %0d", what, error_count, n); end
            error_count = 0;
        end
    endtask

    // Send table t with a known pattern
    task codebook(input integer t, input integer data_beats);
        integer b;
        begin
            pkt[0] = {8'h02, 21'd0, t[2:0]};
            for (b = 0; b < data_beats; b = b + 1) pkt[1 + b] = {t[3:0], b[11:0], ~t[3:0], ~b[11:0]};
            send(1 + data_beats);
        end
    endtask

    task check_table(input integer t);
        integer w, k, b; reg [191:0] x;
        begin
            for (w = 0; w < (1 << t); w = w + 1) begin
                for (k = 0; k < 6; k = k + 1) begin
                    b = 6 * w + k;
                    x[32 * k +: 32] = {t[3:0], b[11:0], ~t[3:0], ~b[11:0]};
                end
                if (cb_mem[(1 << t) - 2 + w] !== x) begin
                    errors = errors + 1; $display("ERROR table %0d word %0d", t, w);
                end
            end
        end
    endtask

    integer t, s, r;
    reg [23:0] m;
    reg [191:0] map_expect;
    initial begin
        if ($value$plusargs("gap=%d", gap)) ;
        cb_written = 0;
        repeat (5) @(posedge clk);
        reset = 0;
        repeat (2) @(posedge clk);

        $display("reset state");
        map_expect = {168'd0, 24'hDCBA98};
        if (channel_map !== map_expect || irq_enable !== 0 || cb_loaded !== 0 || busy !== 0 || error !== 0 || irq_clear_valid !== 0) begin
            errors = errors + 1; $display("ERROR reset state");
        end

        $display("channel maps");
        for (s = 0; s < 8; s = s + 1) begin
            // distinct lines for enabled slots
            m = 0;
            for (r = 0; r < 6; r = r + 1) m[4 * r +: 4] = {($urandom % 3 != 0) ? 1'b1 : 1'b0, 3'd0};
            for (r = 0; r < 6; r = r + 1) m[4 * r +: 3] = (s + 3 * r) % 8;
            pkt[0] = {8'h01, 21'd0, s[2:0]}; pkt[1] = {8'hFF, m};
            send(2);
            map_expect[24 * s +: 24] = m;
        end
        expect_errors(0, "good maps");
        if (channel_map !== map_expect) begin errors = errors + 1; $display("ERROR map %h expected %h", channel_map, map_expect); end
        // duplicate line among enabled slots
        pkt[0] = {8'h01, 24'd0}; pkt[1] = {8'h00, 4'h0, 4'hF, 4'h9, 4'hA, 4'hD, 4'hD};
        send(2);
        expect_errors(1, "duplicate line");
        // same line on a disabled slot is fine
        pkt[0] = {8'h01, 24'd2}; pkt[1] = {8'h00, 4'h0, 4'h7, 4'h9, 4'hA, 4'hB, 4'h1};
        send(2);
        map_expect[48 +: 24] = {4'h0, 4'h7, 4'h9, 4'hA, 4'hB, 4'h1};
        expect_errors(0, "disabled duplicate");
        // wrong lengths
        pkt[0] = {8'h01, 24'd3}; send(1);
        pkt[0] = {8'h01, 24'd3}; pkt[1] = 0; pkt[2] = 0; send(3);
        expect_errors(2, "map lengths");
        if (channel_map !== map_expect) begin errors = errors + 1; $display("ERROR map changed by a bad packet"); end

        $display("codebooks of every size");
        for (t = 1; t < 8; t = t + 1) begin
            codebook(t, 6 << t);
        end
        expect_errors(0, "codebooks");
        if (cb_loaded !== 7'h7F) begin errors = errors + 1; $display("ERROR loaded %b", cb_loaded); end
        for (t = 1; t < 8; t = t + 1) check_table(t);
        if (cb_written !== {2'b00, {254{1'b1}}}) begin errors = errors + 1; $display("ERROR written set %h", cb_written); end

        $display("bad codebooks");
        // short load of table 3: flag clears and stays clear
        codebook(3, (6 << 3) - 1);
        expect_errors(1, "short codebook");
        if (cb_loaded !== 7'h7B) begin errors = errors + 1; $display("ERROR loaded after short %b", cb_loaded); end
        // long load of table 2 must not write past its words
        cb_written = 0;
        codebook(2, (6 << 2) + 7);
        expect_errors(1, "long codebook");
        if (cb_loaded !== 7'h79) begin errors = errors + 1; $display("ERROR loaded after long %b", cb_loaded); end
        if (cb_written !== (256'hF << 2)) begin errors = errors + 1; $display("ERROR long load wrote %h", cb_written); end
        // table 0
        codebook(0, 12);
        expect_errors(1, "table 0");
        // the flag clears at the first beat
        pkt[0] = {8'h02, 24'd5};
        @(negedge clk); beat_valid = 1; beat_data = pkt[0]; beat_first = 1; beat_last = 0;
        @(negedge clk); beat_valid = 0;
        @(posedge clk);
        if (cb_loaded[5] !== 1'b0) begin errors = errors + 1; $display("ERROR flag not cleared at first beat"); end
        for (r = 0; r < 6 * 32; r = r + 1) pkt[r] = {r[15:0], 16'h5555};
        continued = 1;
        send(6 * 32);
        continued = 0;
        expect_errors(0, "split codebook");
        if (cb_loaded !== 7'h79) begin errors = errors + 1; $display("ERROR loaded after reload %b", cb_loaded); end
        // reload 3 correctly
        codebook(3, 6 << 3);
        expect_errors(0, "reload");
        if (cb_loaded !== 7'h7D) begin errors = errors + 1; $display("ERROR loaded after reload 3 %b", cb_loaded); end

        $display("interrupt enables and clears");
        pkt[0] = {8'h03, 17'd0, 7'h55}; send(1);
        expect_errors(0, "enable");
        if (irq_enable !== 7'h55) begin errors = errors + 1; $display("ERROR enable"); end
        pkt[0] = {8'h03, 17'd0, 7'h2A}; pkt[1] = 0; send(2);
        expect_errors(1, "long enable");
        if (irq_enable !== 7'h55) begin errors = errors + 1; $display("ERROR enable changed"); end
        pkt[0] = {8'h04, 17'd0, 7'h41}; send(1);
        expect_errors(0, "clear");
        if (clear_count != 1 || last_clear !== 7'h41) begin errors = errors + 1; $display("ERROR clear pulse"); end
        pkt[0] = {8'h04, 17'd0, 7'h41}; pkt[1] = 0; send(2);
        expect_errors(1, "long clear");
        if (clear_count != 1) begin errors = errors + 1; $display("ERROR clear from a bad packet"); end

        $display("unknown types");
        pkt[0] = {8'h00, 24'd0}; send(1);
        pkt[0] = {8'h05, 24'd0}; send(1);
        pkt[0] = {8'h81, 24'd0}; pkt[1] = 0; send(2);
        expect_errors(3, "unknown");

        $display("back to back packets");
        gap = 0;
        pkt[0] = {8'h03, 17'd0, 7'h7F}; send(1);
        pkt[0] = {8'h02, 24'd1}; for (r = 1; r <= 12; r = r + 1) pkt[r] = r; send(13);
        pkt[0] = {8'h01, 24'd7}; pkt[1] = 24'h000009; send(2);
        expect_errors(0, "back to back");
        map_expect[168 +: 24] = 24'h000009;
        if (irq_enable !== 7'h7F || channel_map !== map_expect || cb_loaded[1] !== 1'b1) begin errors = errors + 1; $display("ERROR back to back"); end
        settle;
        if (busy !== 0) begin errors = errors + 1; $display("ERROR busy stuck"); end

        $display("gapless packets, same table reloaded");
        // enable, bad clear, table 1, table 1 again but short, map of substream 6
        r = 0;
        pkt_first = 0; pkt_last = 0;
        pkt[r] = {8'h03, 17'd0, 7'h11}; pkt_first[r] = 1; pkt_last[r] = 1; r = r + 1;
        pkt[r] = {8'h04, 17'd0, 7'h11}; pkt_first[r] = 1; r = r + 1;
        pkt[r] = 0; pkt_last[r] = 1; r = r + 1;
        pkt[r] = {8'h02, 24'd1}; pkt_first[r] = 1; r = r + 1;
        for (t = 0; t < 12; t = t + 1) begin pkt[r] = t; r = r + 1; end
        pkt_last[r - 1] = 1;
        pkt[r] = {8'h02, 24'd1}; pkt_first[r] = 1; r = r + 1;
        for (t = 0; t < 11; t = t + 1) begin pkt[r] = t; r = r + 1; end
        pkt_last[r - 1] = 1;
        pkt[r] = {8'h01, 24'd6}; pkt_first[r] = 1; r = r + 1;
        pkt[r] = 24'h00000C; pkt_last[r] = 1; r = r + 1;
        for (t = 0; t < r; t = t + 1) begin
            @(negedge clk);
            beat_valid = 1; beat_data = pkt[t]; beat_first = pkt_first[t]; beat_last = pkt_last[t];
        end
        @(negedge clk); beat_valid = 0;
        expect_errors(2, "gapless");
        map_expect[144 +: 24] = 24'h00000C;
        if (irq_enable !== 7'h11 || channel_map !== map_expect || cb_loaded[1] !== 1'b0) begin errors = errors + 1; $display("ERROR gapless"); end

        $display("reset restores defaults");
        reset = 1; repeat (3) @(posedge clk); reset = 0; @(posedge clk);
        if (channel_map !== {168'd0, 24'hDCBA98} || irq_enable !== 0 || cb_loaded !== 0) begin errors = errors + 1; $display("ERROR after reset"); end

        if (errors == 0) $display("PASS adec_config_tb");
        else $display("FAIL adec_config_tb: %0d errors", errors);
        $finish;
    end
endmodule
