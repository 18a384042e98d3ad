// CRC-32 (polynomial 04C11DB7, MSB first) advanced by one 48-bit word.
module link_crc (
  input  logic [31:0] crc_in,
  input  logic [47:0] data,
  output logic [31:0] crc_out
);

  // The update is linear, so output bit j is the parity of the bits set in
  // TAPS[j]. The state and the top 32 data bits see the same taps, so they
  // are combined first, which leaves the XOR trees 48 inputs instead of 80.
  localparam logic [31:0][47:0] TAPS = {
    48'hD812_FB80_8B20,  // 31
    48'h6C09_7DC0_4590,  // 30
    48'hB604_BEE0_22C8,  // 29
    48'h5B02_5F70_1164,  // 28
    48'h2D81_2FB8_08B2,  // 27
    48'h96C0_97DC_0459,  // 26
    48'h1372_B06E_890C,  // 25
    48'h89B9_5837_4486,  // 24
    48'hC4DC_AC1B_A243,  // 23
    48'hBA7C_AD8D_5A01,  // 22
    48'h052C_AD46_2620,  // 21
    48'h0296_56A3_1310,  // 20
    48'h814B_2B51_8988,  // 19
    48'h40A5_95A8_C4C4,  // 18
    48'hA052_CAD4_6262,  // 17
    48'hD029_656A_3131,  // 16
    48'h3006_4935_93B8,  // 15
    48'h1803_249A_C9DC,  // 14
    48'h8C01_924D_64EE,  // 13
    48'hC600_C926_B277,  // 12
    48'hBB12_9F13_D21B,  // 11
    48'h059B_B409_622D,  // 10
    48'hDADF_2184_3A36,  // 9
    48'h6D6F_90C2_1D1B,  // 8
    48'hEEA5_33E1_85AD,  // 7
    48'hAF40_6270_49F6,  // 6
    48'h57A0_3138_24FB,  // 5
    48'hF3C2_E31C_995D,  // 4
    48'h21F3_8A0E_C78E,  // 3
    48'h10F9_C507_63C7,  // 2
    48'hD06E_1903_3AC3,  // 1
    48'hB025_F701_1641   // 0
  };

  logic [47:0] folded;

  assign folded = {crc_in ^ data[47:16], data[15:0]};

  always_comb
    for (int j = 0; j < 32; j++)
      crc_out[j] = ^(folded & TAPS[j]);

endmodule
