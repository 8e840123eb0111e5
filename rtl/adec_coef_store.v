// Coefficient store

module adec_coef_store (
    input  wire         clk,
    input  wire         reset,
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

    input  wire [3:0]   main_base,
    input  wire [3:0]   cpl_base,
    input  wire         side_enable,
    input  wire         cplinu,
    input  wire [7:0]   cplstrt,
    input  wire [7:0]   cplend,

    output wire [7:0]   write_bin,
    input  wire         write_allowed,
    output wire         section_written
);

    localparam IDLE    = 2'd0;
    localparam WAIT    = 2'd1;
    localparam MERGE   = 2'd2;
    localparam PENDING = 2'd3;

    reg  [1:0]   state;
    reg  [7:0]   bin;
    reg  [143:0] blocks;
    reg  [15:0]  side;
    reg          last;
    reg  [3:0]   base;
    reg          side_write;
    reg  [255:0] merged;

    wire         accept;
    wire         in_cpl;
    wire         write_now;
    wire         write_late;
    wire [255:0] merge_word;
    wire [255:0] write_word;
    wire         sram_enable;
    wire         sram_write;
    wire [7:0]   sram_address;

    // Reads for the lanes win the port
    assign accept     = (state == IDLE) && coef_valid && !read_request;
    assign coef_ready = (state == IDLE) && !read_request;

    assign in_cpl = cplinu && (coef_bin >= cplstrt) && (coef_bin < cplend);

    always @(posedge clk) begin
        if (reset || abort) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (accept)
                        state <= WAIT;
                end
                WAIT: begin
                    state <= MERGE;
                end
                MERGE: begin
                    if (write_now)
                        state <= IDLE;
                    else
                        state <= PENDING;
                end
                default: begin
                    if (write_late)
                        state <= IDLE;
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

    // Place block b in slot (base + b) mod 10
    genvar slot;

    generate
        for (slot = 0; slot < 10; slot = slot + 1) begin : slots
            wire [4:0] offset;
            wire [4:0] block;

            assign offset = slot + 5'd10 - {1'b0, base};
            assign block  = (offset >= 5'd10) ? offset - 5'd10 : offset;

            assign merge_word[24*slot+23:24*slot] = (block < 5'd6) ? blocks[24*block+:24] : read_data[24*slot+23:24*slot];
        end
    endgenerate

    assign merge_word[255:240] = side_write ? side : read_data[255:240];

    always @(posedge clk) begin
        if (state == MERGE)
            merged <= merge_word;
    end

    // Write once the wait rule allows it
    assign write_bin     = bin;
    assign write_now     = (state == MERGE) && write_allowed && !read_request;
    assign write_late    = (state == PENDING) && write_allowed && !read_request;
    assign write_word    = (state == MERGE) ? merge_word : merged;

    assign section_written = (write_now || write_late) && last;

    assign sram_enable  = read_request || accept || write_now || write_late;
    assign sram_write   = !read_request && (write_now || write_late);
    assign sram_address = read_request ? read_address : (accept ? coef_bin : bin);

    adec_sram_256x256 memory (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (write_word),
        .read_data  (read_data)
    );

endmodule
