// Exponent read check, RTL

`timescale 1ns/1ps

module adec_exponent_check;

    // Section as the exponent unit takes it
    wire       core_clk       = adec_tb.dut.clk_core;
    wire       field_valid    = adec_tb.dut.exponent.field_valid;
    wire       field_absolute = adec_tb.dut.exponent.field_absolute;
    wire [6:0] field_value    = adec_tb.dut.exponent.field_value;
    wire [1:0] sec_expstr     = adec_tb.dut.exponent.sec_expstr;

    reg  [3:0] absexp;
    reg  [1:0] shift;

    always @(posedge core_clk) begin
        if (field_valid & field_absolute) begin
            absexp <= field_value[3:0];
            shift  <= (sec_expstr == 2'd3) ? 2'd2 : (sec_expstr == 2'd2) ? 2'd1 : 2'd0;
        end
    end

    // Reads of the bit allocator
    wire       clk             = adec_tb.dut.clk_bit_alloc;
    wire       flush           = adec_tb.dut.bit_alloc.reset | adec_tb.dut.bit_alloc.abort;
    wire       integrate_issue = adec_tb.dut.bit_alloc.integrate_issue;
    wire       allocate_issue  = adec_tb.dut.bit_alloc.allocate_issue;
    wire [7:0] integrate_bin   = adec_tb.dut.bit_alloc.integrate_bin;
    wire [7:0] allocate_bin    = adec_tb.dut.bit_alloc.allocate_bin;
    wire       data            = adec_tb.dut.bit_alloc.integrate_data | adec_tb.dut.bit_alloc.allocate_data;
    wire [4:0] captured        = adec_tb.dut.bit_alloc.read_exponent;
    wire       queue_full      = adec_tb.dut.bit_alloc.allocate_active & adec_tb.dut.bit_alloc.allocate_loaded
                               & adec_tb.dut.bit_alloc.slot & (adec_tb.dut.bit_alloc.bap_reserved == 3'd4);

    // Entry of the issued bin: bin 0 is absexp, bin b the entry (b - 1) >> shift
    wire       issue = integrate_issue | allocate_issue;
    wire [7:0] bin   = integrate_issue ? integrate_bin : allocate_bin;
    wire [7:0] index = (bin - 8'd1) >> shift;
    wire [4:0] entry = (index < 8'd252) ? adec_tb.dut.exponent.exponent_file[index] : 5'd0;
    wire [4:0] expected = (bin == 8'd0) ? {1'b0, absexp} : entry;

    reg  [2:0] pending;
    reg  [4:0] expect_stage [0:2];
    reg  [7:0] bin_stage    [0:2];
    reg  [1:0] shift_stage  [0:2];
    reg        held;

    integer checked;
    integer first_reads;
    integer held_issues;
    integer full_checks;
    integer full_cycles;
    integer stage;

    initial begin
        pending     = 3'd0;
        held        = 1'b0;
        checked     = 0;
        first_reads = 0;
        held_issues = 0;
        full_checks = 0;
        full_cycles = 0;
    end

    // Compare three cycles after the issue, then advance the stages
    always @(posedge clk) begin
        if (adec_tb.bench_running == 1) begin
            if (data != pending[2]) begin
                adec_tb.fail($sformatf("exponent read: data flag %0d three cycles after an issue flag %0d", data, pending[2]));
            end else if (pending[2]) begin
                checked = checked + 1;
                if (bin_stage[2] == 8'd0 && shift_stage[2] != 2'd0)
                    first_reads = first_reads + 1;
                if (queue_full)
                    full_checks = full_checks + 1;
                if (captured !== expect_stage[2])
                    adec_tb.fail($sformatf("exponent read: bin %0d with shift %0d captured %0d, store entry %0d",
                                           bin_stage[2], shift_stage[2], captured, expect_stage[2]));
            end
            if (queue_full)
                full_cycles = full_cycles + 1;
        end

        for (stage = 2; stage > 0; stage = stage - 1) begin
            expect_stage[stage] = expect_stage[stage - 1];
            bin_stage[stage]    = bin_stage[stage - 1];
            shift_stage[stage]  = shift_stage[stage - 1];
        end
        expect_stage[0] = expected;
        bin_stage[0]    = bin;
        shift_stage[0]  = shift;
        pending = flush ? 3'd0 : {pending[1:0], issue};

        if (allocate_issue & held)
            held_issues = held_issues + 1;
        if (flush | allocate_issue)
            held = 1'b0;
        else if (queue_full)
            held = 1'b1;
    end

    // Figures at the end of the run, and an error if nothing was read
    task report;
        begin
            $display("exponent reads: %0d checked, %0d of bin 0 with groups of 2 or 4, %0d cycles with allocation held by a full bap queue, %0d issues after such a hold, %0d reads ending in one",
                     checked, first_reads, full_cycles, held_issues, full_checks);
            if (checked == 0 && adec_tb.frames_expected > 0) begin
                adec_tb.error_count = adec_tb.error_count + 1;
                $display("ERROR exponent reads: no read checked");
            end
        end
    endtask

endmodule
