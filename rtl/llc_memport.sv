// Memory port of llc_slice at the spine foot. The write-back queue holds four lines (victims,
// flushed dirty lines, lines a move displaces) from their decision until mem_wb takes their
// second beat; each entry is reserved at issue, and mem_wb is driven from a two-beat output stage.
// The fill buffer takes four fills from mem_fill and offers them to the cipher; a fill leaves
// once its response and its line have been read.
module llc_memport (
  input  logic         clk,
  input  logic         rst_n,
  // test enable of the clock gates: scan_en | test_mode
  input  logic         test_en,

  // write-back queue: allocation at the decision, beats from the head
  input  logic         wbq_alloc,
  input  logic [33:0]  wbq_alloc_la,
  input  logic         wbq_alloc_ack,
  output logic [1:0]   wbq_tail,
  input  logic         wbq_we,
  input  logic [1:0]   wbq_widx,
  input  logic         wbq_wbeat,
  input  logic [255:0] wbq_wdata,
  input  logic         wbq_wue,
  input  logic [11:0]  wbq_wid,

  // reservations
  input  logic         iss_fire,
  input  logic         wbq_need,
  input  logic         wbq_release,
  output logic         wbq_room,

  // same-line checks against pending write-backs: the entries that stay at the next edge and
  // their lines for the head's compare, and a line given in even cycles whose hit is read in
  // the odd cycle after
  output logic [3:0]   wq_live,
  output logic [135:0] wq_lines,
  input  logic [33:0]  iss_la_next,
  output logic         iss_hit,

  output logic         mem_wb_valid,
  input  logic         mem_wb_ready,
  output logic [33:0]  mem_wb_addr,
  output logic [255:0] mem_wb_data,
  output logic         mem_wb_last,
  output logic         mem_wb_poison,

  // FLUSH answer once its line left
  output logic         ack_valid,
  output logic [11:0]  ack_id,
  input  logic         ack_take,

  // fills
  input  logic         mem_fill_valid,
  output logic         mem_fill_ready,
  input  logic [11:0]  mem_fill_id,
  input  logic [33:0]  mem_fill_addr,
  input  logic [3:0]   mem_fill_dom,
  input  logic [255:0] mem_fill_data,
  input  logic         mem_fill_last,
  input  logic         mem_fill_err,

  // fill to the cipher
  output logic         fill_rdy,
  output logic         fill_soon,
  output logic [3:0]   fill_ready,
  output logic         fill_wait2,
  output logic [1:0]   fill_idx,
  output logic [33:0]  fill_la,
  output logic [3:0]   fill_dom,
  output logic         fill_fix,
  output logic         fill_counted,
  input  logic         fill_go,
  input  logic [1:0]   fill_go_idx,
  input  logic         fill_go_count,

  // decision of a fill
  input  logic [1:0]   fe_idx,
  input  logic         fe_replay,
  input  logic         fe_done,
  output logic         fe_err,
  input  logic         fb_free,
  input  logic [1:0]   fb_free_idx,

  // fill read port and IDs
  input  logic [1:0]   fb_rd_idx,
  input  logic         fb_rd_beat,
  output logic [255:0] fb_rd_data,
  input  logic [1:0]   fb_id_idx,
  output logic [11:0]  fb_id
);

  // ---------------------------------------------------------------- write-back queue

  logic [3:0]   wq_v;
  logic [3:0]   wq_full;
  logic [3:0]   wq_poison;
  logic [3:0]   wq_ack;
  logic [33:0]  wq_la [4];
  logic [11:0]  wq_id [4];
  logic [511:0] wq_data [4];
  logic [1:0]   head;
  logic [1:0]   rd;
  logic         rd_beat;
  logic [2:0]   wq_used;
  logic [2:0]   wq_used_next;
  logic [3:0]   wq_v_kept;
  logic [3:0]   iss_eq;
  logic         wq_inc;
  logic         ack_busy;
  logic         load;
  logic         wb_take;
  logic         done_q;
  logic         done_ack_q;

  // output stage: two entries, presented on mem_wb through a 2:1 multiplexer whose select is
  // the read pointer
  logic [1:0]   o_v;
  logic         o_rp;
  logic         o_wp;
  // Packed: each entry loads under its own clock gate, and synthesis cannot map an unpacked
  // array whose entries are written on different clocks (it stays a memory cell).
  logic [1:0][33:0]  o_addr;
  logic [1:0][255:0] o_data;
  logic [1:0]   o_last;
  logic [1:0]   o_poison;
  logic [1:0]   o_ack;
  logic [1:0]   o_load;
  logic [1:0]   o_gclk;
  logic         out_ack;
  logic [33:0]  new_addr;
  logic [255:0] new_data;

  // The queue entry at rd moves its two beats in turn into a two-beat output stage, which
  // drives mem_wb. A beat moves only while an entry of the stage is free at the start of the
  // cycle, so the move and everything behind it are decided from registers; mem_wb_ready only
  // shifts the stage. The entry at head stays valid, for the same-line
  // checks, until the cycle after mem_wb takes its beat 1. A FLUSH's line starts only when
  // the answer register will be free for it.
  assign load = wq_v[rd] && wq_full[rd] && (rd_beat || !wq_ack[rd] || !ack_busy) && !(&o_v);
  assign wb_take = mem_wb_valid && mem_wb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_v <= 4'd0;
      wq_full <= 4'd0;
      wbq_tail <= 2'd0;
      head <= 2'd0;
      rd <= 2'd0;
      rd_beat <= 1'b0;
      ack_busy <= 1'b0;
    end else begin
      if (wbq_alloc) begin
        wq_v[wbq_tail] <= 1'b1;
        wq_full[wbq_tail] <= 1'b0;
        wbq_tail <= wbq_tail + 2'd1;
      end
      if (wbq_we && wbq_wbeat)
        wq_full[wbq_widx] <= 1'b1;
      if (load) begin
        rd_beat <= !rd_beat;
        if (rd_beat)
          rd <= rd + 2'd1;
      end
      if (done_q) begin
        wq_v[head] <= 1'b0;
        head <= head + 2'd1;
      end
      if (load && !rd_beat && wq_ack[rd])
        ack_busy <= 1'b1;
      else if (ack_take)
        ack_busy <= 1'b0;
    end
  end

  // Output stage. mem_wb_ready was the D-input select of the 293 mem_wb registers; now it
  // reaches only the entries' valid flags, the read pointer, mem_wb_valid and the two flags of a
  // line's end. A beat loads into the entry at the write pointer under a clock gate of that
  // entry opened from registers only (load and the pointer); mem_wb shows the entry at the read
  // pointer, which moves with each beat taken. Two entries keep one beat a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_v <= 2'b00;
      o_rp <= 1'b0;
      o_wp <= 1'b0;
      mem_wb_valid <= 1'b0;
      done_q <= 1'b0;
      done_ack_q <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++)
        o_v[i] <= o_load[i] || (o_v[i] && !(wb_take && o_rp == 1'(i)));
      if (wb_take)
        o_rp <= !o_rp;
      if (load)
        o_wp <= !o_wp;
      // the stage is not empty after the edge: a beat loads, or one stays
      mem_wb_valid <= load || (o_v[0] && o_v[1]) || (|o_v && !mem_wb_ready);
      done_q <= wb_take && mem_wb_last;
      done_ack_q <= wb_take && mem_wb_last && out_ack;
    end
  end

  assign new_addr = wq_la[rd];
  assign new_data = rd_beat ? wq_data[rd][511:256] : wq_data[rd][255:0];

  for (genvar i = 0; i < 2; i++) begin : g_out
    assign o_load[i] = load && o_wp == 1'(i);

    icg u_wb_gate (
      .clk     (clk),
      .en      (o_load[i]),
      .test_en (test_en),
      .gclk    (o_gclk[i])
    );

    always_ff @(posedge o_gclk[i]) begin
      o_addr[i] <= new_addr;
      o_data[i] <= new_data;
      o_last[i] <= rd_beat;
      o_poison[i] <= wq_poison[rd];
      o_ack[i] <= wq_ack[rd];
    end
  end

  // The multiplexer after the registers: its select is a register, so mem_wb_* keep a path from
  // registers alone within the output budget
  assign mem_wb_addr = o_addr[o_rp];
  assign mem_wb_data = o_data[o_rp];
  assign mem_wb_last = o_last[o_rp];
  assign mem_wb_poison = o_poison[o_rp];
  assign out_ack = o_ack[o_rp];

  // mem_wb_valid is high exactly while an entry holds a beat, and the read pointer names the older
  a_wb_valid: assert property (@(posedge clk) disable iff (!rst_n) mem_wb_valid == |o_v);
  a_wb_entry: assert property (@(posedge clk) disable iff (!rst_n) !mem_wb_valid || o_v[o_rp]);
  a_wb_order: assert property (@(posedge clk) disable iff (!rst_n) !(&o_v) || o_wp == o_rp);
  // a beat loads only into a free entry, so none is overwritten before it is taken
  a_wb_free: assert property (@(posedge clk) disable iff (!rst_n) !(|(o_load & o_v)));

  for (genvar i = 0; i < 4; i++) begin : g_wq
    always_ff @(posedge clk) begin
      if (wbq_alloc && wbq_tail == 2'(i)) begin
        wq_la[i] <= wbq_alloc_la;
        wq_ack[i] <= wbq_alloc_ack;
      end
      if (wbq_we && wbq_widx == 2'(i)) begin
        if (wbq_wbeat) begin
          wq_data[i][511:256] <= wbq_wdata;
          wq_poison[i] <= wq_poison[i] | wbq_wue;
        end else begin
          wq_data[i][255:0] <= wbq_wdata;
          wq_poison[i] <= wbq_wue;
          wq_id[i] <= wbq_wid;
        end
      end
    end
  end

  // Reserved and allocated entries. An issue's reservation counts from the next (even) cycle,
  // which keeps the issue logic off the counter; the next issue is two cycles later.
  // The room flag is registered beside the count, so that the issue check starts from a register.
  assign wq_used_next = wq_used + {2'd0, wq_inc} - {2'd0, wbq_release} - {2'd0, done_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_inc <= 1'b0;
      wq_used <= 3'd0;
      wbq_room <= 1'b1;
    end else begin
      wq_inc <= iss_fire && wbq_need;
      wq_used <= wq_used_next;
      wbq_room <= wq_used_next != 3'd4;
    end
  end

  // Entries are allocated only at odd edges (at the decision), and an even edge can only free
  // the head entry, so the hits of the odd cycle are taken in the even cycle before against
  // the entries that stay valid at the edge.
  assign wq_v_kept = wq_v & ~(done_q ? 4'd1 << head : 4'd0);

  // The request register's check compares at the head, where the channel's pins are.
  assign wq_live = wq_v_kept;
  assign wq_lines = {wq_la[3], wq_la[2], wq_la[1], wq_la[0]};

  for (genvar i = 0; i < 4; i++) begin : g_same_line
    assign iss_eq[i] = wq_la[i] == iss_la_next;
  end

  always_ff @(posedge clk) begin
    iss_hit <= |(wq_v_kept & iss_eq);
  end

  // FLUSH answer register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else if (done_ack_q) begin
      ack_valid <= 1'b1;
    end else if (ack_take) begin
      ack_valid <= 1'b0;
    end
  end

  // the answer register follows the head entry while free
  always_ff @(posedge clk) begin
    if (!ack_valid)
      ack_id <= wq_id[head];
  end

  // ---------------------------------------------------------------- fill buffer

  // Four entries. An entry is held from the edge that takes its beat 0 to the even cycle that
  // sends its answer's beat 1 (B8 of the FILL's lookup): 16 cycles. One READ miss every two
  // slots brings one fill every four cycles, so four entries keep that rate (design plan, fill
  // buffer); two held the misses to 8 cycles each.
  localparam int FN = 4;

  localparam logic [2:0] F_FREE = 3'd0;
  localparam logic [2:0] F_RECV = 3'd1;
  localparam logic [2:0] F_READY = 3'd2;
  localparam logic [2:0] F_PIPE = 3'd3;
  localparam logic [2:0] F_RESP = 3'd4;

  logic [2:0]   f_state [FN];
  logic [FN-1:0] f_fix;
  logic [FN-1:0] f_counted;
  // error flag of beat 0 and of beat 1, each loaded like its beat
  logic [FN-1:0] f_err0;
  logic [FN-1:0] f_err1;
  // packed, so that synthesis keeps them registers: their parts load on different clock gates
  logic [FN-1:0][33:0]  f_la;
  logic [FN-1:0][3:0]   f_dom;
  logic [FN-1:0][11:0]  f_id;
  logic [FN-1:0][511:0] f_data;
  logic [FN-1:0] beat0_sel;
  logic [FN-1:0] beat1_sel;
  logic [FN-1:0][3:0] fill_gclk;
  logic [FN-1:0][3:0] fill1_gclk;
  logic         recv;
  logic [1:0]   recv_idx;
  logic [1:0]   new_idx;
  logic         fill_take;
  logic [FN-1:0] f_ready;
  logic [FN-1:0] f_free;
  logic [FN-1:0] f_recv;
  logic [FN-1:0] f_resp;
  logic [FN-1:0] f_free_next;
  logic [2:0]   f_base [FN];
  logic [FN-1:0] f_sel;
  logic [1:0]   f_turn;
  logic [1:0]   rdy_idx;
  logic [2:0]   n_ready;
  // checks only: fills issued while a ready entry waited
  logic [FN-1:0][1:0] f_passed;

  for (genvar i = 0; i < FN; i++) begin : g_flags
    assign f_ready[i] = f_state[i] == F_READY;
    assign f_free[i] = f_state[i] == F_FREE;
    assign f_recv[i] = f_state[i] == F_RECV;
    assign f_resp[i] = f_state[i] == F_RESP;
  end

  // the lowest free entry takes the next beat 0
  always_comb begin
    new_idx = 2'd0;
    for (int i = FN - 1; i >= 0; i--)
      if (f_free[i])
        new_idx = 2'(i);
  end

  // Ready entries are offered in turn from f_turn, the entry after the last one issued, so that
  // no ready fill waits behind more than three others.
  always_comb begin
    rdy_idx = f_turn;
    for (int k = FN - 1; k >= 0; k--)
      if (f_ready[2'(f_turn + 2'(k))])
        rdy_idx = f_turn + 2'(k);
  end

  always_comb begin
    n_ready = 3'd0;
    for (int i = 0; i < FN; i++)
      n_ready = n_ready + {2'd0, f_ready[i]};
  end

  assign fill_rdy = |f_ready;
  // a second fill waits besides the one the cipher input holds
  assign fill_wait2 = n_ready >= 3'd2;
  // The fill offered is a ready one, else the one receiving its beat 1: its address is known
  // from beat 0, so the cipher input can take it a cycle before it is complete.
  assign fill_soon = recv;
  assign fill_ready = f_ready;
  assign fill_idx = fill_rdy ? rdy_idx : recv_idx;
  assign fill_la = f_la[fill_idx];
  assign fill_dom = f_dom[fill_idx];
  assign fill_fix = f_fix[fill_idx];
  assign fill_counted = f_counted[fill_idx];

  assign fill_take = mem_fill_valid && mem_fill_ready;

  // Entry states after the pipeline's updates. The fill channel acts after them, so that its
  // late inputs only select at the end. It never meets them on one entry: it writes a free or
  // receiving entry, they write entries that are ready, in the pipeline or answering.
  always_comb begin
    f_base = f_state;
    if (fill_go)
      f_base[fill_go_idx] = F_PIPE;
    if (fe_replay)
      f_base[fe_idx] = F_READY;
    if (fe_done)
      f_base[fe_idx] = F_RESP;
    if (fb_free)
      f_base[fb_free_idx] = F_FREE;
  end

  // the entry a fill beat would land in, from registers: a free one for beat 0, the receiving one for beat 1
  for (genvar i = 0; i < FN; i++) begin : g_sel
    assign f_sel[i] = mem_fill_ready && (recv ? recv_idx == 2'(i) : new_idx == 2'(i));
  end

  // mem_fill_valid reaches only the entry states, recv and mem_fill_ready; the fix flag clears
  // when the entry is freed, and recv_idx follows the free entry while no fill is received.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < FN; i++)
        f_state[i] <= F_FREE;
      f_fix <= '0;
      f_counted <= '0;
      f_turn <= 2'd0;
      recv <= 1'b0;
      recv_idx <= 2'd0;
    end else begin
      for (int i = 0; i < FN; i++) begin
        if (mem_fill_valid && f_sel[i] && (mem_fill_last || !recv))
          f_state[i] <= mem_fill_last ? F_READY : F_RECV;
        else
          f_state[i] <= f_base[i];
      end
      if (fill_go && !f_fix[fill_go_idx])
        f_counted[fill_go_idx] <= fill_go_count;
      if (fill_go)
        f_turn <= fill_go_idx + 2'd1;
      if (fe_replay)
        f_fix[fe_idx] <= 1'b1;
      if (fb_free)
        f_fix[fb_free_idx] <= 1'b0;
      if (!recv)
        recv_idx <= new_idx;
      if (fill_take && !recv)
        recv <= !mem_fill_last;
      else if (fill_take && mem_fill_last)
        recv <= 1'b0;
    end
  end

  for (genvar i = 0; i < FN; i++) begin : g_fill
    // Beat 0 and the fill's fields. The entry that beat 0 lands in is known from registers
    // (beat0_sel), and its registers load at every edge that it is selected: the beat taken is
    // the last load, since taking it ends the selection, and nothing reads a free entry. The
    // clock gates' enables thus come from registers only; mem_fill_valid, an input with most of
    // the cycle spent outside, cannot meet a gate that sees the clock ahead of its registers.
    // mem_fill_ready is low while no fill is offered (below), so the gates stay shut in idle.
    // Four gates of about 64 registers each keep each gate's tree short.
    assign beat0_sel[i] = mem_fill_ready && !recv && new_idx == 2'(i);
    // Beat 1 loads in the same way in every cycle its entry waits for it
    assign beat1_sel[i] = mem_fill_ready && recv && recv_idx == 2'(i);

    for (genvar g = 0; g < 4; g++) begin : g_gate
      icg u_fill_gate (
        .clk     (clk),
        .en      (beat0_sel[i]),
        .test_en (test_en),
        .gclk    (fill_gclk[i][g])
      );

      always_ff @(posedge fill_gclk[i][g]) begin
        f_data[i][64*g +: 64] <= mem_fill_data[64*g +: 64];
      end

      icg u_fill1_gate (
        .clk     (clk),
        .en      (beat1_sel[i]),
        .test_en (test_en),
        .gclk    (fill1_gclk[i][g])
      );

      always_ff @(posedge fill1_gclk[i][g]) begin
        f_data[i][256 + 64*g +: 64] <= mem_fill_data[64*g +: 64];
      end
    end

    always_ff @(posedge fill_gclk[i][0]) begin
      f_la[i] <= mem_fill_addr;
      f_dom[i] <= mem_fill_dom;
      f_id[i] <= mem_fill_id;
    end

    // The error flags load with their beats; beat 0's load clears beat 1's flag, so that a
    // flag left from the entry's last fill is never read.
    always_ff @(posedge clk) begin
      if (beat0_sel[i]) begin
        f_err0[i] <= mem_fill_err;
        f_err1[i] <= 1'b0;
      end else if (beat1_sel[i]) begin
        f_err1[i] <= mem_fill_err;
      end
    end
  end

  // Ready for beat 1 of a fill in progress, or for a new fill while an entry is free and a beat
  // was offered in this cycle: a fill that follows a cycle without an offered beat waits one
  // cycle for mem_fill_ready, and one that follows the last beat of another is taken at once.
  for (genvar i = 0; i < FN; i++) begin : g_free_next
    assign f_free_next[i] = (f_free[i] && !(fill_take && !recv && new_idx == 2'(i)))
                            || (fb_free && fb_free_idx == 2'(i));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      mem_fill_ready <= 1'b0;
    else
      mem_fill_ready <= (recv && !(fill_take && mem_fill_last)) || (fill_take && !recv && !mem_fill_last) || (mem_fill_valid && |f_free_next);
  end

  assign fe_err = f_err0[fe_idx] | f_err1[fe_idx];
  assign fb_rd_data = fb_rd_beat ? f_data[fb_rd_idx][511:256] : f_data[fb_rd_idx][255:0];
  assign fb_id = f_id[fb_id_idx];

  // Checks only: how many fills were issued while each entry stayed ready
  always_ff @(posedge clk) begin
    for (int i = 0; i < FN; i++) begin
      if (!rst_n || !f_ready[i] || (fill_go && fill_go_idx == 2'(i)))
        f_passed[i] <= 2'd0;
      else if (fill_go && f_passed[i] != 2'd3)
        f_passed[i] <= f_passed[i] + 2'd1;
    end
  end

  a_wbq_room: assert property (@(posedge clk) disable iff (!rst_n) !wbq_alloc || !wq_v[wbq_tail]);
  a_wbq_reserved: assert property (@(posedge clk) disable iff (!rst_n) wq_used + {2'd0, wq_inc} <= 3'd4);
  a_wb_head: assert property (@(posedge clk) disable iff (!rst_n) !done_q || wq_v[head]);
  a_ack_free: assert property (@(posedge clk) disable iff (!rst_n) !done_ack_q || !ack_valid);
  a_fill_apart: assert property (@(posedge clk) disable iff (!rst_n) !fill_take || (recv ? f_recv[recv_idx] : f_free[new_idx]));
  a_fill_go_ready: assert property (@(posedge clk) disable iff (!rst_n) !fill_go || f_ready[fill_go_idx]);
  // an entry is freed only once its answer is under way, and only one fill is received at a time
  a_fill_free_resp: assert property (@(posedge clk) disable iff (!rst_n) !fb_free || f_resp[fb_free_idx]);
  a_fill_one_recv: assert property (@(posedge clk) disable iff (!rst_n) $countones(f_recv) <= (recv ? 1 : 0));

  // The turn of the ready entries: a ready fill is passed over by at most three fills issued
  // before it (its counter has no logic after synthesis, since only this check reads it)
  for (genvar i = 0; i < FN; i++) begin : g_turn_check
    a_fill_turn: assert property (@(posedge clk) disable iff (!rst_n)
                                  !(fill_go && fill_go_idx != 2'(i) && f_ready[i] && f_passed[i] == 2'd3));
  end

endmodule
