// Blanco-ADEC top-level testbench

`timescale 1ns/1ps

module adec_tb;

    localparam STIM_SIZE    = 65536;
    localparam PCM_SIZE     = 1048576;
    localparam STATUS_SIZE  = 8192;
    localparam UNIT_SIZE    = 8192;
    localparam SEGMENT_SIZE = 256;
    localparam FRAME_SIZE   = 65536;
    localparam SEQUENCE_SIZE = 4097;
    localparam ERROR_LIMIT  = 5;

    // Status must show a frame within this many cycles of its last sample,
    // and a packet within as many of its last beat
    localparam SETTLE       = 64;

    // Ports
    reg         clk;
    reg         rst_n;
    reg  [31:0] s_axis_tdata;
    reg         s_axis_tvalid;
    wire        s_axis_tready;
    reg         s_axis_tlast;
    reg  [4:0]  s_axis_tuser;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    reg         m_axis_tready;
    wire        m_axis_tlast;
    wire [14:0] m_axis_tuser;
    wire        status_busy;
    wire [6:0]  status_events;
    wire [2:0]  status_substream;
    wire [4:0]  status_dialnorm;
    wire [7:0]  status_compr;
    wire        irq;
    reg         scan_en;
    reg         scan_mode;
    reg  [15:0] scan_in;
    wire [15:0] scan_out;

    adec dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tready    (s_axis_tready),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tuser     (s_axis_tuser),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tready    (m_axis_tready),
        .m_axis_tlast     (m_axis_tlast),
        .m_axis_tuser     (m_axis_tuser),
        .status_busy      (status_busy),
        .status_events    (status_events),
        .status_substream (status_substream),
        .status_dialnorm  (status_dialnorm),
        .status_compr     (status_compr),
        .irq              (irq),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // Field probe
    // The bench must not reach inside the block, and it also runs on
    // netlists, so the unpacker's registers come from a probe module that is
    // built only with ADEC_FIELD_PROBE (tb/field_rate.sh builds one for the
    // RTL or for a netlist). Without it the field rate is not measured.
    wire        probe_present;
    wire        probe_can_hold;
    wire        probe_mode;
    wire        probe_taken;
    wire [2:0]  probe_kind;
    wire        probe_last;
    wire [2:0]  probe_chan;
    wire        probe_primed;
    wire        probe_fetch_active;
    wire [1:0]  probe_slot_valid;
    wire [2:0]  probe_read_chunk;
    wire        probe_field_ready;
    wire        probe_take;
    wire        probe_fill_slot;
    wire [1:0]  probe_slot_pending;
    wire        probe_read_request;
    wire [8:0]  probe_fetch_index;
    wire [1:0]  probe_frame_head;
    wire [35:0] probe_frame_words;
    wire [3:0]  probe_frame_complete;
    reg         field_hold;

`ifdef ADEC_FIELD_PROBE
    adec_field_probe field_probe (
        .hold           (field_hold),
        .present        (probe_present),
        .can_hold       (probe_can_hold),
        .mode           (probe_mode),
        .taken          (probe_taken),
        .kind           (probe_kind),
        .last           (probe_last),
        .chan           (probe_chan),
        .primed         (probe_primed),
        .fetch_active   (probe_fetch_active),
        .slot_valid     (probe_slot_valid),
        .read_chunk     (probe_read_chunk),
        .field_ready    (probe_field_ready),
        .take           (probe_take),
        .fill_slot      (probe_fill_slot),
        .slot_pending   (probe_slot_pending),
        .read_request   (probe_read_request),
        .fetch_index    (probe_fetch_index),
        .frame_head     (probe_frame_head),
        .frame_words    (probe_frame_words),
        .frame_complete (probe_frame_complete)
    );
`else
    assign probe_present        = 1'b0;
    assign probe_can_hold       = 1'b0;
    assign probe_mode           = 1'b0;
    assign probe_taken          = 1'b0;
    assign probe_kind           = 3'd0;
    assign probe_last           = 1'b0;
    assign probe_chan           = 3'd0;
    assign probe_primed         = 1'b0;
    assign probe_fetch_active   = 1'b0;
    assign probe_slot_valid     = 2'd0;
    assign probe_read_chunk     = 3'd0;
    assign probe_field_ready    = 1'b0;
    assign probe_take           = 1'b0;
    assign probe_fill_slot      = 1'b0;
    assign probe_slot_pending   = 2'd0;
    assign probe_read_request   = 1'b0;
    assign probe_fetch_index    = 9'd0;
    assign probe_frame_head     = 2'd0;
    assign probe_frame_words    = 36'd0;
    assign probe_frame_complete = 4'd0;
`endif

    // Exponent read check
    // Built by make sim only, since it reads registers inside the block.
`ifdef ADEC_EXPONENT_CHECK
    adec_exponent_check exponent_check ();
`endif

    // Side information read check
    // Built by make sim only, for the same reason.
`ifdef ADEC_SIDE_INFO_CHECK
    adec_side_info_check side_info_check ();
`endif

    // Clock
    real period_ns;

    initial begin
        clk = 1'b0;
        period_ns = 1.111;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.111;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // Case contents
    reg [47:0] stim   [0:STIM_SIZE-1];
    reg [55:0] pcm    [0:PCM_SIZE-1];
    reg [31:0] status [0:STATUS_SIZE-1];
    integer    stim_count;
    integer    pcm_count;
    integer    status_count;
    string     case_name;

    // Case index
    integer segment_count;
    integer segment_id         [0:SEGMENT_SIZE-1];
    integer segment_beat_first [0:SEGMENT_SIZE-1];
    integer segment_beat_end   [0:SEGMENT_SIZE-1];
    integer segment_unit_first [0:SEGMENT_SIZE-1];
    integer segment_unit_end   [0:SEGMENT_SIZE-1];
    integer segment_frames     [0:SEGMENT_SIZE-1];
    integer segment_open_end   [0:SEGMENT_SIZE-1];
    integer segment_tail       [0:SEGMENT_SIZE-1];

    integer unit_count;
    integer unit_packet     [0:UNIT_SIZE-1];
    integer unit_beat_first [0:UNIT_SIZE-1];
    integer unit_beat_last  [0:UNIT_SIZE-1];
    integer unit_frame      [0:UNIT_SIZE-1];
    integer unit_reject     [0:UNIT_SIZE-1];
    integer unit_cut        [0:UNIT_SIZE-1];
    integer beat_unit       [0:STIM_SIZE-1];

    integer frame_pcm_first  [0:FRAME_SIZE-1];
    integer frame_pcm_count  [0:FRAME_SIZE-1];
    integer frame_events     [0:FRAME_SIZE-1];
    integer frame_unit       [0:FRAME_SIZE-1];
    integer frame_first_cycle [0:FRAME_SIZE-1];
    integer frame_last_cycle  [0:FRAME_SIZE-1];
    integer frame_tlast_cycle [0:FRAME_SIZE-1];

    // Expected status after each unit of the running segment
    integer expect_events    [0:SEQUENCE_SIZE-1];
    integer expect_substream [0:SEQUENCE_SIZE-1];
    integer expect_dialnorm  [0:SEQUENCE_SIZE-1];
    integer expect_compr     [0:SEQUENCE_SIZE-1];
    integer walk_position    [0:3];

    // Expected samples of the frame in output, by tag
    reg [25:0] tag_table [0:32767];

    // Run state
    string  test_name;
    integer seed;
    reg [31:0] random_state;
    integer cycle_count;
    integer error_count;
    integer reset_count;
    integer frames_checked;
    integer samples_checked;
    integer frames_expected;
    integer samples_expected;
    integer segments_checked;
    integer max_cycles;
    integer quiet_cycles;

    integer segment;
    integer segment_live;
    integer units_accepted;
    integer units_required;
    integer required_unit [0:UNIT_SIZE-1];
    integer required_cycle [0:UNIT_SIZE-1];
    integer required_head;
    integer required_tail;
    integer out_frame;
    integer out_received;
    integer segment_samples;
    integer segment_start_cycle;

    integer enable_now;
    integer enable_pending;
    integer enable_wait;
    integer irq_quiet;
    reg [6:0] last_events;

    // Driver state
    reg     rst_next;
    integer live_ptr;
    integer live_end;
    integer live_limit;
    integer rest_ptr;
    integer rest_end;
    integer offered_index;
    integer offered_rest;
    integer s_taken;
    integer last_taken;
    integer cut_pending;
    integer force_offer;
    integer gap_percent;
    integer ready_low_percent;
    integer long_holds;
    integer directed_holds;
    integer silence_throttle;
    integer quiet_held;
    integer hold_turn;
    integer s_hold_left;
    integer s_hold_index;
    integer s_hold_length;
    integer trickle_until;
    integer steady_until;
    integer m_hold_left;

    // Output hold tracking
    integer    m_hold_check;
    reg [31:0] m_held_data;
    reg [14:0] m_held_user;
    reg        m_held_last;
    integer    reset_seen;

    integer workload_max;
    integer finished;
    integer loaded_key;

    // Field monitor state
    integer field_stall_at;
    integer field_stall_done;
    integer field_quiet;
    reg     mode_seen;
    reg     chunks_seen;
    reg     dry_seen;
    reg     ready_seen;
    reg     ready_seen_earlier;
    reg [1:0] dry_slots;
    integer take_streak;
    integer longest_streak;
    integer section_open;
    integer section_chan;
    integer section_fields;
    integer section_first;
    integer section_last;
    integer section_run_fields;
    integer section_run_cycles;
    integer channel_sections [0:7];
    integer channel_fields   [0:7];
    integer channel_cycles   [0:7];
    integer run_open;
    integer run_first;
    integer run_last;
    integer run_fields;
    integer run_stalled;
    integer pause_refill;
    integer pause_held;
    integer pause_late;
    integer pause_other;
    integer pause_held_at;
    integer pause_late_at;
    integer pause_other_at;
    integer runs_count;
    integer runs_stalled;
    integer runs_fields;
    integer runs_cycles;
    integer refill_cycles;
    integer held_cycles;
    integer late_cycles;
    integer other_cycles;
    integer first_held;
    integer first_late;
    integer first_other;

    // Random numbers
    function [31:0] random_next;
        input [31:0] state;
        reg   [31:0] x;
        begin
            x = state;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            random_next = x;
        end
    endfunction

    task random_below(input integer limit, output integer value);
        begin
            random_state = random_next(random_state);
            if (limit <= 1)
                value = 0;
            else
                value = (random_state >> 1) % limit;
        end
    endtask

    // Error reporting
    // Field rate verdict
    // The error is counted here and not through fail, which would end the
    // run again from inside its end.
    task judge_fields;
        integer stalled;
        begin
            stalled = held_cycles + late_cycles + other_cycles;
            $display("fields: %0d plain and GAQ runs, %0d fields in %0d cycles, paused %0d cycles for a dry input, stalled %0d",
                     runs_count, runs_fields, runs_cycles, refill_cycles, stalled);
            if (held_cycles > 0)
                $display("fields: stall held by field_ready, first in cycle %0d, %0d in all", first_held, held_cycles);
            if (late_cycles > 0)
                $display("fields: stall for a word in the frame buffer, first in cycle %0d, %0d in all", first_late, late_cycles);
            if (other_cycles > 0)
                $display("fields: stall with chunks and field_ready, first in cycle %0d, %0d in all", first_other, other_cycles);
            if (stalled > 0) begin
                error_count = error_count + 1;
                $display("ERROR cycle %0d segment %0d: unpacker stalls inside a plain or GAQ run, %0d cycles without a field in %0d of %0d runs",
                         cycle_count, segment, stalled, runs_stalled, runs_count);
            end
        end
    endtask

    // End the run once, because code after $finish still runs up to the next wait
    task finish_run;
        begin
            if (finished)
                return;
            finished = 1;
            $display("run %s: %0d cycles, %0d segments, %0d frames, %0d samples, %0d resets",
                     test_name, cycle_count, segments_checked, frames_checked, samples_checked, reset_count);
            if (probe_present)
                judge_fields;
`ifdef ADEC_EXPONENT_CHECK
            exponent_check.report;
`endif
`ifdef ADEC_SIDE_INFO_CHECK
            side_info_check.report;
`endif

            // Fail a run that checked nothing of what its cases hold
            if (frames_checked == 0 && frames_expected > 0) begin
                error_count = error_count + 1;
                $display("ERROR cycle %0d: no frame checked, the cases hold %0d frames with samples", cycle_count, frames_expected);
            end
            if (samples_checked == 0 && samples_expected > 0) begin
                error_count = error_count + 1;
                $display("ERROR cycle %0d: no sample checked, the cases hold %0d samples", cycle_count, samples_expected);
            end

            // A failed run also ends with a non-zero exit status
            if (error_count == 0) begin
                $display("BENCH PASS");
                $finish;
            end else begin
                $display("BENCH FAIL %0d errors", error_count);
                $fatal(1, "bench failed with %0d errors", error_count);
            end
        end
    endtask

    task fail(input string message);
        begin
            if (!finished) begin
                error_count = error_count + 1;
                $display("ERROR cycle %0d segment %0d: %s", cycle_count, segment, message);
                if (error_count >= ERROR_LIMIT)
                    finish_run;
            end
        end
    endtask

    // Load and index a case
    function integer frame_key(input integer seg, input integer frame);
        frame_key = seg * 256 + frame;
    endfunction

    function integer stim_segment(input integer index);
        stim_segment = stim[index][47:40];
    endfunction

    function integer stim_first(input integer index);
        stim_first = stim[index][34];
    endfunction

    function integer stim_last(input integer index);
        stim_last = stim[index][32];
    endfunction

    function integer stim_config(input integer index);
        stim_config = stim[index][33];
    endfunction

    task close_unit(input integer open_unit, input integer last_index);
        begin
            if (open_unit >= 0)
                unit_beat_last[open_unit] = last_index;
        end
    endtask

    task packet_reject(input integer u, output integer reject);
        integer beats;
        integer kind;
        integer table_number;
        integer slot;
        integer other;
        reg [31:0] map;
        begin
            beats = unit_beat_last[u] - unit_beat_first[u] + 1;
            kind = stim[unit_beat_first[u]][31:24];
            table_number = stim[unit_beat_first[u]][2:0];
            reject = 0;
            if (kind == 1) begin
                if (beats != 2) begin
                    reject = 1;
                end else begin
                    map = stim[unit_beat_first[u] + 1][31:0];
                    for (slot = 0; slot < 6; slot = slot + 1)
                        for (other = slot + 1; other < 6; other = other + 1)
                            if (map[4 * slot + 3] && map[4 * other + 3] &&
                                ((map >> (4 * slot)) & 7) == ((map >> (4 * other)) & 7))
                                reject = 1;
                end
            end else if (kind == 2) begin
                if (table_number == 0 || beats != 1 + 3 * (2 << table_number))
                    reject = 1;
            end else if (kind == 3 || kind == 4) begin
                if (beats != 1)
                    reject = 1;
            end else begin
                reject = 1;
            end
        end
    endtask

    // Give a gap's rejected packets the case's bit 6
    task resolve_gap(input integer from_unit, input integer to_unit, input integer flagged);
        integer u;
        integer any;
        integer last_packet;
        integer reject;
        begin
            any = 0;
            last_packet = -1;
            for (u = from_unit; u < to_unit; u = u + 1) begin
                if (unit_packet[u] && unit_beat_last[u] >= 0) begin
                    packet_reject(u, reject);
                    last_packet = u;
                    unit_reject[u] = flagged ? reject : 0;
                    if (reject)
                        any = 1;
                    if (reject && !flagged)
                        $display("note: case reports no rejection for the packet at beat %0d", unit_beat_first[u]);
                end
            end
            if (flagged && !any) begin
                if (last_packet >= 0) begin
                    unit_reject[last_packet] = 1;
                    $display("note: case reports a rejection for the packet at beat %0d", unit_beat_first[last_packet]);
                end else begin
                    $display("note: case reports a rejection with no packet before unit %0d", to_unit);
                end
            end
        end
    endtask

    // Fail a case file that cannot be opened or holds no entry
    // The check comes first because $readmemh only warns of a missing file and
    // leaves the arrays as they were, which reads as an empty case.
    task check_case_file(input string path);
        integer file;
        integer entries;
        integer first;
        string  line;
        begin
            file = $fopen(path, "r");
            entries = 0;
            if (file != 0) begin
                while (entries == 0 && $fgets(line, file) > 0) begin
                    first = line.getc(0);
                    if ((first >= "0" && first <= "9") || (first >= "a" && first <= "f") || (first >= "A" && first <= "F"))
                        entries = 1;
                end
                $fclose(file);
            end

            if (file == 0)
                fail({"cannot open case file ", path});
            else if (entries == 0)
                fail({"case file ", path, " is empty"});
            if (entries == 0)
                finish_run;
        end
    endtask

    task load_case(input string name);
        integer i;
        integer seg;
        integer open_unit;
        integer key;
        integer previous_key;
        integer frame;
        integer u;
        integer gap_start;
        integer cuts;
        begin
            drop_tags;
            segment_live = 0;
            case_name = name;
            $display("loading case %s", name);
            check_case_file({"tests/cases/", name, ".stim.hex"});
            check_case_file({"tests/cases/", name, ".pcm.hex"});
            check_case_file({"tests/cases/", name, ".status.hex"});
            if (finished)
                return;
            $readmemh({"tests/cases/", name, ".stim.hex"}, stim);
            $readmemh({"tests/cases/", name, ".pcm.hex"}, pcm);
            $readmemh({"tests/cases/", name, ".status.hex"}, status);
            stim_count = stim[0];
            pcm_count = pcm[0];
            status_count = status[0];
            if (stim_count >= STIM_SIZE || pcm_count >= PCM_SIZE || status_count >= STATUS_SIZE) begin
                fail("case is larger than the bench arrays");
                finish_run;
            end
            if (stim_count == 0) begin
                fail({"case ", name, " has no stimulus beats"});
                finish_run;
                return;
            end
            samples_expected = samples_expected + pcm_count;

            // Split beats into segments and units
            segment_count = 0;
            unit_count = 0;
            cuts = 0;
            open_unit = -1;
            seg = -1;
            for (i = 1; i <= stim_count; i = i + 1) begin
                if (stim_segment(i) != seg) begin
                    if (segment_count > 0) begin
                        close_unit(open_unit, -1);
                        segment_open_end[segment_count - 1] = open_unit >= 0;
                        segment_beat_end[segment_count - 1] = i;
                        segment_unit_end[segment_count - 1] = unit_count;
                    end
                    if (stim_segment(i) < seg)
                        fail("stimulus segments out of order");
                    seg = stim_segment(i);
                    open_unit = -1;
                    segment_id[segment_count] = seg;
                    segment_beat_first[segment_count] = i;
                    segment_unit_first[segment_count] = unit_count;
                    segment_frames[segment_count] = 0;
                    segment_tail[segment_count] = 0;
                    segment_count = segment_count + 1;
                end
                if (stim_first(i)) begin
                    // Take a frame that this mark cuts off the frame count again
                    if (open_unit >= 0) begin
                        unit_cut[open_unit] = 1;
                        cuts = cuts + 1;
                        if (!unit_packet[open_unit])
                            segment_frames[segment_count - 1] = segment_frames[segment_count - 1] - 1;
                    end
                    close_unit(open_unit, -1);
                    open_unit = unit_count;
                    unit_packet[open_unit] = stim_config(i);
                    unit_beat_first[open_unit] = i;
                    unit_beat_last[open_unit] = -1;
                    unit_reject[open_unit] = 0;
                    unit_cut[open_unit] = 0;
                    unit_frame[open_unit] = segment_frames[segment_count - 1];
                    if (!stim_config(i)) begin
                        frame_unit[frame_key(segment_count - 1, segment_frames[segment_count - 1])] = open_unit;
                        segment_frames[segment_count - 1] = segment_frames[segment_count - 1] + 1;
                    end
                    unit_count = unit_count + 1;
                end
                beat_unit[i] = open_unit;
                if (stim_last(i) && open_unit >= 0) begin
                    close_unit(open_unit, i);
                    open_unit = -1;
                end
            end
            if (segment_count > 0) begin
                close_unit(open_unit, -1);
                segment_open_end[segment_count - 1] = open_unit >= 0;
                segment_beat_end[segment_count - 1] = stim_count + 1;
                segment_unit_end[segment_count - 1] = unit_count;
            end

            // Clear frame expectations
            for (seg = 0; seg < segment_count; seg = seg + 1) begin
                for (frame = 0; frame < segment_frames[seg]; frame = frame + 1) begin
                    key = frame_key(seg, frame);
                    frame_pcm_first[key] = 0;
                    frame_pcm_count[key] = 0;
                    frame_events[key] = 0;
                end
            end

            // Group samples by segment and frame
            previous_key = -1;
            for (i = 1; i <= pcm_count; i = i + 1) begin
                seg = segment_position(pcm[i][55:48]);
                frame = pcm[i][47:40];
                if (seg < 0 || frame >= segment_frames[seg]) begin
                    fail($sformatf("sample entry %0d names segment %0d frame %0d, which the stimulus lacks",
                                   i, pcm[i][55:48], frame));
                end else begin
                    key = frame_key(seg, frame);
                    if (key != previous_key) begin
                        if (frame_pcm_count[key] != 0)
                            fail($sformatf("sample entries of segment %0d frame %0d are not together", pcm[i][55:48], frame));
                        frame_pcm_first[key] = i;
                        frames_expected = frames_expected + 1;
                        previous_key = key;
                    end
                    frame_pcm_count[key] = frame_pcm_count[key] + 1;
                end
            end

            // Events of each frame
            for (i = 1; i <= status_count; i = i + 1) begin
                seg = segment_position(status[i][31:24]);
                frame = status[i][23:16];
                if (seg < 0) begin
                    fail($sformatf("status entry %0d names a missing segment", i));
                end else if (frame == 255) begin
                    segment_tail[seg] = segment_tail[seg] | status[i][6:0];
                end else if (frame >= segment_frames[seg]) begin
                    fail($sformatf("status entry %0d names a missing frame", i));
                end else begin
                    key = frame_key(seg, frame);
                    frame_events[key] = frame_events[key] | status[i][6:0];
                end
            end

            // Decide which packets are rejected
            for (seg = 0; seg < segment_count; seg = seg + 1) begin
                gap_start = segment_unit_first[seg];
                for (u = segment_unit_first[seg]; u < segment_unit_end[seg]; u = u + 1) begin
                    if (!unit_packet[u] && !unit_cut[u]) begin
                        resolve_gap(gap_start, u, frame_events[frame_key(seg, unit_frame[u])] >> 6);
                        gap_start = u + 1;
                    end
                end
                resolve_gap(gap_start, segment_unit_end[seg], segment_tail[seg] >> 6);
            end

            $display("case %s: %0d segments, %0d units, %0d beats, %0d samples",
                     name, segment_count, unit_count, stim_count, pcm_count);
            if (cuts > 0)
                $display("case %s: %0d packets cut by the first-beat mark of the next", name, cuts);
        end
    endtask

    function integer segment_position(input integer id);
        integer i;
        begin
            segment_position = -1;
            for (i = 0; i < segment_count; i = i + 1)
                if (segment_id[i] == id)
                    segment_position = i;
        end
    endfunction

    // Header fields of a frame unit
    function integer unit_header(input integer u, input integer field);
        reg [31:0] beat;
        begin
            beat = 0;
            if (unit_beat_first[u] + 1 < segment_beat_end[segment] &&
                beat_unit[unit_beat_first[u] + 1] == u)
                beat = stim[unit_beat_first[u] + 1][31:0];
            case (field)
                0: unit_header = beat[27:25];
                1: unit_header = beat[24];
                2: unit_header = beat[18:14];
                default: unit_header = beat[13] ? beat[12:5] : 0;
            endcase
        end
    endfunction

    // Status after each unit of the segment
    task build_expectations;
        integer u;
        integer k;
        integer events;
        integer substream;
        integer dialnorm;
        integer compr;
        integer first;
        integer kind;
        reg [31:0] beat0;
        begin
            events = 0;
            substream = -1;
            dialnorm = -1;
            compr = -1;
            k = 0;
            expect_events[0] = 0;
            expect_substream[0] = -1;
            expect_dialnorm[0] = -1;
            expect_compr[0] = -1;
            for (u = segment_unit_first[segment]; u < segment_unit_end[segment]; u = u + 1) begin
                first = unit_beat_first[u];
                beat0 = stim[first][31:0];
                if (unit_cut[u]) begin
                    // A cut packet changes nothing
                end else if (!unit_packet[u]) begin
                    kind = frame_events[frame_key(segment, unit_frame[u])];
                    events = events | (kind & 8'h3f);
                    substream = stim[first][37:35];
                    if (kind & 1) begin
                        dialnorm = unit_header(u, 2);
                        compr = unit_header(u, 3);
                    end
                end else if (unit_beat_last[u] >= 0) begin
                    if (unit_reject[u])
                        events = events | 8'h40;
                    else if (beat0[31:24] == 4)
                        events = events & ~beat0[6:0];
                end
                k = k + 1;
                if (k >= SEQUENCE_SIZE) begin
                    fail("segment has too many units");
                    finish_run;
                end
                expect_events[k] = events;
                expect_substream[k] = substream;
                expect_dialnorm[k] = dialnorm;
                expect_compr[k] = compr;
            end
        end
    endtask

    function integer expect_value(input integer field, input integer k);
        case (field)
            0: expect_value = expect_events[k];
            1: expect_value = expect_substream[k];
            2: expect_value = expect_dialnorm[k];
            default: expect_value = expect_compr[k];
        endcase
    endfunction

    function integer value_fits(input integer field, input integer k, input integer value);
        integer wanted;
        begin
            wanted = expect_value(field, k);
            value_fits = wanted < 0 || wanted == value;
        end
    endfunction

    // Follow one status output along the expected sequence
    task walk(input integer field, input integer value);
        integer k;
        integer j;
        integer found;
        string  names;
        begin
            names = field == 0 ? "status_events" : field == 1 ? "status_substream" :
                    field == 2 ? "status_dialnorm" : "status_compr";
            k = walk_position[field];
            if (!value_fits(field, k, value)) begin
                found = 0;
                for (j = k + 1; j <= units_accepted && !found; j = j + 1) begin
                    if (value_fits(field, j, value)) begin
                        k = j;
                        found = 1;
                    end
                end
                if (!found)
                    fail($sformatf("%s is 0x%0h, expected 0x%0h after unit %0d of the segment",
                                   names, value, expect_value(field, k), k));
            end
            if (k < units_required) begin
                found = 0;
                for (j = units_required; j <= units_accepted && !found; j = j + 1) begin
                    if (value_fits(field, j, value)) begin
                        k = j;
                        found = 1;
                    end
                end
                if (!found)
                    fail($sformatf("%s is 0x%0h, expected 0x%0h once unit %0d of the segment has ended",
                                   names, value, expect_value(field, units_required), units_required - 1));
            end
            walk_position[field] = k;
        end
    endtask

    // Expected samples of one frame
    task load_tags(input integer key, input integer present);
        integer i;
        integer tag;
        begin
            for (i = frame_pcm_first[key]; i < frame_pcm_first[key] + frame_pcm_count[key]; i = i + 1) begin
                tag = pcm[i][38:24];
                if (present && tag_table[tag][25])
                    fail($sformatf("case repeats tag 0x%0h in one frame", tag));
                tag_table[tag] = present ? {2'b10, pcm[i][23:0]} : 26'd0;
            end
        end
    endtask

    task drop_tags;
        begin
            if (loaded_key >= 0)
                load_tags(loaded_key, 0);
            loaded_key = -1;
        end
    endtask

    task next_out_frame;
        begin
            drop_tags;
            while (out_frame < segment_frames[segment] && frame_pcm_count[frame_key(segment, out_frame)] == 0)
                out_frame = out_frame + 1;
            out_received = 0;
            if (out_frame < segment_frames[segment]) begin
                loaded_key = frame_key(segment, out_frame);
                load_tags(loaded_key, 1);
            end
        end
    endtask

    task require_unit(input integer u, input integer when);
        begin
            required_unit[required_tail] = u - segment_unit_first[segment] + 1;
            required_cycle[required_tail] = when;
            required_tail = required_tail + 1;
        end
    endtask

    // Sample taken by the mixer
    task take_sample;
        integer key;
        integer tag;
        reg [25:0] entry;
        begin
            tag = m_axis_tuser;
            key = frame_key(segment, out_frame);
            if (!segment_live) begin
                fail("sample sent while the bench expects none");
            end else if (out_frame >= segment_frames[segment]) begin
                fail($sformatf("extra sample, tag 0x%0h value 0x%0h, after the last frame", tag, m_axis_tdata));
            end else begin
                if (out_received == 0 && frame_last_cycle[key] < 0)
                    fail($sformatf("frame %0d sends PCM before its last input beat", out_frame));
                entry = tag_table[tag];
                if (m_axis_tdata[31:24] != {8{m_axis_tdata[23]}})
                    fail($sformatf("frame %0d tag 0x%0h: data 0x%08h is not sign-extended", out_frame, tag, m_axis_tdata));
                if (!entry[25])
                    fail($sformatf("frame %0d: tag 0x%0h (line %0d block %0d position %0d silence %0d) is not expected",
                                   out_frame, tag, tag[13:11], tag[10:8], tag[7:0], tag[14]));
                else if (entry[24])
                    fail($sformatf("frame %0d: tag 0x%0h sent twice", out_frame, tag));
                else if (entry[23:0] != m_axis_tdata[23:0])
                    fail($sformatf("frame %0d tag 0x%0h (line %0d block %0d position %0d): got 0x%06h, expected 0x%06h",
                                   out_frame, tag, tag[13:11], tag[10:8], tag[7:0], m_axis_tdata[23:0], entry[23:0]));
                tag_table[tag] = entry | 26'h1000000;
                out_received = out_received + 1;
                samples_checked = samples_checked + 1;
                segment_samples = segment_samples + 1;
                if (m_axis_tlast && out_received != frame_pcm_count[key])
                    fail($sformatf("frame %0d: tlast on sample %0d of %0d", out_frame, out_received, frame_pcm_count[key]));
                if (!m_axis_tlast && out_received == frame_pcm_count[key])
                    fail($sformatf("frame %0d: no tlast on its last sample", out_frame));
                if (m_axis_tlast || out_received == frame_pcm_count[key]) begin
                    frame_tlast_cycle[key] = cycle_count;
                    frames_checked = frames_checked + 1;
                    $display("segment %0d frame %0d: %0d samples match, cycles %0d to %0d",
                             segment_id[segment], out_frame, out_received, frame_first_cycle[key], cycle_count);
                    require_unit(frame_unit[key], cycle_count + SETTLE);
                    out_frame = out_frame + 1;
                    next_out_frame;
                end
            end
        end
    endtask

    // Beat taken by the block
    task take_beat(input integer index);
        integer u;
        integer k;
        integer cuts_in;
        integer key;
        integer offset;
        reg [31:0] beat0;
        begin
            // Beats of a cut frame belong to no frame
            u = beat_unit[index];
            if (u >= 0 && unit_cut[u] && !unit_packet[u])
                u = -1;
            if (u >= 0) begin
                k = u - segment_unit_first[segment];
                cuts_in = k > 0 && unit_cut[u - 1];
                if (index == unit_beat_first[u]) begin
                    if (k + 1 > units_accepted)
                        units_accepted = k + 1;
                    if (!unit_packet[u]) begin
                        key = frame_key(segment, unit_frame[u]);
                        frame_first_cycle[key] = cycle_count;
                        if (long_holds && unit_beat_last[u] > index) begin
                            random_below(unit_beat_last[u] - index, offset);
                            s_hold_index = index + 1 + offset;
                        end

                        // Hold the last beat of the first two frames without PCM, one good
                        // and one with a CRC error, so that their sweeps end while the
                        // parser still waits for the check
                        if (directed_holds && quiet_held < 2 && frame_pcm_count[key] == 0 &&
                            (frame_events[key] & 3) && unit_beat_last[u] > index) begin
                            s_hold_index = unit_beat_last[u];
                            s_hold_length = 3000;
                            quiet_held = quiet_held + 1;

                        // Send a frame that fails its check without gaps and hold its last
                        // beat, so that the abort falls while the bit allocation runs. The
                        // hold grows by a cycle from frame to frame, in two groups of five,
                        // to meet each stage of the allocation pipeline.
                        end else if (directed_holds && (frame_events[key] & 6) && unit_beat_last[u] > index) begin
                            s_hold_index = unit_beat_last[u];
                            s_hold_length = 130 + hold_turn % 5 + 60 * (hold_turn / 5 % 2);
                            hold_turn = hold_turn + 1;
                            steady_until = unit_beat_last[u];

                        // Trickle the other frames without PCM, so that the parser waits
                        // for data in many of its states
                        end else if (directed_holds && (frame_events[key] & 1) && frame_pcm_count[key] == 0) begin
                            trickle_until = unit_beat_last[u];
                        end
                    end else if (out_frame < unit_frame[u] && !cuts_in) begin
                        fail($sformatf("packet at beat %0d taken before frame %0d has sent its last sample",
                                       index, out_frame));
                    end
                end

                // A packet that cuts into another is seen only once its first beat is in,
                // so it is held at its second beat
                if (unit_packet[u] && cuts_in && index == unit_beat_first[u] + 1 && out_frame < unit_frame[u])
                    fail($sformatf("packet at beat %0d, which cuts into the packet ahead, has its second beat taken before frame %0d has sent its last sample",
                                   unit_beat_first[u], out_frame));

                if (index == unit_beat_last[u]) begin
                    if (!unit_packet[u]) begin
                        key = frame_key(segment, unit_frame[u]);
                        frame_last_cycle[key] = cycle_count;
                    end else begin
                        require_unit(u, cycle_count + SETTLE);
                        beat0 = stim[unit_beat_first[u]][31:0];
                        if (beat0[31:24] == 3 && !unit_reject[u]) begin
                            enable_pending = beat0[6:0];
                            enable_wait = 16;
                        end
                    end
                end
            end
        end
    endtask

    // Checks on the outputs of the edge just passed
    task monitor;
        integer key;
        begin
            if (!rst_n) begin
                if (s_axis_tready !== 1'b0)
                    fail("s_axis_tready high with rst_n low");
                if (m_axis_tvalid !== 1'b0)
                    fail("m_axis_tvalid high with rst_n low");
                m_hold_check = 0;
                irq_quiet = 0;
            end else if (reset_seen) begin
                if ($isunknown({s_axis_tready, m_axis_tvalid, status_busy, status_events, irq}))
                    fail("control output unknown after reset");
                if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
                    fail("PCM output unknown while valid");

                // Hold PCM while the mixer stalls
                if (m_hold_check) begin
                    if (!m_axis_tvalid)
                        fail("m_axis_tvalid dropped before the mixer took the sample");
                    else if (m_axis_tdata != m_held_data || m_axis_tuser != m_held_user || m_axis_tlast != m_held_last)
                        fail("PCM output changed while the mixer stalled");
                end

                // Status along the expected sequence
                if (segment_live) begin
                    while (required_head < required_tail && required_cycle[required_head] <= cycle_count) begin
                        if (required_unit[required_head] > units_required)
                            units_required = required_unit[required_head];
                        required_head = required_head + 1;
                    end
                    walk(0, status_events);
                    walk(1, status_substream);
                    walk(2, status_dialnorm);
                    walk(3, status_compr);

                    // Interrupt follows events and enables
                    if (enable_wait > 0) begin
                        enable_wait = enable_wait - 1;
                        irq_quiet = 0;
                        if (enable_wait == 0)
                            enable_now = enable_pending;
                    end
                    if (status_events != last_events)
                        irq_quiet = 0;
                    else if (irq_quiet < 1000)
                        irq_quiet = irq_quiet + 1;
                    last_events = status_events;
                    if (irq_quiet >= 4 && irq != |(status_events & enable_now[6:0]))
                        fail($sformatf("irq is %0d with events 0x%0h and enables 0x%0h", irq, status_events, enable_now));

                    // Busy while a frame owes samples
                    if (out_frame < segment_frames[segment]) begin
                        key = frame_key(segment, out_frame);
                        if (frame_first_cycle[key] >= 0 && cycle_count >= frame_first_cycle[key] + 4 && !status_busy)
                            fail($sformatf("status_busy low while frame %0d owes samples", out_frame));
                    end
                end
            end
        end
    endtask

    // Field rate
    // The probe's taken is the unpacker's stage-1 valid, so a field shows one
    // cycle after the cycle that took it. Every cycle number below is the
    // cycle of the take, and the conditions of that cycle are the samples
    // kept from the edge before.
    //
    // A plain or GAQ run is a sequence of bins of one section whose fields
    // are all ungrouped plain (bap 3, 5, 6 to 15) or gain-adaptive (hebap 8
    // to 19), and the unpacker must take one such field every cycle from the
    // run's first field to its last. A run ends at a field of another kind
    // and with its section, so the bit allocation at a section's start and
    // the pauses around grouped, VQ and zero bins never count.
    //
    // A cycle of a run without a field fails the run, whatever holds the take
    // back, with one exception. The window may lack a chunk whose word the
    // fetch had to wait for because the frame buffer did not hold it yet,
    // which happens only when the input runs dry. Such a cycle is allowed
    // until the word arrives. Every other cycle without a field is a stall,
    // sorted for the report by what held it: field_ready low in the cycle
    // before (the four output credits are out), a missing chunk whose word
    // was already in the frame buffer, or anything else.
    function integer fast_kind(input [2:0] kind);
        fast_kind = kind == 3'd1 || kind == 3'd3 || kind == 3'd5;
    endfunction

    task clear_field_pause;
        begin
            pause_refill = 0;
            pause_held = 0;
            pause_late = 0;
            pause_other = 0;
        end
    endtask

    task close_field_run(input integer counted);
        begin
            if (run_open && counted) begin
                runs_count = runs_count + 1;
                runs_stalled = runs_stalled + run_stalled;
                runs_fields = runs_fields + run_fields;
                runs_cycles = runs_cycles + run_last - run_first + 1;
                section_run_fields = section_run_fields + run_fields;
                section_run_cycles = section_run_cycles + run_last - run_first + 1;
            end
            run_open = 0;
            run_stalled = 0;
            run_fields = 0;
            clear_field_pause;
        end
    endtask

    // Add a pause that a field of the run has ended
    task count_field_pause;
        begin
            if (pause_held > 0 && first_held < 0)
                first_held = pause_held_at;
            if (pause_late > 0 && first_late < 0)
                first_late = pause_late_at;
            if (pause_other > 0 && first_other < 0)
                first_other = pause_other_at;
            if (pause_held + pause_late + pause_other > 0)
                run_stalled = 1;
            refill_cycles = refill_cycles + pause_refill;
            held_cycles = held_cycles + pause_held;
            late_cycles = late_cycles + pause_late;
            other_cycles = other_cycles + pause_other;
            clear_field_pause;
        end
    endtask

    task close_field_section(input integer counted);
        integer cycles;
        begin
            if (section_open && section_fields > 0 && counted) begin
                cycles = section_last - section_first + 1;
                channel_sections[section_chan] = channel_sections[section_chan] + 1;
                channel_fields[section_chan] = channel_fields[section_chan] + section_fields;
                channel_cycles[section_chan] = channel_cycles[section_chan] + cycles;
                $display("fields: channel %0d section, %0d fields in %0d cycles (%0.3f a cycle), plain and GAQ runs %0d fields in %0d cycles",
                         section_chan, section_fields, cycles, 1.0 * section_fields / cycles,
                         section_run_fields, section_run_cycles);
            end
            section_open = 0;
            section_fields = 0;
            section_run_fields = 0;
            section_run_cycles = 0;
        end
    endtask

    task watch_fields;
        integer when;
        reg     chunks_now;
        reg     dry_now;
        reg     lacking;
        reg     written;
        reg     fast;
        begin
            field_hold = 1'b0;
            when = cycle_count - 1;
            chunks_now = probe_primed && probe_fetch_active && probe_slot_valid[probe_read_chunk[2]] &&
                         (probe_read_chunk[1:0] != 2'd3 || probe_slot_valid[!probe_read_chunk[2]]);
            fast = probe_taken && fast_kind(probe_kind);
            if (!rst_n)
                field_quiet = 3;

            // Mark a slot whose word the fetch waits for while the frame buffer lacks it
            lacking = probe_slot_valid[probe_read_chunk[2]] ? !probe_read_chunk[2] : probe_read_chunk[2];
            written = probe_fetch_index < probe_frame_words[9 * probe_frame_head +: 9];
            dry_slots = dry_slots & ~probe_slot_valid & {2{probe_fetch_active}};
            if (probe_fetch_active && !probe_slot_valid[lacking] && !probe_slot_pending[lacking] &&
                probe_fill_slot == lacking && !probe_read_request && !written &&
                !probe_frame_complete[probe_frame_head])
                dry_slots[lacking] = 1'b1;
            dry_now = !chunks_now && probe_primed && dry_slots[lacking];

            // Drop whatever a reset cuts
            if (field_quiet > 0 || !reset_seen) begin
                if (field_quiet > 0)
                    field_quiet = field_quiet - 1;
                close_field_run(0);
                close_field_section(0);
                take_streak = 0;
                dry_slots = 2'b00;
                dry_now = 1'b0;
            end else begin
                if (probe_taken && !mode_seen)
                    fail($sformatf("field taken in cycle %0d outside a mantissa section", when));

                // Consecutive cycles with a field
                if (probe_taken) begin
                    take_streak = take_streak + 1;
                    if (take_streak > longest_streak)
                        longest_streak = take_streak;
                end else begin
                    take_streak = 0;
                end

                // Plain and GAQ runs
                if (fast) begin
                    if (run_open) begin
                        count_field_pause;
                    end else begin
                        run_open = 1;
                        run_first = when;
                    end
                    run_fields = run_fields + 1;
                    run_last = when;
                end else if (probe_taken || !mode_seen) begin
                    close_field_run(1);
                end else if (run_open) begin
                    if (!chunks_seen && dry_seen) begin
                        pause_refill = pause_refill + 1;
                    end else if (!ready_seen_earlier) begin
                        if (pause_held == 0)
                            pause_held_at = when;
                        pause_held = pause_held + 1;
                    end else if (!chunks_seen) begin
                        if (pause_late == 0)
                            pause_late_at = when;
                        pause_late = pause_late + 1;
                    end else begin
                        if (pause_other == 0)
                            pause_other_at = when;
                        pause_other = pause_other + 1;
                    end
                end

                // Mantissa sections
                if (probe_taken) begin
                    if (section_fields == 0) begin
                        section_first = when;
                        section_chan = probe_chan;
                    end
                    section_fields = section_fields + 1;
                    section_last = when;
                end
                if (mode_seen)
                    section_open = 1;
                else
                    close_field_section(1);

                // Stall injection for the self test
                // The cycle is one in which the unpacker would take the next
                // field of the same bin, with chunks at hand and field_ready
                // high the cycle before, so the monitor sorts it under other
                // stalls, apart from every stall of the design itself.
                if (field_stall_at > 0 && !field_stall_done && fast && !probe_last &&
                    runs_fields + run_fields >= field_stall_at && chunks_now && ready_seen) begin
                    if (!probe_can_hold) begin
                        fail("the probe of this build cannot hold the take low");
                        field_stall_done = 1;
                    end else if (probe_take) begin
                        field_hold = 1'b1;
                        field_stall_done = 1;
                        $display("field stall: holding the unpacker's take low in cycle %0d", cycle_count);
                    end
                end
            end

            ready_seen_earlier = ready_seen;
            ready_seen = probe_field_ready;
            chunks_seen = chunks_now;
            dry_seen = dry_now;
            mode_seen = probe_mode;
        end
    endtask

    // Field figures of the workload
    task report_fields;
        integer channel;
        real    rate;
        real    lowest;
        begin
            if (!probe_present) begin
                $display("note: this build has no field probe, so the field rate is not measured");
                if (field_stall_at > 0)
                    fail("+field_stall needs a build with the field probe");
            end else begin
                lowest = 2.0;
                for (channel = 0; channel < 8; channel = channel + 1) begin
                    if (channel_cycles[channel] > 0) begin
                        rate = 1.0 * channel_fields[channel] / channel_cycles[channel];
                        $display("fields: channel %0d, %0d sections, %0d fields in %0d cycles, %0.3f a cycle",
                                 channel, channel_sections[channel], channel_fields[channel], channel_cycles[channel], rate);
                        if (rate < lowest)
                            lowest = rate;
                    end
                end
                if (runs_fields == 0 || lowest > 1.0) begin
                    fail("no plain or GAQ run seen, so the field rate is not measured");
                end else begin
                    $display("FIGURE field_run_cycles %0d", longest_streak);
                    $display("FIGURE mantissa_fields_per_cycle %0.3f", lowest);
                    $display("FIGURE plain_gaq_fields_per_cycle %0.3f", 1.0 * runs_fields / runs_cycles);
                    $display("FIGURE plain_gaq_held_cycles %0d", held_cycles);
                end
                if (field_stall_at > 0 && !field_stall_done)
                    fail($sformatf("no cycle found to hold the take low after %0d plain and GAQ fields", field_stall_at));
            end
        end
    endtask

    // Next beat the demux would send
    function integer source_index(input integer dummy);
        if (rest_ptr < rest_end)
            source_index = rest_ptr;
        else if (live_ptr < live_limit)
            source_index = live_ptr;
        else
            source_index = -1;
    endfunction

    // End of the packet that holds a beat, within its segment
    function integer packet_end(input integer index);
        integer j;
        integer seg_end;
        integer i;
        begin
            seg_end = stim_count + 1;
            for (i = 0; i < segment_count; i = i + 1)
                if (index >= segment_beat_first[i] && index < segment_beat_end[i])
                    seg_end = segment_beat_end[i];
            j = index;
            while (j + 1 < seg_end && !stim_last(j) && !stim_first(j + 1))
                j = j + 1;
            packet_end = j + 1;
        end
    endfunction

    // Cut the input at reset like a demux that keeps going
    task cut_input;
        integer next;
        integer holding;
        begin
            holding = s_axis_tvalid && !s_taken;
            if (holding)
                next = offered_index;
            else if (rest_ptr < rest_end)
                next = rest_ptr;
            else if (live_ptr < live_end)
                next = live_ptr;
            else
                next = -1;
            if (next >= 0 && !stim_first(next) && last_taken >= 0 && !stim_last(last_taken)) begin
                rest_ptr = next;
                rest_end = packet_end(next);
                offered_rest = 1;
                $display("reset cuts a packet: %0d more beats follow without a first-beat mark", rest_end - rest_ptr);
            end else begin
                rest_ptr = 0;
                rest_end = 0;
                if (holding)
                    s_axis_tvalid = 1'b0;
            end
            live_ptr = 0;
            live_end = 0;
            live_limit = 0;
        end
    endtask

    task offer(input integer index, input integer rest);
        begin
            s_axis_tvalid = 1'b1;
            s_axis_tdata = stim[index][31:0];
            s_axis_tlast = stim[index][32];
            s_axis_tuser = stim[index][37:33];
            offered_index = index;
            offered_rest = rest;
            s_taken = 0;
        end
    endtask

    // Whether the frame in output is the silence of a failed frame
    function integer silence_owed(input integer dummy);
        integer key;
        begin
            key = frame_key(segment, out_frame);
            silence_owed = segment_live && out_frame < segment_frames[segment] &&
                           frame_pcm_count[key] > 0 && (frame_events[key] & 7'h1e) != 0;
        end
    endfunction

    // Inputs for the next edge
    task drive;
        integer r;
        integer index;
        begin
            if (cut_pending && !rst_n) begin
                cut_input;
                cut_pending = 0;
            end
            rst_n = rst_next;

            // Mixer side
            if (force_offer) begin
                m_axis_tready = 1'b1;
            end else if (silence_throttle && silence_owed(0)) begin
                m_axis_tready = cycle_count % 256 < 64;
            end else if (m_hold_left > 0) begin
                m_axis_tready = 1'b0;
                m_hold_left = m_hold_left - 1;
            end else begin
                random_below(100, r);
                m_axis_tready = r >= ready_low_percent;
                if (long_holds) begin
                    random_below(4000, r);
                    if (r == 0) begin
                        random_below(2500, r);
                        m_hold_left = 500 + r;
                        $display("mixer holds m_axis_tready low for %0d cycles", m_hold_left);
                    end
                end
            end

            // Demux side, holding an offered beat until taken
            if (!(s_axis_tvalid && !s_taken)) begin
                s_axis_tvalid = 1'b0;
                index = source_index(0);
                if (index >= 0) begin
                    if (force_offer) begin
                        offer(index, rest_ptr < rest_end);
                    end else if (s_hold_left > 0) begin
                        s_hold_left = s_hold_left - 1;
                    end else if (index == s_hold_index) begin
                        if (s_hold_length > 0) begin
                            s_hold_left = s_hold_length;
                        end else begin
                            random_below(2000, r);
                            s_hold_left = 500 + r;
                        end
                        s_hold_index = -1;
                        $display("demux holds s_axis_tvalid low for %0d cycles inside a frame", s_hold_left);
                    end else begin
                        random_below(100, r);
                        if (r >= (index <= steady_until ? 0 : index <= trickle_until ? 85 : gap_percent))
                            offer(index, rest_ptr < rest_end);
                    end
                end
            end
            force_offer = 0;
        end
    endtask

    // Transfers at the next edge
    task account;
        begin
            if (m_axis_tvalid && m_axis_tready)
                take_sample;
            m_hold_check = m_axis_tvalid && !m_axis_tready;
            m_held_data = m_axis_tdata;
            m_held_user = m_axis_tuser;
            m_held_last = m_axis_tlast;

            if (s_axis_tvalid && s_axis_tready) begin
                s_taken = 1;
                last_taken = offered_index;
                if (offered_rest) begin
                    rest_ptr = rest_ptr + 1;
                end else begin
                    live_ptr = live_ptr + 1;
                    if (segment_live)
                        take_beat(offered_index);
                end
                quiet_cycles = 0;
            end
            if (m_axis_tvalid && m_axis_tready)
                quiet_cycles = 0;
        end
    endtask

    // One clock: checks, inputs and transfers, then the sequence goes on.
    // The work sits in an always block and not in the cycle task, because the
    // simulator inlines a task at every call and the build then grows tenfold.
    event   cycle_done;
    integer bench_running;

    // Skip the falling edge at time 0
    // A gate-level run can start the clock high, so the first falling edge
    // comes before any rising edge, when no register has seen the reset.
    always @(negedge clk) begin
        if (bench_running == 1 && !finished && $realtime > 0.0) begin
            cycle_count = cycle_count + 1;
            monitor;
            if (probe_present)
                watch_fields;
            drive;
            account;
            quiet_cycles = quiet_cycles + 1;
            if (m_hold_left > 0 || s_hold_left > 0)
                quiet_cycles = 0;
            if (quiet_cycles > 100000) begin
                fail("watchdog: no transfer for 100000 cycles");
                finish_run;
            end
            if (cycle_count > max_cycles) begin
                fail($sformatf("watchdog: run exceeds %0d cycles", max_cycles));
                finish_run;
            end
            -> cycle_done;
        end
    end

    task cycle;
        @(cycle_done);
    endtask

    // Reset the block, cutting whatever is in flight
    task reset_block(input integer length);
        integer i;
        begin
            reset_count = reset_count + 1;
            $display("reset %0d: rst_n low for %0d cycles at cycle %0d", reset_count, length, cycle_count);
            rst_next = 1'b0;
            cut_pending = 1;
            cycle;
            segment_live = 0;
            for (i = 1; i < length; i = i + 1)
                cycle;
            reset_seen = 1;
            rst_next = 1'b1;
        end
    endtask

    // Expect a segment from the reset state and offer its first beat at once
    task start_segment(input integer position);
        integer f;
        integer key;
        begin
            drop_tags;
            segment = position;
            build_expectations;
            for (f = 0; f < segment_frames[segment]; f = f + 1) begin
                key = frame_key(segment, f);
                frame_first_cycle[key] = -1;
                frame_last_cycle[key] = -1;
                frame_tlast_cycle[key] = -1;
            end
            walk_position[0] = 0;
            walk_position[1] = 0;
            walk_position[2] = 0;
            walk_position[3] = 0;
            units_accepted = 0;
            units_required = 0;
            required_head = 0;
            required_tail = 0;
            enable_now = 0;
            enable_wait = 0;
            irq_quiet = 0;
            last_events = 0;
            segment_samples = 0;
            segment_start_cycle = cycle_count;
            out_frame = 0;
            next_out_frame;
            live_ptr = segment_beat_first[segment];
            live_end = segment_beat_end[segment];
            live_limit = live_end;
            force_offer = 1;
            segment_live = 1;
            $display("segment %0d of case %s: %0d frames, %0d units, beats %0d to %0d",
                     segment_id[segment], case_name, segment_frames[segment],
                     segment_unit_end[segment] - segment_unit_first[segment],
                     segment_beat_first[segment], segment_beat_end[segment] - 1);
        end
    endtask

    function integer input_done(input integer dummy);
        input_done = rest_ptr >= rest_end && live_ptr >= live_end && !(s_axis_tvalid && !s_taken);
    endfunction

    task wait_input_limit;
        while (rest_ptr < rest_end || live_ptr < live_limit || (s_axis_tvalid && !s_taken))
            cycle;
    endtask

    // Wait for the segment's last sample, then for idle, then check status
    task finish_segment;
        integer waited;
        begin
            while (!input_done(0) || out_frame < segment_frames[segment])
                cycle;
            waited = 0;
            if (segment_open_end[segment]) begin
                repeat (300) cycle;
            end else begin
                while (status_busy !== 1'b0) begin
                    cycle;
                    waited = waited + 1;
                    if (waited > 50000) begin
                        fail("status_busy stays high after the segment's last sample");
                        finish_run;
                    end
                end
            end
            repeat (SETTLE) cycle;
            units_required = segment_unit_end[segment] - segment_unit_first[segment];
            required_head = required_tail;
            cycle;
            segments_checked = segments_checked + 1;
            $display("segment %0d checked: %0d frames, %0d samples, events 0x%0h, cycles %0d",
                     segment_id[segment], segment_frames[segment], segment_samples, status_events,
                     cycle_count - segment_start_cycle);
        end
    endtask

    task run_segment(input integer position);
        begin
            start_segment(position);
            finish_segment;
        end
    endtask

    task run_case(input integer first_reset);
        integer s;
        integer length;
        begin
            for (s = 0; s < segment_count; s = s + 1) begin
                length = (s + first_reset) % 3 == 0 ? 8 : (s % 3 == 1 ? 11 : 24);
                reset_block(length);
                run_segment(s);
            end
        end
    endtask

    // Cut points
    localparam CUT_BEATS   = 0;
    localparam CUT_SAMPLES = 1;
    localparam CUT_CYCLES  = 2;

    task run_until_cut(input integer mode, input integer amount);
        integer done;
        begin
            done = 0;
            while (!done) begin
                case (mode)
                    CUT_BEATS:   done = live_ptr - segment_beat_first[segment] >= amount || input_done(0);
                    CUT_SAMPLES: done = segment_samples >= amount || out_frame >= segment_frames[segment];
                    default:     done = cycle_count - segment_start_cycle >= amount;
                endcase
                if (!done)
                    cycle;
            end
        end
    endtask

    function integer first_frame_unit(input integer position);
        integer u;
        begin
            first_frame_unit = -1;
            for (u = segment_unit_end[position] - 1; u >= segment_unit_first[position]; u = u - 1)
                if (!unit_packet[u] && unit_beat_last[u] >= 0)
                    first_frame_unit = u;
        end
    endfunction

    // Longest packet of a segment, an open one counting as longest
    function integer long_packet_unit(input integer position);
        integer u;
        integer beats;
        integer longest;
        begin
            long_packet_unit = -1;
            longest = 1;
            for (u = segment_unit_first[position]; u < segment_unit_end[position]; u = u + 1) begin
                if (unit_packet[u]) begin
                    beats = unit_beat_last[u] < 0 ? STIM_SIZE : unit_beat_last[u] - unit_beat_first[u] + 1;
                    if (beats > longest) begin
                        longest = beats;
                        long_packet_unit = u;
                    end
                end
            end
        end
    endfunction

    function integer first_output_frame(input integer position);
        integer f;
        begin
            first_output_frame = -1;
            for (f = segment_frames[position] - 1; f >= 0; f = f - 1)
                if (frame_pcm_count[frame_key(position, f)] > 0)
                    first_output_frame = f;
        end
    endfunction

    // Cut a segment in one phase: 0 packet, 1 frame input, 2 decode, 3 output
    task cut_segment(input integer position, input integer phase, input integer length);
        integer u;
        integer f;
        integer beats;
        integer key;
        begin
            start_segment(position);
            u = first_frame_unit(position);
            f = first_output_frame(position);
            if (phase == 0 && long_packet_unit(position) < 0)
                phase = 1;
            if ((phase == 2 || phase == 3) && f < 0)
                phase = 1;
            case (phase)
                0: begin
                    u = long_packet_unit(position);
                    beats = unit_beat_last[u] >= 0 ? unit_beat_last[u] - unit_beat_first[u] + 1 : segment_beat_end[position] - unit_beat_first[u];
                    beats = beats / 2 > 300 ? 300 : beats / 2;
                    $display("cut at beat %0d of a configuration packet", beats);
                    run_until_cut(CUT_BEATS, unit_beat_first[u] + beats - segment_beat_first[position]);
                end
                1: begin
                    $display("cut during frame input");
                    if (u >= 0)
                        run_until_cut(CUT_BEATS, (unit_beat_first[u] + unit_beat_last[u]) / 2 - segment_beat_first[position]);
                    else
                        run_until_cut(CUT_BEATS, 1);
                end
                2: begin
                    $display("cut during decode");
                    key = frame_key(position, f);
                    run_until_cut(CUT_BEATS, unit_beat_last[frame_unit[key]] + 1 - segment_beat_first[position]);
                    repeat (400) cycle;
                    if (out_frame != f || out_received != 0)
                        $display("note: frame %0d already sends PCM at the cut", f);
                end
                default: begin
                    $display("cut during PCM output");
                    run_until_cut(CUT_SAMPLES, frame_pcm_count[frame_key(position, f)] / 2);
                end
            endcase
            reset_block(length);
        end
    endtask

    // Tests
    task test_plain(input string name);
        begin
            gap_percent = 5;
            ready_low_percent = 5;
            load_case(name);
            run_case(0);
        end
    endtask

    task test_plain_exponents;
        begin
            test_plain("plain");
            load_case("exponents");
            run_case(1);
        end
    endtask

    task test_coupling;
        begin
            test_plain("coupling");
            load_case("coupling_off");
            run_case(1);
        end
    endtask

    task test_config;
        integer s;
        integer u;
        integer idle_first;
        string  cut_kind;
        string  cutter_kind;
        begin
            gap_percent = 5;
            ready_low_percent = 5;
            load_case("config");
            idle_first = 0;
            for (s = 0; s < segment_count; s = s + 1) begin
                reset_block(s % 2 == 0 ? 8 : 13);
                start_segment(s);
                for (u = segment_unit_first[s]; u < segment_unit_end[s]; u = u + 1) begin
                    if (unit_packet[u] && u > segment_unit_first[s] && !unit_packet[u - 1]) begin
                        idle_first = !idle_first;
                        if (idle_first) begin
                            live_limit = unit_beat_first[u];
                            wait_input_limit;
                            while (out_frame < unit_frame[u] || status_busy)
                                cycle;
                            repeat (20) cycle;
                            $display("packet at beat %0d into an idle block", unit_beat_first[u]);
                            live_limit = live_end;
                        end
                    end
                end
                finish_segment;
            end
        end
    endtask

    task test_stalls;
        begin
            gap_percent = 30;
            ready_low_percent = 30;
            long_holds = 1;
            load_case("coupling");
            run_case(0);
            load_case("plain");
            run_case(1);
        end
    endtask

    task test_reset_mid;
        integer s;
        integer n;
        integer lengths [0:7];
        begin
            lengths[0] = 8;
            lengths[1] = 9;
            lengths[2] = 8;
            lengths[3] = 17;
            lengths[4] = 8;
            lengths[5] = 40;
            lengths[6] = 8;
            lengths[7] = 12;
            load_case("reset");
            reset_block(8);
            n = 0;
            for (s = 0; s < segment_count; s = s + 1) begin
                cut_segment(s, s % 4, lengths[n % 8]);
                n = n + 1;
                cut_segment(s, (s + 2) % 4, lengths[n % 8]);
                n = n + 1;
                run_segment(s);
                reset_block(lengths[n % 8]);
                n = n + 1;
            end
        end
    endtask

    task test_reset_random;
        integer r;
        integer s;
        integer mode;
        integer amount;
        integer total;
        integer key;
        integer f;
        begin
            gap_percent = 10;
            ready_low_percent = 10;
            load_case("reset");
            reset_block(8);
            for (r = 0; r < 8; r = r + 1) begin
                random_below(segment_count, s);
                random_below(3, mode);
                start_segment(s);
                case (mode)
                    CUT_BEATS: begin
                        random_below(segment_beat_end[s] - segment_beat_first[s] + 1, amount);
                        $display("random cut after %0d beats", amount);
                    end
                    CUT_SAMPLES: begin
                        total = 0;
                        for (f = 0; f < segment_frames[s]; f = f + 1) begin
                            key = frame_key(s, f);
                            total = total + frame_pcm_count[key];
                        end
                        random_below(total + 1, amount);
                        $display("random cut after %0d samples", amount);
                    end
                    default: begin
                        random_below(20000, amount);
                        $display("random cut after %0d cycles", amount);
                    end
                endcase
                run_until_cut(mode, amount);
                reset_block(8);
            end
            gap_percent = 0;
            ready_low_percent = 0;
            random_below(segment_count, s);
            $display("clean segment after random resets");
            run_segment(s);
        end
    endtask

    task test_directed;
        integer u;
        integer key;
        begin
            gap_percent = 5;
            ready_low_percent = 5;
            directed_holds = 1;
            load_case("directed");
            reset_block(8);
            start_segment(0);
            for (u = segment_unit_first[0] + 1; u < segment_unit_end[0]; u = u + 1) begin
                key = frame_key(0, unit_frame[u]);
                if (!unit_packet[u] && ((frame_events[key] & 6) || frame_pcm_count[key] == 0)) begin
                    // Offer the frame to an idle block, which then parses it as it arrives
                    live_limit = unit_beat_first[u];
                    wait_input_limit;
                    while (out_frame < unit_frame[u] || status_busy)
                        cycle;
                    live_limit = live_end;
                end
            end
            finish_segment;
        end
    endtask

    // Cut packets
    // Each cut packet is followed by a pause, so that the block has taken
    // and begun its beats when the next first-beat mark comes. Every other
    // cut frame meets an idle block, so that the unpacker starts its header.
    task test_cut_packet;
        integer u;
        integer idle_first;
        string  cut_kind;
        string  cutter_kind;
        begin
            gap_percent = 5;
            ready_low_percent = 5;
            load_case("cut_packet");
            reset_block(8);
            start_segment(0);
            idle_first = 1;
            for (u = segment_unit_first[0]; u < segment_unit_end[0]; u = u + 1) begin
                if (unit_cut[u]) begin
                    live_limit = unit_beat_first[u];
                    wait_input_limit;
                    if (!unit_packet[u]) begin
                        idle_first = !idle_first;
                        if (idle_first)
                            while (out_frame < unit_frame[u] || status_busy)
                                cycle;
                    end
                    live_limit = unit_beat_first[u + 1];
                    wait_input_limit;
                    repeat (300) cycle;
                    cut_kind = unit_packet[u] ? "packet" : "frame";
                    cutter_kind = unit_packet[u + 1] ? "packet" : "frame";
                    $display("%s at beats %0d to %0d cut by the %s at beat %0d",
                             cut_kind, unit_beat_first[u], unit_beat_first[u + 1] - 1, cutter_kind, unit_beat_first[u + 1]);
                    if (unit_packet[u + 1] && out_frame >= unit_frame[u + 1])
                        $display("note: no frame owes samples when the packet at beat %0d comes", unit_beat_first[u + 1]);
                    live_limit = live_end;
                end
            end
            finish_segment;
        end
    endtask

    // Failed frames, each followed at once by a configuration packet
    // The mixer takes the silence in one 64-cycle stretch in four, so that
    // its last samples wait in the block after the last one is made.
    task test_silence_hold;
        begin
            gap_percent = 0;
            ready_low_percent = 0;
            directed_holds = 0;
            silence_throttle = 1;
            load_case("silence_hold");
            run_case(0);
        end
    endtask

    // Runs of more than one case
    // The sign-off bench allows twelve runs, so newer cases run after an
    // earlier case of their kind.
    task test_config_cuts;
        begin
            test_config;
            test_cut_packet;
        end
    endtask

    task test_errors;
        begin
            test_plain("errors");
            test_plain("header_end");
            test_plain("silence_acmod4");
        end
    endtask

    task test_directed_silence;
        begin
            test_directed;
            test_silence_hold;
        end
    endtask

    task test_workload;
        integer s;
        integer u;
        integer key;
        integer f;
        integer frame_cycles;
        integer any_surround;
        integer largest;
        begin
            load_case("workload");
            any_surround = 0;
            largest = 0;
            for (s = 0; s < segment_count; s = s + 1) begin
                reset_block(8);
                start_segment(s);
                for (u = segment_unit_first[s]; u < segment_unit_end[s]; u = u + 1) begin
                    if (!unit_packet[u] && u > segment_unit_first[s]) begin
                        live_limit = unit_beat_first[u];
                        wait_input_limit;
                        while (out_frame < unit_frame[u] || status_busy)
                            cycle;
                        live_limit = live_end;
                    end
                end
                finish_segment;
                for (f = 0; f < segment_frames[s]; f = f + 1) begin
                    key = frame_key(s, f);
                    u = frame_unit[key];
                    if (frame_tlast_cycle[key] >= 0) begin
                        frame_cycles = frame_tlast_cycle[key] - frame_first_cycle[key];
                        $display("segment %0d frame %0d: acmod %0d lfeon %0d, %0d cycles from first beat to last sample",
                                 segment_id[s], f, unit_header(u, 0), unit_header(u, 1), frame_cycles);
                        if (unit_header(u, 0) == 7 && unit_header(u, 1) == 1) begin
                            any_surround = 1;
                            if (frame_cycles > workload_max)
                                workload_max = frame_cycles;
                        end
                        if (frame_cycles > largest)
                            largest = frame_cycles;
                    end
                end
            end
            if (!any_surround) begin
                $display("note: the workload has no 5.1 frame, the figure covers every frame");
                workload_max = largest;
            end
            $display("FIGURE frame_cycles %0d", workload_max);
            if (workload_max > 16000)
                fail($sformatf("frame takes %0d cycles, limit 16000", workload_max));
            report_fields;
        end
    endtask

    // Main sequence
    initial begin
        integer i;

        rst_n = 1'b0;
        rst_next = 1'b0;
        s_axis_tdata = 32'd0;
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        s_axis_tuser = 5'd0;
        m_axis_tready = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 16'd0;

        bench_running = 0;
        cycle_count = 0;
        error_count = 0;
        reset_count = 0;
        frames_checked = 0;
        samples_checked = 0;
        frames_expected = 0;
        samples_expected = 0;
        segments_checked = 0;
        quiet_cycles = 0;
        segment = 0;
        segment_live = 0;
        segment_count = 0;
        out_frame = 0;
        out_received = 0;
        units_accepted = 0;
        units_required = 0;
        required_head = 0;
        required_tail = 0;
        enable_now = 0;
        enable_pending = 0;
        enable_wait = 0;
        irq_quiet = 0;
        last_events = 7'd0;
        live_ptr = 0;
        live_end = 0;
        live_limit = 0;
        rest_ptr = 0;
        rest_end = 0;
        offered_index = 0;
        offered_rest = 0;
        s_taken = 1;
        last_taken = -1;
        cut_pending = 0;
        force_offer = 0;
        gap_percent = 0;
        ready_low_percent = 0;
        long_holds = 0;
        directed_holds = 0;
        silence_throttle = 0;
        quiet_held = 0;
        hold_turn = 0;
        s_hold_left = 0;
        s_hold_index = -1;
        s_hold_length = 0;
        trickle_until = -1;
        steady_until = -1;
        m_hold_left = 0;
        m_hold_check = 0;
        m_held_data = 32'd0;
        m_held_user = 15'd0;
        m_held_last = 1'b0;
        reset_seen = 0;
        workload_max = 0;
        field_hold = 1'b0;
        field_stall_done = 0;
        field_quiet = 0;
        mode_seen = 1'b0;
        chunks_seen = 1'b0;
        dry_seen = 1'b0;
        dry_slots = 2'b00;
        ready_seen = 1'b0;
        ready_seen_earlier = 1'b0;
        take_streak = 0;
        longest_streak = 0;
        section_open = 0;
        section_fields = 0;
        section_run_fields = 0;
        section_run_cycles = 0;
        run_open = 0;
        run_stalled = 0;
        run_fields = 0;
        clear_field_pause;
        runs_count = 0;
        runs_stalled = 0;
        runs_fields = 0;
        runs_cycles = 0;
        refill_cycles = 0;
        held_cycles = 0;
        late_cycles = 0;
        other_cycles = 0;
        first_held = -1;
        first_late = -1;
        first_other = -1;
        for (i = 0; i < 8; i = i + 1) begin
            channel_sections[i] = 0;
            channel_fields[i] = 0;
            channel_cycles[i] = 0;
        end
        finished = 0;
        loaded_key = -1;
        for (i = 0; i < 32768; i = i + 1)
            tag_table[i] = 26'd0;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "plain";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h9e3779b9 ^ seed;
        if (random_state == 0)
            random_state = 1;
        if (!$value$plusargs("max_cycles=%d", max_cycles))
            max_cycles = 3000000;
        if (!$value$plusargs("field_stall=%d", field_stall_at))
            field_stall_at = 0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.111;
        $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
        bench_running = 1;

        case (test_name)
            "config":       test_config_cuts;
            "plain":        test_plain_exponents;
            "exponents":    test_plain("exponents");
            "aht":          test_plain("aht");
            "coupling":     test_coupling;
            "spx":          test_plain("spx");
            "blksw":        test_plain("blksw");
            "errors":       test_errors;
            "stalls":       test_stalls;
            "reset_mid":    test_reset_mid;
            "reset_random": test_reset_random;
            "workload":     test_workload;
            "directed":     test_directed_silence;
            "cut_packet":   test_cut_packet;
            "silence_acmod4": test_plain("silence_acmod4");
            "silence_hold": test_silence_hold;
            "header_end":   test_plain("header_end");
            default:        fail({"unknown test ", test_name});
        endcase
        finish_run;
    end

endmodule
