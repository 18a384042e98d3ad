FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 90 MHZ;
LOCATE COMP "clk_a" SITE "A2";
LOCATE COMP "clk_b" SITE "B3";
LOCATE COMP "stop_a" SITE "A3";
LOCATE COMP "stop_b" SITE "A4";
LOCATE COMP "count[0]" SITE "A6";
LOCATE COMP "count[1]" SITE "D6";
LOCATE COMP "count[2]" SITE "E6";
LOCATE COMP "count[3]" SITE "B6";
