// Exponent decoder testbench

`timescale 1ns/1ps
module adec_exponent_tb;
    reg root_clk = 0;
    always #1 root_clk = ~root_clk;
    reg reset = 1, abort = 0;
    reg unit_enable = 1;
    reg sec_start = 0; reg [2:0] sec_chan = 0; reg [1:0] sec_expstr = 1; reg [7:0] sec_first_bin = 0, sec_end_bin = 0;
    reg field_valid = 0, field_absolute = 0; reg [6:0] field_value = 0;
    wire done, format_error; reg [7:0] read_offset = 8'hff; wire [4:0] read_data;

    // Gate the unit clock as frame control does
    wire clk;

    adec_clock_gate gate_core (
        .clk         (root_clk),
        .enable      (unit_enable),
        .test_enable (1'b0),
        .gated_clk   (clk)
    );

    adec_exponent dut (
        .clk            (clk),
        .root_clk       (root_clk),
        .unit_enable    (unit_enable),
        .reset          (reset),
        .test_enable    (1'b0),
        .abort          (abort),
        .sec_start      (sec_start),
        .sec_chan       (sec_chan),
        .sec_expstr     (sec_expstr),
        .sec_first_bin  (sec_first_bin),
        .sec_end_bin    (sec_end_bin),
        .field_valid    (field_valid),
        .field_absolute (field_absolute),
        .field_value    (field_value),
        .done           (done),
        .format_error   (format_error),
        .read_offset    (read_offset),
        .read_data      (read_data)
    );

    integer errors = 0, done_count = 0, fe_count = 0;
    always @(posedge clk) begin
        if (done) done_count = done_count + 1;
        if (format_error) fe_count = fe_count + 1;
    end

    // Stop the unit clock at random, also with a group write pending
    // The exponent file and the read register must hold while it is stopped.
    // The file is compared entry by entry because a write that lands early
    // is written again with the same values once the clock runs, so the
    // read back alone would not show it.
    integer stop_rate = 0, stops = 0, stops_writing = 0, entry;
    reg [4:0] held_file [0:251];
    reg [4:0] held_read;

    always @(negedge root_clk) begin
        if (!unit_enable) begin
            for (entry = 0; entry < 252; entry = entry + 1)
                if (dut.exponent_file[entry] !== held_file[entry]) begin
                    errors = errors + 1;
                    if (errors < 20) $display("ERROR entry %0d written while the unit clock was stopped", entry);
                end
            if (read_data !== held_read) begin
                errors = errors + 1;
                if (errors < 20) $display("ERROR read data changed while the unit clock was stopped");
            end
            if ($urandom % 4 == 0) unit_enable = 1;
        end else if (!reset && $urandom % 100 < stop_rate) begin
            for (entry = 0; entry < 252; entry = entry + 1)
                held_file[entry] = dut.exponent_file[entry];
            held_read = read_data;
            stops = stops + 1;
            if (dut.write_group) stops_writing = stops_writing + 1;
            unit_enable = 0;
        end
    end

    reg [4:0] model [0:255];
    reg [6:0] groups [0:127];
    integer gap = 30, bad_rate = 3;

    function integer clamp24(input integer v);
        begin clamp24 = v < 0 ? 0 : (v > 24 ? 24 : v); end
    endfunction

    task run_section(input integer chan, input integer expstr, input integer first, input integer last_end,
                     input integer absexp, input integer cut);
        integer size, ngroups, g, k, j, bin, prev, d, bad, fed, dc;
        begin
            size = 1 << (expstr - 1);
            if (chan == 6) ngroups = (last_end - first) / (3 * size);
            else ngroups = (last_end - 1 + 3 * size - 3) / (3 * size);
            bad = 0;
            for (g = 0; g < ngroups; g = g + 1) begin
                groups[g] = ($urandom % 100 < bad_rate) ? 125 + $urandom % 3 : $urandom % 125;
                if (groups[g] > 124) bad = bad + 1;
            end
            // model
            prev = (chan == 6) ? absexp * 2 : absexp;
            bin = (chan == 6) ? first : 1;
            if (chan != 6) model[0] = absexp;
            for (g = 0; g < ngroups; g = g + 1) begin
                d = groups[g] > 124 ? 62 : groups[g];
                for (k = 0; k < 3; k = k + 1) begin
                    prev = clamp24(prev + ((k == 0) ? d / 25 : (k == 1) ? (d / 5) % 5 : d % 5) - 2);
                    for (j = 0; j < size; j = j + 1) begin
                        if (bin < 256) model[bin] = prev;
                        bin = bin + 1;
                    end
                end
            end
            // drive
            @(negedge clk);
            sec_start = 1; sec_chan = chan; sec_expstr = expstr; sec_first_bin = first; sec_end_bin = last_end;
            @(negedge clk);
            sec_start = 0;
            repeat ($urandom % 3) @(negedge clk);
            done_count = 0; fe_count = 0;
            field_valid = 1; field_absolute = 1; field_value = absexp;
            fed = 0;
            for (g = 0; g < ngroups && !(cut && g == ngroups / 2); g = g + 1) begin
                @(negedge clk);
                field_valid = 0;
                while ($urandom % 100 < gap) @(negedge clk);
                field_valid = 1; field_absolute = 0; field_value = groups[g];
            end
            @(negedge clk);
            field_valid = 0;
            if (cut) begin
                abort = 1;
                @(negedge clk);
                abort = 0;
                repeat (10) @(negedge clk);
                if (done_count != 0) begin errors = errors + 1; $display("ERROR done after abort"); end
            end else begin
                dc = 0;
                while (done_count == 0 && dc < 20) begin @(negedge clk); dc = dc + 1; end
                if (done_count != 1) begin errors = errors + 1; $display("ERROR chan %0d: no done", chan); end
                repeat (3) @(negedge clk);
                if (done_count != 1) begin errors = errors + 1; $display("ERROR chan %0d: %0d done pulses", chan, done_count); end
                if (fe_count != bad) begin errors = errors + 1; $display("ERROR chan %0d: %0d format errors, %0d bad groups", chan, fe_count, bad); end
                // read back the range, two cycles a read: select registers, then data
                for (bin = first; bin < last_end; bin = bin + 1) begin
                    read_offset = bin - 1;
                    @(negedge clk);
                    read_offset = $urandom;
                    @(negedge clk);
                    if (read_data !== model[bin]) begin
                        errors = errors + 1;
                        if (errors < 20) $display("ERROR chan %0d expstr %0d first %0d end %0d bin %0d: %0d expected %0d", chan, expstr, first, last_end, bin, read_data, model[bin]);
                    end
                end
            end
        end
    endtask

    task random_section;
        integer chan, expstr, first, last_end, c, e;
        begin
            chan = $urandom % 7;
            expstr = 1 + $urandom % 3;
            if (chan == 6) begin
                c = $urandom % 16;
                e = $urandom % 16;
                if (c > e + 2) c = e + 2;
                first = 37 + 12 * c;
                last_end = 37 + 12 * (e + 3);
            end else if (chan == 5) begin
                expstr = 1; first = 0; last_end = 7;
            end else begin
                first = 0;
                case ($urandom % 3)
                    0: last_end = 37 + 3 * (($urandom % 61) + 12);
                    1: last_end = 37 + 12 * ($urandom % 16);
                    default: last_end = 25 + 12 * (2 + $urandom % 16);
                endcase
                if (last_end > 253) last_end = 253;
                if (last_end < 25) last_end = 37;
            end
            run_section(chan, expstr, first, last_end, $urandom % 16, ($urandom % 20) == 0);
        end
    endtask

    integer n, expstr, sections = 0;
    initial begin
        if ($value$plusargs("gap=%d", gap)) ;
        repeat (4) @(posedge clk);
        reset = 0;

        // Run sections with the unit clock running
        $display("400 random sections, unit clock running");
        for (n = 0; n < 400; n = n + 1) begin
            random_section;
            sections = sections + 1;
        end

        // Run the extremes: a full-width channel with every strategy, and a coupling channel with absexp 15
        $display("full-width and coupling sections with absexp 15");
        for (expstr = 1; expstr < 4; expstr = expstr + 1) begin
            run_section(0, expstr, 0, 253, 15, 0);
            run_section(6, expstr, 37, 253, 15, 0);
        end

        // Run sections with the unit clock stopped at random
        $display("100 random sections, unit clock stopped at random");
        stop_rate = 10;
        for (n = 0; n < 100; n = n + 1) begin
            random_section;
            sections = sections + 1;
        end
        stop_rate = 0;
        wait (unit_enable);
        $display("  %0d stops, %0d with a group write pending", stops, stops_writing);
        if (stops_writing == 0) begin errors = errors + 1; $display("ERROR no stop with a group write pending"); end

        if (errors == 0) $display("PASS adec_exponent_tb (%0d sections)", sections);
        else $display("FAIL adec_exponent_tb: %0d errors", errors);
        $finish;
    end
endmodule
