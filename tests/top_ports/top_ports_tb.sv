// Port checks of llc_slice at its resets and in test mode, one test a run (+test=NAME):
//   ready_reset  req_ready and mem_fill_ready are low at every clk edge while rst_n is low, with
//                rst_n falling between the edges of a cycle in which each of them is high
//   ahb_first    an AHB-Lite transfer started in the first or second hclk cycle after hresetn
//                rises is held with HREADYOUT low and then carried out; an IDLE then gets a
//                zero-wait OKAY; a transfer offered while hresetn is low is not taken
//   test_mode    with test_mode high and scan_en low, every clock gate instance of the top passes
//                the clock while its enable is low, and the registers behind the fill buffer's
//                gates load
// Each run ends with "PASS NAME" or "FAIL NAME".
module top_ports_tb;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_KEY_CUR0 = 8'h10;
  localparam logic [7:0] REG_LFSR_SEED = 8'h44;
  localparam logic [31:0] ID_VALUE = 32'h4C4C4301;

  localparam logic [63:0] KEY_W0 = 64'h84be85ce9804e94b;
  localparam logic [63:0] KEY_K0 = 64'hec2802d4e0a488e9;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  longint cycle = 0;
  int errors = 0;
  int checks = 0;
  string test = "";

  always #0.4705 clk = !clk;
  always #1.25 hclk = !hclk;
  always @(posedge clk) cycle <= cycle + 1;

  // Design ports
  logic [55:0]  scan_out;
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
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;

  llc_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (56'd0),
    .scan_out       (scan_out),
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
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq)
  );

  function automatic void check(bit ok, string text);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  // ---------------------------------------------------------------- AHB-Lite bus

  // The slice and a default slave on one bus. The data phase belongs to the slave that the
  // address phase selected at the last edge with HREADY high; HREADY is that slave's HREADYOUT,
  // and the default slave's, high, when the slice is not selected (after reset too).
  logic data_sel = 1'b0;
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      data_sel <= 1'b0;
    else if (ahb_hready)
      data_sel <= ahb_hsel;
  end
  assign ahb_hready = data_sel ? ahb_hreadyout : 1'b1;

  // Master. The caller stands just after an hclk edge; the address phase starts at once and
  // waits for an edge with HREADY high, the data phase ends at the first edge with HREADY high.
  // Bus values are sampled at the falling edge before each rising edge. waits counts the data
  // phase's edges with HREADY low.
  task automatic ahb_now(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                         output logic [31:0] rdata, output bit error, output int waits);
    bit ready;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do begin
      @(negedge hclk);
      ready = ahb_hready;
      @(posedge hclk);
    end while (!ready);
    #0.3;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = wdata;
    waits = 0;
    forever begin
      @(negedge hclk);
      ready = ahb_hready;
      rdata = ahb_hrdata;
      error = ahb_hresp;
      @(posedge hclk);
      if (ready)
        break;
      waits++;
      if (waits > 400) begin
        check(1'b0, $sformatf("AHB transfer to 0x%02h not done in 400 hclk cycles", address));
        break;
      end
    end
    #0.3;
  endtask

  task automatic ahb(input bit write, input logic [7:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    bit error;
    int waits;
    @(posedge hclk);
    #0.3;
    ahb_now(write, address, wdata, rdata, error, waits);
    check(!error, $sformatf("AHB %s of 0x%02h answered ERROR", write ? "write" : "read", address));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    ahb(1'b1, address, wdata, rdata);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] rdata);
    ahb(1'b0, address, 32'd0, rdata);
  endtask

  // ---------------------------------------------------------------- slice set-up

  // Both resets from the start, released together
  task automatic release_resets();
    repeat (10) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
  endtask

  // Poll STATUS until the tag initialisation after rst_n is done
  task automatic wait_init();
    logic [31:0] value;
    int polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls++;
    end while (!value[2] && polls < 200);
    check(value[2], "STATUS init done never set");
  endtask

  // Current key and EN (the interfaces document, Programming sequence)
  task automatic start_slice();
    wait_init();
    reg_write(REG_KEY_CUR0, KEY_W0[31:0]);
    reg_write(REG_KEY_CUR0 + 8'h4, KEY_W0[63:32]);
    reg_write(REG_KEY_CUR0 + 8'h8, KEY_K0[31:0]);
    reg_write(REG_KEY_CUR0 + 8'hC, KEY_K0[63:32]);
    reg_write(REG_CTRL, 32'h1);
    repeat (4) @(posedge clk);
  endtask

  // ---------------------------------------------------------------- test: ready_reset

  // Every clk edge while rst_n is low, once the slice has been out of reset: neither ready
  // output may be high. Sampled at the edge, as the requester and the memory controller do.
  bit armed = 1'b0;
  int reset_edges = 0;
  always @(posedge clk) begin
    if (armed && !rst_n) begin
      reset_edges++;
      check(!req_ready, "req_ready high at a clk edge while rst_n is low");
      check(!mem_fill_ready, "mem_fill_ready high at a clk edge while rst_n is low");
      if (req_valid && req_ready)
        $display("cycle %0d: the requester counts a request as taken while rst_n is low", cycle);
      if (mem_fill_valid && mem_fill_ready)
        $display("cycle %0d: the memory controller counts a fill beat as taken while rst_n is low", cycle);
    end
  end

  task automatic test_ready_reset();
    logic [33:0] la;
    bit seen;
    int waited;

    release_resets();
    armed = 1'b1;
    start_slice();

    // Fill side: a READ miss goes out; its fill's beat 0 is offered, and rst_n falls in the
    // cycle in which mem_fill_ready is high
    la = 34'h0_1234_5678;
    @(posedge clk);
    #0.1;
    req_valid = 1'b1;
    req_op = OP_READ;
    req_addr = {la, 6'h00};
    req_dom = 4'd3;
    req_id = 12'h001;
    req_last = 1'b1;
    do @(posedge clk); while (!req_ready);
    #0.1;
    req_valid = 1'b0;
    waited = 0;
    while (!mem_req_valid && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    check(mem_req_valid, "READ miss: no mem_req");
    @(posedge clk);
    #0.1;
    mem_fill_valid = 1'b1;
    mem_fill_id = 12'h001;
    mem_fill_addr = la;
    mem_fill_dom = 4'd3;
    mem_fill_data = {8{32'hF111_0000}};
    mem_fill_last = 1'b0;
    seen = 1'b0;
    for (int i = 0; i < 4 && !seen; i++) begin
      @(posedge clk);
      #0.1;
      seen = mem_fill_ready;
    end
    check(seen, "fill beat 0 offered: mem_fill_ready never rose");
    #0.1;
    rst_n = 1'b0;
    @(posedge clk);
    // The controller gives the fill up once it has seen the edge; a fill after rst_n is not
    // what this test checks
    #0.1;
    mem_fill_valid = 1'b0;
    repeat (4) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    start_slice();

    // Request side: a READ is offered, and rst_n falls in the cycle in which req_ready is high
    @(posedge clk);
    #0.1;
    req_valid = 1'b1;
    req_op = OP_READ;
    req_addr = {la + 34'd1, 6'h00};
    req_id = 12'h002;
    seen = 1'b0;
    for (int i = 0; i < 4 && !seen; i++) begin
      @(posedge clk);
      #0.1;
      seen = req_ready;
    end
    check(seen, "READ offered: req_ready never rose");
    #0.1;
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    req_valid = 1'b0;
    repeat (4) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    check(reset_edges == 10, $sformatf("%0d clk edges with rst_n low, 10 expected", reset_edges));
    $display("%s checked: req_ready and mem_fill_ready at each of %0d clk edges with rst_n low, rst_n falling in a cycle with each ready high and a beat offered",
             test, reset_edges);
  endtask

  // ---------------------------------------------------------------- test: ahb_first

  // hresetn low for three hclk cycles, released just after an hclk edge; returns 0.2 ns later,
  // in hclk cycle 1 after the release
  task automatic hclk_reset();
    @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    #0.2;
  endtask

  // One transfer in hclk cycle 1 or 2 after the release; cycle 1 is where hclk_reset returns
  task automatic early_transfer(input int start_cycle, input bit write, input logic [7:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, input string what);
    bit error;
    int waits;
    if (start_cycle == 2) begin
      @(posedge hclk);
      #0.3;
    end
    ahb_now(write, address, wdata, rdata, error, waits);
    check(!error, $sformatf("%s in hclk cycle %0d after hresetn: answered ERROR", what, start_cycle));
    check(waits > 0, $sformatf("%s in hclk cycle %0d after hresetn: no cycle with HREADYOUT low", what, start_cycle));
    $display("%s in hclk cycle %0d after hresetn: data phase held %0d hclk cycles", what, start_cycle, waits);
  endtask

  task automatic test_ahb_first();
    logic [31:0] value;
    bit ready;

    release_resets();
    wait_init();
    reg_write(REG_LFSR_SEED, 32'h0000_0005);

    // A write of LFSR_SEED in cycle 1, then in cycle 2; each must land
    hclk_reset();
    early_transfer(1, 1'b1, REG_LFSR_SEED, 32'h1234_5678, value, "LFSR_SEED write");
    reg_read(REG_LFSR_SEED, value);
    check(value == 32'h1234_5678, $sformatf("LFSR_SEED written in hclk cycle 1 reads %08h, 12345678 expected", value));
    hclk_reset();
    early_transfer(2, 1'b1, REG_LFSR_SEED, 32'hCAFE_0002, value, "LFSR_SEED write");
    reg_read(REG_LFSR_SEED, value);
    check(value == 32'hCAFE_0002, $sformatf("LFSR_SEED written in hclk cycle 2 reads %08h, cafe0002 expected", value));

    // A read of ID in cycle 1, then in cycle 2
    hclk_reset();
    early_transfer(1, 1'b0, REG_ID, 32'd0, value, "ID read");
    check(value == ID_VALUE, $sformatf("ID read in hclk cycle 1 returns %08h", value));
    hclk_reset();
    early_transfer(2, 1'b0, REG_ID, 32'd0, value, "ID read");
    check(value == ID_VALUE, $sformatf("ID read in hclk cycle 2 returns %08h", value));

    // An IDLE to the slice in cycle 1 gets a zero-wait OKAY in its data phase
    hclk_reset();
    ahb_hsel = 1'b1;
    ahb_haddr = REG_ID;
    ahb_htrans = IDLE;
    @(posedge hclk);
    #0.3;
    ahb_hsel = 1'b0;
    @(negedge hclk);
    ready = ahb_hready;
    check(ready && !ahb_hresp, "IDLE in hclk cycle 1 after hresetn: no zero-wait OKAY");

    // A NONSEQ write offered while hresetn is low, with HREADY high, is not taken
    reg_write(REG_LFSR_SEED, 32'h600D_0000);
    @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    ahb_hsel = 1'b1;
    ahb_haddr = REG_LFSR_SEED;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'hBAD0_0000;
    repeat (3) @(posedge hclk);
    #0.3;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    // With the bus idle, a transfer taken in reset would now be carried out, with HREADYOUT low
    // from the third cycle on (the IDLE above covers the first two)
    repeat (2) @(posedge hclk);
    ready = 1'b1;
    repeat (40) begin
      @(negedge hclk);
      ready &= ahb_hreadyout;
    end
    check(ready, "HREADYOUT low after hresetn with no transfer started since");
    reg_read(REG_LFSR_SEED, value);
    check(value == 32'h600D_0000, $sformatf("LFSR_SEED reads %08h after a write offered in reset, 600d0000 expected", value));
    reg_read(REG_ID, value);
    check(value == ID_VALUE, $sformatf("ID read after it returns %08h", value));
    $display("%s checked: writes of LFSR_SEED and reads of ID started in hclk cycle 1 and 2 after hresetn (held, then done: the register reads the write, ID reads %08h); an IDLE in cycle 1; a write offered in reset",
             test, ID_VALUE);
  endtask

  // ---------------------------------------------------------------- test: test_mode

  // The top's clock gate instances (icg): enable and gated clock of each, and the rising edges
  // of each gated clock counted
  localparam int GATES = 44;
  logic [GATES-1:0] gate_en;
  logic [GATES-1:0] gate_clk;
  string gate_name [GATES];
  int gate_edges [GATES];

  for (genvar i = 0; i < 2; i++) begin : g_pair
    assign gate_en[i] = dut.u_egress.g_out[i].u_rsp_gate.en;
    assign gate_clk[i] = dut.u_egress.g_out[i].u_rsp_gate.gclk;
    assign gate_en[2 + i] = dut.u_inflight.g_mq[i].u_req_gate.en;
    assign gate_clk[2 + i] = dut.u_inflight.g_mq[i].u_req_gate.gclk;
    assign gate_en[4 + i] = dut.u_memport.g_out[i].u_wb_gate.en;
    assign gate_clk[4 + i] = dut.u_memport.g_out[i].u_wb_gate.gclk;
    initial begin
      gate_name[i] = $sformatf("u_egress.g_out[%0d].u_rsp_gate", i);
      gate_name[2 + i] = $sformatf("u_inflight.g_mq[%0d].u_req_gate", i);
      gate_name[4 + i] = $sformatf("u_memport.g_out[%0d].u_wb_gate", i);
    end
  end
  for (genvar r = 0; r < 4; r++) begin : g_row
    assign gate_en[6 + r] = dut.u_return.g_row[r].u_row_gate.en;
    assign gate_clk[6 + r] = dut.u_return.g_row[r].u_row_gate.gclk;
    initial gate_name[6 + r] = $sformatf("u_return.g_row[%0d].u_row_gate", r);
  end
  assign gate_en[10] = dut.u_return.u_merge_gate.en;
  assign gate_clk[10] = dut.u_return.u_merge_gate.gclk;
  assign gate_en[11] = dut.u_return.u_fill_rsp_gate.en;
  assign gate_clk[11] = dut.u_return.u_fill_rsp_gate.gclk;
  initial begin
    gate_name[10] = "u_return.u_merge_gate";
    gate_name[11] = "u_return.u_fill_rsp_gate";
  end
  for (genvar e = 0; e < 4; e++) begin : g_entry
    for (genvar g = 0; g < 4; g++) begin : g_quarter
      assign gate_en[12 + 4 * e + g] = dut.u_memport.g_fill[e].g_gate[g].u_fill_gate.en;
      assign gate_clk[12 + 4 * e + g] = dut.u_memport.g_fill[e].g_gate[g].u_fill_gate.gclk;
      assign gate_en[28 + 4 * e + g] = dut.u_memport.g_fill[e].g_gate[g].u_fill1_gate.en;
      assign gate_clk[28 + 4 * e + g] = dut.u_memport.g_fill[e].g_gate[g].u_fill1_gate.gclk;
      initial begin
        gate_name[12 + 4 * e + g] = $sformatf("u_memport.g_fill[%0d].g_gate[%0d].u_fill_gate", e, g);
        gate_name[28 + 4 * e + g] = $sformatf("u_memport.g_fill[%0d].g_gate[%0d].u_fill1_gate", e, g);
      end
    end
  end

  for (genvar i = 0; i < GATES; i++) begin : g_count
    initial gate_edges[i] = 0;
    always @(posedge gate_clk[i])
      gate_edges[i]++;
  end

  // Enables sampled at each falling edge of clk, where the gates' latches take them
  logic [GATES-1:0] en_seen = '0;
  always @(negedge clk)
    en_seen |= gate_en;

  task automatic clear_counts();
    for (int i = 0; i < GATES; i++)
      gate_edges[i] = 0;
    en_seen = '0;
  endtask

  // Every gate's count against the edges expected; one line for each gate that differs
  task automatic check_counts(input int expected, input string mode);
    int wrong = 0;
    for (int i = 0; i < GATES; i++) begin
      if (gate_edges[i] != expected) begin
        wrong++;
        $display("  %s: %0d gated edges, %0d expected (%s)", gate_name[i], gate_edges[i], expected, mode);
      end
    end
    check(wrong == 0, $sformatf("%0d of %0d clock gates of the top: gated edges other than %0d (%s)", wrong, GATES, expected, mode));
    check(en_seen == '0, $sformatf("clock gate enables high with the slice idle (%s): %h", mode, en_seen));
  endtask

  task automatic test_test_mode();
    logic [511:0] line;
    bit loaded;

    release_resets();
    wait_init();
    repeat (20) @(posedge clk);

    // Idle, both low: every gate of the top is shut
    @(negedge clk);
    clear_counts();
    repeat (16) @(posedge clk);
    @(negedge clk);
    check_counts(0, "idle, test_mode low");

    // A fill word on the pins without mem_fill_valid: mem_fill_ready stays low, and with it
    // every fill-buffer gate's enable
    mem_fill_data = {8{32'hC0DE_0000}} ^ {8{32'(cycle)}};
    mem_fill_addr = 34'h2_3456_789A;
    mem_fill_dom = 4'd9;
    mem_fill_id = 12'h5A5;

    // test_mode high, scan_en low, set while clk is low and the gates' latches are open
    test_mode = 1'b1;
    clear_counts();
    repeat (16) @(posedge clk);
    @(negedge clk);
    check_counts(16, "test_mode high, scan_en low");
    check(!mem_fill_ready, "mem_fill_ready high with no fill offered");
    loaded = 1'b1;
    line = {mem_fill_data, mem_fill_data};
    for (int e = 0; e < 4; e++) begin
      loaded &= dut.u_memport.f_data[e] == line;
      loaded &= dut.u_memport.f_la[e] == mem_fill_addr && dut.u_memport.f_id[e] == mem_fill_id;
    end
    check(loaded, "fill buffer registers did not load the fill pins with test_mode high and their enables low");

    // test_mode low again: shut
    test_mode = 1'b0;
    clear_counts();
    repeat (16) @(posedge clk);
    @(negedge clk);
    check_counts(0, "idle, test_mode low again");
    $display("%s checked: the %0d clock gate instances of the top pass each of 16 clk edges with test_mode high, scan_en low and their enables low, and pass none with test_mode low; the fill buffer's data, line and ID registers load from the pins",
             test, GATES);
  endtask

  // ---------------------------------------------------------------- run

  initial begin
    void'($value$plusargs("test=%s", test));
    if (test == "ready_reset")
      test_ready_reset();
    else if (test == "ahb_first")
      test_ahb_first();
    else if (test == "test_mode")
      test_test_mode();
    else
      check(1'b0, $sformatf("no test named '%s'", test));
    $display("top_ports %s: %0d checks, %0d failed", test, checks, errors);
    $display("%s %s", errors == 0 ? "PASS" : "FAIL", test);
    $finish;
  end

  initial begin
    #200000;
    $display("top_ports %s: watchdog", test);
    $display("FAIL %s", test);
    $finish;
  end

endmodule
