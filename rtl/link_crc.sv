// CRC-32 (polynomial 04C11DB7, MSB first) advanced by one 48-bit word.
module link_crc (
  input  logic [31:0] crc_in,
  input  logic [47:0] data,
  output logic [31:0] crc_out
);

  // The update is linear, so output bit j is the parity of the state and data
  // bits set in TAPS[j], in {crc_in, data} order. The bit-serial loop gives a
  // deep chain in synthesis, the parity form gives balanced XOR trees.
  localparam logic [31:0][79:0] TAPS = {
    80'hD812_FB80D812_FB808B20,  // 31
    80'h6C09_7DC06C09_7DC04590,  // 30
    80'hB604_BEE0B604_BEE022C8,  // 29
    80'h5B02_5F705B02_5F701164,  // 28
    80'h2D81_2FB82D81_2FB808B2,  // 27
    80'h96C0_97DC96C0_97DC0459,  // 26
    80'h1372_B06E1372_B06E890C,  // 25
    80'h89B9_583789B9_58374486,  // 24
    80'hC4DC_AC1BC4DC_AC1BA243,  // 23
    80'hBA7C_AD8DBA7C_AD8D5A01,  // 22
    80'h052C_AD46052C_AD462620,  // 21
    80'h0296_56A30296_56A31310,  // 20
    80'h814B_2B51814B_2B518988,  // 19
    80'h40A5_95A840A5_95A8C4C4,  // 18
    80'hA052_CAD4A052_CAD46262,  // 17
    80'hD029_656AD029_656A3131,  // 16
    80'h3006_49353006_493593B8,  // 15
    80'h1803_249A1803_249AC9DC,  // 14
    80'h8C01_924D8C01_924D64EE,  // 13
    80'hC600_C926C600_C926B277,  // 12
    80'hBB12_9F13BB12_9F13D21B,  // 11
    80'h059B_B409059B_B409622D,  // 10
    80'hDADF_2184DADF_21843A36,  // 9
    80'h6D6F_90C26D6F_90C21D1B,  // 8
    80'hEEA5_33E1EEA5_33E185AD,  // 7
    80'hAF40_6270AF40_627049F6,  // 6
    80'h57A0_313857A0_313824FB,  // 5
    80'hF3C2_E31CF3C2_E31C995D,  // 4
    80'h21F3_8A0E21F3_8A0EC78E,  // 3
    80'h10F9_C50710F9_C50763C7,  // 2
    80'hD06E_1903D06E_19033AC3,  // 1
    80'hB025_F701B025_F7011641  // 0
  };

  always_comb
    for (int j = 0; j < 32; j++)
      crc_out[j] = ^({crc_in, data} & TAPS[j]);

endmodule
