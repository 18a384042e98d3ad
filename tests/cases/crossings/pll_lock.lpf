FREQUENCY PORT "clk_in" 25 MHZ;
LOCATE COMP "clk_in" SITE "A2";
LOCATE COMP "rst_n" SITE "B3";
LOCATE COMP "locked" SITE "A3";
LOCATE COMP "count[0]" SITE "A4";
LOCATE COMP "count[1]" SITE "D4";
LOCATE COMP "count[2]" SITE "E4";
LOCATE COMP "count[3]" SITE "B4";
