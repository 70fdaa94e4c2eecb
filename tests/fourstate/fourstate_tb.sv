// Four-state reset check of llc_slice: every flop starts at X. After the release of rst_n and
// hresetn no control output of doc/interface.rst may be X or Z in any cycle, and no payload
// while its valid is high. Traffic, then rst_n in mid-traffic and on an idle slice with every
// root clock gate closed (DR-6), each followed by the tag initialisation and more traffic.
// +no_reset releases both resets without a low phase; +x_req_valid holds req_valid at X over an
// accepting edge after EN. Both must fail.
`timescale 1ns/100fs
module fourstate_tb;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITEBACK = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;

  localparam logic [63:0] KEY_W0 = 64'h84be85ce9804e94b;
  localparam logic [63:0] KEY_K0 = 64'hec2802d4e0a488e9;

  localparam int RESET_CYCLES = 8;
  localparam int MID_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int FILL_DELAY = 30;
  localparam int ERROR_LIMIT = 10;
  localparam longint CYCLE_LIMIT = 20000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  longint cycle = 0;

  // clk 941 ps, hclk 2.5 ns
  always #0.4705 clk = !clk;
  always #1.25 hclk = !hclk;
  always @(posedge clk) cycle <= cycle + 1;

  // Design ports
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [1:0]   req_op = '0;
  logic [39:0]  req_addr = '0;
  logic [3:0]   req_dom = '0;
  logic [11:0]  req_id = '0;
  logic [255:0] req_data = '0;
  logic         req_last = 1'b0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b1;
  logic [11:0]  rsp_id;
  logic [255:0] rsp_data;
  logic         rsp_last;
  logic         rsp_err;
  logic         mem_req_valid;
  logic         mem_req_ready = 1'b1;
  logic [33:0]  mem_req_addr;
  logic [3:0]   mem_req_dom;
  logic [11:0]  mem_req_id;
  logic         mem_wb_valid;
  logic         mem_wb_ready = 1'b1;
  logic [33:0]  mem_wb_addr;
  logic [255:0] mem_wb_data;
  logic         mem_wb_last;
  logic         mem_wb_poison;
  logic         mem_fill_valid = 1'b0;
  logic         mem_fill_ready;
  logic [11:0]  mem_fill_id = '0;
  logic [33:0]  mem_fill_addr = '0;
  logic [3:0]   mem_fill_dom = '0;
  logic [255:0] mem_fill_data = '0;
  logic         mem_fill_last = 1'b0;
  logic         mem_fill_err = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;

  // Scan ports by fill and left open, so that the bench follows the RTL's chain count
  llc_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_dom        (req_dom),
    .req_id         (req_id),
    .req_data       (req_data),
    .req_last       (req_last),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_id         (rsp_id),
    .rsp_data       (rsp_data),
    .rsp_last       (rsp_last),
    .rsp_err        (rsp_err),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_addr   (mem_req_addr),
    .mem_req_dom    (mem_req_dom),
    .mem_req_id     (mem_req_id),
    .mem_wb_valid   (mem_wb_valid),
    .mem_wb_ready   (mem_wb_ready),
    .mem_wb_addr    (mem_wb_addr),
    .mem_wb_data    (mem_wb_data),
    .mem_wb_last    (mem_wb_last),
    .mem_wb_poison  (mem_wb_poison),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_ready (mem_fill_ready),
    .mem_fill_id    (mem_fill_id),
    .mem_fill_addr  (mem_fill_addr),
    .mem_fill_dom   (mem_fill_dom),
    .mem_fill_data  (mem_fill_data),
    .mem_fill_last  (mem_fill_last),
    .mem_fill_err   (mem_fill_err),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq)
  );

  // ---------------------------------------------------------------- checks

  bit clk_checking = 1'b0;
  bit hclk_checking = 1'b0;
  int clk_cycles = 0;
  int hclk_cycles = 0;
  int samples = 0;
  int payload_samples = 0;
  int unknowns = 0;
  int errors = 0;
  string phase = "reset";

  function automatic bit known(input logic [255:0] value);
    return (^value) !== 1'bx;
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("FAIL cycle %0d (%s): %s", cycle, phase, text);
    if (errors >= ERROR_LIMIT)
      finish();
  endtask

  task automatic expect_known(input string name, input logic [255:0] value, input bit payload);
    samples++;
    if (payload)
      payload_samples++;
    if (!known(value)) begin
      unknowns++;
      fail($sformatf("%s is %b", name, value[0]));
    end
  endtask

  // clk domain: sampled mid-cycle, away from the edges that change them
  always @(negedge clk) begin
    if (clk_checking) begin
      clk_cycles++;
      expect_known("req_ready", req_ready, 1'b0);
      expect_known("rsp_valid", rsp_valid, 1'b0);
      expect_known("mem_req_valid", mem_req_valid, 1'b0);
      expect_known("mem_wb_valid", mem_wb_valid, 1'b0);
      expect_known("mem_fill_ready", mem_fill_ready, 1'b0);
      expect_known("ahb_irq", ahb_irq, 1'b0);
      if (rsp_valid === 1'b1) begin
        expect_known("rsp_id", rsp_id, 1'b1);
        expect_known("rsp_last", rsp_last, 1'b1);
        expect_known("rsp_err", rsp_err, 1'b1);
        expect_known("rsp_data", rsp_data, 1'b1);
      end
      if (mem_req_valid === 1'b1) begin
        expect_known("mem_req_addr", mem_req_addr, 1'b1);
        expect_known("mem_req_dom", mem_req_dom, 1'b1);
        expect_known("mem_req_id", mem_req_id, 1'b1);
      end
      if (mem_wb_valid === 1'b1) begin
        expect_known("mem_wb_addr", mem_wb_addr, 1'b1);
        expect_known("mem_wb_data", mem_wb_data, 1'b1);
        expect_known("mem_wb_last", mem_wb_last, 1'b1);
        expect_known("mem_wb_poison", mem_wb_poison, 1'b1);
      end
    end
  end

  // hclk domain
  always @(negedge hclk) begin
    if (hclk_checking) begin
      hclk_cycles++;
      expect_known("ahb_hreadyout", ahb_hreadyout, 1'b0);
      expect_known("ahb_hresp", ahb_hresp, 1'b0);
      expect_known("ahb_irq", ahb_irq, 1'b0);
    end
  end

  task automatic finish();
    $display("fourstate: clk outputs req_ready rsp_valid mem_req_valid mem_wb_valid mem_fill_ready ahb_irq in %0d clk cycles",
             clk_cycles);
    $display("fourstate: hclk outputs ahb_hreadyout ahb_hresp ahb_irq in %0d hclk cycles", hclk_cycles);
    $display("fourstate: %0d samples, %0d of them payloads under their valid, %0d unknown", samples, payload_samples,
             unknowns);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end
    $fatal(1, "FOURSTATE FAIL: %0d errors", errors);
  endtask

  // ---------------------------------------------------------------- AHB

  task automatic ahb(input bit write, input logic [7:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge hclk);
    #0.3;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    #0.3;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    // the data phase ends at the first rising edge that sees hreadyout high
    do @(negedge hclk); while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    if (!write)
      expect_known("ahb_hrdata", ahb_hrdata, 1'b1);
    @(posedge hclk);
    if (ahb_hresp !== 1'b0)
      fail($sformatf("AHB %s of 0x%02h answered ERROR", write ? "write" : "read", address));
  endtask

  task automatic wait_init();
    logic [31:0] value;
    do ahb(1'b0, 8'h08, 32'd0, value); while (value[2] !== 1'b1);
    $display("fourstate: STATUS init done at cycle %0d", cycle);
    if (req_ready !== 1'b0)
      fail("req_ready high before EN");
  endtask

  // rst_n alone for MID_RESET_CYCLES; the tag initialisation must run again in every bank
  task automatic reset_clk(input string after);
    logic [31:0] value;
    #0.2;
    rst_n = 1'b0;
    repeat (MID_RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    phase = after;
    ahb(1'b0, 8'h08, 32'd0, value);
    if (value[2] !== 1'b0)
      fail("STATUS init done still set after rst_n");
    repeat (IDLE_CYCLES) @(posedge clk);
    wait_init();
  endtask

  // Enable of each bank's root clock gate, bank 7 first
  function automatic logic [7:0] gates_open();
    return {dut.u_bank7.u_root_gate.en, dut.u_bank6.u_root_gate.en, dut.u_bank5.u_root_gate.en,
            dut.u_bank4.u_root_gate.en, dut.u_bank3.u_root_gate.en, dut.u_bank2.u_root_gate.en,
            dut.u_bank1.u_root_gate.en, dut.u_bank0.u_root_gate.en};
  endfunction

  task automatic load_key();
    logic [31:0] value;
    ahb(1'b1, 8'h10, KEY_W0[31:0], value);
    ahb(1'b1, 8'h14, KEY_W0[63:32], value);
    ahb(1'b1, 8'h18, KEY_K0[31:0], value);
    ahb(1'b1, 8'h1C, KEY_K0[63:32], value);
    ahb(1'b1, 8'h04, 32'h1, value);
    repeat (4) @(posedge clk);
  endtask

  // ---------------------------------------------------------------- memory

  // Fills in miss order, FILL_DELAY cycles after the miss; held while hold_fills is set
  localparam int MISSES = 16;
  logic [33:0] miss_addr [MISSES];
  logic [3:0]  miss_dom [MISSES];
  logic [11:0] miss_id [MISSES];
  int miss_count = 0;
  int fill_count = 0;
  int wb_beats = 0;
  bit hold_fills = 1'b0;

  // Every 32-bit word of a line from memory names the line and its position
  function automatic logic [511:0] pattern(input logic [33:0] la);
    logic [511:0] line;
    for (int word = 0; word < 16; word++)
      line[32 * word +: 32] = {la[23:0], 8'(word)};
    return line;
  endfunction

  always @(posedge clk) begin
    if (mem_req_valid === 1'b1 && mem_req_ready && miss_count < MISSES) begin
      miss_addr[miss_count] = mem_req_addr;
      miss_dom[miss_count] = mem_req_dom;
      miss_id[miss_count] = mem_req_id;
      miss_count++;
    end
    if (mem_wb_valid === 1'b1 && mem_wb_ready)
      wb_beats++;
  end

  initial begin
    logic [511:0] line;
    forever begin
      @(posedge clk);
      if (fill_count < miss_count && !hold_fills) begin
        repeat (FILL_DELAY) @(posedge clk);
        line = pattern(miss_addr[fill_count]);
        for (int beat = 0; beat < 2; beat++) begin
          #0.1;
          mem_fill_valid = 1'b1;
          mem_fill_id = miss_id[fill_count];
          mem_fill_addr = miss_addr[fill_count];
          mem_fill_dom = miss_dom[fill_count];
          mem_fill_data = line[256 * beat +: 256];
          mem_fill_last = beat == 1;
          do @(posedge clk); while (mem_fill_ready !== 1'b1);
        end
        #0.1;
        mem_fill_valid = 1'b0;
        fill_count++;
      end
    end
  end

  // ---------------------------------------------------------------- requester

  localparam int IDS = 64;
  logic [511:0] rsp_line [IDS];
  int rsp_beats [IDS];
  bit rsp_error [IDS];
  int responses = 0;

  initial begin
    for (int id = 0; id < IDS; id++)
      rsp_beats[id] = 0;
  end

  always @(posedge clk) begin
    if (rsp_valid === 1'b1 && rsp_ready && known(rsp_id) && rsp_id < IDS) begin
      rsp_line[rsp_id][256 * rsp_beats[rsp_id][0] +: 256] = rsp_data;
      rsp_error[rsp_id] = rsp_err;
      rsp_beats[rsp_id]++;
      if (rsp_last === 1'b1)
        responses++;
    end
  end

  task automatic send(input logic [1:0] op, input logic [33:0] la, input logic [3:0] dom, input logic [11:0] id,
                      input logic [511:0] data);
    #0.1;
    req_valid = 1'b1;
    req_op = op;
    req_addr = {la, 6'h15};
    req_dom = dom;
    req_id = id;
    req_data = data[255:0];
    req_last = op != OP_WRITEBACK;
    do @(posedge clk); while (req_ready !== 1'b1);
    if (op == OP_WRITEBACK) begin
      #0.1;
      req_data = data[511:256];
      req_last = 1'b1;
      do @(posedge clk); while (req_ready !== 1'b1);
    end
    #0.1;
    req_valid = 1'b0;
  endtask

  task automatic wait_rsp(input logic [11:0] id, input int beats);
    int waited = 0;
    while (rsp_beats[id] < beats && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (rsp_beats[id] != beats)
      fail($sformatf("response %0d: %0d beats, expected %0d", id, rsp_beats[id], beats));
  endtask

  task automatic read_expect(input logic [33:0] la, input logic [3:0] dom, input logic [11:0] id,
                             input logic [511:0] line, input bit miss);
    int misses;
    misses = miss_count;
    send(OP_READ, la, dom, id, '0);
    wait_rsp(id, 2);
    if (rsp_line[id] !== line || rsp_error[id] !== 1'b0)
      fail($sformatf("READ %0d returned other data or rsp_err", id));
    if (miss_count - misses != (miss ? 1 : 0))
      fail($sformatf("READ %0d made %0d memory requests, expected %0d", id, miss_count - misses, miss ? 1 : 0));
  endtask

  // ---------------------------------------------------------------- run

  logic [511:0] data_b;
  logic [511:0] data_d;
  logic [33:0] la_a;
  logic [33:0] la_b;
  logic [33:0] la_c;
  logic [33:0] la_d;
  int misses;

  initial begin
    la_a = 34'h0_1234_5678;
    la_b = 34'h1_0000_0040;
    la_c = 34'h2_abcd_ef01;
    la_d = 34'h3_0f0f_0f0f;
    for (int word = 0; word < 16; word++) begin
      data_b[32 * word +: 32] = 32'h5A5A0000 + 32'(word);
      data_d[32 * word +: 32] = 32'hC3C30000 + 32'(word);
    end

    // Reset with both clocks running; flops start at X
    if (!$test$plusargs("no_reset")) begin
      rst_n = 1'b0;
      hresetn = 1'b0;
    end
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    hresetn = 1'b1;
    clk_checking = 1'b1;
    hclk_checking = 1'b1;
    phase = "after reset";
    repeat (IDLE_CYCLES) @(posedge clk);

    // Tag initialisation, key and EN
    wait_init();
    load_key();

    // X on req_valid over an edge where the slice takes a request
    if ($test$plusargs("x_req_valid")) begin
      #0.1;
      req_valid = 1'bx;
      do @(posedge clk); while (req_ready !== 1'b1);
      #0.1;
      req_valid = 1'b0;
      repeat (50) @(posedge clk);
    end

    // READ miss and fill, WRITEBACK allocation, hits
    phase = "traffic";
    read_expect(la_a, 4'd3, 12'd1, pattern(la_a), 1'b1);
    send(OP_WRITEBACK, la_b, 4'd5, 12'd2, data_b);
    wait_rsp(12'd2, 1);
    read_expect(la_b, 4'd5, 12'd3, data_b, 1'b0);
    read_expect(la_a, 4'd3, 12'd4, pattern(la_a), 1'b0);

    // FLUSH of the dirty line: two write-back beats, then the answer
    send(OP_FLUSH, la_b, 4'd5, 12'd10, '0);
    wait_rsp(12'd10, 1);
    if (wb_beats != 2)
      fail($sformatf("FLUSH of a dirty line gave %0d write-back beats, expected 2", wb_beats));

    // DR-6: rst_n while a miss waits for its fill and a WRITEBACK is in the pipeline
    phase = "mid-traffic reset";
    hold_fills = 1'b1;
    misses = miss_count;
    send(OP_READ, la_c, 4'd7, 12'd5, '0);
    while (miss_count == misses)
      @(posedge clk);
    send(OP_WRITEBACK, la_d, 4'd7, 12'd6, data_d);
    repeat (3) @(posedge clk);
    $display("fourstate: rst_n low at cycle %0d with the fill of READ 5 held and WRITEBACK 6 in flight", cycle);
    reset_clk("after mid-traffic reset");
    load_key();

    // The held fill has no miss left to match: it answers READ 5 and installs nothing
    hold_fills = 1'b0;
    wait_rsp(12'd5, 2);
    if (rsp_line[5] !== pattern(la_c))
      fail("the fill held over the reset answered with other data");

    // Tags were cleared: line A misses again, then hits
    phase = "traffic after reset";
    read_expect(la_a, 4'd3, 12'd7, pattern(la_a), 1'b1);
    read_expect(la_a, 4'd3, 12'd8, pattern(la_a), 1'b0);

    // DR-6 with every root clock gate closed: rst_n on an idle slice
    phase = "idle reset";
    repeat (50) @(posedge clk);
    #0.1;
    if (gates_open() !== 8'd0)
      fail($sformatf("root clock gates not all closed before the idle reset: %b", gates_open()));
    $display("fourstate: rst_n low at cycle %0d with every bank's root clock gate closed", cycle);
    reset_clk("after idle reset");
    load_key();
    read_expect(la_b, 4'd5, 12'd9, pattern(la_b), 1'b1);
    repeat (50) @(posedge clk);
    $display("fourstate: %0d responses, %0d misses, %0d fills, %0d write-back beats", responses, miss_count, fill_count,
             wb_beats);
    finish();
  end

  initial begin
    wait (cycle == CYCLE_LIMIT);
    fail("watchdog");
    finish();
  end

endmodule
