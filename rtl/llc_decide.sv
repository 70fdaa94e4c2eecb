// Decision of llc_slice. The lookup results of the eight banks are registered at the spine
// midpoint; in B4 the operation in the last descriptor stage is decided from them (hit or
// miss, victim, replay, tag UE handling) and the outcome and the one-hot row selects are
// registered at the head. In B5 (B7 for a replay) the selected row's entries are muxed, the
// dirty victim finishes it, and the action goes to one bank in B6 with its
// line beats in B6 and B7; its returning beats are routed in B7, B8.
module llc_decide (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          odd_in,

  // lookup results of the banks (B3)
  input  logic [7:0]    lk_valid,
  // a lookup result may arrive from some bank: three or five cycles after a lookup command
  input  logic          lk_expect,
  input  logic [7:0]    lk_hit,
  input  logic [7:0]    lk_way,
  input  logic [327:0]  lk_ent0,
  input  logic [327:0]  lk_ent1,
  input  logic [15:0]   lk_err,
  input  logic [15:0]   lk_ue,

  // operation at the decision
  input  logic          p2_dec,
  input  logic          p2_due,
  input  logic [2:0]    p2_kind,
  input  logic [33:0]   p2_la,
  input  logic [3:0]    p2_dom,
  input  logic          p2_ep,
  input  logic          p2_fix,
  input  logic          p2_single,
  input  logic          p2_p2,
  input  logic          p2_dual,
  // the table reads its entry by the whole index; here only the fill buffer index (bits 1:0) is needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]    p2_idx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]    p2_bank,
  input  logic          p2_way,
  input  logic [63:0]   p2_set,
  input  logic [7:0]    p2_bmask,
  input  logic [3:0]    p2_r,
  input  logic [1:0]    p2_img,
  input  logic          p2_inplace,
  input  logic          p2_lbuf,

  // facts from other units
  input  logic          t_p1d,
  input  logic          t_p1h,
  // the request's second probe was decided to replay and its replay has not issued yet
  input  logic          t_rep2,
  input  logic          t_ues,
  input  logic [19:0]   fm_vec,
  input  logic          fm_hit,
  input  logic          fill_err,
  input  logic          epoch,
  input  logic          mv_dirty,
  input  logic          mv_poison,
  input  logic          lb_line,
  input  logic          lb_full,
  input  logic [1:0]    wbq_tail,

  // register block
  input  logic [1:0]    inj_bits,
  input  logic          inj_data,
  output logic          inj_taken,
  input  logic          lfsr_seed_valid,
  input  logic [31:0]   lfsr_seed,
  output logic [3:0]    lfsr_r,
  output logic          tue_valid,
  output logic [2:0]    tue_bank,
  output logic [7:0]    tue_row,
  output logic          tue_way,
  // a bank row written back with a corrected entry, or with an uncorrectable entry invalidated
  output logic          tag_ce_fixed,
  output logic          tag_ue_fixed,

  // tag repairs, to the issue stage
  output logic          rpr_valid,
  output logic [2:0]    rpr_bank,
  output logic [7:0]    rpr_row,
  input  logic          rpr_go,

  // in-flight table
  output logic          dt_valid,
  output logic          dt_p1done,
  output logic          dt_p1hit,
  output logic          dt_ues,
  output logic          dt_rep,
  output logic          dt_rep_p2,
  output logic          dt_retire,
  output logic          dt_miss,
  output logic          dt_fill_retire,
  output logic [4:0]    dt_fill_idx,

  // fill buffer
  output logic          fe_replay,
  output logic          fe_done,

  // rekeying engine
  output logic          ee_replay,
  output logic          ee_scan_found,
  output logic          ee_scan_none,
  output logic          ee_mout_move,
  output logic          ee_mout_stay,
  output logic          ee_min_done,
  output logic [33:0]   ee_la,
  output logic [3:0]    ee_dom,
  output logic [2:0]    ee_bank,
  output logic          ee_way,
  output logic          ee_dirty,
  output logic          single_dec,

  // reservations
  output logic [1:0]    eg_release,
  output logic          wbq_release,
  output logic          wbq_alloc,
  output logic [33:0]   wbq_alloc_la,
  output logic          wbq_alloc_ack,

  // line sources
  output logic          db_free,
  output logic          db_free_soon,
  output logic          db_rd_beat,
  input  logic [255:0]  db_rd_data,
  output logic [1:0]    fb_rd_idx,
  output logic          fb_rd_beat,
  input  logic [255:0]  fb_rd_data,
  output logic          rk_rd_beat,
  input  logic [255:0]  rk_rd_data,

  // actions and line beats (spine stage 1)
  output logic [7:0]    cmd_act_valid,
  output logic [7:0]    cmd_act_set,
  output logic          cmd_act_twr,
  output logic [40:0]   cmd_act_ent0,
  output logic [40:0]   cmd_act_ent1,
  output logic          cmd_act_dwr,
  output logic          cmd_act_way,
  output logic [1:0]    cmd_act_img,
  output logic [1:0]    cmd_act_inj,
  output logic          cmd_act_injd,
  output logic [7:0]    wd_valid,
  output logic          wd_last,
  output logic [255:0]  wd_data,
  output logic          wd_poison,

  // routing of the operation's return slot (B7, B8 at the head)
  output logic [1:0]    r1_fidx,
  input  logic [11:0]   id_in,
  input  logic [11:0]   fb_id,
  output logic [2:0]    r2_eg,
  output logic          r2_err,
  output logic [11:0]   r2_id,
  output logic [1:0]    r2_rt,
  output logic          rt_expect,
  output logic [1:0]    r2_wbq,
  output logic [1:0]    r2_fidx
);

  // Local copies of the slot phase, so that the phase register's fanout stays within the unit:
  // one for control and routing, one for the decision registers, one for the line beat
  // register and one for each line source's beat select. Each toggles on its own, as the
  // original does from the same reset, so that synthesis keeps them apart.
  logic odd;
  logic odd_q;
  logic odd_wd;
  logic odd_db;
  logic odd_rk;
  logic odd_fb;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd <= 1'b0;
      odd_q <= 1'b0;
      odd_wd <= 1'b0;
      odd_db <= 1'b0;
      odd_rk <= 1'b0;
      odd_fb <= 1'b0;
    end else begin
      odd <= !odd;
      odd_q <= !odd_q;
      odd_wd <= !odd_wd;
      odd_db <= !odd_db;
      odd_rk <= !odd_rk;
      odd_fb <= !odd_fb;
    end
  end

  localparam logic [2:0] K_READ = 3'd0;
  localparam logic [2:0] K_WB = 3'd1;
  localparam logic [2:0] K_FLUSH = 3'd2;
  localparam logic [2:0] K_FILL = 3'd3;
  localparam logic [2:0] K_SCAN = 3'd4;
  localparam logic [2:0] K_MOUT = 3'd5;
  localparam logic [2:0] K_MIN = 3'd6;
  localparam logic [2:0] K_REPAIR = 3'd7;

  // egress use of the return slot
  localparam logic [2:0] EG_NONE = 3'd0;
  localparam logic [2:0] EG_READ = 3'd1;
  localparam logic [2:0] EG_FILL = 3'd2;
  localparam logic [2:0] EG_ZERO1 = 3'd3;
  localparam logic [2:0] EG_ZERO2 = 3'd4;
  localparam logic [2:0] EG_LBUF = 3'd5;

  // destination of the returning line
  localparam logic [1:0] RT_DROP = 2'd0;
  localparam logic [1:0] RT_WBQ = 2'd1;
  localparam logic [1:0] RT_REKEY = 2'd2;

  // source of the line beats down the spine
  localparam logic [1:0] WD_NONE = 2'd0;
  localparam logic [1:0] WD_DBUF = 2'd1;
  localparam logic [1:0] WD_FILL = 2'd2;
  localparam logic [1:0] WD_REKEY = 2'd3;

  localparam logic [31:0] LFSR_TAPS = 32'h80200003;

  // how the action rewrites the entry of its way
  localparam logic [1:0] NEW_CLEAR = 2'd0;
  localparam logic [1:0] NEW_FRESH = 2'd1;
  localparam logic [1:0] NEW_DIRTY = 2'd2;
  localparam logic [1:0] NEW_EPOCH = 2'd3;

  // lookup result stages
  logic [7:0]   m_valid;
  logic [7:0]   m_hit;
  logic [7:0]   m_way;
  logic [327:0] m_ent0;
  logic [327:0] m_ent1;
  logic [15:0]  m_err;
  logic [15:0]  m_ue;
  logic [7:0]   h_valid;
  logic [327:0] h_ent0;
  logic [327:0] h_ent1;

  logic [31:0]  lfsr;

  // row view in B4, from the midpoint registers
  logic [40:0]  ent [16];
  logic [15:0]  vld;
  logic [7:0]   errm;
  logic [7:0]   uem;
  logic [7:0]   hitm;
  logic         any_hit;
  logic         err_any;
  logic         ue_any;
  logic [7:0]   hit_oh;
  logic         hit_way;
  logic [15:0]  inv;
  logic [15:0]  inv_up;
  logic [15:0]  vic_oh;
  logic [15:0]  old;
  logic [15:0]  scan_oh;
  logic         min_c;
  logic         min_w;
  logic         mout_there;
  logic [7:0]   err_oh;
  logic [7:0]   ue_oh;
  logic [7:0]   cem;
  logic [7:0]   uem_new;

  // tag repairs: per bank, a row to repair, and whether its repair has entered the cipher
  logic [7:0]   rp_out;
  logic [7:0]   rp_sent;
  logic [7:0]   rp_row [8];
  logic [7:0]   rp_same;
  logic [7:0]   rp_other;
  logic [7:0]   rp_pick;
  logic         is_repair;
  logic         defer;
  logic [7:0]   left;

  // decision in B4, taken as if the operation is decided in B5
  logic         is_req;
  logic         dual_p1;
  logic         dual_p2;
  logic         skip;
  logic         rep;
  logic         owner;
  logic [1:0]   res_eg;
  logic         res_wbq;
  logic         ue_flag;
  logic [7:0]   sel_bank;
  logic         sel_way;
  logic         own_alloc;
  logic [3:0]   scan_k;
  logic [2:0]   err_b;
  logic [2:0]   ue_b;
  logic         e_p1done;
  logic         e_p1hit;
  logic         e_retire;
  logic         e_miss;
  logic         e_fill_retire;
  logic         e_fe_done;
  logic         e_scan_found;
  logic         e_scan_none;
  logic         e_mout_move;
  logic         e_mout_stay;
  logic         e_min_done;
  logic [1:0]   e_eg_release;
  logic         e_release;
  logic         e_wb_cand;
  logic         e_flush_hit;
  logic         e_db_free;
  logic         e_lfsr_adv;
  logic [2:0]   e_eg;
  logic         e_eg_err;
  logic [1:0]   e_rt;
  logic [1:0]   e_wd_src;
  logic         e_twr;
  logic         e_dwr;
  logic         e_mod;
  logic [1:0]   e_new;
  logic         e_new_dirty;
  logic         e_poison;

  // decision registers at the head, loaded in B4
  logic         q_rep;
  logic         q_ue_any;
  logic         q_tue;
  logic [2:0]   q_tue_bank;
  logic [7:0]   q_tue_row;
  logic         q_tue_way;
  logic [7:0]   q_bank;
  logic [7:0]   q_sel0;
  logic [7:0]   q_sel1;
  logic [7:0]   q_dirty0;
  logic [7:0]   q_dirty1;
  logic         q_way;
  logic [7:0]   q_set;
  logic [3:0]   q_scan_k;
  logic         q_p1done;
  logic         q_p1hit;
  logic         q_retire;
  logic         q_miss;
  logic         q_fill_retire;
  logic         q_fe_done;
  logic         q_scan_found;
  logic         q_scan_none;
  logic         q_mout_move;
  logic         q_mout_stay;
  logic         q_min_done;
  logic [1:0]   q_eg_release;
  logic         q_release;
  logic         q_wb_cand;
  logic         q_flush_hit;
  logic         q_db_free;
  logic         q_lfsr_adv;
  logic [2:0]   q_eg;
  logic         q_eg_err;
  logic [1:0]   q_rt;
  logic [1:0]   q_wd_src;
  logic         q_twr;
  logic         q_dwr;
  logic         q_mod;
  logic [1:0]   q_new;
  logic         q_new_dirty;
  logic         q_poison;
  logic         q_ues;
  logic [7:0]   q_left;
  logic         q_ce_fixed;
  logic         q_ue_fixed;

  // decision outcome in B5
  logic [40:0]  base0;
  logic [40:0]  base1;
  // valid and epoch of the selected entry are not needed in B5: the bank compares for MOVE_OUT
  // and the dirty victim is decided from q_dirty0/1
  /* verilator lint_off UNUSEDSIGNAL */
  logic [40:0]  sel_ent;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         sel_dirty;
  logic         wb_take;
  logic         act_mod;
  logic [40:0]  fresh;
  logic [40:0]  new0;
  logic [40:0]  new1;
  logic         act_v;
  logic         act_twr;
  logic         act_dwr;
  logic [7:0]   act_bank;
  logic         act_poison;
  logic         inj_apply;
  logic         lfsr_adv;
  logic [2:0]   eg_type;
  logic         eg_err;
  logic [1:0]   rt_dst;
  logic [1:0]   wd_src;

  // route registers
  logic [2:0]   r1_eg;
  logic         r1_err;
  logic [1:0]   r1_rt;
  logic [1:0]   r1_wbq;
  logic [11:0]  r1_id;
  logic         r1_wd;
  logic         r1_dec;
  logic [7:0]   r1_wd_bank;
  logic [1:0]   r1_wd_src;
  logic         r1_poison;

  function automatic logic [15:0] lowest16(input logic [15:0] x);
    return x & (~x + 1'b1);
  endfunction

  // the in-flight table's twenty entries (llc_inflight)
  function automatic logic [19:0] lowest20(input logic [19:0] x);
    return x & (~x + 1'b1);
  endfunction

  function automatic logic [4:0] enc20(input logic [19:0] oh);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 0; i < 20; i++)
      if (oh[i])
        index = index | 5'(i);
    return index;
  endfunction

  function automatic logic [7:0] lowest8(input logic [7:0] x);
    return x & (~x + 1'b1);
  endfunction

  function automatic logic [3:0] enc16(input logic [15:0] oh);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++)
      if (oh[i])
        index = index | 4'(i);
    return index;
  endfunction

  function automatic logic [2:0] enc8(input logic [7:0] oh);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < 8; i++)
      if (oh[i])
        index = index | 3'(i);
    return index;
  endfunction

  // ---------------------------------------------------------------- result stages

  // spine midpoint
  always_ff @(posedge clk) begin
    if (!rst_n)
      m_valid <= 8'h00;
    else
      m_valid <= lk_valid;
  end

  // The capture enable is the top's own record of the lookups it sent, a superset of the cycles
  // with a result: a bank's result registers hold between its results, so a capture without one
  // takes the values already held or, after a lookup that a replay follows, the corrected
  // entries that its replay result brings two cycles later, and m_valid stays low. The banks'
  // lk_valid, from pins up to 300 um away, missed the capture gate's setup by 346 ps after the
  // clock tree: the gate sees the clock some 300 ps before its registers.
  always_ff @(posedge clk) begin
    if (lk_expect) begin
      m_hit <= lk_hit;
      m_way <= lk_way;
      m_ent0 <= lk_ent0;
      m_ent1 <= lk_ent1;
      m_err <= lk_err;
      m_ue <= lk_ue;
    end
  end

  // head: the entries for the action, the decision from the B4 stage below
  always_ff @(posedge clk) begin
    if (!rst_n)
      h_valid <= 8'h00;
    else
      h_valid <= m_valid;
  end

  always_ff @(posedge clk) begin
    if (|m_valid) begin
      h_ent0 <= m_ent0;
      h_ent1 <= m_ent1;
    end
  end

  // ---------------------------------------------------------------- row view (B4)

  // The operation decided in B5 is in the last descriptor stage during B4 already, and the
  // facts of the other units it reads change only in odd cycles.
  for (genvar b = 0; b < 8; b++) begin : g_row
    assign ent[2 * b] = m_ent0[41 * b +: 41];
    assign ent[2 * b + 1] = m_ent1[41 * b +: 41];
    // an uncorrectable entry counts as invalid
    assign vld[2 * b] = m_ent0[41 * b + 40] && !m_ue[2 * b] && p2_bmask[b];
    assign vld[2 * b + 1] = m_ent1[41 * b + 40] && !m_ue[2 * b + 1] && p2_bmask[b];
    assign errm[b] = p2_bmask[b] && |m_err[2 * b +: 2];
    assign uem[b] = p2_bmask[b] && |m_ue[2 * b +: 2];
    assign cem[b] = p2_bmask[b] && |(m_err[2 * b +: 2] & ~m_ue[2 * b +: 2]);
    // an error row that a repair still has to write: of this row, or of another row of the bank
    assign rp_same[b] = rp_out[b] && rp_row[b] == p2_set[8 * b +: 8];
    assign rp_other[b] = rp_out[b] && rp_row[b] != p2_set[8 * b +: 8];
    assign hitm[b] = p2_bmask[b] && m_hit[b] && !m_ue[2 * b + 32'(m_way[b])];
  end

  assign any_hit = |hitm;
  assign err_any = |errm;
  assign ue_any = |uem;
  assign hit_oh = lowest8(hitm);
  assign hit_way = |(hit_oh & m_way);
  assign err_oh = lowest8(errm);
  // a UE that a repair still has to invalidate was recorded by the lookup that found it
  assign uem_new = uem & ~rp_same;
  assign ue_oh = lowest8(uem_new);

  // Victim: the first invalid candidate at or after r, cyclically, else candidate r
  assign inv = ~vld;
  assign inv_up = inv & (16'hFFFF << p2_r);
  always_comb begin
    if (|inv_up)
      vic_oh = lowest16(inv_up);
    else if (|inv)
      vic_oh = lowest16(inv);
    else
      vic_oh = 16'd1 << p2_r;
  end

  // MOVE_IN: the two ways of its bank, candidate way r[0]
  assign min_c = p2_r[0];
  always_comb begin
    logic vc;
    logic vo;
    vc = vld[{p2_bank, min_c}];
    vo = vld[{p2_bank, !min_c}];
    if (hitm[p2_bank])
      min_w = m_way[p2_bank];
    else if (!vc)
      min_w = min_c;
    else if (!vo)
      min_w = !min_c;
    else
      min_w = min_c;
  end

  // MOVE_OUT: the bank's old-epoch compare hit the scanned way, so the entry is still there; an
  // uncorrectable entry does not hit
  assign mout_there = hitm[p2_bank] && m_way[p2_bank] == p2_way;

  // SCAN: first valid entry of the old epoch
  for (genvar k = 0; k < 16; k++) begin : g_old
    assign old[k] = vld[k] && ent[k][38] == epoch;
  end
  assign scan_oh = lowest16(old);

  // ---------------------------------------------------------------- decision (B4)

  assign is_req = p2_kind == K_READ || p2_kind == K_WB || p2_kind == K_FLUSH;
  assign dual_p1 = p2_dual && !p2_p2;
  assign dual_p2 = p2_dual && p2_p2;
  // the second probe of a request whose first probe hit has nothing to do
  assign skip = is_req && dual_p2 && t_p1d && t_p1h;
  assign is_repair = p2_kind == K_REPAIR;
  // A fix lookup that finds an error in a bank whose repair of another row is still to come
  // replays, since the bank keeps one row to repair
  assign defer = p2_fix && !is_repair && |(errm & rp_other);
  // a raw syndrome replays with fix; a second probe waits for its first probe's outcome
  assign rep = defer || (!skip && ((!p2_fix && err_any) || (is_req && dual_p2 && !t_p1d)));
  assign ue_flag = t_ues || ue_any;

  // Rule 3's reservation (the plan, Slot scheduling rules): what the kind reserves, and whether
  // this probe holds it now. A second probe holds it only once its first probe missed; before
  // that the first probe does, and after a first-probe hit nobody does.
  assign res_eg = (p2_kind == K_READ || p2_kind == K_FILL) ? 2'd2 : (p2_kind == K_WB || p2_kind == K_FLUSH) ? 2'd1 : 2'd0;
  assign res_wbq = p2_kind == K_WB || p2_kind == K_FLUSH || p2_kind == K_FILL || p2_kind == K_MIN;
  assign owner = !(is_req && dual_p2) || (t_p1d && !t_p1h);

  // Selected bank and way: the row the action writes, the victim, the entry a SCAN found or a
  // MOVE_OUT moves; by default the first row a fix lookup corrected
  always_comb begin
    sel_bank = err_oh;
    sel_way = m_ue[2 * 32'(err_b) + 1] && !m_ue[2 * 32'(err_b)];
    own_alloc = 1'b0;
    if (!skip && !rep) begin
      case (p2_kind)
        K_WB: begin
          if (any_hit) begin
            sel_bank = hit_oh;
            sel_way = hit_way;
          end else if (!dual_p1 && !ue_flag) begin
            own_alloc = 1'b1;
          end
        end
        K_FLUSH: begin
          if (any_hit) begin
            sel_bank = hit_oh;
            sel_way = hit_way;
          end
        end
        K_FILL: begin
          own_alloc = fm_hit && !fill_err && !any_hit;
        end
        K_SCAN: begin
          if (|old) begin
            for (int b = 0; b < 8; b++)
              sel_bank[b] = scan_oh[2 * b] || scan_oh[2 * b + 1];
            sel_way = |(scan_oh & 16'hAAAA);
          end
        end
        K_MOUT: begin
          sel_bank = 8'd1 << p2_bank;
          sel_way = p2_way;
        end
        K_MIN: begin
          sel_bank = 8'd1 << p2_bank;
          sel_way = min_w;
        end
        default: begin
        end
      endcase
      if (own_alloc) begin
        for (int b = 0; b < 8; b++)
          sel_bank[b] = vic_oh[2 * b] || vic_oh[2 * b + 1];
        sel_way = |(vic_oh & 16'hAAAA);
      end
    end
  end

  // Outcome; whatever depends on the selected entry's dirty bit is finished in B5
  always_comb begin
    e_p1done = 1'b0;
    e_p1hit = 1'b0;
    e_retire = 1'b0;
    e_miss = 1'b0;
    e_fill_retire = 1'b0;
    e_fe_done = 1'b0;
    e_scan_found = 1'b0;
    e_scan_none = 1'b0;
    e_mout_move = 1'b0;
    e_mout_stay = 1'b0;
    e_min_done = 1'b0;
    e_eg_release = 2'd0;
    e_release = 1'b0;
    e_wb_cand = 1'b0;
    e_flush_hit = 1'b0;
    e_db_free = 1'b0;
    e_lfsr_adv = 1'b0;
    e_eg = EG_NONE;
    e_eg_err = 1'b0;
    e_rt = RT_DROP;
    e_wd_src = WD_NONE;
    e_twr = 1'b0;
    e_dwr = 1'b0;
    e_mod = 1'b0;
    e_new = NEW_CLEAR;
    e_new_dirty = 1'b0;
    e_poison = 1'b0;
    if (rep) begin
      // a replay gives back what its probe holds and takes it again at its own issue, so that no
      // operation waiting at the issue stage waits for a replay behind it in the cipher
      if (owner) begin
        e_eg_release = res_eg;
        e_release = res_wbq;
      end
    end else if (skip) begin
      e_retire = 1'b1;
    end else begin
      case (p2_kind)
        K_READ: begin
          if (any_hit) begin
            e_eg = EG_READ;
            e_p1done = dual_p1;
            e_p1hit = dual_p1;
            e_retire = !dual_p1;
          end else if (dual_p1) begin
            // a first probe that missed hands its reservation to its second probe, or gives it
            // back when that probe waits to replay (its replay takes it again at its issue)
            e_p1done = 1'b1;
            if (t_rep2) begin
              e_eg_release = res_eg;
              e_release = res_wbq;
            end
          end else if (ue_flag) begin
            e_eg = EG_ZERO2;
            e_eg_err = 1'b1;
            e_retire = 1'b1;
          end else if (p2_lbuf && lb_line) begin
            // the line is between its MOVE_OUT and its MOVE_IN: the answer comes from the rekey
            // line buffer, with the line's data UE
            e_eg = EG_LBUF;
            e_eg_err = mv_poison;
            e_retire = 1'b1;
          end else begin
            e_miss = 1'b1;
            e_eg_release = 2'd2;
          end
        end
        K_WB: begin
          if (any_hit) begin
            e_twr = 1'b1;
            e_dwr = 1'b1;
            e_mod = 1'b1;
            e_new = NEW_DIRTY;
            e_wd_src = WD_DBUF;
            e_eg = EG_ZERO1;
            e_release = 1'b1;
            e_p1done = dual_p1;
            e_p1hit = dual_p1;
            e_retire = !dual_p1;
          end else if (dual_p1) begin
            // a first probe that missed hands its reservation to its second probe, or gives it
            // back when that probe waits to replay (its replay takes it again at its issue)
            e_p1done = 1'b1;
            if (t_rep2) begin
              e_eg_release = res_eg;
              e_release = res_wbq;
            end
          end else if (ue_flag) begin
            e_eg = EG_ZERO1;
            e_eg_err = 1'b1;
            e_release = 1'b1;
            e_db_free = 1'b1;
            e_retire = 1'b1;
          end else begin
            e_new = NEW_FRESH;
            e_new_dirty = 1'b1;
            e_wd_src = WD_DBUF;
            e_eg = EG_ZERO1;
            e_retire = 1'b1;
          end
        end
        K_FLUSH: begin
          if (any_hit) begin
            // dirty: the line goes to the write-back queue and the answer follows it
            e_twr = 1'b1;
            e_mod = 1'b1;
            e_flush_hit = 1'b1;
            e_wb_cand = 1'b1;
            e_eg = EG_ZERO1;
            e_p1done = dual_p1;
            e_p1hit = dual_p1;
            e_retire = !dual_p1;
          end else if (dual_p1) begin
            // a first probe that missed hands its reservation to its second probe, or gives it
            // back when that probe waits to replay (its replay takes it again at its issue)
            e_p1done = 1'b1;
            if (t_rep2) begin
              e_eg_release = res_eg;
              e_release = res_wbq;
            end
          end else begin
            e_eg = EG_ZERO1;
            e_eg_err = ue_flag;
            e_release = 1'b1;
            e_retire = 1'b1;
          end
        end
        K_FILL: begin
          e_eg = EG_FILL;
          e_eg_err = fill_err;
          e_fe_done = 1'b1;
          e_fill_retire = fm_hit;
          if (own_alloc) begin
            e_new = NEW_FRESH;
            e_wd_src = WD_FILL;
          end else begin
            e_release = 1'b1;
          end
        end
        K_SCAN: begin
          e_scan_found = |old;
          e_scan_none = ~|old;
        end
        K_MOUT: begin
          // an entry that is gone is left as it is, apart from a fix lookup's own write
          if (!mout_there) begin
            e_mout_stay = 1'b1;
          end else if (p2_inplace) begin
            e_twr = 1'b1;
            e_mod = 1'b1;
            e_new = NEW_EPOCH;
            e_mout_stay = 1'b1;
          end else begin
            e_twr = 1'b1;
            e_mod = 1'b1;
            e_rt = RT_REKEY;
            e_mout_move = 1'b1;
          end
        end
        K_MIN: begin
          e_twr = 1'b1;
          e_dwr = 1'b1;
          e_mod = 1'b1;
          e_new = NEW_FRESH;
          e_new_dirty = mv_dirty;
          e_poison = mv_poison;
          e_wd_src = WD_REKEY;
          e_lfsr_adv = 1'b1;
          e_min_done = 1'b1;
          // a dirty line it displaces is written back, a hit on the moved line is replaced
          e_wb_cand = !hitm[p2_bank];
          e_release = hitm[p2_bank];
        end
        default: begin
        end
      endcase

      // allocation of a WRITEBACK miss or an installing fill: a dirty victim is written back
      if (own_alloc) begin
        e_twr = 1'b1;
        e_dwr = 1'b1;
        e_mod = 1'b1;
        e_lfsr_adv = 1'b1;
        e_wb_cand = 1'b1;
      end

      // with no write of its own, a fix lookup writes back the selected row if it corrected it;
      // error rows of the other banks go to tag repairs (below)
      if (!e_twr && p2_fix && |(errm & sel_bank))
        e_twr = 1'b1;
    end
  end

  // Error rows of a fix lookup that its action does not write become repairs, one bank row
  // each, unless one is already due for that row
  assign left = (p2_fix && !rep && !is_repair) ? errm & ~(e_twr ? sel_bank : 8'h00) & ~rp_same : 8'h00;

  assign scan_k = enc16(scan_oh);
  assign err_b = enc8(err_oh);
  assign ue_b = enc8(ue_oh);

  always_ff @(posedge clk) begin
    if (!odd_q) begin
      q_rep <= rep;
      q_ue_any <= ue_any;
      q_tue <= !rep && p2_fix && !is_repair && |uem_new;
      q_tue_bank <= ue_b;
      q_tue_row <= p2_set[8 * ue_b +: 8];
      q_tue_way <= !m_ue[2 * 32'(ue_b)];
      q_bank <= sel_bank;
      // one-hot selects of the action row's entries, uncorrectable entries cleared
      for (int b = 0; b < 8; b++) begin
        q_sel0[b] <= sel_bank[b] && !m_ue[2 * b];
        q_sel1[b] <= sel_bank[b] && !m_ue[2 * b + 1];
      end
      // valid and dirty entries of the row, so that B5 needs no entry multiplexer for them
      for (int b = 0; b < 8; b++) begin
        q_dirty0[b] <= m_ent0[41 * b + 40] && m_ent0[41 * b + 39];
        q_dirty1[b] <= m_ent1[41 * b + 40] && m_ent1[41 * b + 39];
      end
      q_way <= sel_way;
      q_scan_k <= scan_k;
      q_p1done <= e_p1done;
      q_p1hit <= e_p1hit;
      q_retire <= e_retire;
      q_miss <= e_miss;
      q_fill_retire <= e_fill_retire;
      q_fe_done <= e_fe_done;
      q_scan_found <= e_scan_found;
      q_scan_none <= e_scan_none;
      q_mout_move <= e_mout_move;
      q_mout_stay <= e_mout_stay;
      q_min_done <= e_min_done;
      q_eg_release <= e_eg_release;
      q_release <= e_release;
      q_wb_cand <= e_wb_cand;
      q_flush_hit <= e_flush_hit;
      q_db_free <= e_db_free;
      q_lfsr_adv <= e_lfsr_adv;
      q_eg <= e_eg;
      q_eg_err <= e_eg_err;
      q_rt <= e_rt;
      q_wd_src <= e_wd_src;
      q_twr <= e_twr;
      q_dwr <= e_dwr;
      q_mod <= e_mod;
      q_new <= e_new;
      q_new_dirty <= e_new_dirty;
      q_poison <= e_poison;
      q_ues <= is_req && ue_any;
      q_left <= left;
      // counted where the corrected row is written: once, whichever lookups found it
      q_ce_fixed <= p2_fix && e_twr && |(sel_bank & cem);
      q_ue_fixed <= p2_fix && e_twr && |(sel_bank & uem);
    end
  end

  always_comb begin
    q_set = '0;
    for (int b = 0; b < 8; b++)
      q_set = q_set | ({8{q_bank[b]}} & p2_set[8 * b +: 8]);
  end

  // ---------------------------------------------------------------- decision (B5)

  // the row of the action bank as the lookup corrected it
  always_comb begin
    base0 = '0;
    base1 = '0;
    for (int b = 0; b < 8; b++) begin
      base0 = base0 | ({41{q_sel0[b]}} & h_ent0[41 * b +: 41]);
      base1 = base1 | ({41{q_sel1[b]}} & h_ent1[41 * b +: 41]);
    end
  end

  assign sel_ent = q_way ? base1 : base0;
  assign sel_dirty = q_way ? |(q_sel1 & q_dirty1) : |(q_sel0 & q_dirty0);
  assign wb_take = q_wb_cand && sel_dirty;

  // the entry the action writes into its way
  assign fresh = {1'b1, q_new_dirty, p2_ep, p2_dom, p2_la};

  function automatic logic [40:0] rewrite(input logic [1:0] mode, input logic [40:0] base, input logic [40:0] fresh_ent);
    case (mode)
      NEW_FRESH: return fresh_ent;
      NEW_DIRTY: return {base[40], 1'b1, base[38:0]};
      NEW_EPOCH: return {base[40:39], fresh_ent[38], base[37:0]};
      default: return '0;
    endcase
  endfunction

  assign act_mod = q_mod;

  assign new0 = (act_mod && !q_way) ? rewrite(q_new, base0, fresh) : base0;
  assign new1 = (act_mod && q_way) ? rewrite(q_new, base1, fresh) : base1;

  assign act_twr = q_twr;
  assign act_dwr = q_dwr;
  assign act_v = act_twr;
  assign act_bank = q_bank;
  assign act_poison = q_poison;
  assign lfsr_adv = q_lfsr_adv;
  assign wd_src = q_wd_src;
  assign eg_err = q_eg_err;
  assign rt_dst = wb_take ? RT_WBQ : q_rt;
  // a FLUSH of a dirty line is answered once its write-back left
  assign eg_type = (q_flush_hit && sel_dirty) ? EG_NONE : q_eg;

  assign dt_valid = p2_dec && is_req;
  assign dt_p1done = q_p1done;
  assign dt_p1hit = q_p1hit;
  assign dt_ues = q_ues;
  assign dt_rep = q_rep;
  assign dt_rep_p2 = p2_p2;
  assign dt_retire = q_retire;
  assign dt_miss = q_miss;
  assign dt_fill_retire = p2_dec && q_fill_retire;
  assign dt_fill_idx = enc20(lowest20(fm_vec));
  assign fe_replay = p2_dec && q_rep && p2_kind == K_FILL;
  assign fe_done = p2_dec && q_fe_done;
  assign ee_replay = p2_dec && q_rep && (p2_kind == K_SCAN || p2_kind == K_MOUT || p2_kind == K_MIN);
  assign ee_scan_found = p2_dec && q_scan_found;
  assign ee_scan_none = p2_dec && q_scan_none;
  assign ee_mout_move = p2_dec && q_mout_move;
  assign ee_mout_stay = p2_dec && q_mout_stay;
  assign ee_min_done = p2_dec && q_min_done;
  assign ee_la = sel_ent[33:0];
  assign ee_dom = sel_ent[37:34];
  assign ee_bank = q_scan_k[3:1];
  assign ee_way = q_scan_k[0];
  assign ee_dirty = sel_ent[39];
  assign single_dec = p2_dec && !q_rep && p2_single;
  assign eg_release = p2_dec ? q_eg_release : 2'd0;
  assign wbq_release = p2_dec && (q_release || (q_wb_cand && !sel_dirty));
  assign wbq_alloc = p2_dec && wb_take;
  assign wbq_alloc_la = sel_ent[33:0];
  assign wbq_alloc_ack = q_flush_hit;

  // ---------------------------------------------------------------- LFSR

  assign lfsr_r = lfsr[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      lfsr <= 32'h1;
    else if (lfsr_seed_valid && lfsr_seed != 32'd0)
      lfsr <= lfsr_seed;
    else if (p2_dec && lfsr_adv)
      lfsr <= lfsr[0] ? ((lfsr >> 1) ^ LFSR_TAPS) : (lfsr >> 1);
  end

  // ---------------------------------------------------------------- action

  assign inj_apply = p2_dec && act_v && inj_bits != 2'd0
                     && ((!inj_data && act_twr) || inj_data && act_dwr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_act_valid <= 8'h00;
      inj_taken <= 1'b0;
    end else begin
      cmd_act_valid <= (p2_dec && act_v) ? act_bank : 8'h00;
      inj_taken <= inj_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_dec && act_v) begin
      cmd_act_set <= q_set;
      cmd_act_twr <= act_twr;
      cmd_act_ent0 <= new0;
      cmd_act_ent1 <= new1;
      cmd_act_dwr <= act_dwr;
      cmd_act_way <= q_way;
      cmd_act_img <= p2_img;
      cmd_act_inj <= inj_apply ? inj_bits : 2'd0;
      cmd_act_injd <= inj_data;
    end
  end

  // ---------------------------------------------------------------- line beats down the spine

  assign db_rd_beat = !odd_db;
  assign rk_rd_beat = !odd_rk;
  // One fill read port: the decided fill's beat 0, its beat 1 a cycle later, else the fill
  // response. The entry is registered, from what the registers below hold in the next cycle,
  // so that the read select is a register in front of the spine-long fill data.
  always_ff @(posedge clk) begin
    if (odd)
      fb_rd_idx <= (p2_dec && act_dwr && wd_src == WD_FILL) ? p2_idx[1:0] : r2_fidx;
    else
      fb_rd_idx <= (p2_due && p2_kind == K_FILL) ? p2_idx[1:0] : r1_fidx;
  end
  assign fb_rd_beat = !odd_fb;

  always_ff @(posedge clk) begin
    if (odd_wd && p2_dec && (p2_kind == K_WB || p2_kind == K_FILL || p2_kind == K_MIN)) begin
      case (p2_kind)
        K_WB: wd_data <= db_rd_data;
        K_FILL: wd_data <= fb_rd_data;
        default: wd_data <= rk_rd_data;
      endcase
    end else if (!odd_wd && r1_wd) begin
      case (r1_wd_src)
        WD_DBUF: wd_data <= db_rd_data;
        WD_FILL: wd_data <= fb_rd_data;
        default: wd_data <= rk_rd_data;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wd_valid <= 8'h00;
      wd_last <= 1'b0;
      wd_poison <= 1'b0;
    end else if (odd) begin
      wd_valid <= (p2_dec && act_dwr) ? act_bank : 8'h00;
      wd_last <= 1'b0;
      wd_poison <= act_poison;
    end else begin
      wd_valid <= r1_wd ? r1_wd_bank : 8'h00;
      wd_last <= r1_wd;
      wd_poison <= r1_poison;
    end
  end

  // the data buffer is free once its beat 1 went down, or at once when nothing is written
  assign db_free = (odd && p2_dec && q_db_free) || (!odd && r1_wd && r1_wd_src == WD_DBUF);
  // In the odd cycle of the decision: the entry is free by the next even edge, at which the
  // ingress may take the next WRITEBACK into it (the buffer's depth in the design plan counts on it)
  assign db_free_soon = p2_dec && (q_db_free || (act_dwr && wd_src == WD_DBUF));

  // ---------------------------------------------------------------- return slot routing

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_eg <= EG_NONE;
      r1_rt <= RT_DROP;
      r1_wd <= 1'b0;
      r1_dec <= 1'b0;
      r2_eg <= EG_NONE;
      r2_rt <= RT_DROP;
    end else if (odd) begin
      r1_eg <= p2_dec ? eg_type : EG_NONE;
      r1_dec <= p2_dec;
      r1_rt <= p2_dec ? rt_dst : RT_DROP;
      r1_wd <= p2_dec && act_dwr;
    end else begin
      r2_eg <= r1_eg;
      r2_rt <= r1_rt;
      r1_wd <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (odd && p2_dec) begin
      r1_err <= eg_err;
      r1_wbq <= wbq_tail;
      r1_wd_bank <= act_bank;
      r1_wd_src <= wd_src;
      r1_poison <= act_poison;
      r1_id <= id_in;
      r1_fidx <= p2_idx[1:0];
    end
    if (!odd) begin
      r2_err <= r1_err;
      r2_id <= (r1_eg == EG_FILL) ? fb_id : r1_id;
      r2_wbq <= r1_wbq;
      r2_fidx <= r1_fidx;
    end
  end

  // A bank returns a line only in the two cycles that r1 holds a decided operation, so the
  // return's merge register opens on r1_dec alone and no bank's rt_valid reaches a clock gate
  // (llc_return, a_return_expected)
  assign rt_expect = r1_dec;

  // ---------------------------------------------------------------- tag repairs

  // A fix lookup may find errors in rows of banks other than the one its action writes (the
  // action command carries one row). Each such bank row waits here for a repair: a fix lookup
  // of that row alone, issued before any replay, whose decision writes the row back corrected,
  // an uncorrectable entry invalidated. The repair's lookup reads the row afresh under the slot
  // rules, so an operation that wrote the row in between is not undone.
  assign rp_pick = lowest8(rp_out & ~rp_sent);
  assign rpr_valid = |rp_pick;
  assign rpr_bank = enc8(rp_pick);
  assign rpr_row = rp_row[rpr_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rp_out <= 8'h00;
      rp_sent <= 8'h00;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (p2_dec && is_repair && p2_bank == 3'(b)) begin
          rp_out[b] <= 1'b0;
          rp_sent[b] <= 1'b0;
        end else begin
          if (p2_dec && q_left[b])
            rp_out[b] <= 1'b1;
          if (rpr_go && rp_pick[b])
            rp_sent[b] <= 1'b1;
        end
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_rp_row
    always_ff @(posedge clk) begin
      if (p2_dec && q_left[b])
        rp_row[b] <= p2_set[8 * b +: 8];
    end
  end

  assign tag_ce_fixed = p2_dec && q_ce_fixed;
  assign tag_ue_fixed = p2_dec && q_ue_fixed;

  // ---------------------------------------------------------------- tag UE report

  always_ff @(posedge clk) begin
    if (!rst_n)
      tue_valid <= 1'b0;
    else
      tue_valid <= p2_dec && q_tue;
  end

  always_ff @(posedge clk) begin
    if (p2_dec && q_ue_any) begin
      tue_bank <= q_tue_bank;
      tue_row <= q_tue_row;
      tue_way <= q_tue_way;
    end
  end

  // ---------------------------------------------------------------- checks

  a_result_expected: assert property (@(posedge clk) disable iff (!rst_n) !(|lk_valid) || lk_expect);
  a_head_valid: assert property (@(posedge clk) disable iff (!rst_n) !p2_dec || ((h_valid & p2_bmask) == p2_bmask));
  a_one_fill_read: assert property (@(posedge clk) disable iff (!rst_n) !(odd && p2_dec && p2_kind == K_FILL && r2_eg == EG_FILL));
  a_one_action_bank: assert property (@(posedge clk) disable iff (!rst_n) (cmd_act_valid & (cmd_act_valid - 8'd1)) == 8'd0);
  a_fill_read_entry: assert property (@(posedge clk) disable iff (!rst_n)
                                      (odd && p2_dec && p2_kind == K_FILL) ? fb_rd_idx == p2_idx[1:0]
                                      : (!odd && r1_wd && r1_wd_src == WD_FILL) ? fb_rd_idx == r1_fidx
                                      : r2_eg != EG_FILL || fb_rd_idx == r2_fidx);
  a_phase_copy: assert property (@(posedge clk) disable iff (!rst_n) odd == odd_in);
  a_repair_once: assert property (@(posedge clk) disable iff (!rst_n) !(p2_dec && |(q_left & rp_out)));
  a_repair_due: assert property (@(posedge clk) disable iff (!rst_n) !(p2_dec && is_repair) || (rp_out[p2_bank] && rp_sent[p2_bank]));
  // a READ answered from the rekey line buffer finds both of its beats there
  a_lbuf_full: assert property (@(posedge clk) disable iff (!rst_n) !(p2_dec && q_eg == EG_LBUF) || lb_full);
  a_phase_copies: assert property (@(posedge clk) disable iff (!rst_n) {odd_q, odd_wd, odd_db, odd_rk, odd_fb} == {5{odd}});

endmodule
