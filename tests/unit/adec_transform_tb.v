// Transform unit testbench

`timescale 1ns/1ps

module adec_transform_tb;

    parameter LANES  = 2;
    parameter FRAMES = 4;
    parameter STALL  = 25;
    parameter SEED   = 7;

    // Clock and reset
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg reset = 1'b1;

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        reset <= ~rst_n;
    end

    // Unit ports
    reg                  in_valid = 1'b0;
    wire                 in_ready;
    reg                  in_first = 1'b0;
    reg  [4:0]           in_group = 5'd0;
    reg  [LANES*192-1:0] in_data = 0;
    reg  [LANES-1:0]     in_short = 0;
    reg  [2:0]           in_line = 3'd0;
    reg  [2:0]           in_block = 3'd0;
    reg                  in_frame_last = 1'b0;
    reg                  silence_valid = 1'b0;
    wire                 silence_ready;
    reg  [13:0]          silence_tag = 14'd0;
    reg                  silence_last = 1'b0;
    reg                  silence_waiting = 1'b0;
    reg                  line_clear_valid = 1'b0;
    reg  [7:0]           line_clear_mask = 8'd0;
    wire                 frame_done;
    wire [LANES-1:0]     lane_busy;
    wire                 window_busy;
    wire [31:0]          m_axis_tdata;
    wire                 m_axis_tvalid;
    reg                  m_axis_tready = 1'b1;
    wire                 m_axis_tlast;
    wire [14:0]          m_axis_tuser;

    // Gate the clocks as frame control does
    wire [LANES-1:0] clk_lane;
    wire             clk_window;
    wire             enable_window;

    assign enable_window = reset | window_busy | (|lane_busy) | silence_waiting;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gates
            adec_clock_gate gate (
                .clk         (clk),
                .enable      (reset | in_valid | lane_busy[lane]),
                .test_enable (1'b0),
                .gated_clk   (clk_lane[lane])
            );
        end
    endgenerate

    adec_clock_gate gate_window (
        .clk         (clk),
        .enable      (enable_window),
        .test_enable (1'b0),
        .gated_clk   (clk_window)
    );

    adec_transform #(
        .LANES (LANES)
    ) dut (
        .clk              (clk),
        .clk_lane         (clk_lane),
        .clk_window       (clk_window),
        .enable_window    (enable_window),
        .reset            (reset),
        .test_enable      (1'b0),
        .rst_n            (rst_n),
        .in_valid         (in_valid),
        .in_ready         (in_ready),
        .in_first         (in_first),
        .in_group         (in_group),
        .in_data          (in_data),
        .in_short         (in_short),
        .in_line          (in_line),
        .in_block         (in_block),
        .in_frame_last    (in_frame_last),
        .silence_valid    (silence_valid),
        .silence_ready    (silence_ready),
        .silence_tag      (silence_tag),
        .silence_last     (silence_last),
        .line_clear_valid (line_clear_valid),
        .line_clear_mask  (line_clear_mask),
        .frame_done       (frame_done),
        .lane_busy        (lane_busy),
        .window_busy      (window_busy),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tready    (m_axis_tready),
        .m_axis_tlast     (m_axis_tlast),
        .m_axis_tuser     (m_axis_tuser)
    );

    // Tables, read from the same ROMs the unit uses
    // The index starts away from 0, so the first read is an event in every
    // simulator, and each read waits a whole time unit to settle.
    reg  [7:0]  rom_index = 8'hff;
    wire [15:0] rom_twiddle_cosine;
    wire [15:0] rom_twiddle_sine;
    wire [15:0] rom_long_cosine;
    wire [15:0] rom_long_sine;
    wire [15:0] rom_short_cosine;
    wire [15:0] rom_short_sine;
    wire [15:0] rom_window_value;

    adec_rom_twiddle table_twiddle (
        .index  (rom_index[5:0]),
        .cosine (rom_twiddle_cosine),
        .sine   (rom_twiddle_sine)
    );

    adec_rom_pretwiddle_long table_long (
        .index  (rom_index[6:0]),
        .cosine (rom_long_cosine),
        .sine   (rom_long_sine)
    );

    adec_rom_pretwiddle_short table_short (
        .index  (rom_index[5:0]),
        .cosine (rom_short_cosine),
        .sine   (rom_short_sine)
    );

    adec_rom_window table_window (
        .index (rom_index),
        .value (rom_window_value)
    );

    integer twiddle_cosine [0:63];
    integer twiddle_sine [0:63];
    integer long_cosine [0:127];
    integer long_sine [0:127];
    integer short_cosine [0:63];
    integer short_sine [0:63];
    integer window_value [0:255];

    // Reference arithmetic
    function integer sat24;
        input signed [63:0] value;
        begin
            if (value > 64'sd8388607)
                sat24 = 8388607;
            else if (value < -64'sd8388608)
                sat24 = -8388608;
            else
                sat24 = value;
        end
    endfunction

    function integer mul;
        input integer a;
        input integer c;
        reg signed [63:0] product;
        begin
            product = a;
            product = product * c;
            mul = sat24((product + 64'sd16384) >>> 15);
        end
    endfunction

    function integer add;
        input integer a;
        input integer b;
        begin
            add = sat24(a + b);
        end
    endfunction

    function integer sub;
        input integer a;
        input integer b;
        begin
            sub = sat24(a - b);
        end
    endfunction

    function integer bit_reverse;
        input integer value;
        input integer bits;
        integer index;
        begin
            bit_reverse = 0;
            for (index = 0; index < bits; index = index + 1)
                bit_reverse = bit_reverse | (((value >> index) & 1) << (bits - 1 - index));
        end
    endfunction

    // Reference transform of one block
    integer coef [0:255];
    integer core_in [0:255];
    integer z_real [0:127];
    integer z_imag [0:127];
    integer work_real [0:127];
    integer work_imag [0:127];
    integer y_real [0:127];
    integer y_imag [0:127];
    integer x [0:511];
    integer delay [0:2047];
    reg [7:0] line_empty;

    task imdct_core;
        input integer points;
        input integer offset;
        integer k;
        integer top;
        integer bits;
        integer half;
        integer start;
        integer j;
        integer c;
        integer s;
        integer ar;
        integer ai;
        integer br;
        integer bi;
        integer tr;
        integer ti;
        begin
            top  = 2 * points - 1;
            bits = (points == 128) ? 7 : 6;
            for (k = 0; k < points; k = k + 1) begin
                c = (points == 128) ? long_cosine[k] : short_cosine[k];
                s = (points == 128) ? long_sine[k] : short_sine[k];
                z_real[k] = sub(mul(core_in[top - 2 * k], c), mul(core_in[2 * k], s));
                z_imag[k] = add(mul(core_in[2 * k], c), mul(core_in[top - 2 * k], s));
            end
            for (k = 0; k < points; k = k + 1) begin
                work_real[bit_reverse(k, bits)] = z_real[k];
                work_imag[bit_reverse(k, bits)] = z_imag[k];
            end
            for (half = 1; half < points; half = half * 2)
                for (start = 0; start < points; start = start + 2 * half)
                    for (j = 0; j < half; j = j + 1) begin
                        c  = twiddle_cosine[j * (64 / half)];
                        s  = twiddle_sine[j * (64 / half)];
                        ar = work_real[start + j];
                        ai = work_imag[start + j];
                        br = work_real[start + j + half];
                        bi = work_imag[start + j + half];
                        tr = sub(mul(br, c), mul(bi, s));
                        ti = add(mul(br, s), mul(bi, c));
                        work_real[start + j]        = add(ar, tr);
                        work_imag[start + j]        = add(ai, ti);
                        work_real[start + j + half] = sub(ar, tr);
                        work_imag[start + j + half] = sub(ai, ti);
                    end
            for (k = 0; k < points; k = k + 1) begin
                c = (points == 128) ? long_cosine[k] : short_cosine[k];
                s = (points == 128) ? long_sine[k] : short_sine[k];
                y_real[offset + k] = sub(mul(work_real[k], c), mul(work_imag[k], s));
                y_imag[offset + k] = add(mul(work_imag[k], c), mul(work_real[k], s));
            end
        end
    endtask

    task imdct_block;
        input short_block;
        integer n;
        begin
            if (!short_block) begin
                for (n = 0; n < 256; n = n + 1)
                    core_in[n] = coef[n];
                imdct_core(128, 0);
            end else begin
                for (n = 0; n < 128; n = n + 1)
                    core_in[n] = coef[2 * n];
                imdct_core(64, 0);
                for (n = 0; n < 128; n = n + 1)
                    core_in[n] = coef[2 * n + 1];
                imdct_core(64, 64);
            end
            for (n = 0; n < 64; n = n + 1) begin
                if (!short_block) begin
                    x[2 * n]           = mul(y_imag[64 + n], -window_value[2 * n]);
                    x[2 * n + 1]       = mul(y_real[63 - n], window_value[2 * n + 1]);
                    x[128 + 2 * n]     = mul(y_real[n], -window_value[128 + 2 * n]);
                    x[128 + 2 * n + 1] = mul(y_imag[127 - n], window_value[128 + 2 * n + 1]);
                    x[256 + 2 * n]     = mul(y_real[64 + n], -window_value[255 - 2 * n]);
                    x[256 + 2 * n + 1] = mul(y_imag[63 - n], window_value[254 - 2 * n]);
                    x[384 + 2 * n]     = mul(y_imag[n], window_value[127 - 2 * n]);
                    x[384 + 2 * n + 1] = mul(y_real[127 - n], -window_value[126 - 2 * n]);
                end else begin
                    x[2 * n]           = mul(y_imag[n], -window_value[2 * n]);
                    x[2 * n + 1]       = mul(y_real[63 - n], window_value[2 * n + 1]);
                    x[128 + 2 * n]     = mul(y_real[n], -window_value[128 + 2 * n]);
                    x[128 + 2 * n + 1] = mul(y_imag[63 - n], window_value[128 + 2 * n + 1]);
                    x[256 + 2 * n]     = mul(y_real[64 + n], -window_value[255 - 2 * n]);
                    x[256 + 2 * n + 1] = mul(y_imag[127 - n], window_value[254 - 2 * n]);
                    x[384 + 2 * n]     = mul(y_imag[64 + n], window_value[127 - 2 * n]);
                    x[384 + 2 * n + 1] = mul(y_real[127 - n], -window_value[126 - 2 * n]);
                end
            end
        end
    endtask

    // Expected samples by frame (mod 4) and tag
    reg [25:0] expected [0:4*32768-1];
    reg        seen [0:4*32768-1];
    integer    frame_beats [0:63];

    // Coefficients for one block, from small to full scale
    integer scale;
    integer set_coef [0:2][0:255];
    reg     block_short [0:5];

    task make_block;
        input integer slot;
        integer n;
        integer kind;
        begin
            kind  = $urandom % 10;
            scale = (kind < 3) ? (1 << 10) : (kind < 6) ? (1 << 18) : (kind < 9) ? (1 << 22) : (1 << 23);
            for (n = 0; n < 256; n = n + 1)
                set_coef[slot][n] = ($urandom % (2 * scale)) - scale;
        end
    endtask

    // Send one set and record its PCM
    task send_set;
        input integer frame;
        input integer line;
        input integer base;
        input last;
        integer lane_index;
        integer m;
        integer j;
        integer p;
        integer bin;
        integer tag;
        integer pcm;
        integer delay_in;
        begin
            for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
                for (p = 0; p < 256; p = p + 1)
                    coef[p] = set_coef[lane_index][p];
                imdct_block(block_short[base + lane_index]);
                for (p = 0; p < 256; p = p + 1) begin
                    delay_in = line_empty[line] ? 0 : delay[256 * line + p];
                    pcm = sat24(2 * (x[p] + delay_in));
                    tag = (line << 11) | ((base + lane_index) << 8) | p;
                    expected[(frame % 4) * 32768 + tag] = {1'b1, 1'b0, pcm[23:0]};
                    seen[(frame % 4) * 32768 + tag] = 1'b0;
                    delay[256 * line + p] = x[256 + p];
                end
                line_empty[line] = 1'b0;
                frame_beats[frame] = frame_beats[frame] + 256;
            end
            if (last)
                expected[(frame % 4) * 32768 + ((line << 11) | (5 << 8) | 130)][24] = 1'b1;

            for (m = 0; m < 32; m = m + 1) begin
                in_valid      <= 1'b1;
                in_first      <= m == 0;
                in_group      <= m;
                in_line       <= line;
                in_block      <= base;
                in_frame_last <= last;
                for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
                    in_short[lane_index] <= block_short[base + lane_index];
                    for (j = 0; j < 8; j = j + 1) begin
                        bin = (j < 4) ? 4 * m + j : 252 - 4 * m + j - 4;
                        in_data[24 * (8 * lane_index + j) +: 24] <= set_coef[lane_index][bin];
                    end
                end
                @(posedge clk);
                while (!in_ready)
                    @(posedge clk);
                in_valid <= 1'b0;
            end
        end
    endtask

    // Send a failed frame's silence and clear its lines
    integer frames_out = 0;

    task send_silence;
        input integer frame;
        input [7:0] mask;
        integer line;
        integer block;
        integer p;
        integer last_line;
        integer tag;
        begin
            while (frames_out < frame)
                @(posedge clk);
            last_line = 0;
            for (line = 0; line < 8; line = line + 1)
                if (mask[line])
                    last_line = line;
            for (line = 0; line < 8; line = line + 1)
                if (mask[line])
                    for (block = 0; block < 6; block = block + 1)
                        for (p = 0; p < 256; p = p + 1) begin
                            tag = (1 << 14) | (line << 11) | (block << 8) | p;
                            expected[(frame % 4) * 32768 + tag] = {1'b1, line == last_line && block == 5 && p == 255, 24'd0};
                            seen[(frame % 4) * 32768 + tag] = 1'b0;
                            frame_beats[frame] = frame_beats[frame] + 1;
                        end
            silence_waiting <= 1'b1;
            for (line = 0; line < 8; line = line + 1)
                if (mask[line])
                    for (block = 0; block < 6; block = block + 1)
                        for (p = 0; p < 256; p = p + 1) begin
                            silence_valid <= 1'b1;
                            silence_tag   <= {line[2:0], block[2:0], p[7:0]};
                            silence_last  <= line == last_line && block == 5 && p == 255;
                            @(posedge clk);
                            while (!silence_ready)
                                @(posedge clk);
                        end
            silence_valid    <= 1'b0;
            line_clear_valid <= 1'b1;
            line_clear_mask  <= mask;
            @(posedge clk);
            line_clear_valid <= 1'b0;
            silence_waiting  <= 1'b0;
            line_empty = line_empty | mask;
        end
    endtask

    // Check every PCM beat by its tag
    integer errors = 0;
    integer beats = 0;
    integer address;

    always @(posedge clk) begin
        if (STALL > 0)
            m_axis_tready <= ($urandom % 100) >= STALL;
        if (rst_n && m_axis_tvalid && m_axis_tready) begin
            address = (frames_out % 4) * 32768 + m_axis_tuser;
            if (!expected[address][25] || seen[address]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("ERROR: frame %0d tag %h unexpected or repeated", frames_out, m_axis_tuser);
            end else if (m_axis_tdata !== {{8{expected[address][23]}}, expected[address][23:0]}
                         || m_axis_tlast !== expected[address][24]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("ERROR: frame %0d tag %h data %h last %b, expected %h last %b", frames_out, m_axis_tuser,
                             m_axis_tdata, m_axis_tlast, expected[address][23:0], expected[address][24]);
            end
            seen[address] = 1'b1;
            beats = beats + 1;
            if (m_axis_tlast) begin
                if (beats != frame_beats[frames_out]) begin
                    errors = errors + 1;
                    $display("ERROR: frame %0d has %0d beats, expected %0d", frames_out, beats, frame_beats[frames_out]);
                end
                $display("frame %0d: %0d beats checked", frames_out, beats);
                frames_out = frames_out + 1;
                beats = 0;
            end
        end
    end

    // Check that frame_done follows each tlast beat
    reg last_taken = 1'b0;

    always @(posedge clk) begin
        last_taken <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
        if (rst_n && !reset && frame_done !== last_taken) begin
            errors = errors + 1;
            $display("ERROR: frame_done %b without a tlast beat", frame_done);
        end
    end

    // Run frames of two channels, walking the four pair types, with one failed frame
    integer frame;
    integer channel;
    integer set;
    integer block;
    integer pair_type;
    integer line;
    integer index;
    integer wait_cycles;
    integer seed;

    initial begin
        seed  = SEED;
        index = $urandom(seed);
        for (index = 0; index < 256; index = index + 1) begin
            rom_index = index;
            #1;
            if (index < 64) begin
                twiddle_cosine[index] = $signed(rom_twiddle_cosine);
                twiddle_sine[index]   = $signed(rom_twiddle_sine);
                short_cosine[index]   = $signed(rom_short_cosine);
                short_sine[index]     = $signed(rom_short_sine);
            end
            if (index < 128) begin
                long_cosine[index] = $signed(rom_long_cosine);
                long_sine[index]   = $signed(rom_long_sine);
            end
            window_value[index] = $signed(rom_window_value);
        end
        for (index = 0; index < 4 * 32768; index = index + 1)
            expected[index] = 26'd0;
        for (index = 0; index < 64; index = index + 1)
            frame_beats[index] = 0;
        line_empty = 8'hff;

        $display("transform bench: LANES %0d, %0d frames, tready low %0d%%", LANES, FRAMES, STALL);
        repeat (10) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        if ((^{in_ready, silence_ready, lane_busy, window_busy, m_axis_tvalid, m_axis_tlast, frame_done}) === 1'bx) begin
            errors = errors + 1;
            $display("ERROR: control output unknown after reset");
        end

        pair_type = 0;
        for (frame = 0; frame < FRAMES; frame = frame + 1) begin
            if (frame == 2) begin
                $display("frame %0d: silence", frame);
                send_silence(frame, 8'b0010_0001);
            end else begin
                for (channel = 0; channel < 2; channel = channel + 1) begin
                    line = (frame + 5 * channel) % 8;
                    for (block = 0; block < 6; block = block + 1)
                        block_short[block] = ($urandom % 3) == 0;
                    for (set = 0; set < 6 / LANES; set = set + 1) begin
                        if (LANES > 1) begin
                            block_short[LANES * set]     = pair_type[1];
                            block_short[LANES * set + 1] = pair_type[0];
                            pair_type = (pair_type + 1) % 4;
                        end
                        for (index = 0; index < LANES; index = index + 1)
                            make_block(index);
                        send_set(frame, line, LANES * set, channel == 1 && set == 6 / LANES - 1);
                    end
                end
                $display("frame %0d: sets sent", frame);
            end
        end

        wait_cycles = 0;
        while (frames_out < FRAMES && wait_cycles < 100000) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
        end
        repeat (20) @(posedge clk);
        if (frames_out != FRAMES) begin
            errors = errors + 1;
            $display("ERROR: %0d of %0d frames out", frames_out, FRAMES);
        end
        if (lane_busy !== 0 || window_busy !== 1'b0) begin
            errors = errors + 1;
            $display("ERROR: still busy at the end");
        end
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

endmodule
