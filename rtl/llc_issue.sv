// Front end and issue stage of llc_slice. Every operation passes the cipher, entering in an
// odd cycle, so it reaches the issue stage in an odd cycle and its lookup is at the banks
// (B0) in the next even cycle. The issue stage checks the four slot rules and the buffer
// conditions; when the operation at the cipher output cannot issue, the cipher and the
// front end hold for a whole slot. Issued operations move through three descriptor
// registers, one a slot, to the decision in B5 (B7 for a replay).
module llc_issue #(
  parameter int TW = 63
) (
  input  logic          clk,
  input  logic          rst_n,
  output logic          odd,

  // cipher
  output logic          c_hold,
  output logic          c_in_valid,
  output logic [63:0]   c_in_text,
  output logic [63:0]   c_in_tweak,
  output logic [3:0]    c_in_key_sel,
  output logic [TW-1:0] c_in_tag,
  input  logic          c_out_valid,
  input  logic [63:0]   c_out_text,
  input  logic [TW-1:0] c_out_tag,
  input  logic [TW-1:0] c_out_tag_next,

  input  logic          cfg_en,
  input  logic          init_done,
  input  logic          epoch,
  input  logic          rekeying,
  input  logic          eng_active,

  // request register
  input  logic          rq_valid,
  input  logic          rq_p2,
  input  logic [1:0]    rq_kind,
  input  logic [4:0]    rq_idx,
  input  logic [33:0]   rq_la,
  input  logic [3:0]    rq_dom,
  output logic          rq_go,
  output logic          rq_go_dual,
  output logic          rq_leaves,
  output logic          first_ok,
  // no request in the in-flight table: a first beat now meets no other request
  input  logic          tab_empty,

  // first beat taken at the end of this (even) cycle, and one with a lookup
  input  logic          accept,
  input  logic          accept_valid,
  // request taken from the channel at the last (even) edge, seen in this odd cycle
  input  logic [1:0]    acc_kind,
  input  logic [4:0]    acc_idx,
  input  logic [33:0]   acc_la,
  input  logic [3:0]    acc_dom,

  // same-line checks of the request register: the table's hit, and the lines of the pending
  // write-backs and of the moving line, compared here in the even cycle with the request
  // register, or with the pins when a first beat would load it
  input  logic          pre_tab_hit,
  input  logic          rq_held,
  input  logic [33:0]   rq_la_held,
  input  logic [33:0]   pin_la,
  input  logic [3:0]    wq_live,
  input  logic [135:0]  wq_lines,
  input  logic          mv_valid,
  input  logic [33:0]   mv_la,

  // request replay
  input  logic          rep_valid,
  input  logic [4:0]    rep_idx,
  input  logic          rep_p2,
  input  logic [1:0]    rep_kind,
  input  logic          rep_dual,
  input  logic [33:0]   rep_la,
  input  logic [3:0]    rep_dom,
  output logic          rep_go,

  // fill
  input  logic          fill_rdy,
  input  logic          fill_soon,
  input  logic [3:0]    fill_ready,
  input  logic          fill_wait2,
  input  logic [1:0]    fill_idx,
  input  logic [33:0]   fill_la,
  input  logic [3:0]    fill_dom,
  input  logic          fill_fix,
  input  logic          fill_counted,
  output logic          fill_go,
  output logic [1:0]    fill_go_idx,
  output logic          fill_go_count,

  // rekeying engine
  input  logic          eng_rdy,
  input  logic [2:0]    eng_kind,
  input  logic [33:0]   eng_la,
  input  logic [3:0]    eng_dom,
  input  logic [2:0]    eng_bank,
  input  logic          eng_way,
  input  logic [7:0]    eng_row,
  input  logic          eng_fix,
  output logic          eng_go,
  output logic          single_inc,

  // tag repair: a bank row in which a fix lookup found an error that its action did not write
  input  logic          rpr_valid,
  input  logic [2:0]    rpr_bank,
  input  logic [7:0]    rpr_row,
  output logic          rpr_go,

  // issue conditions
  input  logic [1:0]    eg_room,
  input  logic          wbq_room,
  // the WRITEBACK whose beat 1 is still awaited (odd cycles) and its table entry
  input  logic          db_b1_wait,
  input  logic [4:0]    db_b1_idx,
  input  logic          iss_wbq_hit,
  input  logic [3:0]    lfsr_r,
  output logic [33:0]   iss_la_next,
  output logic          iss_fire,
  output logic [1:0]    eg_need,
  output logic          wbq_need,
  // requests whose second probe holds the reservation (the in-flight table), and the issue of a
  // second probe's replay with its entry
  input  logic [19:0]   own2,
  output logic          iss_rep2,
  output logic [4:0]    iss_idx,

  // lookup commands (spine stage 1)
  output logic [7:0]    cmd_lk_valid,
  output logic [63:0]   cmd_lk_set,
  output logic [38:0]   cmd_lk_key,
  output logic          cmd_lk_cmp,
  output logic          cmd_lk_rdhit,
  output logic [7:0]    cmd_lk_rdcand,
  output logic          cmd_lk_cway,
  output logic          cmd_lk_rdc,
  output logic [1:0]    cmd_lk_img,
  output logic          cmd_lk_fix,
  output logic [7:0]    cmd_en,

  // decision stage
  output logic          p2_dec,
  output logic          p2_due,
  output logic [2:0]    p2_kind,
  output logic [33:0]   p2_la,
  output logic [3:0]    p2_dom,
  output logic          p2_ep,
  output logic          p2_fix,
  output logic          p2_single,
  output logic          p2_p2,
  output logic          p2_dual,
  output logic [4:0]    p2_idx,
  output logic [2:0]    p2_bank,
  output logic          p2_way,
  output logic [63:0]   p2_set,
  output logic [7:0]    p2_bmask,
  output logic [3:0]    p2_r,
  output logic [1:0]    p2_img,
  output logic          p2_inplace,
  // a READ's second probe issued while its line was between MOVE_OUT and MOVE_IN
  output logic          p2_lbuf,

  // line, domain and entry of the operation in the last stage after the next odd edge (odd cycles)
  output logic [33:0]   nx_la,
  output logic [3:0]    nx_dom,
  output logic [4:0]    nx_idx
);

  localparam logic [2:0] K_READ = 3'd0;
  localparam logic [2:0] K_WB = 3'd1;
  localparam logic [2:0] K_FLUSH = 3'd2;
  localparam logic [2:0] K_FILL = 3'd3;
  localparam logic [2:0] K_SCAN = 3'd4;
  localparam logic [2:0] K_MOUT = 3'd5;
  localparam logic [2:0] K_MIN = 3'd6;
  localparam logic [2:0] K_REPAIR = 3'd7;

  // Descriptor of an issued operation: cipher tag fields, lookup sets and issue facts
  localparam int DW = TW + 64 + 8 + 1 + 4 + 2 + 1;
  // positions of the replay flag and the kind inside a descriptor
  localparam int D_FIX = DW - TW + 20;
  localparam int D_KIND = DW - 1;

  logic          hold_now;
  logic          hold_q;
  logic [3:0]    rcnt;
  logic [3:0]    rcnt_next;
  logic          fill_turn;
  logic [1:0]    slot;
  logic [3:0]    eng_gap;

  // cipher output fields; single and idx only travel in the descriptor
  logic [2:0]    o_kind;
  logic [33:0]   o_la;
  logic [3:0]    o_dom;
  logic          o_ep;
  logic          o_fix;
  /* verilator lint_off UNUSEDSIGNAL */
  logic          o_single;
  logic          o_p2;
  logic          o_dual;
  logic [4:0]    o_idx;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]    o_bank;
  logic          o_way;
  logic [7:0]    o_row;

  logic          o_read;
  logic          o_wb;
  logic          o_flush;
  logic          o_fill;
  logic          o_scan;
  logic          o_mout;
  logic          o_min;
  logic          o_repair;
  logic          o_eng;
  logic [63:0]   n_set;
  logic [7:0]    n_bmask;
  logic [7:0]    n_bank_oh;
  logic          n_mod;
  logic          n_inplace;
  logic          n_alloc;
  logic [7:0]    n_rdcand;

  // descriptor registers
  logic          p0_v;
  logic          p1_v;
  logic          p2_v;
  logic          p2_ext;
  logic          p2_load;
  logic          p0_lb;
  logic          p1_lb;
  logic          p2_lb;
  logic [DW-1:0] p0;
  logic [DW-1:0] p1;
  logic [DW-1:0] p2;
  logic [DW-1:0] n_desc;

  // the same decodes and rule checks for the operation at the cipher output in the next odd
  // cycle, taken in the even cycle before from the cipher's next tag
  logic [2:0]    x_kind;
  logic [33:0]   x_la;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]    x_dom;
  logic          x_ep;
  logic          x_single;
  logic          x_dual;
  logic [4:0]    x_idx;
  logic          x_way;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          x_fix;
  logic          x_p2;
  logic [2:0]    x_bank;
  logic [7:0]    x_row;
  logic          x_read;
  logic          x_wb;
  logic          x_flush;
  logic          x_fill;
  logic          x_scan;
  logic          x_mout;
  logic          x_min;
  logic          x_repair;
  logic          x_first;
  logic          x_req;
  logic          x_take;
  logic          x_own2;
  logic          x_rep2_race;
  logic          x_row_op;
  logic [7:0]    x_bmask;
  logic [23:0]   x_text_en;
  logic          x_row_hit;
  logic [7:0]    bmask_q;
  logic [23:0]   text_en_q;
  logic          row_hit_q;
  logic [1:0]    eg_need_q;
  logic          wbq_need_q;
  logic          req_q;
  logic          wb_b1_q;
  logic          slot_block_q;
  logic          held_q;
  logic          mv_held_q;
  logic [8:0]    mv_grp_q;
  logic          mv_eq;
  logic          wbq_held_q;
  logic [3:0]    wbq_live_q;
  logic [8:0]    wbq_grp_q [4];
  logic [3:0]    wbq_pin_eq;
  logic [3:0]    wbq_held_eq;
  logic          pre_wbq_hit;
  logic [23:0]   text_eq;

  logic          conflict;
  logic          rule_space;
  logic          rule_line;
  logic          wb_data_missing;
  logic          blocked;
  logic          issue;

  // cipher input register and arbitration
  logic          ci_eng;
  logic          ci_rep;
  logic          ci_rpr;
  logic          ci_p2;
  logic          ci_req_q;
  logic          ci_fill_q;
  logic [3:0]    ci_ksel_q;
  logic          ci_dual_q;
  logic          ci_count_q;
  logic [4:0]    ci_new_q;
  logic          ci_new_epoch;
  logic          ci_rekeying;
  logic [TW-1:0] ci_tag_q;
  logic [4:0]    ci_new;
  logic [TW-1:0] ci_tag_new;
  logic          ci_req;
  logic          ci_fill;
  logic [3:0]    ci_ksel;
  logic          ci_dual;
  logic          ci_count;
  logic [1:0]    ci_fidx;
  logic [TW-1:0] ci_tag;
  logic [33:0]   ci_la;
  logic [3:0]    ci_dom;
  logic          res_now;
  logic          p2_wait;
  logic          p2_clash;
  logic          new_ok;
  logic          sel_ksel;
  logic [2:0]    sel_kind;
  logic [33:0]   sel_la;
  logic [3:0]    sel_dom;
  logic          sel_fix;
  logic          sel_single;
  logic          sel_probe2;
  logic          sel_dual;
  logic [4:0]    sel_idx;
  logic          sel_count;
  logic          s_eng;
  logic          s_rep;
  logic          s_rpr;
  logic          rep_want;
  logic [2:0]    sel_bank;
  logic          sel_way;
  logic [7:0]    sel_row;
  logic          s_p2;
  logic          s_rq;
  logic          s_fill;
  logic          can;
  logic          enter;
  logic          mv_rq;
  logic          pre_block;
  logic          g_new;
  logic          g_p2;
  logic          turn_next;
  logic          turn_p;
  logic          fill_wait;
  logic          res_t;
  logic          res_t2;
  logic          eng_mod;
  logic [1:0]    mv_near;

  logic [2:0]    sv;
  logic [3:0]    work [8];

  // Phase: B0 is an even cycle; the cipher takes inputs and the issue stage decides in odd cycles
  always_ff @(posedge clk) begin
    if (!rst_n)
      odd <= 1'b0;
    else
      odd <= !odd;
  end

  // ---------------------------------------------------------------- issue stage

  assign {o_kind, o_la, o_dom, o_ep, o_fix, o_single, o_p2, o_dual, o_idx, o_bank, o_way, o_row} = c_out_tag;

  assign o_read = o_kind == K_READ;
  assign o_wb = o_kind == K_WB;
  assign o_flush = o_kind == K_FLUSH;
  assign o_fill = o_kind == K_FILL;
  assign o_scan = o_kind == K_SCAN;
  assign o_mout = o_kind == K_MOUT;
  assign o_min = o_kind == K_MIN;
  assign o_repair = o_kind == K_REPAIR;
  assign o_eng = o_scan || o_mout || o_min;

  assign n_bank_oh = 8'b1 << o_bank;
  assign n_set = (o_scan || o_mout || o_repair) ? {8{o_row}} : c_out_text;
  assign n_bmask = (o_mout || o_min || o_repair) ? n_bank_oh : 8'hFF;
  assign n_mod = o_fix || !(o_read || o_scan);
  assign n_inplace = o_mout && c_out_text[8 * o_bank +: 8] == o_row;

  // candidate r is read for an allocating probe; a moved line is read unless the move stays in its row
  assign n_alloc = (o_wb && (!o_dual || o_p2)) || o_fill;
  always_comb begin
    if (n_alloc)
      n_rdcand = 8'b1 << lfsr_r[3:1];
    else if (o_min || (o_mout && !n_inplace))
      n_rdcand = n_bank_oh;
    else
      n_rdcand = 8'h00;
  end

  assign eg_need = eg_need_q;
  assign wbq_need = wbq_need_q;

  assign n_desc = {c_out_tag, n_set, n_bmask, n_mod, lfsr_r, slot + 2'd1, n_inplace};

  // ---------------------------------------------------------------- rule checks a cycle ahead

  // The operation at the cipher output in an odd cycle is known in the even cycle before
  // from the cipher's next tag, and the descriptors and the engine's line change only at odd
  // edges. Everything but its set index is therefore checked in the even cycle and
  // registered; the odd cycle compares only the cipher's set bytes and reads the live room
  // and same-line flags.
  assign {x_kind, x_la, x_dom, x_ep, x_fix, x_single, x_p2, x_dual, x_idx, x_bank, x_way, x_row} = c_out_tag_next;
  assign iss_la_next = x_la;

  assign x_read = x_kind == K_READ;
  assign x_wb = x_kind == K_WB;
  assign x_flush = x_kind == K_FLUSH;
  assign x_fill = x_kind == K_FILL;
  assign x_scan = x_kind == K_SCAN;
  assign x_mout = x_kind == K_MOUT;
  assign x_min = x_kind == K_MIN;
  assign x_repair = x_kind == K_REPAIR;
  assign x_first = !x_fix && !x_p2;
  assign x_req = x_read || x_wb || x_flush;
  // Rule 3's reservation is taken at every issue of the probe that holds it: the first issue,
  // and a replay's issue, since a replay gives it back at its replay decision (llc_decide). A
  // second probe holds it once its first probe missed.
  assign x_own2 = x_idx < 5'd20 && own2[x_idx];
  assign x_take = !x_p2 || (x_fix && x_req && x_own2);
  // a second probe's replay does not issue in the cycle a probe of its request is decided: the
  // holder of the reservation is known only after that decision
  assign x_rep2_race = x_req && x_fix && x_p2 && p2_due && p2_idx == x_idx
                       && (p2_kind == K_READ || p2_kind == K_WB || p2_kind == K_FLUSH);
  assign x_row_op = x_scan || x_mout || x_repair;
  assign x_bmask = (x_mout || x_min || x_repair) ? 8'b1 << x_bank : 8'hFF;

  // Rule 2: a modifying operation of the last three slots on the same row of a bank. A SCAN
  // or MOVE_OUT names the engine's row, known here; every other kind names its index, whose
  // compare waits for the odd cycle with its enables set here.
  function automatic logic [7:0] row_clash(input logic v, input logic [DW-1:0] d);
    logic [63:0] dset;
    logic [7:0] dmask;
    logic [7:0] hit;
    dset = d[DW-TW-1 -: 64];
    dmask = d[DW-TW-65 -: 8];
    for (int b = 0; b < 8; b++)
      hit[b] = v & d[DW-TW-73] & dmask[b] & (x_row == dset[8 * b +: 8]);
    return hit;
  endfunction

  function automatic logic [7:0] text_enable(input logic v, input logic [DW-1:0] d);
    return {8{v & d[DW-TW-73]}} & d[DW-TW-65 -: 8] & x_bmask & {8{!x_row_op}};
  endfunction

  assign x_row_hit = x_row_op && |((row_clash(p0_v, p0) | row_clash(p1_v, p1) | row_clash(p2_v, p2)) & x_bmask);
  assign x_text_en = {text_enable(p2_v, p2), text_enable(p1_v, p1), text_enable(p0_v, p0)};

  always_ff @(posedge clk) begin
    if (!odd) begin
      bmask_q <= x_bmask;
      row_hit_q <= x_row_hit;
      text_en_q <= x_text_en;
      eg_need_q <= !x_take ? 2'd0 : (x_read || x_fill) ? 2'd2 : (x_wb || x_flush) ? 2'd1 : 2'd0;
      wbq_need_q <= x_take && (x_wb || x_flush || x_fill || x_min);
      req_q <= x_read || x_wb || x_flush;
      wb_b1_q <= x_wb && x_first && x_idx == db_b1_idx;
      // The slot after a replay stays empty. The fill buffer has one read port: no fill decided
      // two cycles after another fill.
      slot_block_q <= (p0_v && p0[D_FIX]) || x_rep2_race
                      || (x_fill && ((p0_v && p0[D_KIND -: 3] == K_FILL) || (p1_v && p1[D_KIND -: 3] == K_FILL && p1[D_FIX])));
    end
  end

  // Same-line checks against the moving line and the pending write-backs. The request
  // register's line is compared in full in the even cycle; the pins arrive late, so their
  // compare stops at four-bit groups and the odd cycle finishes it from registers. The
  // engine's line changes only at odd edges, and write-back entries are allocated only there.
  function automatic logic [8:0] line_groups(input logic [33:0] a, input logic [33:0] b);
    logic [35:0] diff;
    logic [8:0] same;
    diff = {2'b00, a ^ b};
    for (int g = 0; g < 9; g++)
      same[g] = diff[4 * g +: 4] == 4'd0;
    return same;
  endfunction

  for (genvar i = 0; i < 4; i++) begin : g_wbq
    assign wbq_held_eq[i] = wq_lines[34 * i +: 34] == rq_la_held;
    assign wbq_pin_eq[i] = &wbq_grp_q[i];

    always_ff @(posedge clk) begin
      wbq_grp_q[i] <= line_groups(wq_lines[34 * i +: 34], pin_la);
    end
  end

  always_ff @(posedge clk) begin
    held_q <= rq_held;
    mv_held_q <= mv_la == rq_la_held;
    mv_grp_q <= line_groups(mv_la, pin_la);
    wbq_held_q <= |(wq_live & wbq_held_eq);
    wbq_live_q <= wq_live;
  end

  assign mv_eq = held_q ? mv_held_q : &mv_grp_q;
  assign pre_wbq_hit = held_q ? wbq_held_q : |(wbq_live_q & wbq_pin_eq);

  // the index compares of rule 2, set byte of each bank against each descriptor's row
  for (genvar b = 0; b < 8; b++) begin : g_text
    assign text_eq[b] = c_out_text[8 * b +: 8] == p0[DW - TW - 64 + 8 * b +: 8];
    assign text_eq[8 + b] = c_out_text[8 * b +: 8] == p1[DW - TW - 64 + 8 * b +: 8];
    assign text_eq[16 + b] = c_out_text[8 * b +: 8] == p2[DW - TW - 64 + 8 * b +: 8];
  end

  assign conflict = row_hit_q || |(text_en_q & text_eq);

  // Rule 3: egress beats and a write-back entry reserved at the issue of the probe that holds them
  assign rule_space = (eg_need_q == 2'd0 || eg_room[eg_need_q[1]]) && (!wbq_need_q || wbq_room);

  // Rule 1 at issue: a victim or flushed line that became pending after the request entered
  assign rule_line = req_q && iss_wbq_hit;

  // beat 1 of a WRITEBACK may still be on its way at the first issue; later probes find the line
  // complete, or already written and freed by a first probe that hit. Only the WRITEBACK whose
  // beat 1 the channel awaits waits: the one at the issue stage is known by its table entry in
  // the even cycle before, so that the WRITEBACKs buffered ahead of it issue at the line rate.
  assign wb_data_missing = wb_b1_q && db_b1_wait;

  assign blocked = conflict || !rule_space || rule_line || wb_data_missing || slot_block_q;
  assign hold_now = odd && c_out_valid && blocked;
  assign issue = odd && c_out_valid && !blocked;
  assign iss_fire = issue;
  assign iss_rep2 = issue && o_fix && o_p2 && (o_read || o_wb || o_flush);
  assign iss_idx = o_idx;

  // a stalled operation keeps the cipher frozen for the whole slot
  assign c_hold = odd ? hold_now : hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_q <= 1'b0;
    else
      hold_q <= hold_now;
  end

  // Descriptor pipeline, one step a slot; a replay stays one more slot in the last stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_v <= 1'b0;
      p1_v <= 1'b0;
      p2_v <= 1'b0;
      p2_ext <= 1'b0;
    end else if (odd) begin
      p0_v <= issue;
      p1_v <= p0_v;
      if (p2_v && p2[D_FIX] && !p2_ext) begin
        p2_ext <= 1'b1;
      end else begin
        p2_v <= p1_v;
        p2_ext <= 1'b0;
      end
    end
  end

  // p0 loads in every odd cycle: its previous content moves on to p1 at the same edge, and
  // only p0_v needs the issue decision
  assign p2_load = p1_v && !(p2_v && p2[D_FIX] && !p2_ext);

  always_ff @(posedge clk) begin
    if (odd)
      p0 <= n_desc;
    if (odd && p0_v)
      p1 <= p0;
    if (odd && p2_load)
      p2 <= p1;
  end

  // A READ's second probe that issues while its line is moving: the probe issues before the
  // MOVE_IN (rule 2 holds it in the three slots after), so if both probes miss, the line is in
  // the rekey line buffer (llc_decide answers from it)
  always_ff @(posedge clk) begin
    if (odd)
      p0_lb <= issue && o_read && o_p2 && mv_valid && o_la == mv_la && o_dom == eng_dom;
    if (odd && p0_v)
      p1_lb <= p0_lb;
    if (odd && p2_load)
      p2_lb <= p1_lb;
  end

  assign p2_lbuf = p2_lb;

  // The stages change only at odd edges, so the next last stage is registered in the even
  // cycle before and read from registers in the odd cycle.
  always_ff @(posedge clk) begin
    if (!odd) begin
      nx_la <= p2_load ? p1[DW-4 -: 34] : p2[DW-4 -: 34];
      nx_dom <= p2_load ? p1[DW-38 -: 4] : p2[DW-38 -: 4];
      nx_idx <= p2_load ? p1[DW-TW+16 -: 5] : p2[DW-TW+16 -: 5];
    end
  end

  // the operation in the last stage is decided in the next odd cycle (read in even cycles)
  assign p2_due = p2_v && (!p2_fix || p2_ext);
  assign p2_dec = odd && p2_due;
  assign {p2_kind, p2_la, p2_dom, p2_ep, p2_fix, p2_single, p2_p2, p2_dual, p2_idx, p2_bank, p2_way} = p2[DW-1 -: TW-8];
  assign {p2_set, p2_bmask} = p2[DW-TW-1 -: 72];
  assign {p2_r, p2_img, p2_inplace} = p2[6:0];

  // Lookup command registers, driven down the spine
  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_lk_valid <= 8'h00;
    else
      cmd_lk_valid <= issue ? bmask_q : 8'h00;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_lk_set <= n_set;
      // MOVE_OUT looks its line up with the old-epoch key: the bank's hit shows that the
      // scanned entry is still there
      cmd_lk_key <= {o_mout ? !o_ep : o_ep, o_dom, o_la};
      cmd_lk_cmp <= !o_scan && !o_repair;
      cmd_lk_rdhit <= o_read || o_flush;
      cmd_lk_rdcand <= n_rdcand;
      cmd_lk_cway <= o_mout ? o_way : lfsr_r[0];
      cmd_lk_rdc <= o_wb || o_fill || o_min;
      cmd_lk_img <= slot + 2'd1;
      cmd_lk_fix <= o_fix;
    end
  end

  // Slot number: counts at the end of each slot
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot <= 2'd0;
    else if (odd)
      slot <= slot + 2'd1;
  end

  // Clock gate enables: open the cycle before B0 and through B8 (B10 for a replay)
  always_ff @(posedge clk) begin
    if (!rst_n)
      sv <= 3'b000;
    else if (!c_hold)
      sv <= {sv[1:0], c_in_valid};
  end

  for (genvar b = 0; b < 8; b++) begin : g_en
    logic [3:0] w_dec;
    logic [3:0] w_next;
    logic [3:0] w_new;

    assign w_dec = (work[b] != 4'd0) ? work[b] - 4'd1 : 4'd0;
    assign w_new = o_fix ? 4'd11 : 4'd9;
    assign w_next = (issue && bmask_q[b] && w_new > w_dec) ? w_new : w_dec;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        work[b] <= 4'd0;
        cmd_en[b] <= 1'b1;
      end else begin
        work[b] <= w_next;
        cmd_en[b] <= w_next >= 4'd2 || (!odd && (c_out_valid || sv[2]));
      end
    end
  end

  // ---------------------------------------------------------------- cipher input

  // The cipher takes text, tweak and key select from the register ci, or a new request from
  // the channel's pin registers. The source is chosen in the even cycle before, from
  // registered state; whether a new request came is known only at the even edge (the
  // channel's acceptance), so the odd cycle switches between the new request and ci. It also
  // decides whether the source enters (hold of the issue stage, same-line checks). A source
  // that does not enter keeps its state and is chosen again.

  // choice of the source (even cycles), in priority order
  assign res_now = eng_active && rcnt == 4'd0;
  assign p2_wait = rq_valid && rq_p2;
  // a second probe never lands on the engine's slot
  assign p2_clash = rekeying && eng_active && rcnt == 4'd8;

  // A new request goes before a waiting fill unless it is the fill's turn; a request that
  // waited goes only when no fill waits. Whether a new request arrives is known a cycle
  // later, so ci holds the rest and the new request only switches the last multiplexer.
  assign new_ok = !res_now && !rep_want && !p2_wait && !rq_valid && !p2_clash && !(fill_rdy && fill_turn);

  assign s_eng = res_now && eng_rdy;
  // A tag repair goes before a replay: a fix lookup that finds an error row that a repair has
  // still to write is replayed until the repair is done (llc_decide)
  assign rep_want = rep_valid || rpr_valid;
  assign s_rpr = !res_now && rpr_valid;
  assign s_rep = !res_now && !rpr_valid && rep_valid;
  assign s_p2 = !res_now && !rep_want && p2_wait;
  assign s_rq = !res_now && !rep_want && !p2_wait && rq_valid && !p2_clash && !fill_rdy;
  // a fill still receiving its beat 1 takes a slot that nothing else wants
  assign s_fill = !res_now && !rep_want && !p2_wait && !s_rq && (fill_rdy || fill_soon);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ci_eng <= 1'b0;
      ci_rep <= 1'b0;
      ci_rpr <= 1'b0;
      ci_p2 <= 1'b0;
      ci_req_q <= 1'b0;
      ci_fill_q <= 1'b0;
    end else if (!odd) begin
      ci_eng <= s_eng;
      ci_rep <= s_rep;
      ci_rpr <= s_rpr;
      ci_p2 <= s_p2;
      // a new request with a lookup counts as soon as the channel takes it
      ci_req_q <= s_rq || (accept_valid && new_ok);
      ci_fill_q <= s_fill;
    end
  end

  // every source but a new request, from registers only
  always_comb begin
    sel_ksel = 1'b0;
    sel_kind = {1'b0, rq_kind};
    sel_la = rq_la;
    sel_dom = rq_dom;
    sel_fix = 1'b0;
    sel_single = !rekeying;
    sel_probe2 = 1'b0;
    sel_dual = rekeying;
    sel_idx = rq_idx;
    sel_count = !rekeying;
    sel_bank = eng_bank;
    sel_way = eng_way;
    sel_row = eng_row;
    if (s_eng) begin
      sel_ksel = 1'b1;
      sel_kind = eng_kind;
      sel_la = eng_la;
      sel_dom = eng_dom;
      sel_fix = eng_fix;
      sel_single = 1'b0;
      sel_dual = 1'b0;
      sel_idx = 5'd0;
      sel_count = 1'b0;
    end else if (s_rpr) begin
      // a fix lookup of one bank row, written back as corrected
      sel_kind = K_REPAIR;
      sel_fix = 1'b1;
      sel_single = 1'b0;
      sel_dual = 1'b0;
      sel_idx = 5'd0;
      sel_count = 1'b0;
      sel_bank = rpr_bank;
      sel_way = 1'b0;
      sel_row = rpr_row;
    end else if (s_rep) begin
      sel_ksel = rep_p2;
      sel_kind = {1'b0, rep_kind};
      sel_la = rep_la;
      sel_dom = rep_dom;
      sel_fix = 1'b1;
      sel_single = !rep_dual;
      sel_probe2 = rep_p2;
      sel_dual = rep_dual;
      sel_idx = rep_idx;
      sel_count = 1'b0;
    end else if (s_p2) begin
      sel_ksel = 1'b1;
      sel_single = 1'b0;
      sel_probe2 = 1'b1;
      sel_dual = 1'b1;
      sel_count = 1'b0;
    end else if (!s_rq) begin
      sel_ksel = 1'b1;
      sel_kind = K_FILL;
      sel_la = fill_la;
      sel_dom = fill_dom;
      sel_fix = fill_fix;
      sel_single = fill_fix ? fill_counted : !rekeying;
      sel_dual = 1'b0;
      sel_idx = {3'd0, fill_idx};
      sel_count = !fill_fix && !rekeying;
    end
    // the next key only while rekeying; afterwards it is the current key
    sel_ksel = sel_ksel && rekeying;
  end

  // cipher input register
  always_ff @(posedge clk) begin
    if (!odd) begin
      ci_dual_q <= sel_dual;
      ci_count_q <= sel_count;
      ci_tag_q <= {sel_kind, sel_la, sel_dom, sel_ksel ? !epoch : epoch, sel_fix, sel_single, sel_probe2, sel_dual, sel_idx,
                   sel_bank, sel_way, sel_row};
      ci_new_epoch <= epoch;
      ci_rekeying <= rekeying;
      ci_fidx <= fill_idx;
    end
  end

  // A first beat taken at the last edge while the channel had the slot enters instead of ci.
  // The choice is registered from the pin's acceptance, in five copies: four for the 16-bit
  // slices of the tag and one for the flags, so that no select drives the whole tag. keep
  // stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      ci_new_q <= 5'd0;
    else
      ci_new_q <= {5{accept && new_ok}};
  end

  // One copy of the key select for each 32-bit slice of the key, a new request (current key)
  // already taken in; keep stops synthesis from merging the copies. In even cycles the
  // cipher's input is never valid, so the value kept from the odd cycle does no harm.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!odd)
      ci_ksel_q <= {4{sel_ksel && !(accept && new_ok)}};
  end

  // The channel's fields switch on any first beat; op 3 then leaves the slot empty.
  assign ci_new = ci_new_q;
  assign ci_req = ci_req_q;
  assign ci_fill = ci_fill_q && !ci_new[4];
  assign ci_ksel = ci_ksel_q;
  assign ci_dual = ci_new[4] ? ci_rekeying : ci_dual_q;
  assign ci_count = ci_new[4] ? !ci_rekeying : ci_count_q;
  assign ci_tag_new = {1'b0, acc_kind, acc_la, acc_dom, ci_new_epoch, 1'b0, !ci_rekeying, 1'b0, ci_rekeying, acc_idx,
                       ci_tag_q[11:0]};

  for (genvar i = 0; i < TW; i++) begin : g_ci_tag
    assign ci_tag[i] = ci_new[i / 16] ? ci_tag_new[i] : ci_tag_q[i];
  end

  assign ci_la = ci_tag[TW-4 -: 34];
  assign ci_dom = ci_tag[TW-38 -: 4];

  assign c_in_key_sel = ci_ksel;
  assign c_in_text = {30'd0, ci_la};
  assign c_in_tweak = {60'd0, ci_dom};
  assign c_in_tag = ci_tag;

  // entry (odd cycles). No source enters before the tag initialisation is done: a lookup would
  // meet an initialisation write on the T macro. A fill can come then, since the memory
  // controller is not reset with clk. The engine's reservation counts on from reset all the same.
  assign can = odd && !hold_now;
  assign enter = can && init_done;
  // WRITEBACK and FLUSH requests for the moving line wait here until the MOVE_IN is decided; a READ
  // goes on: it hits where the line is, or is answered from the rekey line buffer
  assign mv_rq = mv_valid && mv_eq && rq_kind != 2'd0;
  assign pre_block = pre_tab_hit || pre_wbq_hit || mv_rq;

  assign eng_go = enter && ci_eng;
  // A replay, or the second probe of a WRITEBACK or FLUSH, obeys the same-line rule against the
  // moving line (the rekey line buffer); pending write-backs hold them at the issue stage, which
  // drains on its own. Replays are rare, so any moving line holds them.
  assign rep_go = enter && ci_rep && !mv_valid;
  assign g_p2 = enter && ci_p2 && !mv_rq;
  assign g_new = enter && ci_req && !pre_block;
  assign fill_go = enter && ci_fill && fill_ready[ci_fidx];
  assign fill_go_idx = ci_fidx;
  assign fill_go_count = ci_count;
  assign rq_go = g_p2 || g_new;
  assign rq_go_dual = g_new && ci_dual;
  assign rpr_go = enter && ci_rpr;
  assign c_in_valid = eng_go || rep_go || rq_go || fill_go || rpr_go;
  assign single_inc = (g_new || fill_go) && ci_count;

  // Engine reservation: one input slot in nine while the engine works
  assign rcnt_next = (rcnt == 4'd8) ? 4'd0 : rcnt + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rcnt <= 4'd1;
    else if (can)
      rcnt <= rcnt_next;
  end

  // Fills and new requests take turns when both wait
  assign turn_next = fill_go ? 1'b0 : (g_new && fill_rdy) ? 1'b1 : fill_turn;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_turn <= 1'b0;
    else if (odd)
      fill_turn <= turn_next;
  end

  // Permission for a first beat in the next (even) cycle. It takes the chosen source as
  // entering; when it does not (issue stage hold, same-line check), the ingress keeps the new
  // request in its second register.
  assign res_t = eng_active && rcnt_next == 4'd0;
  assign res_t2 = eng_active && rcnt_next == 4'd8;
  assign turn_p = ci_fill ? 1'b0 : (ci_req && fill_rdy) ? 1'b1 : fill_turn;
  assign fill_wait = ci_fill ? fill_wait2 : fill_rdy;
  assign first_ok = odd && cfg_en && init_done && !res_t && !(rekeying && res_t2)
                    && !rep_want && !(fill_wait && turn_p) && !(tab_empty && (mv_near != 2'd0 || (ci_eng && eng_mod)));

  // A MOVE_OUT or MOVE_IN writes its row in B8, so a probe that reads that row in the move's
  // bank waits at the issue stage while it is one of the three operations after the move (rule
  // 2). Its set index is known only at the cipher output, after the move has issued. A first
  // beat that would meet no other request is therefore not taken into the three slots after a
  // move: the slot in which the move enters (ci_eng) and the two after it (mv_near, counted in
  // slots that the cipher moves). With a request in the table the slots are taken, so that
  // saturating traffic keeps its rate; a probe so accepted may wait behind the move.
  assign eng_mod = eng_kind == K_MOUT || eng_kind == K_MIN;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mv_near <= 2'd0;
    else if (eng_go && eng_mod)
      mv_near <= 2'd2;
    else if (can && mv_near != 2'd0)
      mv_near <= mv_near - 2'd1;
  end
  assign rq_leaves = ci_p2 || (ci_req && !ci_dual);

  // ---------------------------------------------------------------- checks

  always_ff @(posedge clk) begin
    if (!rst_n)
      eng_gap <= 4'd15;
    else if (odd)
      eng_gap <= (issue && o_eng) ? 4'd1 : (eng_gap == 4'd15) ? 4'd15 : eng_gap + 4'd1;
  end

  a_engine_share: assert property (@(posedge clk) disable iff (!rst_n) !(issue && o_eng) || eng_gap >= 4'd8);
  a_gap_empty: assert property (@(posedge clk) disable iff (!rst_n) !(odd && p2_v && p2[D_FIX] && !p2_ext) || !p1_v);
  a_odd_output: assert property (@(posedge clk) disable iff (!rst_n) !(!odd && c_out_valid) || hold_q);

endmodule
