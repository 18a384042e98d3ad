// Training detection, frame authority and smoothed channel estimate of one sector.
module estimator import darter_pkg::*; #(
  parameter logic [1:0] SECTOR = 2'd0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               soft_rst,      // sector soft reset, synchronous to clk

  input  logic [5:0]         cfg_n,
  input  logic [1:0]         cfg_mod,

  input  logic               bin0_valid,
  input  logic               bin0_first,
  input  logic               bin0_last,
  input  logic [10:0]        bin0_index,
  input  logic signed [17:0] bin0_i,
  input  logic signed [17:0] bin0_q,
  input  sym_tag_t           bin0_tag,

  input  logic               bin1_valid,
  input  logic               bin1_first,
  input  logic               bin1_last,
  input  logic [10:0]        bin1_index,
  input  logic signed [17:0] bin1_i,
  input  logic signed [17:0] bin1_q,
  input  sym_tag_t           bin1_tag,

  input  logic               relock,        // lock event of the sector's timing unit
  input  logic [7:0]         relock_seq,

  output logic               sync_valid,
  output logic [7:0]         sync_seq,
  output logic [5:0]         sync_n,

  output logic               cls_valid,
  output logic [7:0]         cls_seq,
  output logic               cls_data,
  output sym_header_t        cls_header,

  output logic               est_req,
  input  logic               est_gnt,
  output logic [10:0]        est_addr,
  output logic               est_we,
  output logic [107:0]       est_wdata,
  output logic               est_re,
  output logic [10:0]        est_raddr,
  input  logic [107:0]       est_rdata,
  output logic               est_done
);

  // SECTOR RESET
  // The soft reset is registered and joins the domain reset, so every unit
  // below clears on either. The register is set at once by rst, so rst | q
  // equals q, and each part takes its own copy of it: the copy is placed
  // with its part instead of one reset net and an OR reaching across the
  // unit. keep stops Yosys merging the copies back into one flip-flop.
  logic rst_capture0, rst_capture1, rst_frame, rst_smooth;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) rst_capture0 <= 1'b1;
    else     rst_capture0 <= soft_rst;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) rst_capture1 <= 1'b1;
    else     rst_capture1 <= soft_rst;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) rst_frame <= 1'b1;
    else     rst_frame <= soft_rst;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) rst_smooth <= 1'b1;
    else     rst_smooth <= soft_rst;

  // LS AND TRAINING METRIC
  logic [10:0] prbs_addr [2];
  logic [1:0]  prbs_sign [2];
  logic [1:0]  ls_smooth;
  logic [10:0] ls_addr;
  logic [35:0] ls_data [2];
  logic        done [2];
  logic [7:0]  done_seq [2];
  logic        done_training [2];
  logic [2:0]  done_shift [2];

  est_prbs u_prbs (
    .clk   (clk),
    .addr0 (prbs_addr[0]),
    .addr1 (prbs_addr[1]),
    .sign0 (prbs_sign[0]),
    .sign1 (prbs_sign[1])
  );

  est_capture u_capture0 (
    .clk           (clk),
    .rst           (rst_capture0),
    .bin_valid     (bin0_valid),
    .bin_first     (bin0_first),
    .bin_last      (bin0_last),
    .bin_index     (bin0_index),
    .bin_i         (bin0_i),
    .bin_q         (bin0_q),
    .bin_tag       (bin0_tag),
    .prbs_addr     (prbs_addr[0]),
    .prbs_sign     (prbs_sign[0]),
    .rd_smooth     (ls_smooth[0]),
    .rd_addr       (ls_addr),
    .rd_data       (ls_data[0]),
    .done          (done[0]),
    .done_seq      (done_seq[0]),
    .done_training (done_training[0]),
    .done_shift    (done_shift[0])
  );

  est_capture u_capture1 (
    .clk           (clk),
    .rst           (rst_capture1),
    .bin_valid     (bin1_valid),
    .bin_first     (bin1_first),
    .bin_last      (bin1_last),
    .bin_index     (bin1_index),
    .bin_i         (bin1_i),
    .bin_q         (bin1_q),
    .bin_tag       (bin1_tag),
    .prbs_addr     (prbs_addr[1]),
    .prbs_sign     (prbs_sign[1]),
    .rd_smooth     (ls_smooth[1]),
    .rd_addr       (ls_addr),
    .rd_data       (ls_data[1]),
    .done          (done[1]),
    .done_seq      (done_seq[1]),
    .done_training (done_training[1]),
    .done_shift    (done_shift[1])
  );

  // FRAME AUTHORITY
  logic       start_t1, start_t2;
  logic [5:0] start_shift;

  est_frame #(.SECTOR(SECTOR)) u_frame (
    .clk            (clk),
    .rst            (rst_frame),
    .cfg_n          (cfg_n),
    .cfg_mod        (cfg_mod),
    .done0          (done[0]),
    .done0_seq      (done_seq[0]),
    .done0_training (done_training[0]),
    .done0_shift    (done_shift[0]),
    .done1          (done[1]),
    .done1_seq      (done_seq[1]),
    .done1_training (done_training[1]),
    .done1_shift    (done_shift[1]),
    .relock         (relock),
    .relock_seq     (relock_seq),
    .sync_valid     (sync_valid),
    .sync_seq       (sync_seq),
    .sync_n         (sync_n),
    .cls_valid      (cls_valid),
    .cls_seq        (cls_seq),
    .cls_data       (cls_data),
    .cls_header     (cls_header),
    .start_t1       (start_t1),
    .start_t2       (start_t2),
    .start_shift    (start_shift)
  );

  // SMOOTHING AND STORE PORT
  est_smooth u_smooth (
    .clk         (clk),
    .rst         (rst_smooth),
    .start_t1    (start_t1),
    .start_t2    (start_t2),
    .start_shift (start_shift),
    .ls_smooth   (ls_smooth),
    .ls_addr     (ls_addr),
    .ls_data0    (ls_data[0]),
    .ls_data1    (ls_data[1]),
    .est_req     (est_req),
    .est_gnt     (est_gnt),
    .est_addr    (est_addr),
    .est_we      (est_we),
    .est_wdata   (est_wdata),
    .est_re      (est_re),
    .est_raddr   (est_raddr),
    .est_rdata   (est_rdata),
    .est_done    (est_done)
  );

endmodule
