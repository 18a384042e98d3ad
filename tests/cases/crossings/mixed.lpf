FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 90 MHZ;
FREQUENCY PORT "clk_c" 25 MHZ;
LOCATE COMP "clk_a" SITE "A2";
LOCATE COMP "clk_b" SITE "B3";
LOCATE COMP "clk_c" SITE "C3";
LOCATE COMP "rst_n" SITE "A3";
LOCATE COMP "sum_a[0]" SITE "A4";
LOCATE COMP "sum_a[1]" SITE "D4";
LOCATE COMP "sum_a[2]" SITE "E4";
LOCATE COMP "sum_a[3]" SITE "B4";
LOCATE COMP "sum_b[0]" SITE "C4";
LOCATE COMP "sum_b[1]" SITE "D5";
LOCATE COMP "sum_b[2]" SITE "E5";
LOCATE COMP "sum_b[3]" SITE "B5";
LOCATE COMP "alive" SITE "C5";
