// llc_cipher against qarma64_pkg and the published QARMA-64 vector
module cipher_tb;

  import qarma64_pkg::*;

  localparam int TAG_WIDTH = 64;
  localparam int LATENCY = 4;
  localparam int BATCH_INPUTS = 1000;
  localparam int MESSAGE_LIMIT = 10;

  // Avanzi, "The QARMA Block Cipher Family", IACR Transactions on Symmetric Cryptology 2017,
  // Appendix A (test vectors): QARMA-64, r = 5, S-box sigma2.
  localparam logic [63:0] VECTOR_PLAINTEXT = 64'hfb623599da6e8127;
  localparam logic [63:0] VECTOR_TWEAK = 64'h477d469dec0b8762;
  localparam logic [63:0] VECTOR_W0 = 64'h84be85ce9804e94b;
  localparam logic [63:0] VECTOR_K0 = 64'hec2802d4e0a488e9;
  localparam logic [63:0] VECTOR_CIPHERTEXT = 64'hc003b93999b33765;

  logic                 clk;
  logic                 rst_n;
  logic                 hold;
  logic                 in_valid;
  logic [63:0]          in_text;
  logic [63:0]          in_tweak;
  logic                 in_key_sel;
  logic [TAG_WIDTH-1:0] in_tag;
  logic [127:0]         key_cur;
  logic [127:0]         key_next;
  logic                 out_valid;
  logic [63:0]          out_text;
  logic [TAG_WIDTH-1:0] out_tag;
  logic [TAG_WIDTH-1:0] out_tag_next;
  logic [TAG_WIDTH-1:0] tag_next_seen;
  logic                 tag_next_armed;

  logic                 done;
  logic [127:0]         selected_key;
  logic [63:0]          expected_in;
  logic [63:0]          expected_vector;
  logic [63:0]          model_vector;
  int                   passed;
  int                   failed;
  int                   accepted;
  int                   delivered;
  int                   cycle_count;

  // expected contents of the four stages
  logic                 shadow_valid [LATENCY];
  logic [63:0]          shadow_text [LATENCY];
  logic [TAG_WIDTH-1:0] shadow_tag [LATENCY];
  logic                 shadow_moved;

  llc_cipher #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold       (hold),
    .in_valid   (in_valid),
    .in_text    (in_text),
    .in_tweak   (in_tweak),
    .in_key_sel (in_key_sel),
    .in_tag     (in_tag),
    .key_cur    (key_cur),
    .key_next   (key_next),
    .out_valid  (out_valid),
    .out_text   (out_text),
    .out_tag    (out_tag),
    .out_tag_next (out_tag_next)
  );

  // out_tag_next is the tag that out_tag holds after the next edge
  always @(posedge clk) begin
    if (tag_next_armed && rst_n) begin
      check(out_tag == tag_next_seen, "out_tag against the last out_tag_next", 64'(out_tag), 64'(tag_next_seen));
    end
    tag_next_seen <= out_tag_next;
    tag_next_armed <= rst_n;
  end

  // 10 ns clock, stopped at the end so that the simulation runs out of events
  initial begin
    done = 1'b0;
    clk = 1'b0;
    while (!done) begin
      #5;
      clk = ~clk;
    end
  end

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  task automatic check(input logic ok, input string what, input logic [63:0] got, input logic [63:0] expected);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= MESSAGE_LIMIT) begin
        $display("FAIL cycle %0d: %s: got %h, expected %h", cycle_count, what, got, expected);
      end
    end
  endtask

  // model of the inputs of this cycle
  assign selected_key = in_key_sel ? key_next : key_cur;
  assign expected_in = qarma64_encrypt(in_text, in_tweak, selected_key[127:64], selected_key[63:0]);

  // Stage model: inputs change only in the low phase, so the rising edge sees them settled.
  always @(posedge clk) begin
    shadow_moved <= rst_n && !hold;
    if (!rst_n) begin
      for (int s = 0; s < LATENCY; s++) begin
        shadow_valid[s] <= 1'b0;
      end
    end else if (!hold) begin
      for (int s = LATENCY - 1; s > 0; s--) begin
        shadow_valid[s] <= shadow_valid[s - 1];
        shadow_text[s] <= shadow_text[s - 1];
        shadow_tag[s] <= shadow_tag[s - 1];
      end
      shadow_valid[0] <= in_valid;
      shadow_text[0] <= expected_in;
      shadow_tag[0] <= in_tag;
      if (in_valid) begin
        accepted <= accepted + 1;
      end
    end
  end

  // From reset release on, the outputs must match the fourth model stage in every cycle: valid,
  // text and tag. Nothing is checked before, where clk may fall from its random start value.
  initial begin
    @(posedge rst_n);
    forever begin
      check(out_valid == shadow_valid[LATENCY - 1], "out_valid", 64'(out_valid), 64'(shadow_valid[LATENCY - 1]));
      if (shadow_valid[LATENCY - 1] && out_valid) begin
        // an output that hold keeps is checked again but counted once
        if (shadow_moved) begin
          delivered++;
        end
        check(out_text == shadow_text[LATENCY - 1], "out_text", out_text, shadow_text[LATENCY - 1]);
        check(out_tag == shadow_tag[LATENCY - 1], "out_tag", out_tag, shadow_tag[LATENCY - 1]);
      end
      @(negedge clk);
      cycle_count++;
    end
  end

  task automatic idle_inputs();
    hold = 1'b0;
    in_valid = 1'b0;
    in_text = random64();
    in_tweak = random64();
    in_key_sel = 1'($urandom());
    in_tag = random64();
  endtask

  // The vector enters in cycle n with hold low and must leave in cycle n + 4 + hold_cycles,
  // with hold high in cycles n + 1 to n + hold_cycles.
  task automatic vector_latency(input logic key_sel, input int hold_cycles);
    int latency;
    logic [63:0] text;

    latency = 0;
    text = 64'd0;
    idle_inputs();
    in_valid = 1'b1;
    in_text = VECTOR_PLAINTEXT;
    in_tweak = VECTOR_TWEAK;
    in_key_sel = key_sel;
    @(negedge clk);
    for (int k = 1; k <= LATENCY + hold_cycles + 2; k++) begin
      if (out_valid && latency == 0) begin
        latency = k;
        text = out_text;
      end
      idle_inputs();
      hold = k <= hold_cycles;
      @(negedge clk);
    end
    check(latency == LATENCY + hold_cycles, $sformatf("latency, key select %0d, %0d hold cycles", key_sel, hold_cycles), 64'(latency), 64'(LATENCY + hold_cycles));
    check(text == expected_vector, $sformatf("published vector, key select %0d", key_sel), text, expected_vector);
  endtask

  // One-a-cycle stream of random inputs under random hold and bubbles. An input offered under
  // hold stays on the inputs until taken. The keys change only between batches, with the
  // pipeline empty.
  task automatic random_batch(input int hold_percent, input int bubble_percent);
    int sent;
    logic offer;

    key_cur = {random64(), random64()};
    key_next = {random64(), random64()};
    sent = 0;
    offer = 1'b0;
    while (sent < BATCH_INPUTS) begin
      if (!offer) begin
        idle_inputs();
        offer = 32'($urandom_range(99)) >= bubble_percent;
        in_valid = offer;
      end
      hold = 32'($urandom_range(99)) < hold_percent;
      if (offer && !hold) begin
        sent++;
        offer = 1'b0;
      end
      @(negedge clk);
    end
    idle_inputs();
    repeat (LATENCY) @(negedge clk);
  endtask

  // Everything below is set at time 0, before the first clock edge at 5 ns.
  initial begin
    rst_n = 1'b0;
    passed = 0;
    failed = 0;
    accepted = 0;
    delivered = 0;
    cycle_count = 0;
    shadow_moved = 1'b0;
    for (int s = 0; s < LATENCY; s++) begin
      shadow_valid[s] = 1'b0;
    end
    expected_vector = VECTOR_CIPHERTEXT;
    if ($test$plusargs("wrong_vector")) begin
      expected_vector[0] = ~expected_vector[0];
      $display("wrong_vector: expecting %h", expected_vector);
    end

    // model against the published vector
    model_vector = qarma64_encrypt(VECTOR_PLAINTEXT, VECTOR_TWEAK, VECTOR_W0, VECTOR_K0);
    check(model_vector == expected_vector, "model, published vector", model_vector, expected_vector);

    // reset with an input offered: nothing may come out
    key_cur = {random64(), random64()};
    key_next = {random64(), random64()};
    idle_inputs();
    in_valid = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // published vector through either key select, exact latency with and without hold
    key_cur = {VECTOR_W0, VECTOR_K0};
    key_next = {random64(), random64()};
    vector_latency(1'b0, 0);
    vector_latency(1'b0, 3);
    key_cur = {random64(), random64()};
    key_next = {VECTOR_W0, VECTOR_K0};
    vector_latency(1'b1, 0);
    vector_latency(1'b1, 2);

    // random streams: back to back, then with hold and bubbles
    random_batch(0, 0);
    random_batch(10, 0);
    random_batch(20, 20);
    random_batch(30, 10);

    // let the checks of the last cycle finish
    #1;
    check(delivered == accepted, "outputs delivered against inputs accepted", 64'(delivered), 64'(accepted));
    $display("%0d inputs accepted in %0d cycles, %0d outputs checked", accepted, cycle_count, delivered);
    $display("%0d passed, %0d failed", passed, failed);
    done = 1'b1;
    if (failed != 0) begin
      $fatal(1, "cipher_tb: %0d checks failed", failed);
    end
  end

endmodule
