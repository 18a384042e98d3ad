FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 90 MHZ;
LOCATE COMP "clk_a" SITE "A2";
LOCATE COMP "clk_b" SITE "B3";
LOCATE COMP "rst_n" SITE "A3";
LOCATE COMP "sum[0]" SITE "A4";
LOCATE COMP "sum[1]" SITE "D4";
LOCATE COMP "sum[2]" SITE "E4";
LOCATE COMP "sum[3]" SITE "B4";
