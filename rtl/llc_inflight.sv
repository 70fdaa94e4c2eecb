// In-flight table of llc_slice: one entry per accepted request from acceptance until it
// retires, and for a READ miss until its fill has been processed. It holds the request's
// line, domain and ID, the state of its two probes while rekeying, pending replays and
// pending memory requests. One comparator compares all entries in even cycles with the line
// the request register holds in the next odd cycle (same-line rule, read in that odd cycle):
// the line held in the register in full, the line on the pins in four-bit groups that the odd
// cycle reduces. A second one compares them in odd cycles with the operation
// that enters the decision stage at the next edge, for the fill match of the even cycle. The
// entry is written a cycle after acceptance and counts as taken in that cycle already.
// Twenty entries: a READ miss holds its entry some 74 cycles from acceptance to its fill's
// decision, so one miss every four cycles needs 19 (design plan, in-flight table); the index is
// five bits wide wherever it is carried.
module llc_inflight #(
  parameter int N = 20
) (
  input  logic         clk,
  // test enable of the clock gates: scan_en | test_mode
  input  logic         test_en,
  input  logic         rst_n,
  input  logic         odd_in,

  // allocation, a cycle after acceptance
  input  logic         al_valid,
  input  logic [1:0]   al_kind,
  input  logic [4:0]   al_idx,
  input  logic [33:0]  al_la,
  input  logic [3:0]   al_dom,
  input  logic [11:0]  al_id,
  output logic         free_any,
  output logic [4:0]   free_idx,
  // no request in the table, the one being written now included
  output logic         empty,

  // cipher entry
  input  logic         ent_p1,
  input  logic [4:0]   ent_idx,
  input  logic         ent_dual,
  input  logic         ent_rep,

  // issue of a second probe's replay (odd cycles)
  input  logic         iss_rep2,
  input  logic [4:0]   iss_idx,
  // entries whose second probe holds the reservation: the first probe missed
  output logic [N-1:0] own2,

  // comparators: the request register and the channel's pins (even cycles)
  input  logic         rq_held,
  input  logic [33:0]  rq_la_held,
  input  logic [33:0]  pin_la,
  input  logic [33:0]  nx_la,
  input  logic [3:0]   nx_dom,
  input  logic [4:0]   nx_idx,
  output logic         act_hit,
  output logic [N-1:0] fm_vec,
  output logic         fm_hit,

  // replay token and its entry (even cycles)
  output logic         rep_valid,
  output logic [4:0]   rep_idx,
  output logic         rep_p2,
  output logic [1:0]   rep_kind,
  output logic         rep_dual,
  output logic [33:0]  rep_la,
  output logic [3:0]   rep_dom,

  // decision
  input  logic         dt_valid,
  input  logic [4:0]   dt_idx,
  input  logic         dt_p1done,
  input  logic         dt_p1hit,
  input  logic         dt_ues,
  input  logic         dt_rep,
  input  logic         dt_rep_p2,
  input  logic         dt_retire,
  input  logic         dt_miss,
  input  logic         dt_fill_retire,
  input  logic [4:0]   dt_fill_idx,
  output logic         t_p1d,
  output logic         t_p1h,
  output logic         t_rep2,
  output logic         t_ues,

  // response ID of the entry at the decision (odd cycles)
  output logic [11:0]  id_out,

  // memory request channel
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [33:0]  mem_req_addr,
  output logic [3:0]   mem_req_dom,
  output logic [11:0]  mem_req_id
);

  // Local copy of the slot phase, so that the phase register's fanout stays within the unit.
  // It toggles on its own, as the original does from the same reset, so that synthesis keeps
  // it apart from the original.
  logic odd;

  always_ff @(posedge clk) begin
    if (!rst_n)
      odd <= 1'b0;
    else
      odd <= !odd;
  end

  logic [N-1:0]  v;
  logic [N-1:0]  act;
  logic [N-1:0]  dual;
  logic [N-1:0]  p1d;
  logic [N-1:0]  p1h;
  logic [N-1:0]  ues;
  logic [N-1:0]  rep1;
  logic [N-1:0]  rep2;
  logic [N-1:0]  wait2;
  logic [N-1:0]  miss;
  logic [N-1:0]  rqp;
  logic [1:0]    kind [N];
  logic [33:0]   la [N];
  logic [3:0]    dom [N];
  logic [11:0]   id [N];

  logic [N-1:0]  held_eq;
  logic [8:0]    pin_grp [N];
  logic [8:0]    pin_grp_q [N];
  logic [N-1:0]  pin_eq;
  logic          held_q;
  logic          held_hit_q;
  logic [N-1:0]  nx_eq;
  logic [N-1:0]  fm_eq;
  logic [N-1:0]  fm_now;
  logic [N-1:0]  rep_any;
  logic [N-1:0]  rep_cand;
  logic [N-1:0]  rep_oh;
  logic [N-1:0]  tok_q;
  logic          tok_p2_q;
  logic [N-1:0]  mq_oh;
  logic [N-1:0]  port_oh;
  logic [N-1:0]  free_oh;
  logic [N-1:0]  taken;
  logic [33:0]   port_la;
  logic [3:0]    port_dom;
  logic [11:0]   port_id;
  logic [1:0]    port_kind;
  logic          port_dual;
  logic          mq_any;
  logic          mq_offer;
  logic          mq_load;
  logic [1:0]    mq_v;
  logic          mq_rp;
  logic          mq_wp;
  // Packed: each entry loads under its own clock gate, and synthesis cannot map an unpacked
  // array whose entries are written on different clocks (it stays a memory cell).
  logic [1:0][33:0]   mq_la;
  logic [1:0][3:0]    mq_dom;
  logic [1:0][11:0]   mq_id;
  logic [1:0]    mq_we;
  logic [1:0]    mq_gclk;
  logic          mq_taken;
  logic          mq_sent_q;
  logic          nx_alloc;
  logic          nx_dec;

  // lowest set bit as a one-hot vector
  function automatic logic [N-1:0] lowest(input logic [N-1:0] x);
    return x & (~x + 1'b1);
  endfunction

  function automatic logic [4:0] encode(input logic [N-1:0] oh);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 0; i < N; i++)
      if (oh[i])
        index = index | 5'(i);
    return index;
  endfunction

  // equality of two lines in four-bit groups, the top group two bits wide
  function automatic logic [8:0] line_groups(input logic [33:0] a, input logic [33:0] b);
    logic [35:0] diff;
    logic [8:0] same;
    diff = {2'b00, a ^ b};
    for (int g = 0; g < 9; g++)
      same[g] = diff[4 * g +: 4] == 4'd0;
    return same;
  endfunction

  // Comparators
  for (genvar i = 0; i < N; i++) begin : g_cmp
    assign held_eq[i] = la[i] == rq_la_held;
    assign pin_grp[i] = line_groups(la[i], pin_la);
    assign pin_eq[i] = &pin_grp_q[i];
    assign nx_eq[i] = la[i] == nx_la && dom[i] == nx_dom;
  end

  // Lines and the valid and active flags change only at odd edges, so the hit of the odd
  // cycle is taken in the even cycle before. The line in the request register is compared in
  // full there. The pins arrive late and 100 um or more from the table, so their compare stops
  // at the groups and the odd cycle finishes it from registers and the unchanged flags.
  always_ff @(posedge clk) begin
    held_q <= rq_held;
    held_hit_q <= |(v & act & held_eq);
    pin_grp_q <= pin_grp;
  end

  assign act_hit = held_q ? held_hit_q : |(v & act & pin_eq);

  // READ-miss entries of the fill at the decision (even cycles). The line and domain compare
  // is taken in the odd cycle before; an entry written at that edge has no miss flag yet, so
  // its stale compare is never read.
  always_ff @(posedge clk) begin
    if (odd)
      fm_eq <= nx_eq;
  end

  assign fm_now = v & miss & fm_eq;
  assign fm_hit = |fm_now;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fm_vec <= '0;
    else if (!odd)
      fm_vec <= fm_now;
  end

  // Free entry; the entry being written now is taken
  assign taken = v | (al_valid ? N'(1) << al_idx : '0);
  assign free_oh = lowest(~taken);
  assign free_any = |(~taken);
  assign empty = ~|taken;
  assign free_idx = encode(free_oh);

  // Replay token: lowest entry, first probe first. The lowest entry is registered, so the even
  // cycle's read needs no priority chain; replay flags change only at odd edges, so in odd
  // cycles the register is exact. In an even cycle it misses what the last edge changed: a
  // replay flagged there waits a slot, and a token that just entered with no flag left reads
  // as none.
  assign rep_any = rep1 | rep2;
  assign rep_oh = rep_cand & rep_any;
  assign rep_valid = |rep_oh;
  assign rep_idx = encode(rep_oh);
  assign rep_p2 = ~|(rep_oh & rep1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      rep_cand <= '0;
    else
      rep_cand <= lowest(rep_any);
  end

  // the token read in the even cycle, cleared when it enters in the odd cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_q <= '0;
      tok_p2_q <= 1'b0;
    end else if (!odd) begin
      tok_q <= rep_oh;
      tok_p2_q <= rep_p2;
    end
  end

  // Memory request candidate. It loads into the request stage while an entry of the stage is
  // free at the start of the cycle, from registers alone; the entry's pending flag clears at the
  // next (odd) edge, before the next even cycle reads it again. The candidate is the same in
  // that odd cycle, since the flags change only at odd edges.
  assign mq_oh = lowest(v & rqp);
  assign mq_any = |(v & rqp);
  assign mq_offer = !odd && !rep_valid && mq_any;
  assign mq_load = mq_offer && !(&mq_v);

  always_ff @(posedge clk) begin
    if (!rst_n)
      mq_sent_q <= 1'b0;
    else
      mq_sent_q <= mq_load;
  end

  // Read port: replay token or memory request in even cycles, response ID in odd cycles
  always_comb begin
    port_oh = '0;
    if (odd)
      port_oh[dt_idx] = 1'b1;
    else if (rep_valid)
      port_oh = rep_oh;
    else
      port_oh = mq_oh;
  end

  always_comb begin
    port_la = '0;
    port_dom = '0;
    port_id = '0;
    port_kind = '0;
    port_dual = 1'b0;
    for (int i = 0; i < N; i++) begin
      port_la = port_la | ({34{port_oh[i]}} & la[i]);
      port_dom = port_dom | ({4{port_oh[i]}} & dom[i]);
      port_id = port_id | ({12{port_oh[i]}} & id[i]);
      port_kind = port_kind | ({2{port_oh[i]}} & kind[i]);
      port_dual = port_dual | (port_oh[i] & dual[i]);
    end
  end

  assign rep_la = port_la;
  assign rep_dom = port_dom;
  assign rep_kind = port_kind;
  assign rep_dual = port_dual;
  assign id_out = port_id;

  // Flags of the entry at the decision, read in even cycles. Flags and the last stage change
  // only at odd edges, so the odd cycle before registers them for the entry the last stage
  // holds after the edge, with that edge's own updates: a second probe follows its first
  // probe's decision at once.
  assign nx_alloc = al_valid && al_idx == nx_idx;
  assign nx_dec = dt_valid && dt_idx == nx_idx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_p1d <= 1'b0;
      t_p1h <= 1'b0;
      t_rep2 <= 1'b0;
      t_ues <= 1'b0;
    end else if (odd) begin
      t_p1d <= !nx_alloc && (p1d[nx_idx] || (nx_dec && dt_p1done));
      t_p1h <= !nx_alloc && (p1h[nx_idx] || (nx_dec && dt_p1hit));
      t_rep2 <= !nx_alloc && ((wait2[nx_idx] && !(iss_rep2 && iss_idx == nx_idx)) || (nx_dec && dt_rep && dt_rep_p2));
      t_ues <= !nx_alloc && (ues[nx_idx] || (nx_dec && dt_ues));
    end
  end

  // Rule 3's reservation of a request (the plan, Slot scheduling rules): the first probe holds it
  // until it misses, then the second probe. A second probe's replay takes it again at its issue
  // when it was given back: the first probe had missed by then. These flags change only at odd
  // edges, so the issue stage reads them in the even cycle before.
  assign own2 = p1d & ~p1h;

  // Entry state
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic alloc;
    logic dec;

    assign alloc = al_valid && al_idx == 5'(i);
    assign dec = dt_valid && dt_idx == 5'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        v[i] <= 1'b0;
        act[i] <= 1'b0;
        dual[i] <= 1'b0;
        p1d[i] <= 1'b0;
        p1h[i] <= 1'b0;
        ues[i] <= 1'b0;
        rep1[i] <= 1'b0;
        rep2[i] <= 1'b0;
        wait2[i] <= 1'b0;
        miss[i] <= 1'b0;
        rqp[i] <= 1'b0;
      end else if (alloc) begin
        // the request may enter the cipher in the cycle its entry is written
        v[i] <= 1'b1;
        act[i] <= ent_p1 && ent_idx == 5'(i);
        dual[i] <= ent_dual;
        p1d[i] <= 1'b0;
        p1h[i] <= 1'b0;
        ues[i] <= 1'b0;
        rep1[i] <= 1'b0;
        rep2[i] <= 1'b0;
        wait2[i] <= 1'b0;
        miss[i] <= 1'b0;
        rqp[i] <= 1'b0;
      end else begin
        if (mq_sent_q && mq_oh[i])
          rqp[i] <= 1'b0;
        if (ent_p1 && ent_idx == 5'(i)) begin
          act[i] <= 1'b1;
          dual[i] <= ent_dual;
        end
        if (ent_rep && tok_q[i]) begin
          if (tok_p2_q)
            rep2[i] <= 1'b0;
          else
            rep1[i] <= 1'b0;
        end
        if (dec) begin
          if (dt_p1done)
            p1d[i] <= 1'b1;
          if (dt_p1hit)
            p1h[i] <= 1'b1;
          if (dt_ues)
            ues[i] <= 1'b1;
          if (dt_rep && dt_rep_p2) begin
            rep2[i] <= 1'b1;
            wait2[i] <= 1'b1;
          end
          if (dt_rep && !dt_rep_p2)
            rep1[i] <= 1'b1;
          if (dt_miss) begin
            miss[i] <= 1'b1;
            rqp[i] <= 1'b1;
          end
          if (dt_retire)
            v[i] <= 1'b0;
        end
        // a second probe decided to replay waits until its replay issues
        if (iss_rep2 && iss_idx == 5'(i))
          wait2[i] <= 1'b0;
        if (dt_fill_retire && dt_fill_idx == 5'(i))
          v[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc) begin
        kind[i] <= al_kind;
        la[i] <= al_la;
        dom[i] <= al_dom;
        id[i] <= al_id;
      end
    end
  end

  // Memory request stage: two entries, presented on mem_req through a 2:1 multiplexer whose
  // select is the read pointer. mem_req_ready was the D-input select of the 50 request registers
  // (-176.5 ps after the tree, runs/llc_slice_cts.rst, run 4); now it reaches only the entries'
  // valid flags, the read pointer and mem_req_valid. A request loads into the entry at the write
  // pointer under a clock gate of that entry opened from registers only (mq_load and the pointer).
  assign mq_taken = mem_req_valid && mem_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mq_v <= 2'b00;
      mq_rp <= 1'b0;
      mq_wp <= 1'b0;
      mem_req_valid <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++)
        mq_v[i] <= mq_we[i] || (mq_v[i] && !(mq_taken && mq_rp == 1'(i)));
      if (mq_taken)
        mq_rp <= !mq_rp;
      if (mq_load)
        mq_wp <= !mq_wp;
      // the stage is not empty after the edge: a request loads, or one stays
      mem_req_valid <= mq_load || (mq_v[0] && mq_v[1]) || (|mq_v && !mem_req_ready);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_mq
    assign mq_we[i] = mq_load && mq_wp == 1'(i);

    icg u_req_gate (
      .clk     (clk),
      .en      (mq_we[i]),
      .test_en (test_en),
      .gclk    (mq_gclk[i])
    );

    always_ff @(posedge mq_gclk[i]) begin
      mq_la[i] <= port_la;
      mq_dom[i] <= port_dom;
      mq_id[i] <= port_id;
    end
  end

  // The multiplexer after the registers: its select is a register, so mem_req_* keep a path
  // from registers alone within the output budget
  assign mem_req_addr = mq_la[mq_rp];
  assign mem_req_dom = mq_dom[mq_rp];
  assign mem_req_id = mq_id[mq_rp];

  // mem_req_valid is high exactly while an entry holds a request, and the read pointer names the
  // older; a request loads only into a free entry
  a_req_valid: assert property (@(posedge clk) disable iff (!rst_n) mem_req_valid == |mq_v);
  a_req_entry: assert property (@(posedge clk) disable iff (!rst_n) !mem_req_valid || mq_v[mq_rp]);
  a_req_order: assert property (@(posedge clk) disable iff (!rst_n) !(&mq_v) || mq_wp == mq_rp);
  a_req_free: assert property (@(posedge clk) disable iff (!rst_n) !(|(mq_we & mq_v)));

  a_alloc_free: assert property (@(posedge clk) disable iff (!rst_n) !al_valid || !v[al_idx]);
  a_token_pending: assert property (@(posedge clk) disable iff (!rst_n) !ent_rep || |(tok_q & (tok_p2_q ? rep2 : rep1)));
  // a second probe's replay issues only while its entry waits for it, never in the cycle its entry is decided
  a_rep2_wait: assert property (@(posedge clk) disable iff (!rst_n) !iss_rep2 || (wait2[iss_idx] && !(dt_valid && dt_idx == iss_idx)));
  a_dec_valid: assert property (@(posedge clk) disable iff (!rst_n) !dt_valid || v[dt_idx]);
  a_phase_copy: assert property (@(posedge clk) disable iff (!rst_n) odd == odd_in);
  a_sent_odd: assert property (@(posedge clk) disable iff (!rst_n) !mq_sent_q || odd);
  // valid, active and pending flags change only at odd edges
  a_flags_odd_edges: assert property (@(posedge clk) disable iff (!rst_n) odd || !(al_valid || ent_p1 || dt_valid || dt_fill_retire || iss_rep2));

endmodule
