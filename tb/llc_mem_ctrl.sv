// DRAM controller model on mem_*: serves misses from its memory image and takes write-backs
module llc_mem_ctrl (
  input  logic         clk,
  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic [33:0]  mem_req_addr,
  input  logic [3:0]   mem_req_dom,
  input  logic [11:0]  mem_req_id,
  input  logic         mem_wb_valid,
  output logic         mem_wb_ready,
  input  logic [33:0]  mem_wb_addr,
  input  logic [255:0] mem_wb_data,
  input  logic         mem_wb_last,
  input  logic         mem_wb_poison,
  output logic         mem_fill_valid,
  input  logic         mem_fill_ready,
  output logic [11:0]  mem_fill_id,
  output logic [33:0]  mem_fill_addr,
  output logic [3:0]   mem_fill_dom,
  output logic [255:0] mem_fill_data,
  output logic         mem_fill_last,
  output logic         mem_fill_err
);

  import llc_model_pkg::*;

  typedef struct {
    la_t la;
    logic [3:0] dom;
    logic [11:0] id;
    line_t data;
    bit err;
    longint due;
    longint cycle;
  } fill_t;

  typedef struct {
    la_t la;
    line_t data;
    bit poison;
    longint cycle;
  } wb_t;

  // Settings written by the test
  real skew_ns = 0.2;
  bit enabled = 1'b0;
  int fill_depth = 8;
  int latency_min = 20;
  int latency_max = 20;
  bit reorder = 1'b0;
  int req_percent = 100;
  int wb_mode = 0;
  int wb_percent = 100;
  int low_min = 50;
  int low_max = 300;
  int high_min = 2;
  int high_max = 30;
  int fill_percent = 100;
  int gap_percent = 0;
  bit fail_next [la_t];
  bit trace = 1'b0;

  // Memory image and logs
  longint cycle = 0;
  line_t image [la_t];
  bit image_poison [la_t];
  fill_t queue [$];
  fill_t req_log [$];
  fill_t fill_log [$];
  wb_t wb_log [$];
  la_t wb_lines [$];
  longint wb_cycles [$];
  int errors = 0;
  int requests = 0;
  int write_backs = 0;
  int max_queue = 0;
  longint full_cycles = 0;
  longint wb_stall_cycles = 0;

  // Fill being sent and write-back being received; a fill may pause between its beats
  bit sending = 1'b0;
  bit fill_beat = 1'b0;
  int fill_pause = 0;
  fill_t current;
  bit wb_half = 1'b0;
  la_t wb_la;
  logic [255:0] wb_low;
  bit wb_low_poison;
  int wb_count = 0;

  // Falling-edge samples
  bit sample_req_take = 1'b0;
  bit sample_wb_take = 1'b0;
  bit sample_fill_take = 1'b0;
  bit prev_fill_valid = 1'b0;
  logic [33:0] sample_req_addr;
  logic [3:0] sample_req_dom;
  logic [11:0] sample_req_id;
  logic [33:0] sample_wb_addr;
  logic [255:0] sample_wb_data;
  logic sample_wb_last;
  logic sample_wb_poison;
  bit held_req = 1'b0;
  bit held_wb = 1'b0;
  logic [33:0] held_req_addr;
  logic [11:0] held_req_id;
  logic [33:0] held_wb_addr;
  logic [255:0] held_wb_data;
  logic held_wb_last;

  function automatic void fail(string text);
    errors++;
    $display("ERROR mem_ctrl t=%0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic line_t read_line(la_t la);
    if (image.exists(la))
      return image[la];
    return mem_init(la);
  endfunction

  function automatic bit read_poison(la_t la);
    if (image_poison.exists(la))
      return image_poison[la];
    return 1'b0;
  endfunction

  // A reset of the slice drops whatever is in flight on this port
  function automatic void abort();
    queue.delete();
    sending = 1'b0;
    fill_beat = 1'b0;
    fill_pause = 0;
    wb_half = 1'b0;
  endfunction

  function automatic void clear_logs();
    req_log.delete();
    fill_log.delete();
    wb_log.delete();
  endfunction

  function automatic void take_request(la_t la, logic [3:0] dom, logic [11:0] id);
    fill_t entry;
    int latency;
    latency = latency_min + int'($urandom % (latency_max - latency_min + 1));
    entry.la = la;
    entry.dom = dom;
    entry.id = id;
    // The line is read when the miss is taken: a fill carries what memory held when the miss was served
    entry.data = read_line(la);
    // A poisoned line cannot be read
    entry.err = read_poison(la);
    if (fail_next.exists(la)) begin
      entry.err = 1'b1;
      fail_next.delete(la);
    end
    entry.due = cycle + longint'(latency);
    entry.cycle = cycle;
    foreach (queue[index])
      if (queue[index].id == id)
        fail($sformatf("mem_req_id %h reused while its fill is pending", id));
    queue.push_back(entry);
    req_log.push_back(entry);
    if (trace)
      $display("trace cycle %0d: mem_req line %h dom %0d id %h", cycle, la, dom, id);
    requests++;
    if (queue.size() > max_queue)
      max_queue = queue.size();
  endfunction

  function automatic void take_write_back(la_t la, logic [255:0] data, logic last, logic poison);
    wb_t entry;
    if (!wb_half) begin
      if (last)
        fail($sformatf("write-back of line %h: beat 0 with mem_wb_last", la));
      wb_half = 1'b1;
      wb_la = la;
      wb_low = data;
      wb_low_poison = poison;
      return;
    end
    if (!last)
      fail($sformatf("write-back of line %h: beat 1 without mem_wb_last", la));
    if (la != wb_la)
      fail($sformatf("write-back beats carry lines %h and %h", wb_la, la));
    wb_half = 1'b0;
    entry.la = wb_la;
    entry.data = {data, wb_low};
    entry.poison = poison || wb_low_poison;
    entry.cycle = cycle;
    image[entry.la] = entry.data;
    image_poison[entry.la] = entry.poison;
    wb_log.push_back(entry);
    wb_lines.push_back(entry.la);
    wb_cycles.push_back(entry.cycle);
    write_backs++;
    if (trace)
      $display("trace cycle %0d: mem_wb line %h poison %0d", cycle, entry.la, entry.poison);
  endfunction

  // Next fill to send: the oldest one that is due, or a random due one when reordering
  function automatic int due_fill();
    int found [$];
    foreach (queue[index])
      if (queue[index].due <= cycle)
        found.push_back(index);
    if (found.size() == 0)
      return -1;
    return reorder ? found[$urandom % found.size()] : found[0];
  endfunction

  function automatic void present_fill();
    mem_fill_valid = 1'b1;
    mem_fill_id = current.id;
    mem_fill_addr = current.la;
    mem_fill_dom = current.dom;
    mem_fill_data = current.data[256 * fill_beat +: 256];
    mem_fill_last = fill_beat;
    mem_fill_err = current.err;
  endfunction

  function automatic void idle_fill();
    mem_fill_valid = 1'b0;
    mem_fill_id = '0;
    mem_fill_addr = '0;
    mem_fill_dom = '0;
    mem_fill_data = '0;
    mem_fill_last = 1'b0;
    mem_fill_err = 1'b0;
  endfunction

  function automatic logic next_wb_ready();
    case (wb_mode)
      1: return 1'(($urandom % 100) < wb_percent);
      2: begin
        if (wb_count > 0) begin
          wb_count--;
          return mem_wb_ready;
        end
        if (mem_wb_ready) begin
          wb_count = low_min + int'($urandom % (low_max - low_min + 1));
          return 1'b0;
        end
        wb_count = high_min + int'($urandom % (high_max - high_min + 1));
        return 1'b1;
      end
      3: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  initial begin
    idle_fill();
    mem_req_ready = 1'b0;
    mem_wb_ready = 1'b0;
    trace = $test$plusargs("trace");
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    sample_req_take = mem_req_valid && mem_req_ready;
    sample_wb_take = mem_wb_valid && mem_wb_ready;
    sample_fill_take = mem_fill_valid && mem_fill_ready;
    sample_req_addr = mem_req_addr;
    sample_req_dom = mem_req_dom;
    sample_req_id = mem_req_id;
    sample_wb_addr = mem_wb_addr;
    sample_wb_data = mem_wb_data;
    sample_wb_last = mem_wb_last;
    sample_wb_poison = mem_wb_poison;
    if (enabled) begin
      if (held_req && (!mem_req_valid || mem_req_addr != held_req_addr || mem_req_id != held_req_id))
        fail("mem_req_valid or its payload changed before the miss was taken");
      if (held_wb && (!mem_wb_valid || mem_wb_addr != held_wb_addr || mem_wb_data != held_wb_data || mem_wb_last != held_wb_last))
        fail("mem_wb_valid or its payload changed before the beat was taken");
      if ($isunknown({mem_req_valid, mem_wb_valid, mem_fill_ready}))
        fail("a valid or ready of the memory port is unknown");
      if (mem_wb_valid && !mem_wb_ready)
        wb_stall_cycles++;
      // The slice's fill buffer wakes on an offered beat: mem_fill_ready is high only in the
      // cycle after one (mem_fill_valid), or between the two beats of a fill
      if (mem_fill_ready && !prev_fill_valid && !(sending && fill_beat))
        fail("mem_fill_ready high with no fill beat offered in the cycle before and no fill between its beats");
    end
    prev_fill_valid = mem_fill_valid;
    held_req = enabled && mem_req_valid && !mem_req_ready;
    held_req_addr = mem_req_addr;
    held_req_id = mem_req_id;
    held_wb = enabled && mem_wb_valid && !mem_wb_ready;
    held_wb_addr = mem_wb_addr;
    held_wb_data = mem_wb_data;
    held_wb_last = mem_wb_last;
  end

  always begin
    @(posedge clk);
    #(skew_ns);
    if (!enabled) begin
      idle_fill();
      mem_req_ready = 1'b0;
      mem_wb_ready = 1'b0;
    end else begin
      if (sample_req_take)
        take_request(sample_req_addr, sample_req_dom, sample_req_id);
      if (sample_wb_take)
        take_write_back(sample_wb_addr, sample_wb_data, sample_wb_last, sample_wb_poison);
      if (sending && sample_fill_take) begin
        if (!fill_beat) begin
          fill_beat = 1'b1;
          if (($urandom % 100) < gap_percent)
            fill_pause = 1 + $urandom % 3;
        end else begin
          current.cycle = cycle;
          fill_log.push_back(current);
          if (trace)
            $display("trace cycle %0d: mem_fill line %h id %h err %0d", cycle, current.la, current.id, current.err);
          sending = 1'b0;
          fill_beat = 1'b0;
        end
      end
      if (sending && fill_pause > 0) begin
        fill_pause--;
        idle_fill();
      end else if (sending)
        present_fill();
      else if (($urandom % 100) < fill_percent) begin
        int index;
        index = due_fill();
        if (index >= 0) begin
          current = queue[index];
          queue.delete(index);
          sending = 1'b1;
          fill_beat = 1'b0;
          present_fill();
        end else
          idle_fill();
      end else
        idle_fill();
      // The fill queue counts every miss taken and not yet answered
      mem_req_ready = (queue.size() + (sending ? 1 : 0)) < fill_depth && ($urandom % 100) < req_percent;
      if ((queue.size() + (sending ? 1 : 0)) >= fill_depth)
        full_cycles++;
      mem_wb_ready = next_wb_ready();
    end
  end

endmodule
