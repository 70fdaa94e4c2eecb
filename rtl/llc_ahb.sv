// AHB-Lite register port of llc_slice. ahb_port on hclk holds each transfer
// and raises a level request; ahb_regs on clk holds the registers, performs the
// access and returns a level acknowledge with the held result. Only req, ack
// and the sticky tag UE flag cross, each through sync2; the held payloads are
// read only under the synchronised req or ack.
module llc_ahb (
  input  logic         hclk,
  input  logic         hrst_n,
  // hresetn at the pin, before its synchroniser
  input  logic         hresetn,
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  output logic         cfg_en,
  output logic [127:0] key_cur,
  output logic [127:0] key_next,
  output logic         rekey_start,
  output logic         lfsr_seed_valid,
  output logic [31:0]  lfsr_seed,
  output logic [1:0]   inj_bits,
  output logic         inj_data,

  input  logic         inj_taken,
  input  logic         init_done,
  input  logic         rekey_busy,
  input  logic         epoch,
  input  logic         rekey_done,
  input  logic [3:0]   ev_tag_ce,
  input  logic [3:0]   ev_tag_ue,
  input  logic [3:0]   ev_data_ce,
  input  logic [3:0]   ev_data_ue,
  input  logic         tue_valid,
  input  logic [2:0]   tue_bank,
  input  logic [7:0]   tue_row,
  input  logic         tue_way
);

  logic        req;
  logic        req_clk;
  logic [7:0]  req_addr;
  logic        req_write;
  logic        req_size_ok;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_hclk;
  logic [31:0] ack_rdata;
  logic        ack_err;
  logic        tue_flag;

  // hclk side
  ahb_port u_port (
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_size_ok   (req_size_ok),
    .req_wdata     (req_wdata),
    .ack           (ack_hclk),
    .ack_rdata     (ack_rdata),
    .ack_err       (ack_err)
  );

  // Crossings. The request synchroniser is not reset, so that ahb_regs sees
  // req fall while clk is in reset and its held ack stays truthful.
  sync2 u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_clk)
  );

  sync2 u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (ack),
    .q     (ack_hclk)
  );

  sync2 u_irq_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (tue_flag),
    .q     (ahb_irq)
  );

  // clk side
  ahb_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .req             (req_clk),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_size_ok     (req_size_ok),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_err         (ack_err),
    .tue_flag        (tue_flag),
    .cfg_en          (cfg_en),
    .key_cur         (key_cur),
    .key_next        (key_next),
    .rekey_start     (rekey_start),
    .lfsr_seed_valid (lfsr_seed_valid),
    .lfsr_seed       (lfsr_seed),
    .inj_bits        (inj_bits),
    .inj_data        (inj_data),
    .inj_taken       (inj_taken),
    .init_done       (init_done),
    .rekey_busy      (rekey_busy),
    .epoch           (epoch),
    .rekey_done      (rekey_done),
    .ev_tag_ce       (ev_tag_ce),
    .ev_tag_ue       (ev_tag_ue),
    .ev_data_ce      (ev_data_ce),
    .ev_data_ue      (ev_data_ue),
    .tue_valid       (tue_valid),
    .tue_bank        (tue_bank),
    .tue_row         (tue_row),
    .tue_way         (tue_way)
  );

endmodule
