// llc_slice: one slice of the keyed-index last-level cache. Requests pass the QARMA-64 index
// cipher, issue one a slot to eight llc_bank instances down the spine, are decided at the head
// in B5 from the banks' lookup results, and answer through the egress queue; misses, fills and
// write-backs use the memory port at the spine foot. The rekeying engine moves every line to
// its index under the next key while requests run.
module llc_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  // Top chains 32-55 are stitched after synthesis, so their scan_in bits have no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [55:0]  scan_out,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_op,
  input  logic [39:0]  req_addr,
  input  logic [3:0]   req_dom,
  input  logic [11:0]  req_id,
  input  logic [255:0] req_data,
  input  logic         req_last,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [11:0]  rsp_id,
  output logic [255:0] rsp_data,
  output logic         rsp_last,
  output logic         rsp_err,

  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [33:0]  mem_req_addr,
  output logic [3:0]   mem_req_dom,
  output logic [11:0]  mem_req_id,
  output logic         mem_wb_valid,
  input  logic         mem_wb_ready,
  output logic [33:0]  mem_wb_addr,
  output logic [255:0] mem_wb_data,
  output logic         mem_wb_last,
  output logic         mem_wb_poison,
  input  logic         mem_fill_valid,
  output logic         mem_fill_ready,
  input  logic [11:0]  mem_fill_id,
  input  logic [33:0]  mem_fill_addr,
  input  logic [3:0]   mem_fill_dom,
  input  logic [255:0] mem_fill_data,
  input  logic         mem_fill_last,
  input  logic         mem_fill_err,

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
  output logic         ahb_irq
);

  localparam int TW = 63;
  localparam logic [2:0] EG_FILL = 3'd2;

  // test
  logic          gate_test_en;

  // resets
  logic          rst_n_s;
  logic          hrst_n_s;
  logic          rst_n_ahb;
  logic [7:0]    bank_rst_q;
  logic [7:0]    bank_rst_n;

  // register block
  logic          hreadyout;
  logic          cfg_en;
  logic [127:0]  key_cur;
  logic [127:0]  key_next;
  logic          rekey_start;
  logic          lfsr_seed_valid;
  logic [31:0]   lfsr_seed;
  logic [1:0]    inj_bits;
  logic          inj_data;
  logic          inj_taken;
  logic          init_done;
  logic [3:0]    ev_tag_ce;
  logic [3:0]    ev_tag_ue;
  logic [3:0]    ev_data_ce;
  logic [3:0]    ev_data_ue;
  logic          tue_valid;
  logic [2:0]    tue_bank;
  logic [7:0]    tue_row;
  logic          tue_way;
  logic          tag_ce_fixed;
  logic          tag_ue_fixed;
  logic          rpr_valid;
  logic [2:0]    rpr_bank;
  logic [7:0]    rpr_row;
  logic          rpr_go;

  // cipher
  logic          c_hold;
  logic          c_in_valid;
  logic [63:0]   c_in_text;
  logic [63:0]   c_in_tweak;
  logic [3:0]    c_in_key_sel;
  logic [TW-1:0] c_in_tag;
  logic          c_out_valid;
  logic [63:0]   c_out_text;
  logic [TW-1:0] c_out_tag;
  logic [TW-1:0] c_out_tag_next;

  // banks
  logic [7:0]    bank_init_done;
  logic [7:0]    bank_init_q;
  logic [4:0]    lk_sent;
  logic          lk_expect;
  logic [7:0]    cmd_en;
  logic [7:0]    cmd_lk_valid;
  logic [63:0]   cmd_lk_set;
  logic [38:0]   cmd_lk_key;
  logic          cmd_lk_cmp;
  logic          cmd_lk_rdhit;
  logic [7:0]    cmd_lk_rdcand;
  logic          cmd_lk_cway;
  logic          cmd_lk_rdc;
  logic [1:0]    cmd_lk_img;
  logic          cmd_lk_fix;
  logic [7:0]    lk_valid;
  logic [7:0]    lk_hit;
  logic [7:0]    lk_way;
  logic [327:0]  lk_ent0;
  logic [327:0]  lk_ent1;
  logic [15:0]   lk_err;
  logic [15:0]   lk_ue;
  logic [7:0]    cmd_act_valid;
  logic [7:0]    cmd_act_set;
  logic          cmd_act_twr;
  logic [40:0]   cmd_act_ent0;
  logic [40:0]   cmd_act_ent1;
  logic          cmd_act_dwr;
  logic          cmd_act_way;
  logic [1:0]    cmd_act_img;
  logic [1:0]    cmd_act_inj;
  logic          cmd_act_injd;
  logic [7:0]    wd_valid;
  logic          wd_last;
  logic [255:0]  wd_data;
  logic          wd_poison;
  logic [7:0]    rt_valid;
  logic [7:0]    rt_last;
  logic [2047:0] rt_data;
  logic [7:0]    rt_ue;
  logic [7:0]    ev_tag_ce_b;
  logic [7:0]    ev_tag_ue_b;
  logic [7:0]    ev_data_ce_b;
  logic [7:0]    ev_data_ue_b;
  logic [7:0]    ev_tag_ce_q;
  logic [7:0]    ev_tag_ue_q;
  logic [7:0]    ev_data_ce_q;
  logic [7:0]    ev_data_ue_q;

  // ingress and in-flight table
  logic          req_ready_q;
  logic          odd;
  logic          first_ok;
  logic          tab_free;
  logic          tab_empty;
  logic [4:0]    tab_free_idx;
  logic          accept;
  logic          accept_valid;
  logic [1:0]    acc_kind;
  logic [4:0]    acc_idx;
  logic [33:0]   acc_la;
  logic [3:0]    acc_dom;
  logic          al_valid;
  logic [1:0]    al_kind;
  logic [4:0]    al_idx;
  logic [33:0]   al_la;
  logic [3:0]    al_dom;
  logic [11:0]   al_id;
  logic          rq_valid;
  logic          rq_p2;
  logic [1:0]    rq_kind;
  logic [4:0]    rq_idx;
  logic [33:0]   rq_la;
  logic [3:0]    rq_dom;
  logic          rq_held;
  logic [33:0]   rq_la_held;
  logic          rq_go;
  logic          rq_go_dual;
  logic          rq_leaves;
  logic          e3_valid;
  logic [11:0]   e3_id;
  logic          e3_take;
  logic          db_b1_wait;
  logic [4:0]    db_b1_idx;
  logic          db_rd_beat;
  logic [255:0]  db_rd_data;
  logic          db_free;
  logic          db_free_soon;
  logic [33:0]   nx_la;
  logic [3:0]    nx_dom;
  logic [4:0]    nx_idx;
  logic          act_hit;
  logic [19:0]   fm_vec;
  logic          fm_hit;
  logic          rep_valid;
  logic [4:0]    rep_idx;
  logic          rep_p2;
  logic [1:0]    rep_kind;
  logic          rep_dual;
  logic [33:0]   rep_la;
  logic [3:0]    rep_dom;
  logic          rep_go;
  logic          t_p1d;
  logic          t_p1h;
  logic          t_rep2;
  // rule 3's reservation of a request held by its second probe, and the issue of a second probe's replay
  logic [19:0]   own2;
  logic          iss_rep2;
  logic [4:0]    iss_idx;
  logic          t_ues;
  logic [11:0]   id_out;

  // issue and decision
  logic          eng_active;
  logic [3:0]    wq_live;
  logic [135:0]  wq_lines;
  logic          iss_wbq_hit;
  logic [33:0]   iss_la_next;
  logic          iss_fire;
  logic [1:0]    eg_need;
  logic          wbq_need;
  logic [1:0]    eg_room;
  logic          wbq_room;
  logic [3:0]    lfsr_r;
  logic          single_inc;
  logic          single_dec;
  logic          p2_dec;
  logic          p2_due;
  logic [2:0]    p2_kind;
  logic [33:0]   p2_la;
  logic [3:0]    p2_dom;
  logic          p2_ep;
  logic          p2_fix;
  logic          p2_single;
  logic          p2_p2;
  logic          p2_dual;
  logic [4:0]    p2_idx;
  logic [2:0]    p2_bank;
  logic          p2_way;
  logic [63:0]   p2_set;
  logic [7:0]    p2_bmask;
  logic [3:0]    p2_r;
  logic [1:0]    p2_img;
  logic          p2_inplace;
  logic          dt_valid;
  logic          dt_p1done;
  logic          dt_p1hit;
  logic          dt_ues;
  logic          dt_rep;
  logic          dt_rep_p2;
  logic          dt_retire;
  logic          dt_miss;
  logic          dt_fill_retire;
  logic [4:0]    dt_fill_idx;
  logic [1:0]    eg_release;
  logic          wbq_release;
  logic          wbq_alloc;
  logic [33:0]   wbq_alloc_la;
  logic          wbq_alloc_ack;
  logic [1:0]    wbq_tail;
  logic [1:0]    r1_fidx;
  logic [2:0]    r2_eg;
  logic          r2_err;
  logic [11:0]   r2_id;
  logic [1:0]    r2_rt;
  logic          rt_expect;
  logic [1:0]    r2_wbq;
  logic [1:0]    r2_fidx;

  // return network and egress
  logic          sw_valid;
  logic [255:0]  sw_data;
  logic [11:0]   sw_id;
  logic          sw_last;
  logic          sw_err;
  logic          wbq_we;
  logic [1:0]    wbq_widx;
  logic          wbq_wbeat;
  logic [255:0]  wbq_wdata;
  logic          wbq_wue;
  logic [11:0]   wbq_wid;
  logic          ack_valid;
  logic [11:0]   ack_id;
  logic          ack_take;

  // fills
  logic          mem_fill_ready_q;
  logic          fill_rdy;
  logic          fill_soon;
  logic [3:0]    fill_ready;
  logic          fill_wait2;
  logic [1:0]    fill_idx;
  logic [33:0]   fill_la;
  logic [3:0]    fill_dom;
  logic          fill_fix;
  logic          fill_counted;
  logic          fill_go;
  logic [1:0]    fill_go_idx;
  logic          fill_go_count;
  logic          fe_replay;
  logic          fe_done;
  logic          fe_err;
  logic [1:0]    fb_rd_idx;
  logic          fb_rd_beat;
  logic [255:0]  fb_rd_data;
  logic [11:0]   fb_id;

  // rekeying
  logic          rekeying;
  logic          epoch;
  logic          rekey_done;
  logic          eng_rdy;
  logic [2:0]    eng_kind;
  logic [33:0]   eng_la;
  logic [3:0]    eng_dom;
  logic [2:0]    eng_bank;
  logic          eng_way;
  logic [7:0]    eng_row;
  logic          eng_fix;
  logic          eng_go;
  logic          mv_valid;
  logic          mv_dirty;
  logic          mv_poison;
  logic          lb_line;
  logic          lb_full;
  logic          p2_lbuf;
  logic          ee_replay;
  logic          ee_scan_found;
  logic          ee_scan_none;
  logic          ee_mout_move;
  logic          ee_mout_stay;
  logic          ee_min_done;
  logic [33:0]   ee_la;
  logic [3:0]    ee_dom;
  logic [2:0]    ee_bank;
  logic          ee_way;
  logic          ee_dirty;
  logic          rk_we;
  logic          rk_wbeat;
  logic [255:0]  rk_wdata;
  logic          rk_wue;
  logic          rk_rd_beat;
  logic [255:0]  rk_rd_data;

  // ---------------------------------------------------------------- test

  // Every clock gate of the top passes the clock while scan_en or test_mode is high, as the
  // banks' root gates do: test_mode opens them for capture with scan_en low. The flow gives the
  // clock gates that synthesis infers this enable too.
  assign gate_test_en = scan_en | test_mode;

  // ---------------------------------------------------------------- resets

  rst_sync u_rst_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (rst_n_s)
  );

  rst_sync u_hrst_sync (
    .clk    (hclk),
    .arst_n (hresetn),
    .rst_n  (hrst_n_s)
  );

  // A copy of the synchronised reset for the register block, placed with it, so that its
  // reset net does not cross the spine head. The register block has no assertions, so a copy
  // that starts at any value for one edge checks nothing wrongly. Keep stops synthesis from
  // merging it with the banks' registers.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n_s)
      rst_n_ahb <= 1'b0;
    else
      rst_n_ahb <= 1'b1;
  end

  // one register per bank, low for at least two cycles after the synchronised reset
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n_s)
      bank_rst_q <= 8'h00;
    else
      bank_rst_q <= 8'hFF;
  end

  // The pin gates each bank's reset, so that the bank's port is low from the pin's assertion,
  // before any clock edge: the bank's assertions, which hold off while its port reset is low,
  // then stay off from any register start until the bank's own reset has acted. Release
  // stays registered.
  assign bank_rst_n = bank_rst_q & {8{rst_n}};

  // Each bank's init_done is registered beside its pin before the eight are combined: straight
  // from the bank pins, the AND of all eight reached the key-write rule and the issue stage
  // across the whole spine (75 ps short at placement, from u_bank7). It rises once after each
  // reset, so the cycles it adds only delay the first issue and the first key write.
  // The AND is registered again at the head, since the eight registers stand beside their banks
  // and the key-write rule's clock gate sees the clock early (166 ps short after the tree).
  always_ff @(posedge clk) begin
    if (!rst_n_s) begin
      bank_init_q <= 8'h00;
      init_done <= 1'b0;
    end else begin
      bank_init_q <= bank_init_done;
      init_done <= &bank_init_q;
    end
  end

  // The clk side's ready outputs fall with the rst_n pin, as ahb_hreadyout rises with its own:
  // their registers clear only at the first edge after the pin falls, and the counterpart would
  // see valid and ready high at that edge. No clk-side port takes a beat while rst_n is low.
  assign req_ready = req_ready_q && rst_n;
  assign mem_fill_ready = mem_fill_ready_q && rst_n;

  // ---------------------------------------------------------------- register block

  llc_ahb u_ahb (
    .hclk            (hclk),
    .hrst_n          (hrst_n_s),
    .hresetn         (hresetn),
    .clk             (clk),
    .rst_n           (rst_n_ahb),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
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
    .rekey_busy      (rekeying),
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

  // AHB-Lite wants HREADYOUT high while hresetn is low. Once the pin is high, HREADYOUT is the
  // port's own: the port leaves reset two hclk edges after hresetn, and holds a transfer whose
  // address phase falls before that with HREADYOUT low until the clk side has answered it
  // (ahb_port). An IDLE in those cycles gets its zero-wait OKAY.
  assign ahb_hreadyout = !hresetn || hreadyout;

  // Data ECC events of the banks, summed from their row-stage registers in the return network
  // (llc_return), never from the bank pins across the spine. Tag errors count where the decision
  // writes a corrected row back (llc_decide), once for each bank row however many fix lookups
  // found it; the banks' tag event pulses are not counted.
  always_ff @(posedge clk) begin
    if (!rst_n_s) begin
      ev_tag_ce <= 4'd0;
      ev_tag_ue <= 4'd0;
      ev_data_ce <= 4'd0;
      ev_data_ue <= 4'd0;
    end else begin
      ev_tag_ce <= {3'd0, tag_ce_fixed};
      ev_tag_ue <= {3'd0, tag_ue_fixed};
      ev_data_ce <= 4'($countones(ev_data_ce_q));
      ev_data_ue <= 4'($countones(ev_data_ue_q));
    end
  end

  // ---------------------------------------------------------------- front end

  llc_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n_s),
    .odd_in        (odd),
    .req_valid     (req_valid),
    .req_ready     (req_ready_q),
    .req_op        (req_op),
    .req_addr      (req_addr),
    .req_dom       (req_dom),
    .req_id        (req_id),
    .req_data      (req_data),
    .req_last      (req_last),
    .first_ok      (first_ok),
    .tab_free      (tab_free),
    .tab_free_idx  (tab_free_idx),
    .accept        (accept),
    .accept_valid  (accept_valid),
    .acc_kind      (acc_kind),
    .acc_idx       (acc_idx),
    .acc_la        (acc_la),
    .acc_dom       (acc_dom),
    .al_valid      (al_valid),
    .al_kind       (al_kind),
    .al_idx        (al_idx),
    .al_la         (al_la),
    .al_dom        (al_dom),
    .al_id         (al_id),
    .rq_valid      (rq_valid),
    .rq_p2         (rq_p2),
    .rq_kind       (rq_kind),
    .rq_idx        (rq_idx),
    .rq_la         (rq_la),
    .rq_dom        (rq_dom),
    .rq_held       (rq_held),
    .rq_la_held    (rq_la_held),
    .rq_go         (rq_go),
    .rq_go_dual    (rq_go_dual),
    .rq_leaves     (rq_leaves),
    .e3_valid      (e3_valid),
    .e3_id         (e3_id),
    .e3_take       (e3_take),
    .db_b1_wait    (db_b1_wait),
    .db_b1_idx     (db_b1_idx),
    .db_rd_idx     (p2_idx),
    .db_rd_beat    (db_rd_beat),
    .db_rd_data    (db_rd_data),
    .db_free       (db_free),
    .db_free_soon  (db_free_soon)
  );

  llc_inflight u_inflight (
    .clk            (clk),
    .test_en        (gate_test_en),
    .rst_n          (rst_n_s),
    .odd_in         (odd),
    .al_valid       (al_valid),
    .al_kind        (al_kind),
    .al_idx         (al_idx),
    .al_la          (al_la),
    .al_dom         (al_dom),
    .al_id          (al_id),
    .free_any       (tab_free),
    .empty          (tab_empty),
    .free_idx       (tab_free_idx),
    .ent_p1         (rq_go && !rq_p2),
    .ent_idx        (rq_idx),
    .ent_dual       (rq_go_dual),
    .ent_rep        (rep_go),
    .iss_rep2       (iss_rep2),
    .iss_idx        (iss_idx),
    .own2           (own2),
    .rq_held        (rq_held),
    .rq_la_held     (rq_la_held),
    .pin_la         (req_addr[39:6]),
    .nx_la          (nx_la),
    .nx_dom         (nx_dom),
    .nx_idx         (nx_idx),
    .act_hit        (act_hit),
    .fm_vec         (fm_vec),
    .fm_hit         (fm_hit),
    .rep_valid      (rep_valid),
    .rep_idx        (rep_idx),
    .rep_p2         (rep_p2),
    .rep_kind       (rep_kind),
    .rep_dual       (rep_dual),
    .rep_la         (rep_la),
    .rep_dom        (rep_dom),
    .dt_valid       (dt_valid),
    .dt_idx         (p2_idx),
    .dt_p1done      (dt_p1done),
    .dt_p1hit       (dt_p1hit),
    .dt_ues         (dt_ues),
    .dt_rep         (dt_rep),
    .dt_rep_p2      (dt_rep_p2),
    .dt_retire      (dt_retire),
    .dt_miss        (dt_miss),
    .dt_fill_retire (dt_fill_retire),
    .dt_fill_idx    (dt_fill_idx),
    .t_p1d          (t_p1d),
    .t_p1h          (t_p1h),
    .t_rep2         (t_rep2),
    .t_ues          (t_ues),
    .id_out         (id_out),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_addr   (mem_req_addr),
    .mem_req_dom    (mem_req_dom),
    .mem_req_id     (mem_req_id)
  );

  llc_cipher #(
    .TAG_WIDTH      (TW),
    .KEY_SEL_COPIES (4),
    .SLOTTED        (1'b1)
  ) u_cipher (
    .clk        (clk),
    .rst_n      (rst_n_s),
    .hold       (c_hold),
    .in_valid   (c_in_valid),
    .in_text    (c_in_text),
    .in_tweak   (c_in_tweak),
    .in_key_sel (c_in_key_sel),
    .in_tag     (c_in_tag),
    .key_cur    (key_cur),
    .key_next   (key_next),
    .out_valid  (c_out_valid),
    .out_text   (c_out_text),
    .out_tag    (c_out_tag),
    .out_tag_next (c_out_tag_next)
  );

  llc_issue #(
    .TW (TW)
  ) u_issue (
    .clk           (clk),
    .rst_n         (rst_n_s),
    .odd           (odd),
    .c_hold        (c_hold),
    .c_in_valid    (c_in_valid),
    .c_in_text     (c_in_text),
    .c_in_tweak    (c_in_tweak),
    .c_in_key_sel  (c_in_key_sel),
    .c_in_tag      (c_in_tag),
    .c_out_valid   (c_out_valid),
    .c_out_text    (c_out_text),
    .c_out_tag     (c_out_tag),
    .c_out_tag_next (c_out_tag_next),
    .cfg_en        (cfg_en),
    .init_done     (init_done),
    .epoch         (epoch),
    .rekeying      (rekeying),
    .eng_active    (eng_active),
    .rq_valid      (rq_valid),
    .rq_p2         (rq_p2),
    .rq_kind       (rq_kind),
    .rq_idx        (rq_idx),
    .rq_la         (rq_la),
    .rq_dom        (rq_dom),
    .rq_go         (rq_go),
    .rq_go_dual    (rq_go_dual),
    .rq_leaves     (rq_leaves),
    .first_ok      (first_ok),
    .tab_empty     (tab_empty),
    .accept        (accept),
    .accept_valid  (accept_valid),
    .acc_kind      (acc_kind),
    .acc_idx       (acc_idx),
    .acc_la        (acc_la),
    .acc_dom       (acc_dom),
    .pre_tab_hit   (act_hit),
    .rq_held       (rq_held),
    .rq_la_held    (rq_la_held),
    .pin_la        (req_addr[39:6]),
    .wq_live       (wq_live),
    .wq_lines      (wq_lines),
    .mv_valid      (mv_valid),
    .mv_la         (eng_la),
    .rep_valid     (rep_valid),
    .rep_idx       (rep_idx),
    .rep_p2        (rep_p2),
    .rep_kind      (rep_kind),
    .rep_dual      (rep_dual),
    .rep_la        (rep_la),
    .rep_dom       (rep_dom),
    .rep_go        (rep_go),
    .fill_rdy      (fill_rdy),
    .fill_soon     (fill_soon),
    .fill_ready    (fill_ready),
    .fill_wait2    (fill_wait2),
    .fill_idx      (fill_idx),
    .fill_la       (fill_la),
    .fill_dom      (fill_dom),
    .fill_fix      (fill_fix),
    .fill_counted  (fill_counted),
    .fill_go       (fill_go),
    .fill_go_idx   (fill_go_idx),
    .fill_go_count (fill_go_count),
    .eng_rdy       (eng_rdy),
    .eng_kind      (eng_kind),
    .eng_la        (eng_la),
    .eng_dom       (eng_dom),
    .eng_bank      (eng_bank),
    .eng_way       (eng_way),
    .eng_row       (eng_row),
    .eng_fix       (eng_fix),
    .eng_go        (eng_go),
    .single_inc    (single_inc),
    .rpr_valid     (rpr_valid),
    .rpr_bank      (rpr_bank),
    .rpr_row       (rpr_row),
    .rpr_go        (rpr_go),
    .eg_room       (eg_room),
    .wbq_room      (wbq_room),
    .db_b1_wait    (db_b1_wait),
    .db_b1_idx     (db_b1_idx),
    .iss_wbq_hit   (iss_wbq_hit),
    .lfsr_r        (lfsr_r),
    .iss_la_next   (iss_la_next),
    .iss_fire      (iss_fire),
    .eg_need       (eg_need),
    .wbq_need      (wbq_need),
    .own2          (own2),
    .iss_rep2      (iss_rep2),
    .iss_idx       (iss_idx),
    .cmd_lk_valid  (cmd_lk_valid),
    .cmd_lk_set    (cmd_lk_set),
    .cmd_lk_key    (cmd_lk_key),
    .cmd_lk_cmp    (cmd_lk_cmp),
    .cmd_lk_rdhit  (cmd_lk_rdhit),
    .cmd_lk_rdcand (cmd_lk_rdcand),
    .cmd_lk_cway   (cmd_lk_cway),
    .cmd_lk_rdc    (cmd_lk_rdc),
    .cmd_lk_img    (cmd_lk_img),
    .cmd_lk_fix    (cmd_lk_fix),
    .cmd_en        (cmd_en),
    .p2_dec        (p2_dec),
    .p2_due        (p2_due),
    .p2_kind       (p2_kind),
    .p2_la         (p2_la),
    .p2_dom        (p2_dom),
    .p2_ep         (p2_ep),
    .p2_fix        (p2_fix),
    .p2_single     (p2_single),
    .p2_p2         (p2_p2),
    .p2_dual       (p2_dual),
    .p2_idx        (p2_idx),
    .p2_bank       (p2_bank),
    .p2_way        (p2_way),
    .p2_set        (p2_set),
    .p2_bmask      (p2_bmask),
    .p2_r          (p2_r),
    .p2_img        (p2_img),
    .p2_inplace    (p2_inplace),
    .p2_lbuf       (p2_lbuf),
    .nx_la         (nx_la),
    .nx_dom        (nx_dom),
    .nx_idx        (nx_idx)
  );

  // ---------------------------------------------------------------- head

  // Lookups sent, by cycle: a bank registers its command (B1), reads T (B2) and drives lk_valid
  // three cycles after the command, or five after a lookup that its replay follows
  always_ff @(posedge clk) begin
    if (!rst_n_s)
      lk_sent <= 5'd0;
    else
      lk_sent <= {lk_sent[3:0], |cmd_lk_valid};
  end

  assign lk_expect = lk_sent[2] | lk_sent[4];

  llc_decide u_decide (
    .clk             (clk),
    .rst_n           (rst_n_s),
    .odd_in          (odd),
    .lk_valid        (lk_valid),
    .lk_expect       (lk_expect),
    .lk_hit          (lk_hit),
    .lk_way          (lk_way),
    .lk_ent0         (lk_ent0),
    .lk_ent1         (lk_ent1),
    .lk_err          (lk_err),
    .lk_ue           (lk_ue),
    .p2_dec          (p2_dec),
    .p2_due          (p2_due),
    .p2_kind         (p2_kind),
    .p2_la           (p2_la),
    .p2_dom          (p2_dom),
    .p2_ep           (p2_ep),
    .p2_fix          (p2_fix),
    .p2_single       (p2_single),
    .p2_p2           (p2_p2),
    .p2_dual         (p2_dual),
    .p2_idx          (p2_idx),
    .p2_bank         (p2_bank),
    .p2_way          (p2_way),
    .p2_set          (p2_set),
    .p2_bmask        (p2_bmask),
    .p2_r            (p2_r),
    .p2_img          (p2_img),
    .p2_inplace      (p2_inplace),
    .p2_lbuf         (p2_lbuf),
    .t_p1d           (t_p1d),
    .t_p1h           (t_p1h),
    .t_rep2          (t_rep2),
    .t_ues           (t_ues),
    .fm_vec          (fm_vec),
    .fm_hit          (fm_hit),
    .fill_err        (fe_err),
    .epoch           (epoch),
    .mv_dirty        (mv_dirty),
    .mv_poison       (mv_poison),
    .lb_line         (lb_line),
    .lb_full         (lb_full),
    .wbq_tail        (wbq_tail),
    .inj_bits        (inj_bits),
    .inj_data        (inj_data),
    .inj_taken       (inj_taken),
    .lfsr_seed_valid (lfsr_seed_valid),
    .lfsr_seed       (lfsr_seed),
    .lfsr_r          (lfsr_r),
    .tue_valid       (tue_valid),
    .tue_bank        (tue_bank),
    .tue_row         (tue_row),
    .tue_way         (tue_way),
    .tag_ce_fixed    (tag_ce_fixed),
    .tag_ue_fixed    (tag_ue_fixed),
    .rpr_valid       (rpr_valid),
    .rpr_bank        (rpr_bank),
    .rpr_row         (rpr_row),
    .rpr_go          (rpr_go),
    .dt_valid        (dt_valid),
    .dt_p1done       (dt_p1done),
    .dt_p1hit        (dt_p1hit),
    .dt_ues          (dt_ues),
    .dt_rep          (dt_rep),
    .dt_rep_p2       (dt_rep_p2),
    .dt_retire       (dt_retire),
    .dt_miss         (dt_miss),
    .dt_fill_retire  (dt_fill_retire),
    .dt_fill_idx     (dt_fill_idx),
    .fe_replay       (fe_replay),
    .fe_done         (fe_done),
    .ee_replay       (ee_replay),
    .ee_scan_found   (ee_scan_found),
    .ee_scan_none    (ee_scan_none),
    .ee_mout_move    (ee_mout_move),
    .ee_mout_stay    (ee_mout_stay),
    .ee_min_done     (ee_min_done),
    .ee_la           (ee_la),
    .ee_dom          (ee_dom),
    .ee_bank         (ee_bank),
    .ee_way          (ee_way),
    .ee_dirty        (ee_dirty),
    .single_dec      (single_dec),
    .eg_release      (eg_release),
    .wbq_release     (wbq_release),
    .wbq_alloc       (wbq_alloc),
    .wbq_alloc_la    (wbq_alloc_la),
    .wbq_alloc_ack   (wbq_alloc_ack),
    .db_free         (db_free),
    .db_free_soon    (db_free_soon),
    .db_rd_beat      (db_rd_beat),
    .db_rd_data      (db_rd_data),
    .fb_rd_idx       (fb_rd_idx),
    .fb_rd_beat      (fb_rd_beat),
    .fb_rd_data      (fb_rd_data),
    .rk_rd_beat      (rk_rd_beat),
    .rk_rd_data      (rk_rd_data),
    .cmd_act_valid   (cmd_act_valid),
    .cmd_act_set     (cmd_act_set),
    .cmd_act_twr     (cmd_act_twr),
    .cmd_act_ent0    (cmd_act_ent0),
    .cmd_act_ent1    (cmd_act_ent1),
    .cmd_act_dwr     (cmd_act_dwr),
    .cmd_act_way     (cmd_act_way),
    .cmd_act_img     (cmd_act_img),
    .cmd_act_inj     (cmd_act_inj),
    .cmd_act_injd    (cmd_act_injd),
    .wd_valid        (wd_valid),
    .wd_last         (wd_last),
    .wd_data         (wd_data),
    .wd_poison       (wd_poison),
    .r1_fidx         (r1_fidx),
    .id_in           (id_out),
    .fb_id           (fb_id),
    .r2_eg           (r2_eg),
    .r2_err          (r2_err),
    .r2_id           (r2_id),
    .r2_rt           (r2_rt),
    .rt_expect       (rt_expect),
    .r2_wbq          (r2_wbq),
    .r2_fidx         (r2_fidx)
  );

  llc_return u_return (
    .clk        (clk),
    .test_en    (gate_test_en),
    .rst_n      (rst_n_s),
    .odd_in     (odd),
    .rt_valid   (rt_valid),
    .rt_last    (rt_last),
    .rt_data    (rt_data),
    .rt_ue      (rt_ue),
    .rt_expect  (rt_expect),
    // the decision's r1_dec loads at odd edges only
    .rt_expect_next (odd ? p2_dec : rt_expect),
    .ev_tag_ce_b  (ev_tag_ce_b),
    .ev_tag_ue_b  (ev_tag_ue_b),
    .ev_data_ce_b (ev_data_ce_b),
    .ev_data_ue_b (ev_data_ue_b),
    .ev_tag_ce_q  (ev_tag_ce_q),
    .ev_tag_ue_q  (ev_tag_ue_q),
    .ev_data_ce_q (ev_data_ce_q),
    .ev_data_ue_q (ev_data_ue_q),
    .r2_eg      (r2_eg),
    .r2_err     (r2_err),
    .r2_id      (r2_id),
    .r2_rt      (r2_rt),
    .r2_wbq     (r2_wbq),
    .fb_rd_data (fb_rd_data),
    .rk_rd_data (rk_rd_data),
    .sw_valid   (sw_valid),
    .sw_data    (sw_data),
    .sw_id      (sw_id),
    .sw_last    (sw_last),
    .sw_err     (sw_err),
    .wbq_we     (wbq_we),
    .wbq_widx   (wbq_widx),
    .wbq_wbeat  (wbq_wbeat),
    .wbq_wdata  (wbq_wdata),
    .wbq_wue    (wbq_wue),
    .wbq_wid    (wbq_wid),
    .rk_we      (rk_we),
    .rk_wbeat   (rk_wbeat),
    .rk_wdata   (rk_wdata),
    .rk_wue     (rk_wue)
  );

  llc_egress u_egress (
    .clk        (clk),
    .test_en    (gate_test_en),
    .rst_n      (rst_n_s),
    .sw_valid   (sw_valid),
    .sw_data    (sw_data),
    .sw_id      (sw_id),
    .sw_last    (sw_last),
    .sw_err     (sw_err),
    .ack_valid  (ack_valid),
    .ack_id     (ack_id),
    .ack_take   (ack_take),
    .e3_valid   (e3_valid),
    .e3_id      (e3_id),
    .e3_take    (e3_take),
    .iss_fire   (iss_fire),
    .eg_need    (eg_need),
    .eg_release (eg_release),
    .eg_room    (eg_room),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_id     (rsp_id),
    .rsp_data   (rsp_data),
    .rsp_last   (rsp_last),
    .rsp_err    (rsp_err)
  );

  // ---------------------------------------------------------------- spine foot

  llc_memport u_memport (
    .clk            (clk),
    .test_en        (gate_test_en),
    .rst_n          (rst_n_s),
    .wbq_alloc      (wbq_alloc),
    .wbq_alloc_la   (wbq_alloc_la),
    .wbq_alloc_ack  (wbq_alloc_ack),
    .wbq_tail       (wbq_tail),
    .wbq_we         (wbq_we),
    .wbq_widx       (wbq_widx),
    .wbq_wbeat      (wbq_wbeat),
    .wbq_wdata      (wbq_wdata),
    .wbq_wue        (wbq_wue),
    .wbq_wid        (wbq_wid),
    .iss_fire       (iss_fire),
    .wbq_need       (wbq_need),
    .wbq_release    (wbq_release),
    .wbq_room       (wbq_room),
    .wq_live        (wq_live),
    .wq_lines       (wq_lines),
    .iss_la_next    (iss_la_next),
    .iss_hit        (iss_wbq_hit),
    .mem_wb_valid   (mem_wb_valid),
    .mem_wb_ready   (mem_wb_ready),
    .mem_wb_addr    (mem_wb_addr),
    .mem_wb_data    (mem_wb_data),
    .mem_wb_last    (mem_wb_last),
    .mem_wb_poison  (mem_wb_poison),
    .ack_valid      (ack_valid),
    .ack_id         (ack_id),
    .ack_take       (ack_take),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_ready (mem_fill_ready_q),
    .mem_fill_id    (mem_fill_id),
    .mem_fill_addr  (mem_fill_addr),
    .mem_fill_dom   (mem_fill_dom),
    .mem_fill_data  (mem_fill_data),
    .mem_fill_last  (mem_fill_last),
    .mem_fill_err   (mem_fill_err),
    .fill_rdy       (fill_rdy),
    .fill_soon      (fill_soon),
    .fill_ready     (fill_ready),
    .fill_wait2     (fill_wait2),
    .fill_idx       (fill_idx),
    .fill_la        (fill_la),
    .fill_dom       (fill_dom),
    .fill_fix       (fill_fix),
    .fill_counted   (fill_counted),
    .fill_go        (fill_go),
    .fill_go_idx    (fill_go_idx),
    .fill_go_count  (fill_go_count),
    .fe_idx         (p2_idx[1:0]),
    .fe_replay      (fe_replay),
    .fe_done        (fe_done),
    .fe_err         (fe_err),
    .fb_free        (!odd && r2_eg == EG_FILL),
    .fb_free_idx    (r2_fidx),
    .fb_rd_idx      (fb_rd_idx),
    .fb_rd_beat     (fb_rd_beat),
    .fb_rd_data     (fb_rd_data),
    .fb_id_idx      (r1_fidx),
    .fb_id          (fb_id)
  );

  // ---------------------------------------------------------------- rekeying

  llc_rekey u_rekey (
    .clk           (clk),
    .rst_n         (rst_n_s),
    .rekey_start   (rekey_start),
    .rekeying      (rekeying),
    .epoch         (epoch),
    .rekey_done    (rekey_done),
    .eng_active    (eng_active),
    .eng_rdy       (eng_rdy),
    .eng_kind      (eng_kind),
    .eng_la        (eng_la),
    .eng_dom       (eng_dom),
    .eng_bank      (eng_bank),
    .eng_way       (eng_way),
    .eng_row       (eng_row),
    .eng_fix       (eng_fix),
    .eng_go        (eng_go),
    .mv_valid      (mv_valid),
    .mv_dirty      (mv_dirty),
    .mv_poison     (mv_poison),
    .lb_line       (lb_line),
    .lb_full       (lb_full),
    .ee_replay     (ee_replay),
    .ee_scan_found (ee_scan_found),
    .ee_scan_none  (ee_scan_none),
    .ee_mout_move  (ee_mout_move),
    .ee_mout_stay  (ee_mout_stay),
    .ee_min_done   (ee_min_done),
    .ee_la         (ee_la),
    .ee_dom        (ee_dom),
    .ee_bank       (ee_bank),
    .ee_way        (ee_way),
    .ee_dirty      (ee_dirty),
    .single_inc    (single_inc),
    .single_dec    (single_dec),
    .rk_we         (rk_we),
    .rk_wbeat      (rk_wbeat),
    .rk_wdata      (rk_wdata),
    .rk_wue        (rk_wue),
    .rk_rd_beat    (rk_rd_beat),
    .rk_rd_data    (rk_rd_data)
  );

  // ---------------------------------------------------------------- banks

  llc_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_rst_n[0]),
    .cmd_en        (cmd_en[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .init_done     (bank_init_done[0]),
    .cmd_lk_valid  (cmd_lk_valid[0]),
    .cmd_lk_set    (cmd_lk_set[7:0]),
    .cmd_lk_key    (cmd_lk_key),
    .cmd_lk_cmp    (cmd_lk_cmp),
    .cmd_lk_rdhit  (cmd_lk_rdhit),
    .cmd_lk_rdcand (cmd_lk_rdcand[0]),
    .cmd_lk_cway   (cmd_lk_cway),
    .cmd_lk_rdc    (cmd_lk_rdc),
    .cmd_lk_img    (cmd_lk_img),
    .cmd_lk_fix    (cmd_lk_fix),
    .lk_valid      (lk_valid[0]),
    .lk_hit        (lk_hit[0]),
    .lk_way        (lk_way[0]),
    .lk_ent0       (lk_ent0[40:0]),
    .lk_ent1       (lk_ent1[40:0]),
    .lk_err        (lk_err[1:0]),
    .lk_ue         (lk_ue[1:0]),
    .cmd_act_valid (cmd_act_valid[0]),
    .cmd_act_set   (cmd_act_set),
    .cmd_act_twr   (cmd_act_twr),
    .cmd_act_ent0  (cmd_act_ent0),
    .cmd_act_ent1  (cmd_act_ent1),
    .cmd_act_dwr   (cmd_act_dwr),
    .cmd_act_way   (cmd_act_way),
    .cmd_act_img   (cmd_act_img),
    .cmd_act_inj   (cmd_act_inj),
    .cmd_act_injd  (cmd_act_injd),
    .wd_valid      (wd_valid[0]),
    .wd_last       (wd_last),
    .wd_data       (wd_data),
    .wd_poison     (wd_poison),
    .rt_valid      (rt_valid[0]),
    .rt_last       (rt_last[0]),
    .rt_data       (rt_data[255:0]),
    .rt_ue         (rt_ue[0]),
    .ev_tag_ce     (ev_tag_ce_b[0]),
    .ev_tag_ue     (ev_tag_ue_b[0]),
    .ev_data_ce    (ev_data_ce_b[0]),
    .ev_data_ue    (ev_data_ue_b[0])
  );

  llc_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_rst_n[1]),
    .cmd_en        (cmd_en[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .init_done     (bank_init_done[1]),
    .cmd_lk_valid  (cmd_lk_valid[1]),
    .cmd_lk_set    (cmd_lk_set[15:8]),
    .cmd_lk_key    (cmd_lk_key),
    .cmd_lk_cmp    (cmd_lk_cmp),
    .cmd_lk_rdhit  (cmd_lk_rdhit),
    .cmd_lk_rdcand (cmd_lk_rdcand[1]),
    .cmd_lk_cway   (cmd_lk_cway),
    .cmd_lk_rdc    (cmd_lk_rdc),
    .cmd_lk_img    (cmd_lk_img),
    .cmd_lk_fix    (cmd_lk_fix),
    .lk_valid      (lk_valid[1]),
    .lk_hit        (lk_hit[1]),
    .lk_way        (lk_way[1]),
    .lk_ent0       (lk_ent0[81:41]),
    .lk_ent1       (lk_ent1[81:41]),
    .lk_err        (lk_err[3:2]),
    .lk_ue         (lk_ue[3:2]),
    .cmd_act_valid (cmd_act_valid[1]),
    .cmd_act_set   (cmd_act_set),
    .cmd_act_twr   (cmd_act_twr),
    .cmd_act_ent0  (cmd_act_ent0),
    .cmd_act_ent1  (cmd_act_ent1),
    .cmd_act_dwr   (cmd_act_dwr),
    .cmd_act_way   (cmd_act_way),
    .cmd_act_img   (cmd_act_img),
    .cmd_act_inj   (cmd_act_inj),
    .cmd_act_injd  (cmd_act_injd),
    .wd_valid      (wd_valid[1]),
    .wd_last       (wd_last),
    .wd_data       (wd_data),
    .wd_poison     (wd_poison),
    .rt_valid      (rt_valid[1]),
    .rt_last       (rt_last[1]),
    .rt_data       (rt_data[511:256]),
    .rt_ue         (rt_ue[1]),
    .ev_tag_ce     (ev_tag_ce_b[1]),
    .ev_tag_ue     (ev_tag_ue_b[1]),
    .ev_data_ce    (ev_data_ce_b[1]),
    .ev_data_ue    (ev_data_ue_b[1])
  );

  llc_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_rst_n[2]),
    .cmd_en        (cmd_en[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .init_done     (bank_init_done[2]),
    .cmd_lk_valid  (cmd_lk_valid[2]),
    .cmd_lk_set    (cmd_lk_set[23:16]),
    .cmd_lk_key    (cmd_lk_key),
    .cmd_lk_cmp    (cmd_lk_cmp),
    .cmd_lk_rdhit  (cmd_lk_rdhit),
    .cmd_lk_rdcand (cmd_lk_rdcand[2]),
    .cmd_lk_cway   (cmd_lk_cway),
    .cmd_lk_rdc    (cmd_lk_rdc),
    .cmd_lk_img    (cmd_lk_img),
    .cmd_lk_fix    (cmd_lk_fix),
    .lk_valid      (lk_valid[2]),
    .lk_hit        (lk_hit[2]),
    .lk_way        (lk_way[2]),
    .lk_ent0       (lk_ent0[122:82]),
    .lk_ent1       (lk_ent1[122:82]),
    .lk_err        (lk_err[5:4]),
    .lk_ue         (lk_ue[5:4]),
    .cmd_act_valid (cmd_act_valid[2]),
    .cmd_act_set   (cmd_act_set),
    .cmd_act_twr   (cmd_act_twr),
    .cmd_act_ent0  (cmd_act_ent0),
    .cmd_act_ent1  (cmd_act_ent1),
    .cmd_act_dwr   (cmd_act_dwr),
    .cmd_act_way   (cmd_act_way),
    .cmd_act_img   (cmd_act_img),
    .cmd_act_inj   (cmd_act_inj),
    .cmd_act_injd  (cmd_act_injd),
    .wd_valid      (wd_valid[2]),
    .wd_last       (wd_last),
    .wd_data       (wd_data),
    .wd_poison     (wd_poison),
    .rt_valid      (rt_valid[2]),
    .rt_last       (rt_last[2]),
    .rt_data       (rt_data[767:512]),
    .rt_ue         (rt_ue[2]),
    .ev_tag_ce     (ev_tag_ce_b[2]),
    .ev_tag_ue     (ev_tag_ue_b[2]),
    .ev_data_ce    (ev_data_ce_b[2]),
    .ev_data_ue    (ev_data_ue_b[2])
  );

  llc_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_rst_n[3]),
    .cmd_en        (cmd_en[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .init_done     (bank_init_done[3]),
    .cmd_lk_valid  (cmd_lk_valid[3]),
    .cmd_lk_set    (cmd_lk_set[31:24]),
    .cmd_lk_key    (cmd_lk_key),
    .cmd_lk_cmp    (cmd_lk_cmp),
    .cmd_lk_rdhit  (cmd_lk_rdhit),
    .cmd_lk_rdcand (cmd_lk_rdcand[3]),
    .cmd_lk_cway   (cmd_lk_cway),
    .cmd_lk_rdc    (cmd_lk_rdc),
    .cmd_lk_img    (cmd_lk_img),
    .cmd_lk_fix    (cmd_lk_fix),
    .lk_valid      (lk_valid[3]),
    .lk_hit        (lk_hit[3]),
    .lk_way        (lk_way[3]),
    .lk_ent0       (lk_ent0[163:123]),
    .lk_ent1       (lk_ent1[163:123]),
    .lk_err        (lk_err[7:6]),
    .lk_ue         (lk_ue[7:6]),
    .cmd_act_valid (cmd_act_valid[3]),
    .cmd_act_set   (cmd_act_set),
    .cmd_act_twr   (cmd_act_twr),
    .cmd_act_ent0  (cmd_act_ent0),
    .cmd_act_ent1  (cmd_act_ent1),
    .cmd_act_dwr   (cmd_act_dwr),
    .cmd_act_way   (cmd_act_way),
    .cmd_act_img   (cmd_act_img),
    .cmd_act_inj   (cmd_act_inj),
    .cmd_act_injd  (cmd_act_injd),
    .wd_valid      (wd_valid[3]),
    .wd_last       (wd_last),
    .wd_data       (wd_data),
    .wd_poison     (wd_poison),
    .rt_valid      (rt_valid[3]),
    .rt_last       (rt_last[3]),
    .rt_data       (rt_data[1023:768]),
    .rt_ue         (rt_ue[3]),
    .ev_tag_ce     (ev_tag_ce_b[3]),
    .ev_tag_ue     (ev_tag_ue_b[3]),
    .ev_data_ce    (ev_data_ce_b[3]),
    .ev_data_ue    (ev_data_ue_b[3])
  );

  llc_bank u_bank4 (
    .clk           (clk),
    .rst_n         (bank_rst_n[4]),
    .cmd_en        (cmd_en[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .init_done     (bank_init_done[4]),
    .cmd_lk_valid  (cmd_lk_valid[4]),
    .cmd_lk_set    (cmd_lk_set[39:32]),
    .cmd_lk_key    (cmd_lk_key),
    .cmd_lk_cmp    (cmd_lk_cmp),
    .cmd_lk_rdhit  (cmd_lk_rdhit),
    .cmd_lk_rdcand (cmd_lk_rdcand[4]),
    .cmd_lk_cway   (cmd_lk_cway),
    .cmd_lk_rdc    (cmd_lk_rdc),
    .cmd_lk_img    (cmd_lk_img),
    .cmd_lk_fix    (cmd_lk_fix),
    .lk_valid      (lk_valid[4]),
    .lk_hit        (lk_hit[4]),
    .lk_way        (lk_way[4]),
    .lk_ent0       (lk_ent0[204:164]),
    .lk_ent1       (lk_ent1[204:164]),
    .lk_err        (lk_err[9:8]),
    .lk_ue         (lk_ue[9:8]),
    .cmd_act_valid (cmd_act_valid[4]),
    .cmd_act_set   (cmd_act_set),
    .cmd_act_twr   (cmd_act_twr),
    .cmd_act_ent0  (cmd_act_ent0),
    .cmd_act_ent1  (cmd_act_ent1),
    .cmd_act_dwr   (cmd_act_dwr),
    .cmd_act_way   (cmd_act_way),
    .cmd_act_img   (cmd_act_img),
    .cmd_act_inj   (cmd_act_inj),
    .cmd_act_injd  (cmd_act_injd),
    .wd_valid      (wd_valid[4]),
    .wd_last       (wd_last),
    .wd_data       (wd_data),
    .wd_poison     (wd_poison),
    .rt_valid      (rt_valid[4]),
    .rt_last       (rt_last[4]),
    .rt_data       (rt_data[1279:1024]),
    .rt_ue         (rt_ue[4]),
    .ev_tag_ce     (ev_tag_ce_b[4]),
    .ev_tag_ue     (ev_tag_ue_b[4]),
    .ev_data_ce    (ev_data_ce_b[4]),
    .ev_data_ue    (ev_data_ue_b[4])
  );

  llc_bank u_bank5 (
    .clk           (clk),
    .rst_n         (bank_rst_n[5]),
    .cmd_en        (cmd_en[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .init_done     (bank_init_done[5]),
    .cmd_lk_valid  (cmd_lk_valid[5]),
    .cmd_lk_set    (cmd_lk_set[47:40]),
    .cmd_lk_key    (cmd_lk_key),
    .cmd_lk_cmp    (cmd_lk_cmp),
    .cmd_lk_rdhit  (cmd_lk_rdhit),
    .cmd_lk_rdcand (cmd_lk_rdcand[5]),
    .cmd_lk_cway   (cmd_lk_cway),
    .cmd_lk_rdc    (cmd_lk_rdc),
    .cmd_lk_img    (cmd_lk_img),
    .cmd_lk_fix    (cmd_lk_fix),
    .lk_valid      (lk_valid[5]),
    .lk_hit        (lk_hit[5]),
    .lk_way        (lk_way[5]),
    .lk_ent0       (lk_ent0[245:205]),
    .lk_ent1       (lk_ent1[245:205]),
    .lk_err        (lk_err[11:10]),
    .lk_ue         (lk_ue[11:10]),
    .cmd_act_valid (cmd_act_valid[5]),
    .cmd_act_set   (cmd_act_set),
    .cmd_act_twr   (cmd_act_twr),
    .cmd_act_ent0  (cmd_act_ent0),
    .cmd_act_ent1  (cmd_act_ent1),
    .cmd_act_dwr   (cmd_act_dwr),
    .cmd_act_way   (cmd_act_way),
    .cmd_act_img   (cmd_act_img),
    .cmd_act_inj   (cmd_act_inj),
    .cmd_act_injd  (cmd_act_injd),
    .wd_valid      (wd_valid[5]),
    .wd_last       (wd_last),
    .wd_data       (wd_data),
    .wd_poison     (wd_poison),
    .rt_valid      (rt_valid[5]),
    .rt_last       (rt_last[5]),
    .rt_data       (rt_data[1535:1280]),
    .rt_ue         (rt_ue[5]),
    .ev_tag_ce     (ev_tag_ce_b[5]),
    .ev_tag_ue     (ev_tag_ue_b[5]),
    .ev_data_ce    (ev_data_ce_b[5]),
    .ev_data_ue    (ev_data_ue_b[5])
  );

  llc_bank u_bank6 (
    .clk           (clk),
    .rst_n         (bank_rst_n[6]),
    .cmd_en        (cmd_en[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .init_done     (bank_init_done[6]),
    .cmd_lk_valid  (cmd_lk_valid[6]),
    .cmd_lk_set    (cmd_lk_set[55:48]),
    .cmd_lk_key    (cmd_lk_key),
    .cmd_lk_cmp    (cmd_lk_cmp),
    .cmd_lk_rdhit  (cmd_lk_rdhit),
    .cmd_lk_rdcand (cmd_lk_rdcand[6]),
    .cmd_lk_cway   (cmd_lk_cway),
    .cmd_lk_rdc    (cmd_lk_rdc),
    .cmd_lk_img    (cmd_lk_img),
    .cmd_lk_fix    (cmd_lk_fix),
    .lk_valid      (lk_valid[6]),
    .lk_hit        (lk_hit[6]),
    .lk_way        (lk_way[6]),
    .lk_ent0       (lk_ent0[286:246]),
    .lk_ent1       (lk_ent1[286:246]),
    .lk_err        (lk_err[13:12]),
    .lk_ue         (lk_ue[13:12]),
    .cmd_act_valid (cmd_act_valid[6]),
    .cmd_act_set   (cmd_act_set),
    .cmd_act_twr   (cmd_act_twr),
    .cmd_act_ent0  (cmd_act_ent0),
    .cmd_act_ent1  (cmd_act_ent1),
    .cmd_act_dwr   (cmd_act_dwr),
    .cmd_act_way   (cmd_act_way),
    .cmd_act_img   (cmd_act_img),
    .cmd_act_inj   (cmd_act_inj),
    .cmd_act_injd  (cmd_act_injd),
    .wd_valid      (wd_valid[6]),
    .wd_last       (wd_last),
    .wd_data       (wd_data),
    .wd_poison     (wd_poison),
    .rt_valid      (rt_valid[6]),
    .rt_last       (rt_last[6]),
    .rt_data       (rt_data[1791:1536]),
    .rt_ue         (rt_ue[6]),
    .ev_tag_ce     (ev_tag_ce_b[6]),
    .ev_tag_ue     (ev_tag_ue_b[6]),
    .ev_data_ce    (ev_data_ce_b[6]),
    .ev_data_ue    (ev_data_ue_b[6])
  );

  llc_bank u_bank7 (
    .clk           (clk),
    .rst_n         (bank_rst_n[7]),
    .cmd_en        (cmd_en[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]),
    .init_done     (bank_init_done[7]),
    .cmd_lk_valid  (cmd_lk_valid[7]),
    .cmd_lk_set    (cmd_lk_set[63:56]),
    .cmd_lk_key    (cmd_lk_key),
    .cmd_lk_cmp    (cmd_lk_cmp),
    .cmd_lk_rdhit  (cmd_lk_rdhit),
    .cmd_lk_rdcand (cmd_lk_rdcand[7]),
    .cmd_lk_cway   (cmd_lk_cway),
    .cmd_lk_rdc    (cmd_lk_rdc),
    .cmd_lk_img    (cmd_lk_img),
    .cmd_lk_fix    (cmd_lk_fix),
    .lk_valid      (lk_valid[7]),
    .lk_hit        (lk_hit[7]),
    .lk_way        (lk_way[7]),
    .lk_ent0       (lk_ent0[327:287]),
    .lk_ent1       (lk_ent1[327:287]),
    .lk_err        (lk_err[15:14]),
    .lk_ue         (lk_ue[15:14]),
    .cmd_act_valid (cmd_act_valid[7]),
    .cmd_act_set   (cmd_act_set),
    .cmd_act_twr   (cmd_act_twr),
    .cmd_act_ent0  (cmd_act_ent0),
    .cmd_act_ent1  (cmd_act_ent1),
    .cmd_act_dwr   (cmd_act_dwr),
    .cmd_act_way   (cmd_act_way),
    .cmd_act_img   (cmd_act_img),
    .cmd_act_inj   (cmd_act_inj),
    .cmd_act_injd  (cmd_act_injd),
    .wd_valid      (wd_valid[7]),
    .wd_last       (wd_last),
    .wd_data       (wd_data),
    .wd_poison     (wd_poison),
    .rt_valid      (rt_valid[7]),
    .rt_last       (rt_last[7]),
    .rt_data       (rt_data[2047:1792]),
    .rt_ue         (rt_ue[7]),
    .ev_tag_ce     (ev_tag_ce_b[7]),
    .ev_tag_ue     (ev_tag_ue_b[7]),
    .ev_data_ce    (ev_data_ce_b[7]),
    .ev_data_ue    (ev_data_ue_b[7])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[55:32] = 24'd0;

endmodule
