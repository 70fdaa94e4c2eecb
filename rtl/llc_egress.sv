// Egress of llc_slice: 12 beats, a 10-beat queue and a two-beat output stage whose first
// register drives rsp. Every response beat written by the head has its place in the queue
// reserved at issue, so the head never waits; a beat gives its place back when it enters the
// output stage. Answers without data (FLUSH after its write-back, op 3) enter the output
// stage directly between responses. The two beats of a READ stay together.
module llc_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  // Twelve beats cover the reservation's round trip at the line rate, from a response's issue to
  // its beats entering the output stage: the bench's saturating hits keep one request and one
  // line per two cycles at 12 and fall to 2.49 cycles at 10. Sixteen took 2,828 cells more
  // than twelve, over sign-off's ceiling for the top (51,000 cells, buffers and ties aside).
  localparam int BEATS = 12;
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

  // output stage: the rsp registers and the skid register behind them
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [11:0]  skid_id;
  logic         skid_err;
  logic         skid_last;
  logic [269:0] rsp_now;
  logic [269:0] rsp_skid;
  logic [269:0] rsp_new;
  logic [269:0] rsp_taken;
  logic [269:0] rsp_kept;
  logic         rsp_gate_en;
  logic         rsp_gclk;

  // The output stage takes a beat while its skid register is free at the start of the cycle,
  // so the queue, its count and the reservations are decided from registers; rsp_ready only
  // shifts the stage. A beat that finds the stage empty, or its first register leaving, lands
  // in the first register at once.
  assign stage_free = !skid_valid;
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

  // Output stage
  assign beat_out = rsp_valid && rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
      mid <= 1'b0;
    end else begin
      rsp_valid <= beat_out ? (skid_valid || load) : (rsp_valid || load);
      skid_valid <= skid_valid ? !beat_out : (load && rsp_valid && !beat_out);
      if (load)
        mid <= !last_f;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      skid_data <= data_f;
      skid_id <= id_f;
      skid_err <= err_f;
      skid_last <= last_f;
    end
  end

  // the response fields if the register is taken and if it keeps its beat; rsp_ready is the
  // last select, one level in front of the wide register
  assign rsp_now = {rsp_data, rsp_id, rsp_err, rsp_last};
  assign rsp_skid = {skid_data, skid_id, skid_err, skid_last};
  assign rsp_new = load ? {data_f, id_f, err_f, last_f} : rsp_now;
  assign rsp_taken = skid_valid ? rsp_skid : rsp_new;
  assign rsp_kept = rsp_valid ? rsp_now : rsp_new;

  // The response fields change only with a beat to load or one in the skid register, so their
  // own clock gate opens on those registers alone; rsp_ready selects the D input and reaches no
  // gate, which sees the clock ahead of its registers. With the gate closed, both selects give
  // the register's own value.
  assign rsp_gate_en = load || skid_valid;

  icg u_rsp_gate (
    .clk     (clk),
    .en      (rsp_gate_en),
    .test_en (scan_en),
    .gclk    (rsp_gclk)
  );

  always_ff @(posedge rsp_gclk) begin
    {rsp_data, rsp_id, rsp_err, rsp_last} <= rsp_ready ? rsp_taken : rsp_kept;
  end

  // With the gate closed the register would have kept its value anyway; === since the data
  // registers have no reset and stay unknown in a four-state run until first loaded
  a_rsp_gate: assert property (@(posedge clk) disable iff (!rst_n) rsp_gate_en || (rsp_ready ? rsp_taken : rsp_kept) === rsp_now);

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
  a_skid_behind: assert property (@(posedge clk) disable iff (!rst_n) !skid_valid || rsp_valid);

endmodule
