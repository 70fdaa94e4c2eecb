// Egress of llc_slice: 13 beats, an 11-beat queue and a two-beat output stage that drives
// rsp. Every response beat written by the head has its place in the queue reserved at issue, so the head never waits; a beat gives its place back when it enters the
// output stage. Answers without data (FLUSH after its write-back, op 3) enter the output
// stage directly between responses. The two beats of a READ stay together.
module llc_egress (
  input  logic         clk,
  input  logic         rst_n,
  // test enable of the clock gates: scan_en | test_mode
  input  logic         test_en,

  // response beats from the head
  input  logic         sw_valid,
  input  logic [255:0] sw_data,
  input  logic [11:0]  sw_id,
  input  logic         sw_last,
  input  logic         sw_err,

  // answers without data
  input  logic         ack_valid,
  input  logic [11:0]  ack_id,
  output logic         ack_take,
  input  logic         e3_valid,
  input  logic [11:0]  e3_id,
  output logic         e3_take,

  // reservations
  input  logic         iss_fire,
  input  logic [1:0]   eg_need,
  input  logic [1:0]   eg_release,
  output logic [1:0]   eg_room,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [11:0]  rsp_id,
  output logic [255:0] rsp_data,
  output logic         rsp_last,
  output logic         rsp_err
);

  // The beats cover the reservation's round trip at the line rate, from a response's issue to
  // its beats entering the output stage, one beat a cycle. Twelve covered it until the return
  // network's row stage added a cycle: the bench's saturating hits then fell to 2.39 cycles a
  // request, and thirteen give one request and one line per two cycles again. (Before the row
  // stage: 2.49 cycles at ten; sixteen took 2,828 cells more than twelve.)
  localparam int BEATS = 13;
  localparam int DEPTH = BEATS - 2;

  logic [255:0] q_data [DEPTH];
  logic [11:0]  q_id [DEPTH];
  logic [DEPTH-1:0] q_last;
  logic [DEPTH-1:0] q_err;
  logic [3:0]   wp;
  logic [DEPTH-1:0] wp_one;
  logic [3:0]   rp;
  logic [4:0]   count;
  logic [4:0]   used;
  logic [4:0]   used_next;
  logic         mid;
  logic [1:0]   res_inc;
  logic         leave;

  logic         stage_free;
  logic         q_empty;
  logic         pop_f;
  logic         bypass_f;
  logic         take_ack_f;
  logic         take_e3_f;
  logic         load_f;
  logic         last_f;
  logic [255:0] data_f;
  logic [11:0]  id_f;
  logic         err_f;
  logic         load;
  logic         pop;
  logic         bypass;
  logic         push;
  logic         beat_out;
  logic [3:0]   rp_next;
  logic [3:0]   wp_next;

  // output stage: two entries, presented on rsp through a 2:1 multiplexer whose select is the
  // read pointer
  logic [1:0]   o_v;
  logic         o_rp;
  logic         o_wp;
  // Packed: each entry loads under its own clock gate, and synthesis cannot map an unpacked
  // array whose entries are written on different clocks (it stays a memory cell).
  logic [1:0][255:0] o_data;
  logic [1:0][11:0]  o_id;
  logic [1:0]   o_err;
  logic [1:0]   o_last;
  logic [1:0]   o_load;
  logic [1:0]   o_gclk;

  // The output stage takes a beat while one of its entries is free at the start of the cycle,
  // so the queue, its count and the reservations are decided from registers. A beat that finds
  // the stage empty is on rsp in the next cycle.
  assign stage_free = !(&o_v);
  assign q_empty = count == 5'd0;

  // What the output stage takes next; an answer without data only between responses
  always_comb begin
    pop_f = 1'b0;
    bypass_f = 1'b0;
    take_ack_f = 1'b0;
    take_e3_f = 1'b0;
    if (mid) begin
      pop_f = !q_empty;
      bypass_f = q_empty && sw_valid;
    end else if (ack_valid) begin
      take_ack_f = 1'b1;
    end else if (e3_valid) begin
      take_e3_f = 1'b1;
    end else if (!q_empty) begin
      pop_f = 1'b1;
    end else begin
      bypass_f = sw_valid;
    end
  end

  assign load_f = pop_f || bypass_f || take_ack_f || take_e3_f;
  assign last_f = pop_f ? q_last[rp] : bypass_f ? sw_last : 1'b1;
  assign data_f = pop_f ? q_data[rp] : bypass_f ? sw_data : 256'd0;
  assign id_f = pop_f ? q_id[rp] : bypass_f ? sw_id : take_ack_f ? ack_id : e3_id;
  assign err_f = pop_f ? q_err[rp] : bypass_f ? sw_err : take_e3_f;

  assign load = stage_free && load_f;
  assign pop = stage_free && pop_f;
  assign bypass = stage_free && bypass_f;
  assign push = sw_valid && !bypass;
  assign ack_take = stage_free && take_ack_f;
  assign e3_take = stage_free && take_e3_f;

  // Queue; the write place is kept one-hot as well, for a short write enable
  assign rp_next = (rp == 4'(DEPTH - 1)) ? 4'd0 : rp + 4'd1;
  assign wp_next = (wp == 4'(DEPTH - 1)) ? 4'd0 : wp + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wp <= 4'd0;
      wp_one <= DEPTH'(1);
      rp <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push) begin
        wp <= wp_next;
        wp_one <= {wp_one[DEPTH-2:0], wp_one[DEPTH-1]};
      end
      if (pop)
        rp <= rp_next;
      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

  // A beat is written at the write place whether it goes to the queue or past it: a beat goes
  // past only while the queue is empty, so the place is free.
  for (genvar i = 0; i < DEPTH; i++) begin : g_q
    always_ff @(posedge clk) begin
      if (sw_valid && wp_one[i]) begin
        q_data[i] <= sw_data;
        q_id[i] <= sw_id;
        q_last[i] <= sw_last;
        q_err[i] <= sw_err;
      end
    end
  end

  // Output stage. rsp_ready was the D-input select of the 270 response registers (-134.6 ps
  // after the tree, a 477 ps path: runs/llc_slice_cts.rst, run 8 probe). Now it reaches only the
  // entries' valid flags, the read pointer and rsp_valid. A beat loads into the entry at the
  // write pointer, under a clock gate of that entry opened from registers only (load and the
  // pointer), and rsp shows the entry at the read pointer, which moves with each beat taken.
  // Two entries keep one beat a cycle, as the register and its skid register did.
  assign beat_out = rsp_valid && rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_v <= 2'b00;
      o_rp <= 1'b0;
      o_wp <= 1'b0;
      rsp_valid <= 1'b0;
      mid <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++)
        o_v[i] <= o_load[i] || (o_v[i] && !(beat_out && o_rp == 1'(i)));
      if (beat_out)
        o_rp <= !o_rp;
      if (load)
        o_wp <= !o_wp;
      // the stage is not empty after the edge: a beat loads, or one stays
      rsp_valid <= load || (o_v[0] && o_v[1]) || (|o_v && !rsp_ready);
      if (load)
        mid <= !last_f;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_out
    assign o_load[i] = load && o_wp == 1'(i);

    icg u_rsp_gate (
      .clk     (clk),
      .en      (o_load[i]),
      .test_en (test_en),
      .gclk    (o_gclk[i])
    );

    always_ff @(posedge o_gclk[i]) begin
      o_data[i] <= data_f;
      o_id[i] <= id_f;
      o_err[i] <= err_f;
      o_last[i] <= last_f;
    end
  end

  // The multiplexer after the registers: its select is a register, so rsp_* keep a path from
  // registers alone within the output budget
  assign rsp_data = o_data[o_rp];
  assign rsp_id = o_id[o_rp];
  assign rsp_err = o_err[o_rp];
  assign rsp_last = o_last[o_rp];

  // Queue places reserved or holding a beat. A response beat gives its place back as it
  // enters the output stage, a FLUSH answer its issue's place as it enters; op 3 was not
  // issued and never takes a queue place. An issue's reservation counts from the next (even)
  // cycle, which keeps the issue logic off the counter; the next issue is two cycles later.
  assign leave = pop || bypass || ack_take;
  assign used_next = used + {3'd0, res_inc} - {3'd0, eg_release} - {4'd0, leave};

  // Room for one and for two beats, registered beside the count, so that the issue check
  // starts from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_inc <= 2'd0;
      used <= 5'd0;
      eg_room <= 2'b11;
    end else begin
      res_inc <= iss_fire ? eg_need : 2'd0;
      used <= used_next;
      eg_room <= {used_next <= 5'(DEPTH - 2), used_next <= 5'(DEPTH - 1)};
    end
  end

  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n) !push || (count < 5'(DEPTH)));
  a_write_place: assert property (@(posedge clk) disable iff (!rst_n) wp_one == DEPTH'(1) << wp);
  a_reserved: assert property (@(posedge clk) disable iff (!rst_n) used + {3'd0, res_inc} <= 5'(DEPTH));
  a_held_reserved: assert property (@(posedge clk) disable iff (!rst_n) count <= used);
  // rsp_valid is high exactly while an entry holds a beat, and the read pointer names the older
  a_rsp_valid: assert property (@(posedge clk) disable iff (!rst_n) rsp_valid == |o_v);
  a_rsp_entry: assert property (@(posedge clk) disable iff (!rst_n) !rsp_valid || o_v[o_rp]);
  a_rsp_order: assert property (@(posedge clk) disable iff (!rst_n) !(&o_v) || o_wp == o_rp);
  // a beat loads only into a free entry, so none is overwritten before it is taken
  a_rsp_free: assert property (@(posedge clk) disable iff (!rst_n) !(|(o_load & o_v)));

endmodule
