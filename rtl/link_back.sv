// Link framer back end: group assembly, alignment and idle fill, lane striping.
module link_back (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [49:0] in_data,                       // sop, eop, word

  output logic [4:0][3:0] lane_bits,                 // D0 first on the wire
  output logic        ack_toggle,
  output logic        cut_toggle,
  output logic [15:0] cnt_cut
);

  localparam int GROUP_BEATS    = 12;
  localparam int ALIGN_RESET    = 8;
  localparam int ALIGN_PERIODIC = 2;
  localparam int ALIGN_PERIOD   = 1024;
  localparam int ACK_DELAY      = 16;                // group load to last bit out of ODDRX2F
  localparam logic [43:0] ALIGN_SYNC = 44'hB38_F0E5_AC6D;
  localparam logic [47:0] IDLE_WORD  = 48'hF0F0_F0F0_F0F0;

  // Lane l carries group bits 20p + 4l + b at beat p, bit b, so each lane
  // sends its own 48-bit pattern across an alignment group.
  function automatic logic [239:0] align_group();
    logic [239:0] group;
    for (int lane = 0; lane < 5; lane++)
      for (int n = 0; n < 48; n++) begin
        logic [47:0] pattern;
        pattern = {ALIGN_SYNC, 4'(lane)};
        group[239 - (20 * (n / 4) + 4 * lane + n % 4)] = pattern[47 - n];
      end
    return group;
  endfunction

  localparam logic [239:0] ALIGN_GROUP = align_group();
  localparam logic [239:0] IDLE_GROUP  = {5{IDLE_WORD}};

  // PHASE
  // The beat flags are decoded a cycle ahead, because they gate the stage
  // writes, whose enables fan out to 240 flip-flops.
  logic [3:0] phase;
  logic       group_end, group_decide;

  // The first group after reset loads on the first cycle, an alignment group.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase        <= 4'(GROUP_BEATS - 1);
      group_end    <= 1'b1;
      group_decide <= 1'b0;
    end else begin
      phase        <= group_end ? '0 : phase + 1'b1;
      group_end    <= phase == 4'(GROUP_BEATS - 2);
      group_decide <= phase == 4'(GROUP_BEATS - 3);
    end

  // GROUP ASSEMBLY
  // Words are gathered five at a time in the first ten beats, and the next
  // group is chosen in the eleventh. Outside a cell only a start-of-cell word
  // may open a group, which discards the tail of a cut cell. A start word
  // always restarts the stage, so the head of a cell that a proc reset
  // cleared from the FIFO is never joined to the next cell.
  logic [4:0][47:0] stage;
  logic [2:0]       stage_count;
  logic             stage_sop, stage_eop, asm_in_cell;
  logic             stage_full, take, store, restart;
  logic             load_stage, load_align, cut, clear_stage;

  assign stage_full = stage_count == 3'd5 || stage_eop;
  assign take       = in_valid && !group_end && !group_decide && !stage_full;
  assign store      = take && (stage_count != '0 || asm_in_cell || in_data[49]);
  assign restart    = store && in_data[49];
  assign in_ready   = take;

  always_ff @(posedge clk)
    if (group_end && clear_stage) stage <= {5{IDLE_WORD}};
    else if (restart)             stage <= {in_data[47:0], {4{IDLE_WORD}}};
    else if (store)               stage[4 - stage_count] <= in_data[47:0];

  // TRANSMIT DECISION
  // A cell in flight continues only with a full group that holds no start
  // word. Anything else cuts it, and the link sends idle in its place.
  logic         tx_in_cell;
  logic [3:0]   align_left;
  logic [10:0]  since_burst;
  logic         align_due;
  logic [239:0] shift;

  assign align_due = since_burst >= 11'(ALIGN_PERIOD);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      load_stage  <= 1'b0;
      load_align  <= 1'b1;
      cut         <= 1'b0;
      clear_stage <= 1'b0;
    end else if (group_decide) begin
      load_stage  <= tx_in_cell ? stage_full && !stage_sop
                                : align_left == '0 && !align_due && stage_full && stage_sop;
      load_align  <= !tx_in_cell && (align_left != '0 || align_due);
      cut         <= tx_in_cell && !(stage_full && !stage_sop);
      clear_stage <= tx_in_cell ? !stage_sop
                                : align_left == '0 && !align_due && stage_full && stage_sop;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_count <= '0;
      stage_sop   <= 1'b0;
      stage_eop   <= 1'b0;
      asm_in_cell <= 1'b0;
      tx_in_cell  <= 1'b0;
      align_left  <= 4'(ALIGN_RESET);
      since_burst <= '0;
      cnt_cut     <= '0;
      cut_toggle  <= 1'b0;
    end else begin
      if (restart) begin
        stage_count <= 3'd1;
        stage_sop   <= 1'b1;
        stage_eop   <= in_data[48];
        asm_in_cell <= !in_data[48];
      end else if (store) begin
        stage_count <= stage_count + 1'b1;
        if (in_data[48]) begin
          stage_eop   <= 1'b1;
          asm_in_cell <= 1'b0;
        end
      end

      if (group_end) begin
        if (clear_stage) begin
          stage_count <= '0;
          stage_sop   <= 1'b0;
          stage_eop   <= 1'b0;
        end
        if (load_stage) tx_in_cell <= !stage_eop;
        if (cut) begin
          tx_in_cell <= 1'b0;
          cnt_cut    <= cnt_cut + 1'b1;
          cut_toggle <= !cut_toggle;
          if (!stage_sop) asm_in_cell <= 1'b0;
        end

        if (load_align) begin
          if (align_left != '0) begin
            align_left  <= align_left - 1'b1;
            since_burst <= since_burst + 1'b1;
          end else begin
            align_left  <= 4'(ALIGN_PERIODIC - 1);
            since_burst <= 11'd1;
          end
        end else if (!align_due) begin
          since_burst <= since_burst + 1'b1;
        end
      end
    end

  // SHIFT OUT
  // The idle group is loaded as the flops' synchronous set and reset, which
  // leaves one LUT per bit for the other three sources.
  always_ff @(posedge clk)
    if (group_end && !load_stage && !load_align) shift <= IDLE_GROUP;
    else if (!group_end)                         shift <= {shift[219:0], 20'h0};
    else if (load_stage)                         shift <= stage;
    else                                         shift <= ALIGN_GROUP;

  always_ff @(posedge clk)
    for (int lane = 0; lane < 5; lane++)
      lane_bits[lane] <= {shift[236 - 4 * lane], shift[237 - 4 * lane],
                          shift[238 - 4 * lane], shift[239 - 4 * lane]};

  // SENT ACK
  // The toggle moves only once the last group of a cell has left the pins,
  // so a link reset that cuts a cell always finds it still in flight.
  logic [4:0] ack_wait;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ack_wait   <= '0;
      ack_toggle <= 1'b0;
    end else if (group_end && load_stage && stage_eop) begin
      ack_wait <= 5'(ACK_DELAY);
    end else if (ack_wait != '0) begin
      ack_wait <= 5'(darter_pkg::count_down(16'(ack_wait)));
      if (ack_wait == 5'd1) ack_toggle <= !ack_toggle;
    end

endmodule
