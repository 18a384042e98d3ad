// Quarter-wave cosine table of the derotation oscillator.
module timing_sincos (
  input  logic        clk,
  input  logic [6:0]  addr,
  output logic [14:0] value
);

  // Kept in LUTs, because the sector's five EBR all hold correlator lines.
  (* rom_style = "logic" *) logic [14:0] cos_table [0:127];

  // round(32767 cos(2 pi (k + 1/2) / 512))
  initial begin
    cos_table[0] = 15'd32766;
    cos_table[1] = 15'd32761;
    cos_table[2] = 15'd32752;
    cos_table[3] = 15'd32737;
    cos_table[4] = 15'd32717;
    cos_table[5] = 15'd32692;
    cos_table[6] = 15'd32663;
    cos_table[7] = 15'd32628;
    cos_table[8] = 15'd32589;
    cos_table[9] = 15'd32545;
    cos_table[10] = 15'd32495;
    cos_table[11] = 15'd32441;
    cos_table[12] = 15'd32382;
    cos_table[13] = 15'd32318;
    cos_table[14] = 15'd32250;
    cos_table[15] = 15'd32176;
    cos_table[16] = 15'd32098;
    cos_table[17] = 15'd32014;
    cos_table[18] = 15'd31926;
    cos_table[19] = 15'd31833;
    cos_table[20] = 15'd31736;
    cos_table[21] = 15'd31633;
    cos_table[22] = 15'd31526;
    cos_table[23] = 15'd31414;
    cos_table[24] = 15'd31297;
    cos_table[25] = 15'd31176;
    cos_table[26] = 15'd31050;
    cos_table[27] = 15'd30919;
    cos_table[28] = 15'd30783;
    cos_table[29] = 15'd30643;
    cos_table[30] = 15'd30498;
    cos_table[31] = 15'd30349;
    cos_table[32] = 15'd30195;
    cos_table[33] = 15'd30037;
    cos_table[34] = 15'd29874;
    cos_table[35] = 15'd29706;
    cos_table[36] = 15'd29534;
    cos_table[37] = 15'd29358;
    cos_table[38] = 15'd29177;
    cos_table[39] = 15'd28992;
    cos_table[40] = 15'd28803;
    cos_table[41] = 15'd28609;
    cos_table[42] = 15'd28411;
    cos_table[43] = 15'd28208;
    cos_table[44] = 15'd28001;
    cos_table[45] = 15'd27790;
    cos_table[46] = 15'd27575;
    cos_table[47] = 15'd27356;
    cos_table[48] = 15'd27133;
    cos_table[49] = 15'd26905;
    cos_table[50] = 15'd26674;
    cos_table[51] = 15'd26438;
    cos_table[52] = 15'd26198;
    cos_table[53] = 15'd25955;
    cos_table[54] = 15'd25708;
    cos_table[55] = 15'd25456;
    cos_table[56] = 15'd25201;
    cos_table[57] = 15'd24942;
    cos_table[58] = 15'd24680;
    cos_table[59] = 15'd24413;
    cos_table[60] = 15'd24143;
    cos_table[61] = 15'd23870;
    cos_table[62] = 15'd23592;
    cos_table[63] = 15'd23311;
    cos_table[64] = 15'd23027;
    cos_table[65] = 15'd22739;
    cos_table[66] = 15'd22448;
    cos_table[67] = 15'd22154;
    cos_table[68] = 15'd21856;
    cos_table[69] = 15'd21554;
    cos_table[70] = 15'd21250;
    cos_table[71] = 15'd20942;
    cos_table[72] = 15'd20631;
    cos_table[73] = 15'd20317;
    cos_table[74] = 15'd20000;
    cos_table[75] = 15'd19680;
    cos_table[76] = 15'd19357;
    cos_table[77] = 15'd19032;
    cos_table[78] = 15'd18703;
    cos_table[79] = 15'd18371;
    cos_table[80] = 15'd18037;
    cos_table[81] = 15'd17700;
    cos_table[82] = 15'd17360;
    cos_table[83] = 15'd17018;
    cos_table[84] = 15'd16673;
    cos_table[85] = 15'd16325;
    cos_table[86] = 15'd15976;
    cos_table[87] = 15'd15623;
    cos_table[88] = 15'd15269;
    cos_table[89] = 15'd14912;
    cos_table[90] = 15'd14553;
    cos_table[91] = 15'd14191;
    cos_table[92] = 15'd13828;
    cos_table[93] = 15'd13462;
    cos_table[94] = 15'd13094;
    cos_table[95] = 15'd12725;
    cos_table[96] = 15'd12353;
    cos_table[97] = 15'd11980;
    cos_table[98] = 15'd11605;
    cos_table[99] = 15'd11228;
    cos_table[100] = 15'd10849;
    cos_table[101] = 15'd10469;
    cos_table[102] = 15'd10087;
    cos_table[103] = 15'd9704;
    cos_table[104] = 15'd9319;
    cos_table[105] = 15'd8933;
    cos_table[106] = 15'd8545;
    cos_table[107] = 15'd8157;
    cos_table[108] = 15'd7767;
    cos_table[109] = 15'd7375;
    cos_table[110] = 15'd6983;
    cos_table[111] = 15'd6590;
    cos_table[112] = 15'd6195;
    cos_table[113] = 15'd5800;
    cos_table[114] = 15'd5404;
    cos_table[115] = 15'd5007;
    cos_table[116] = 15'd4609;
    cos_table[117] = 15'd4210;
    cos_table[118] = 15'd3811;
    cos_table[119] = 15'd3412;
    cos_table[120] = 15'd3012;
    cos_table[121] = 15'd2611;
    cos_table[122] = 15'd2210;
    cos_table[123] = 15'd1809;
    cos_table[124] = 15'd1407;
    cos_table[125] = 15'd1005;
    cos_table[126] = 15'd603;
    cos_table[127] = 15'd201;
  end

  always_ff @(posedge clk) value <= cos_table[addr];

endmodule
