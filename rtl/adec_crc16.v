// CRC-16 step over one beat

module adec_crc16 (
    input  wire [15:0] state,
    input  wire [31:0] data,
    output wire [15:0] next_state
);

    // Polynomial 0x8005, data bit 31 first
    assign next_state[0] = state[15] ^ state[14] ^ state[11] ^ state[10] ^ state[9] ^ state[8] ^ state[7] ^ state[6] ^ state[5] ^ state[4] ^ state[3] ^ state[2] ^ state[1] ^ state[0] ^ data[31] ^ data[30] ^ data[27] ^ data[26] ^ data[25] ^ data[24] ^ data[23] ^ data[22] ^ data[21] ^ data[20] ^ data[19] ^ data[18] ^ data[17] ^ data[16] ^ data[15] ^ data[13] ^ data[12] ^ data[11] ^ data[10] ^ data[9] ^ data[8] ^ data[7] ^ data[6] ^ data[5] ^ data[4] ^ data[3] ^ data[2] ^ data[1] ^ data[0];
    assign next_state[1] = state[15] ^ state[12] ^ state[11] ^ state[10] ^ state[9] ^ state[8] ^ state[7] ^ state[6] ^ state[5] ^ state[4] ^ state[3] ^ state[2] ^ state[1] ^ state[0] ^ data[31] ^ data[28] ^ data[27] ^ data[26] ^ data[25] ^ data[24] ^ data[23] ^ data[22] ^ data[21] ^ data[20] ^ data[19] ^ data[18] ^ data[17] ^ data[16] ^ data[14] ^ data[13] ^ data[12] ^ data[11] ^ data[10] ^ data[9] ^ data[8] ^ data[7] ^ data[6] ^ data[5] ^ data[4] ^ data[3] ^ data[2] ^ data[1];
    assign next_state[2] = state[15] ^ state[14] ^ state[13] ^ state[12] ^ state[0] ^ data[31] ^ data[30] ^ data[29] ^ data[28] ^ data[16] ^ data[14] ^ data[1] ^ data[0];
    assign next_state[3] = state[15] ^ state[14] ^ state[13] ^ state[1] ^ data[31] ^ data[30] ^ data[29] ^ data[17] ^ data[15] ^ data[2] ^ data[1];
    assign next_state[4] = state[15] ^ state[14] ^ state[2] ^ state[0] ^ data[31] ^ data[30] ^ data[18] ^ data[16] ^ data[3] ^ data[2];
    assign next_state[5] = state[15] ^ state[3] ^ state[1] ^ data[31] ^ data[19] ^ data[17] ^ data[4] ^ data[3];
    assign next_state[6] = state[4] ^ state[2] ^ data[20] ^ data[18] ^ data[5] ^ data[4];
    assign next_state[7] = state[5] ^ state[3] ^ data[21] ^ data[19] ^ data[6] ^ data[5];
    assign next_state[8] = state[6] ^ state[4] ^ data[22] ^ data[20] ^ data[7] ^ data[6];
    assign next_state[9] = state[7] ^ state[5] ^ data[23] ^ data[21] ^ data[8] ^ data[7];
    assign next_state[10] = state[8] ^ state[6] ^ data[24] ^ data[22] ^ data[9] ^ data[8];
    assign next_state[11] = state[9] ^ state[7] ^ data[25] ^ data[23] ^ data[10] ^ data[9];
    assign next_state[12] = state[10] ^ state[8] ^ data[26] ^ data[24] ^ data[11] ^ data[10];
    assign next_state[13] = state[11] ^ state[9] ^ data[27] ^ data[25] ^ data[12] ^ data[11];
    assign next_state[14] = state[12] ^ state[10] ^ data[28] ^ data[26] ^ data[13] ^ data[12];
    assign next_state[15] = state[15] ^ state[14] ^ state[13] ^ state[10] ^ state[9] ^ state[8] ^ state[7] ^ state[6] ^ state[5] ^ state[4] ^ state[3] ^ state[2] ^ state[1] ^ state[0] ^ data[31] ^ data[30] ^ data[29] ^ data[26] ^ data[25] ^ data[24] ^ data[23] ^ data[22] ^ data[21] ^ data[20] ^ data[19] ^ data[18] ^ data[17] ^ data[16] ^ data[15] ^ data[14] ^ data[12] ^ data[11] ^ data[10] ^ data[9] ^ data[8] ^ data[7] ^ data[6] ^ data[5] ^ data[4] ^ data[3] ^ data[2] ^ data[1] ^ data[0];

endmodule
