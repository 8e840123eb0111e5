// Coefficient store

module adec_coef_store (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,
    input  wire         abort,

    input  wire         read_request,
    input  wire [7:0]   read_address,
    output wire [255:0] read_data,

    input  wire         coef_valid,
    output wire         coef_ready,
    input  wire [7:0]   coef_bin,
    input  wire [143:0] coef_data,
    input  wire [15:0]  coef_side,
    input  wire         coef_last,

    input  wire [3:1]   main_base,
    input  wire [3:1]   cpl_base,
    input  wire         side_enable,
    input  wire         cplinu,
    input  wire [7:0]   cplstrt,
    input  wire [7:0]   cplend,

    output wire [7:0]   write_bin,
    input  wire         write_allowed,
    output wire         section_written,
    output wire         port_wanted
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] READ    = 3'd1;
    localparam [2:0] ISSUED  = 3'd2;
    localparam [2:0] WAIT    = 3'd3;
    localparam [2:0] MERGE   = 3'd4;
    localparam [2:0] PENDING = 3'd5;

    reg  [2:0]   state;
    reg  [7:0]   bin;
    reg  [143:0] blocks;
    reg  [15:0]  side;
    reg          last;
    reg  [3:1]   base;
    reg          side_write;
    reg  [255:0] merged;
    reg          port_enable;
    reg          port_write;
    reg  [7:0]   port_address;

    wire         accept;
    wire         in_cpl;
    wire         bin_read;
    wire         bin_write;
    wire [255:0] merge_word;

    // Take a bin whenever idle, so the handshake never waits on the lanes' reads
    assign coef_ready = (state == IDLE);
    assign accept     = coef_ready && coef_valid;

    assign in_cpl = cplinu && (coef_bin >= cplstrt) && (coef_bin < cplend);

    // Reads for the lanes win the port
    assign bin_read  = !read_request && (accept || (state == READ));
    assign bin_write = !read_request && write_allowed && ((state == MERGE) || (state == PENDING));

    always @(posedge clk) begin
        if (reset || abort) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (accept)
                        state <= bin_read ? ISSUED : READ;
                end
                READ: begin
                    if (bin_read)
                        state <= ISSUED;
                end
                ISSUED: begin
                    state <= WAIT;
                end
                WAIT: begin
                    state <= MERGE;
                end
                default: begin
                    if (bin_write)
                        state <= IDLE;
                    else
                        state <= PENDING;
                end
            endcase
        end
    end

    // Hold the bin while its word is read
    always @(posedge clk) begin
        if (accept) begin
            bin        <= coef_bin;
            blocks     <= coef_data;
            side       <= coef_side;
            last       <= coef_last;
            base       <= in_cpl ? cpl_base : main_base;
            side_write <= side_enable;
        end
    end

    // Place block b in slot (base + b) mod 10. The slot's block is worked out
    // from the base while the word is read, so the merge is only a select.
    // Bases are even, so bit 0 of the block is that of the slot.
    genvar slot;

    generate
        for (slot = 0; slot < 10; slot = slot + 1) begin : slots
            localparam [4:0] SLOT = slot;

            wire [4:0] offset;
            wire [4:0] block;
            wire [2:0] slot_block;
            reg  [2:1] slot_pair;
            reg        slot_owned;

            assign offset     = SLOT + 5'd10 - {1'b0, base, 1'b0};
            assign block      = (offset >= 5'd10) ? offset - 5'd10 : offset;
            assign slot_block = {slot_pair, SLOT[0]};

            always @(posedge clk) begin
                slot_pair  <= block[2:1];
                slot_owned <= (block < 5'd6);
            end

            assign merge_word[24*slot+23:24*slot] = slot_owned ? blocks[24*slot_block+:24] : read_data[24*slot+23:24*slot];
        end
    endgenerate

    assign merge_word[255:240] = side_write ? side : read_data[255:240];

    always @(posedge clk) begin
        if (state == MERGE)
            merged <= merge_word;
    end

    // Ask the sweep to hold its reads while a bin waits for the port
    assign port_wanted = (state == READ) || ((state == IDLE) && coef_valid) ||
                         (((state == MERGE) || (state == PENDING)) && write_allowed);

    assign write_bin       = bin;
    assign section_written = bin_write && last;

    // Drive the macro from registers, one cycle after the port is granted.
    // The merged word stays put until the next bin's merge, so it feeds the
    // macro's write data directly.
    always @(posedge clk) begin
        if (reset) begin
            port_enable  <= 1'b0;
            port_write   <= 1'b0;
            port_address <= 8'd0;
        end else begin
            port_enable  <= read_request || bin_read || bin_write;
            port_write   <= bin_write;
            port_address <= read_request ? read_address : (state == IDLE ? coef_bin : bin);
        end
    end

    adec_sram_256x256 memory (
        .clk        (clk),
        .reset      (reset),
        .test_enable (test_enable),
        .enable     (port_enable),
        .write      (port_write),
        .address    (port_address),
        .write_data (merged),
        .read_data  (read_data)
    );

endmodule
