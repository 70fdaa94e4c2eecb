// Return network of llc_slice: the banks' line beats merge into one register at the spine
// midpoint and reach the head a cycle later, where the route of their operation sends them
// to the egress queue, a write-back queue entry or the rekey line buffer, or drops them.
// The head also writes the operation's response beats that carry no returned line.
module llc_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         odd_in,

  input  logic [7:0]   rt_valid,
  input  logic [7:0]   rt_last,
  input  logic [2047:0] rt_data,
  input  logic [7:0]   rt_ue,
  input  logic         rt_expect,

  // route of the operation in its return slot
  input  logic [2:0]   r2_eg,
  input  logic         r2_err,
  input  logic [11:0]  r2_id,
  input  logic [1:0]   r2_rt,
  input  logic [1:0]   r2_wbq,
  input  logic [255:0] fb_rd_data,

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

  localparam logic [1:0] RT_WBQ = 2'd1;
  localparam logic [1:0] RT_REKEY = 2'd2;

  logic         s1_valid;
  logic         s1_last;
  logic         s1_ue;
  logic [255:0] s1_data;
  logic [255:0] merge_data;
  logic         merge_last;
  logic         merge_ue;
  logic         ue_beat1;
  logic         read_err;
  logic         beat;
  logic         merge_gclk;

  // Spine midpoint: at most one bank drives the network in a cycle
  always_comb begin
    merge_data = '0;
    merge_last = 1'b0;
    merge_ue = 1'b0;
    for (int b = 0; b < 8; b++) begin
      merge_data = merge_data | ({256{rt_valid[b]}} & rt_data[256 * b +: 256]);
      merge_last = merge_last | (rt_valid[b] & rt_last[b]);
      merge_ue = merge_ue | (rt_valid[b] & rt_ue[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
      s1_ue <= 1'b0;
    end else begin
      s1_valid <= |rt_valid;
      s1_last <= merge_last;
      s1_ue <= merge_ue;
    end
  end

  // The merge register's gate opens in the cycles the decision expects a line back, from its
  // own registers; in such a cycle with no bank driving, the register takes zero, which no route
  // reads (a_read_beat_there, a_routed_beat_there)
  icg u_merge_gate (
    .clk     (clk),
    .en      (rt_expect),
    .test_en (scan_en),
    .gclk    (merge_gclk)
  );

  always_ff @(posedge merge_gclk) begin
    s1_data <= merge_data;
  end

  // A READ's rsp_err covers both beats: beat 1's UE leaves the bank while beat 0 is at the head
  assign ue_beat1 = |(rt_valid & rt_last & rt_ue);

  // Head: beat 0 of the return slot in the odd cycle, beat 1 in the even cycle
  assign beat = !odd;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_err <= 1'b0;
    else if (odd)
      read_err <= s1_ue || ue_beat1;
  end

  assign sw_valid = r2_eg != EG_NONE && !(beat && r2_eg == EG_ZERO1);
  assign sw_last = beat || r2_eg == EG_ZERO1;
  assign sw_id = r2_id;
  assign sw_err = (r2_eg == EG_READ) ? (odd ? (s1_ue || ue_beat1) : read_err) : r2_err;
  assign sw_data = (r2_eg == EG_READ) ? s1_data : (r2_eg == EG_FILL) ? fb_rd_data : 256'd0;

  assign wbq_we = r2_rt == RT_WBQ && s1_valid;
  assign wbq_widx = r2_wbq;
  assign wbq_wbeat = beat;
  assign wbq_wdata = s1_data;
  assign wbq_wue = s1_ue;
  assign wbq_wid = r2_id;

  assign rk_we = r2_rt == RT_REKEY && s1_valid;
  assign rk_wbeat = beat;
  assign rk_wdata = s1_data;
  assign rk_wue = s1_ue;

  a_return_expected: assert property (@(posedge clk) disable iff (!rst_n) !(|rt_valid) || rt_expect);
  a_one_bank_returns: assert property (@(posedge clk) disable iff (!rst_n) (rt_valid & (rt_valid - 8'd1)) == 8'd0);
  a_read_beat_there: assert property (@(posedge clk) disable iff (!rst_n) !(r2_eg == EG_READ) || s1_valid);
  a_routed_beat_there: assert property (@(posedge clk) disable iff (!rst_n) !(r2_rt != 2'd0) || s1_valid);
  a_beat_order: assert property (@(posedge clk) disable iff (!rst_n) !s1_valid || s1_last == beat);
  a_phase_copy: assert property (@(posedge clk) disable iff (!rst_n) odd == odd_in);

endmodule
