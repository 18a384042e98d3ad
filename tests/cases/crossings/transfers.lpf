FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 90 MHZ;
LOCATE COMP "clk_a" SITE "A2";
LOCATE COMP "clk_b" SITE "B3";
LOCATE COMP "rst_n" SITE "A3";
LOCATE COMP "load" SITE "A4";
LOCATE COMP "fifo_valid" SITE "D4";
LOCATE COMP "data[0]" SITE "E4";
LOCATE COMP "data[1]" SITE "B4";
LOCATE COMP "data[2]" SITE "C4";
LOCATE COMP "data[3]" SITE "D5";
LOCATE COMP "data[4]" SITE "E5";
LOCATE COMP "data[5]" SITE "B5";
LOCATE COMP "data[6]" SITE "C5";
LOCATE COMP "data[7]" SITE "A5";
LOCATE COMP "word[0]" SITE "A6";
LOCATE COMP "word[1]" SITE "D6";
LOCATE COMP "word[2]" SITE "E6";
LOCATE COMP "word[3]" SITE "B6";
LOCATE COMP "word[4]" SITE "C6";
LOCATE COMP "word[5]" SITE "D7";
LOCATE COMP "word[6]" SITE "E7";
LOCATE COMP "word[7]" SITE "B7";
LOCATE COMP "fifo_data[0]" SITE "C7";
LOCATE COMP "fifo_data[1]" SITE "A7";
LOCATE COMP "fifo_data[2]" SITE "A8";
LOCATE COMP "fifo_data[3]" SITE "D8";
LOCATE COMP "fifo_data[4]" SITE "E8";
LOCATE COMP "fifo_data[5]" SITE "B8";
LOCATE COMP "fifo_data[6]" SITE "C8";
LOCATE COMP "fifo_data[7]" SITE "B9";
