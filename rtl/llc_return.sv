// Return network of llc_slice: the banks' line beats enter a register beside each bank row
// (the row stage, two banks merged), merge into one register at the spine midpoint a cycle later
// and reach the head a cycle after that, where the route of their operation sends them to the
// egress queue, a write-back queue entry or the rekey line buffer, or drops them. The head also
// writes the operation's response beats that carry no returned line. The row stage also holds the
// banks' ECC event pulses, so that no top register takes a bank output across the spine.
module llc_return (
  input  logic         clk,
  input  logic         rst_n,
  // test enable of the clock gates: scan_en | test_mode
  input  logic         test_en,
  input  logic         odd_in,

  input  logic [7:0]   rt_valid,
  input  logic [7:0]   rt_last,
  input  logic [2047:0] rt_data,
  input  logic [7:0]   rt_ue,
  input  logic         rt_expect,
  input  logic         rt_expect_next,

  // ECC event pulses of the banks, and their row-stage copies
  input  logic [7:0]   ev_tag_ce_b,
  input  logic [7:0]   ev_tag_ue_b,
  input  logic [7:0]   ev_data_ce_b,
  input  logic [7:0]   ev_data_ue_b,
  output logic [7:0]   ev_tag_ce_q,
  output logic [7:0]   ev_tag_ue_q,
  output logic [7:0]   ev_data_ce_q,
  output logic [7:0]   ev_data_ue_q,

  // route of the operation in its return slot
  input  logic [2:0]   r2_eg,
  input  logic         r2_err,
  input  logic [11:0]  r2_id,
  input  logic [1:0]   r2_rt,
  input  logic [1:0]   r2_wbq,
  input  logic [255:0] fb_rd_data,
  // the rekey line buffer, read at the same beat timing as the fill buffer
  input  logic [255:0] rk_rd_data,

  // egress queue
  output logic         sw_valid,
  output logic [255:0] sw_data,
  output logic [11:0]  sw_id,
  output logic         sw_last,
  output logic         sw_err,

  // write-back queue
  output logic         wbq_we,
  output logic [1:0]   wbq_widx,
  output logic         wbq_wbeat,
  output logic [255:0] wbq_wdata,
  output logic         wbq_wue,
  output logic [11:0]  wbq_wid,

  // rekey line buffer
  output logic         rk_we,
  output logic         rk_wbeat,
  output logic [255:0] rk_wdata,
  output logic         rk_wue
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

  localparam logic [2:0] EG_NONE = 3'd0;
  localparam logic [2:0] EG_READ = 3'd1;
  localparam logic [2:0] EG_FILL = 3'd2;
  localparam logic [2:0] EG_ZERO1 = 3'd3;
  localparam logic [2:0] EG_LBUF = 3'd5;

  localparam logic [1:0] RT_WBQ = 2'd1;
  localparam logic [1:0] RT_REKEY = 2'd2;

  (* keep *)
  logic [3:0]   row_exp;
  logic [3:0]   row_valid;
  logic [3:0]   row_last;
  logic [3:0]   row_ue;
  // Packed: each entry loads under its own clock gate, and synthesis cannot map an unpacked
  // array whose entries are written on different clocks (it stays a memory cell).
  logic [3:0][255:0] row_data;
  logic [3:0]   row_gclk;
  logic         mid_exp;
  logic         s1_valid;
  logic         s1_last;
  logic         s1_ue;
  logic [255:0] s1_data;
  logic [255:0] merge_data;
  logic         merge_gclk;
  logic [2:0]   r3_eg;
  logic         r3_err;
  logic [11:0]  r3_id;
  logic [1:0]   r3_rt;
  logic [1:0]   r3_wbq;
  logic [255:0] f3_data;
  logic         f3_gclk;
  logic         ue_beat1;
  logic         read_err;
  logic         beat;

  // Row stage, beside each bank row: the row's two banks merge into one register, zero when
  // neither returns. Before it, the banks' outputs crossed up to two bank rows to the midpoint
  // register through the rt_valid select of 256 bits (u_bank0/rt_valid into the merge register,
  // -122.4 ps after the tree, runs/llc_slice_cts.rst, run 8 probe). The row's registers load in
  // the cycles the decision expects a line back; each row has its own copy of that expectation,
  // a register beside the row's clock gate, so that the gate's enable does not cross the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_exp <= 4'h0;
      row_valid <= 4'h0;
      row_last <= 4'h0;
      row_ue <= 4'h0;
    end else begin
      row_exp <= {4{rt_expect_next}};
      for (int r = 0; r < 4; r++) begin
        row_valid[r] <= rt_valid[2 * r] | rt_valid[2 * r + 1];
        row_last[r] <= (rt_valid[2 * r] & rt_last[2 * r]) | (rt_valid[2 * r + 1] & rt_last[2 * r + 1]);
        row_ue[r] <= (rt_valid[2 * r] & rt_ue[2 * r]) | (rt_valid[2 * r + 1] & rt_ue[2 * r + 1]);
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_row
    icg u_row_gate (
      .clk     (clk),
      .en      (row_exp[r]),
      .test_en (test_en),
      .gclk    (row_gclk[r])
    );

    always_ff @(posedge row_gclk[r]) begin
      row_data[r] <= ({256{rt_valid[2 * r]}} & rt_data[256 * (2 * r) +: 256])
                   | ({256{rt_valid[2 * r + 1]}} & rt_data[256 * (2 * r + 1) +: 256]);
    end
  end

  // ECC events of the banks, a register each in the row stage: the sums of all eight banks'
  // pins crossed the spine into the top's event registers (-122 to -130 ps after the tree,
  // runs/llc_slice_cts.rst, run 8 probe). The counters see each event one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_tag_ce_q <= 8'h00;
      ev_tag_ue_q <= 8'h00;
      ev_data_ce_q <= 8'h00;
      ev_data_ue_q <= 8'h00;
    end else begin
      ev_tag_ce_q <= ev_tag_ce_b;
      ev_tag_ue_q <= ev_tag_ue_b;
      ev_data_ce_q <= ev_data_ce_b;
      ev_data_ue_q <= ev_data_ue_b;
    end
  end

  // Spine midpoint: the four rows, at most one of them non-zero, a cycle after the row stage
  assign merge_data = row_data[0] | row_data[1] | row_data[2] | row_data[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_exp <= 1'b0;
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
      s1_ue <= 1'b0;
    end else begin
      mid_exp <= rt_expect;
      s1_valid <= |row_valid;
      s1_last <= |row_last;
      s1_ue <= |row_ue;
    end
  end

  // The merge register's gate opens a cycle after the rows', from its own copy of the decision's
  // expectation; in such a cycle with no row holding a beat, the register takes zero, which no
  // route reads (a_read_beat_there, a_routed_beat_there)
  icg u_merge_gate (
    .clk     (clk),
    .en      (mid_exp),
    .test_en (test_en),
    .gclk    (merge_gclk)
  );

  always_ff @(posedge merge_gclk) begin
    s1_data <= merge_data;
  end

  // The route of the return slot, one cycle behind the decision's r2 registers, since the row
  // stage adds a cycle to the beats. A fill's response beats, read from the fill buffer at the
  // r2 timing, wait in a register of their own: the slot's victim candidate may use the merge
  // register in the same cycles, and the fill read port's cycles are fixed by the line writes.
  // A READ answered from the rekey line buffer passes the same register, read at the same timing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_eg <= EG_NONE;
      r3_rt <= 2'd0;
    end else begin
      r3_eg <= r2_eg;
      r3_rt <= r2_rt;
    end
  end

  always_ff @(posedge clk) begin
    r3_err <= r2_err;
    r3_id <= r2_id;
    r3_wbq <= r2_wbq;
  end

  icg u_fill_rsp_gate (
    .clk     (clk),
    .en      (r2_eg == EG_FILL || r2_eg == EG_LBUF),
    .test_en (test_en),
    .gclk    (f3_gclk)
  );

  always_ff @(posedge f3_gclk) begin
    f3_data <= (r2_eg == EG_LBUF) ? rk_rd_data : fb_rd_data;
  end

  // A READ's rsp_err covers both beats: beat 1's UE is in the row stage while beat 0 is at the
  // head, in a register of the return network (it came from the bank pins before)
  assign ue_beat1 = |(row_valid & row_last & row_ue);

  // Head: beat 0 of the return slot in the even cycle, beat 1 in the odd cycle
  assign beat = odd;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_err <= 1'b0;
    else if (!odd)
      read_err <= s1_ue || ue_beat1;
  end

  assign sw_valid = r3_eg != EG_NONE && !(beat && r3_eg == EG_ZERO1);
  assign sw_last = beat || r3_eg == EG_ZERO1;
  assign sw_id = r3_id;
  assign sw_err = (r3_eg == EG_READ) ? (!odd ? (s1_ue || ue_beat1) : read_err) : r3_err;
  assign sw_data = (r3_eg == EG_READ) ? s1_data : (r3_eg == EG_FILL || r3_eg == EG_LBUF) ? f3_data : 256'd0;

  assign wbq_we = r3_rt == RT_WBQ && s1_valid;
  assign wbq_widx = r3_wbq;
  assign wbq_wbeat = beat;
  assign wbq_wdata = s1_data;
  assign wbq_wue = s1_ue;
  assign wbq_wid = r3_id;

  assign rk_we = r3_rt == RT_REKEY && s1_valid;
  assign rk_wbeat = beat;
  assign rk_wdata = s1_data;
  assign rk_wue = s1_ue;

  a_return_expected: assert property (@(posedge clk) disable iff (!rst_n) !(|rt_valid) || rt_expect);
  a_one_bank_returns: assert property (@(posedge clk) disable iff (!rst_n) (rt_valid & (rt_valid - 8'd1)) == 8'd0);
  a_read_beat_there: assert property (@(posedge clk) disable iff (!rst_n) !(r3_eg == EG_READ) || s1_valid);
  a_routed_beat_there: assert property (@(posedge clk) disable iff (!rst_n) !(r3_rt != 2'd0) || s1_valid);
  // each row's copy of the expectation is the decision's own, one per row for placement
  a_row_expect: assert property (@(posedge clk) disable iff (!rst_n) row_exp == {4{rt_expect}});
  a_beat_order: assert property (@(posedge clk) disable iff (!rst_n) !s1_valid || s1_last == beat);
  a_phase_copy: assert property (@(posedge clk) disable iff (!rst_n) odd == odd_in);

endmodule
