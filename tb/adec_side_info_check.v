// Side information read check, RTL

`timescale 1ns/1ps

module adec_side_info_check;

    localparam LANES     = 2;
    localparam CPL_BANDS = 18;
    localparam SPX_BANDS = 17;

    wire clk   = adec_tb.dut.clk_core;
    wire reset = adec_tb.dut.sweep.reset;
    wire clear = adec_tb.dut.sweep.reset | adec_tb.dut.sweep.abort;

    // Read registers as the sweep loaded them before the lookup moved ahead
    reg       primed;
    reg [1:0] old_set;
    reg       old_buffer;
    reg [4:0] old_cpl_band;
    reg [4:0] old_spx_band;
    reg       stage2_buffer;
    reg [4:0] stage2_cpl_band;
    reg [4:0] stage2_spx_band;

    initial primed = 1'b0;

    always @(posedge clk) begin
        stage2_buffer   <= adec_tb.dut.sweep.stage1_buffer;
        stage2_cpl_band <= adec_tb.dut.sweep.cpl_band;
        stage2_spx_band <= adec_tb.dut.sweep.spx_band;

        if (reset)
            primed <= 1'b1;

        if (clear) begin
            old_set      <= 2'd0;
            old_buffer   <= 1'b0;
            old_cpl_band <= 5'd0;
            old_spx_band <= 5'd0;
        end else if (adec_tb.dut.sweep.stage_valid[2]) begin
            old_set      <= adec_tb.dut.sweep.stage_set[2][1:0];
            old_buffer   <= stage2_buffer;
            old_cpl_band <= stage2_cpl_band;
            old_spx_band <= stage2_spx_band;
        end else begin
            old_buffer   <= adec_tb.dut.sweep.latch_buffer;
        end
    end

    // Old expressions of the source block, master and coordinate
    function [2:0] old_cpl_from(input integer lane);
        integer block;
        begin
            block = LANES * old_set + lane;
            old_cpl_from = (block < 6) ? adec_tb.dut.side_info.cpl_source[{old_buffer, block[2:0]}] : 3'd7;
        end
    endfunction

    function [2:0] old_spx_from(input integer lane);
        integer block;
        begin
            block = LANES * old_set + lane;
            old_spx_from = (block < 6) ? adec_tb.dut.side_info.spx_source[{old_buffer, block[2:0]}] : 3'd7;
        end
    endfunction

    function [15:0] old_cplco(input integer lane);
        reg [2:0]  from;
        reg [7:0]  sent;
        reg [1:0]  master;
        reg [15:0] scaled;
        integer    row;
        begin
            from   = old_cpl_from(lane);
            master = adec_tb.dut.side_info.cpl_master[old_buffer];
            row    = (old_buffer * 6 + from) * CPL_BANDS + old_cpl_band;
            sent   = (from >= 3'd6 || old_cpl_band >= CPL_BANDS) ? 8'd0 : adec_tb.dut.side_info.cpl_coords[8*row +: 8];
            scaled = (sent[7:4] == 4'd15) ? {1'b0, sent[3:0], 11'd0} : {2'b01, sent[3:0], 10'd0};
            old_cplco = scaled >> ({1'b0, sent[7:4]} + 5'd3 * {3'd0, master});
        end
    endfunction

    function [15:0] old_spxco(input integer lane);
        reg [2:0]  from;
        reg [5:0]  sent;
        reg [1:0]  master;
        reg [15:0] scaled;
        integer    row;
        begin
            from   = old_spx_from(lane);
            master = adec_tb.dut.side_info.spx_master[old_buffer];
            row    = (old_buffer * 6 + from) * SPX_BANDS + old_spx_band;
            sent   = (from >= 3'd6 || old_spx_band >= SPX_BANDS) ? 6'd0 : adec_tb.dut.side_info.spx_coords[6*row +: 6];
            scaled = (sent[5:2] == 4'd15) ? {1'b0, sent[1:0], 13'd0} : {2'b01, sent[1:0], 12'd0};
            old_spxco = scaled >> ({1'b0, sent[5:2]} + 5'd3 * {3'd0, master});
        end
    endfunction

    // Registers of the side information against the old values
    wire [1:0] cpl_scale   = adec_tb.dut.side_info.cpl_scale;
    wire [1:0] spx_scale   = adec_tb.dut.side_info.spx_scale;
    wire [4:0] cpl_band    = adec_tb.dut.side_info.read_cpl_band;
    wire [4:0] spx_band    = adec_tb.dut.side_info.read_spx_band;
    wire [2:0] buffers     = {adec_tb.dut.side_info.flag_buffer, adec_tb.dut.side_info.cpl_buffer,
                              adec_tb.dut.side_info.spx_buffer};
    wire [5:0] cpl_from    = {adec_tb.dut.side_info.lanes[1].cpl_from, adec_tb.dut.side_info.lanes[0].cpl_from};
    wire [5:0] spx_from    = {adec_tb.dut.side_info.lanes[1].spx_from, adec_tb.dut.side_info.lanes[0].spx_from};
    wire [LANES*16-1:0] cplco = adec_tb.dut.side_info.cplco;
    wire [LANES*16-1:0] spxco = adec_tb.dut.side_info.spxco;

    wire [7:0] lookup = {adec_tb.dut.side_info.lanes[1].lane_block, adec_tb.dut.side_info.lanes[0].lane_block};

    function ahead_write(input [3:0] block);
        reg [3:0] entry;
        begin
            entry       = {adec_tb.dut.side_info.address_buffer, block[2:0]};
            ahead_write = block < 4'd6 &&
                          (adec_tb.dut.side_info.cpl_source_next[entry] !== adec_tb.dut.side_info.cpl_source[entry] ||
                           adec_tb.dut.side_info.spx_source_next[entry] !== adec_tb.dut.side_info.spx_source[entry]);
        end
    endfunction

    reg  [LANES*16-1:0] shadow_cplco;
    reg  [LANES*16-1:0] shadow_spxco;
    reg                 shadow_valid;

    integer checked;
    integer reads;
    integer ahead_writes;
    integer lane;

    initial begin
        shadow_valid = 1'b0;
        checked      = 0;
        reads        = 0;
        ahead_writes = 0;
    end

    // Compare every cycle after the first reset
    always @(posedge clk) begin
        if (primed && adec_tb.bench_running == 1 && !reset) begin
            checked = checked + 1;
            if (adec_tb.dut.sweep.stage_valid[3])
                reads = reads + 1;
            if (cpl_band !== old_cpl_band || spx_band !== old_spx_band || buffers !== {3{old_buffer}})
                adec_tb.fail($sformatf("side information read: band %0d/%0d buffers %b, sweep would give %0d/%0d buffer %0d",
                                       cpl_band, spx_band, buffers, old_cpl_band, old_spx_band, old_buffer));
            if (cpl_scale !== adec_tb.dut.side_info.cpl_master[old_buffer] ||
                spx_scale !== adec_tb.dut.side_info.spx_master[old_buffer])
                adec_tb.fail($sformatf("side information read: masters %0d/%0d, buffer %0d holds %0d/%0d",
                                       cpl_scale, spx_scale, old_buffer, adec_tb.dut.side_info.cpl_master[old_buffer],
                                       adec_tb.dut.side_info.spx_master[old_buffer]));
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (cpl_from[3*lane +: 3] !== old_cpl_from(lane) || spx_from[3*lane +: 3] !== old_spx_from(lane))
                    adec_tb.fail($sformatf("side information read: lane %0d sources %0d/%0d, set %0d buffer %0d gives %0d/%0d",
                                           lane, cpl_from[3*lane +: 3], spx_from[3*lane +: 3], old_set, old_buffer,
                                           old_cpl_from(lane), old_spx_from(lane)));
            end
            if (shadow_valid && (cplco !== shadow_cplco || spxco !== shadow_spxco))
                adec_tb.fail($sformatf("side information read: cplco %h spxco %h, old path %h %h",
                                       cplco, spxco, shadow_cplco, shadow_spxco));
        end

        // Count lookups that a write of the cycle before changes
        if (primed && adec_tb.bench_running == 1 && !clear) begin
            if (ahead_write(lookup[3:0]))
                ahead_writes = ahead_writes + 1;
            if (ahead_write(lookup[7:4]))
                ahead_writes = ahead_writes + 1;
        end

        // Register the old path's coordinates as the side information did
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            shadow_cplco[16*lane +: 16] <= reset ? 16'd0 : old_cplco(lane);
            shadow_spxco[16*lane +: 16] <= reset ? 16'd0 : old_spxco(lane);
        end
        shadow_valid <= primed;
    end

    // Figures at the end of the run, and an error if nothing was compared
    task report;
        begin
            $display("side information reads: %0d cycles compared, %0d with a slot read, %0d lane lookups that a write of the cycle before changed",
                     checked, reads, ahead_writes);
            if (checked == 0) begin
                adec_tb.error_count = adec_tb.error_count + 1;
                $display("ERROR side information reads: no cycle compared");
            end
        end
    endtask

endmodule
