// PCM output register and line marks

module adec_window_output (
    input  wire        clk,
    input  wire        reset,
    input  wire        rst_n,

    // FIFO head: last, silence, tag, sample
    input  wire        fifo_valid,
    input  wire [39:0] fifo_head,
    output wire        fifo_pop,

    // Line marks
    input  wire        set_end,
    input  wire [2:0]  set_line,
    input  wire        line_clear_valid,
    input  wire [7:0]  line_clear_mask,
    output reg  [7:0]  line_marks,

    output reg         frame_done,

    // PCM stream
    output wire [31:0] m_axis_tdata,
    output reg         m_axis_tvalid,
    input  wire        m_axis_tready,
    output reg         m_axis_tlast,
    output reg  [14:0] m_axis_tuser
);

    reg  [23:0] sample;
    wire        load;

    assign load     = ~m_axis_tvalid | m_axis_tready;
    assign fifo_pop = load & fifo_valid;

    // Hold valid low from the first edge of a reset
    always @(posedge clk) begin
        m_axis_tvalid <= (load ? fifo_valid : m_axis_tvalid) & rst_n;
    end

    always @(posedge clk) begin
        if (reset) begin
            m_axis_tlast <= 1'b0;
            m_axis_tuser <= 15'd0;
        end else if (fifo_pop) begin
            m_axis_tlast <= fifo_head[39];
            m_axis_tuser <= fifo_head[38:24];
        end
    end

    always @(posedge clk) begin
        if (fifo_pop)
            sample <= fifo_head[23:0];
    end

    assign m_axis_tdata = {{8{sample[23]}}, sample};

    always @(posedge clk) begin
        if (reset)
            frame_done <= 1'b0;
        else
            frame_done <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end

    // Clear a line's mark at the end of its set; a clear request wins
    always @(posedge clk) begin
        if (reset)
            line_marks <= 8'hff;
        else
            line_marks <= (line_marks & ~(set_end ? 8'd1 << set_line : 8'd0))
                        | (line_clear_valid ? line_clear_mask : 8'd0);
    end

endmodule
