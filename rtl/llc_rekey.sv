// Rekeying engine of llc_slice. On rekey_start new installs take the next key and the
// inverted epoch, and requests probe both indexes. Once the operations that entered the
// cipher under the current key alone have been decided, the engine walks the rows: a SCAN
// finds the first entry of the old epoch, MOVE_OUT rewrites its epoch when its row stays
// or reads and invalidates it, MOVE_IN installs it at its new row, and the row is scanned
// again until no old entry is left. Each of its operations takes the engine's reserved slot.
module llc_rekey (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rekey_start,
  output logic         rekeying,
  output logic         epoch,
  output logic         rekey_done,
  output logic         eng_active,

  // operation offered to the cipher
  output logic         eng_rdy,
  output logic [2:0]   eng_kind,
  output logic [33:0]  eng_la,
  output logic [3:0]   eng_dom,
  output logic [2:0]   eng_bank,
  output logic         eng_way,
  output logic [7:0]   eng_row,
  output logic         eng_fix,
  input  logic         eng_go,

  // the line between MOVE_OUT and MOVE_IN
  output logic         mv_valid,
  output logic         mv_dirty,
  output logic         mv_poison,
  // the line buffer holds the line that eng_la names (from its MOVE_OUT's decision until the
  // next SCAN finds another line), and both its beats are in
  output logic         lb_line,
  output logic         lb_full,

  // decisions of its operations
  input  logic         ee_replay,
  input  logic         ee_scan_found,
  input  logic         ee_scan_none,
  input  logic         ee_mout_move,
  input  logic         ee_mout_stay,
  input  logic         ee_min_done,
  input  logic [33:0]  ee_la,
  input  logic [3:0]   ee_dom,
  input  logic [2:0]   ee_bank,
  input  logic         ee_way,
  input  logic         ee_dirty,

  // operations in flight under the current key alone
  input  logic         single_inc,
  input  logic         single_dec,

  // line buffer
  input  logic         rk_we,
  input  logic         rk_wbeat,
  input  logic [255:0] rk_wdata,
  input  logic         rk_wue,
  input  logic         rk_rd_beat,
  output logic [255:0] rk_rd_data
);

  localparam logic [2:0] K_SCAN = 3'd4;
  localparam logic [2:0] K_MOUT = 3'd5;
  localparam logic [2:0] K_MIN = 3'd6;

  localparam logic [1:0] S_IDLE = 2'd0;
  localparam logic [1:0] S_DRAIN = 2'd1;
  localparam logic [1:0] S_READY = 2'd2;
  localparam logic [1:0] S_WAIT = 2'd3;

  logic [1:0]   state;
  logic [4:0]   singles;
  logic         single_new;
  logic         drain_seen;
  logic         eng_went;
  logic [511:0] line;
  logic         line_full;

  assign eng_rdy = state == S_READY;
  assign eng_active = state == S_READY || state == S_WAIT;

  // Operations that entered under the current key alone and are not yet decided. An entry
  // counts from the next cycle, which keeps the cipher input logic off the counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_new <= 1'b0;
      singles <= 5'd0;
      drain_seen <= 1'b0;
    end else begin
      single_new <= single_inc;
      singles <= singles + {4'd0, single_new} - {4'd0, single_dec};
      drain_seen <= state == S_DRAIN;
    end
  end

  // The engine's operation entered the cipher at the last edge. The state follows a cycle
  // later, which keeps the issue stage's hold off the state logic: the reserved slot has
  // passed by then, so the operation is not offered twice.
  always_ff @(posedge clk) begin
    if (!rst_n)
      eng_went <= 1'b0;
    else
      eng_went <= eng_go;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      rekeying <= 1'b0;
      epoch <= 1'b0;
      rekey_done <= 1'b0;
      eng_kind <= K_SCAN;
      eng_row <= 8'd0;
      eng_fix <= 1'b0;
      mv_valid <= 1'b0;
      mv_dirty <= 1'b0;
      mv_poison <= 1'b0;
    end else begin
      rekey_done <= 1'b0;
      case (state)
        S_IDLE: begin
          if (rekey_start) begin
            rekeying <= 1'b1;
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          // an operation chosen for the cipher before rekeying rose may enter single in the
          // first cycle of the drain; it is counted a cycle later
          if (drain_seen && singles == 5'd0 && !single_new) begin
            eng_kind <= K_SCAN;
            eng_row <= 8'd0;
            eng_fix <= 1'b0;
            state <= S_READY;
          end
        end
        S_READY: begin
          if (eng_went) begin
            state <= S_WAIT;
            // from its MOVE_OUT on, a moving line holds off WRITEBACK and FLUSH requests for it
            if (eng_kind == K_MOUT)
              mv_valid <= 1'b1;
          end
        end
        default: begin
          if (ee_replay) begin
            eng_fix <= 1'b1;
            state <= S_READY;
          end else if (ee_scan_found) begin
            eng_kind <= K_MOUT;
            eng_fix <= 1'b0;
            state <= S_READY;
          end else if (ee_scan_none) begin
            eng_kind <= K_SCAN;
            eng_fix <= 1'b0;
            eng_row <= eng_row + 8'd1;
            if (eng_row == 8'd255) begin
              state <= S_IDLE;
              rekeying <= 1'b0;
              epoch <= !epoch;
              rekey_done <= 1'b1;
            end else begin
              state <= S_READY;
            end
          end else if (ee_mout_move) begin
            eng_kind <= K_MIN;
            eng_fix <= 1'b0;
            mv_dirty <= ee_dirty;
            state <= S_READY;
          end else if (ee_mout_stay || ee_min_done) begin
            eng_kind <= K_SCAN;
            eng_fix <= 1'b0;
            mv_valid <= 1'b0;
            state <= S_READY;
          end
        end
      endcase
      // the beats of the move-out reach the line buffer three and four cycles after its
      // decision (the return network's row, midpoint and head stages)
      if (ee_mout_move)
        mv_poison <= 1'b0;
      else if (rk_we)
        mv_poison <= mv_poison | rk_wue;
    end
  end

  always_ff @(posedge clk) begin
    if (ee_scan_found) begin
      eng_la <= ee_la;
      eng_dom <= ee_dom;
      eng_bank <= ee_bank;
      eng_way <= ee_way;
    end
  end

  // Line buffer: the move-out line's two beats, read again for the move-in
  always_ff @(posedge clk) begin
    if (rk_we && !rk_wbeat)
      line[255:0] <= rk_wdata;
    if (rk_we && rk_wbeat)
      line[511:256] <= rk_wdata;
  end

  assign rk_rd_data = rk_rd_beat ? line[511:256] : line[255:0];

  // Both beats of the moved line are in the buffer, with their UE in mv_poison, once beat 1 has
  // been written; a new move-out empties it
  always_ff @(posedge clk) begin
    if (!rst_n)
      line_full <= 1'b0;
    else if (ee_mout_move)
      line_full <= 1'b0;
    else if (rk_we && rk_wbeat)
      line_full <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lb_line <= 1'b0;
    else if (ee_mout_move)
      lb_line <= 1'b1;
    else if (ee_scan_found)
      lb_line <= 1'b0;
  end

  assign lb_full = line_full;

  // The MOVE_IN's decision reads the line and its poison flag: the return network's cycles must
  // have brought both beats by then
  a_line_before_min: assert property (@(posedge clk) disable iff (!rst_n) !ee_min_done || line_full);
  a_singles: assert property (@(posedge clk) disable iff (!rst_n) !(singles == 5'd0 && single_dec && !single_new));

endmodule
