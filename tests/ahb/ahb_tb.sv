// Unit bench of llc_ahb against the register map of doc/interface.rst

module ahb_tb;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] KEY_CUR0 = 8'h10;
  localparam logic [7:0] KEY_NEXT0 = 8'h20;
  localparam logic [7:0] CNT_TAG_CE = 8'h30;
  localparam logic [7:0] ERR_INJ = 8'h40;
  localparam logic [7:0] LFSR_SEED = 8'h44;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;

  // hclk 2.5 ns, clk 0.941 ns; +clk_ps=N runs clk at another period
  logic hclk = 1'b0;
  logic clk = 1'b0;
  int clk_ps = 941;
  realtime clk_half;

  initial begin
    void'($value$plusargs("clk_ps=%d", clk_ps));
    clk_half = clk_ps * 0.0005;
  end

  always #1.25 hclk = ~hclk;
  always #(clk_half) clk = ~clk;

  logic         hrst_n = 1'b0;
  // The unit has no synchroniser, so the hresetn pin and the port's reset are one signal here;
  // the cycles between the pin's release and the synchronised one are tested on the slice.
  wire          hresetn = hrst_n;
  logic         rst_n = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = 8'd0;
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = 32'd0;
  logic         hready_low = 1'b0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;

  logic         cfg_en;
  logic [127:0] key_cur;
  logic [127:0] key_next;
  logic         rekey_start;
  logic         lfsr_seed_valid;
  logic [31:0]  lfsr_seed;
  logic [1:0]   inj_bits;
  logic         inj_data;

  logic         inj_taken = 1'b0;
  logic         init_done = 1'b0;
  logic         rekey_busy = 1'b0;
  logic         epoch = 1'b0;
  logic         rekey_done = 1'b0;
  logic [3:0]   ev_tag_ce = 4'd0;
  logic [3:0]   ev_tag_ue = 4'd0;
  logic [3:0]   ev_data_ce = 4'd0;
  logic [3:0]   ev_data_ue = 4'd0;
  logic         tue_valid = 1'b0;
  logic [2:0]   tue_bank = 3'd0;
  logic [7:0]   tue_row = 8'd0;
  logic         tue_way = 1'b0;

  // one slave on the bus: HREADY is its own HREADYOUT unless another slave holds it
  assign ahb_hready = ahb_hreadyout & ~hready_low;

  llc_ahb dut (.*);

  int passed = 0;
  int failed = 0;
  bit wrong_expectation = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // pulse monitors, sampled mid-cycle
  int rekey_start_count = 0;
  int seed_valid_count = 0;
  int clk_count = 0;

  always @(negedge clk) begin
    clk_count++;
    if (rekey_start) rekey_start_count++;
    if (lfsr_seed_valid) seed_valid_count++;
  end

  // AHB master: drives at the falling edge of hclk, one transfer at a time
  int wait_cycles;
  int longest_wait = 0;

  task automatic address_phase(input logic [7:0] addr, input logic write, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
  endtask

  // data phase: returns in its last cycle, so that the next address phase
  // overlaps it; checks the ERROR shape
  task automatic data_phase(input logic [31:0] wdata, output logic [31:0] rdata, output logic error, input string what);
    bit first_error = 1'b0;
    bit shape_ok = 1'b1;
    ahb_hwdata = wdata;
    wait_cycles = 0;
    while (!ahb_hreadyout && wait_cycles < 400) begin
      if (ahb_hresp) begin
        shape_ok &= !first_error;
        first_error = 1'b1;
      end
      @(negedge hclk);
      wait_cycles++;
    end
    check(ahb_hreadyout, {what, ": transfer completes"});
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (error) begin
      check(first_error && shape_ok, {what, ": ERROR takes two cycles, HREADYOUT low in the first"});
    end else begin
      check(!first_error, {what, ": OKAY without an ERROR cycle before it"});
    end
    if (wait_cycles > longest_wait) longest_wait = wait_cycles;
  endtask

  task automatic transfer(input logic [7:0] addr, input logic write, input logic [2:0] size, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error, input string what);
    address_phase(addr, write, size);
    check(!ahb_hreadyout, {what, ": HREADYOUT low in the first data cycle"});
    data_phase(wdata, rdata, error, what);
  endtask

  task automatic write_expect(input logic [7:0] addr, input logic [31:0] wdata, input logic expect_error, input string what);
    logic [31:0] rdata;
    logic error;
    transfer(addr, 1'b1, 3'd2, wdata, rdata, error, what);
    check(error == expect_error, $sformatf("%s: response %s", what, expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    logic error;
    transfer(addr, 1'b0, 3'd2, 32'd0, rdata, error, what);
    check(!error, {what, ": response OKAY"});
    check(rdata == expected, $sformatf("%s: read %08h, expected %08h", what, rdata, expected));
  endtask

  task automatic read_value(input logic [7:0] addr, output logic [31:0] rdata);
    logic error;
    transfer(addr, 1'b0, 3'd2, 32'd0, rdata, error, "read");
  endtask

  // clk-domain stimulus at the falling edge of clk
  task automatic clk_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // back to the AHB master's edge after clk-domain stimulus
  task automatic to_hclk();
    @(negedge hclk);
  endtask

  task automatic pulse_rekey_done();
    @(negedge clk);
    rekey_done = 1'b1;
    @(negedge clk);
    rekey_done = 1'b0;
    to_hclk();
  endtask

  task automatic pulse_inj_taken();
    @(negedge clk);
    inj_taken = 1'b1;
    @(negedge clk);
    inj_taken = 1'b0;
    to_hclk();
  endtask

  task automatic pulse_tue(input logic [2:0] bank, input logic [7:0] row, input logic way);
    @(negedge clk);
    tue_valid = 1'b1;
    tue_bank = bank;
    tue_row = row;
    tue_way = way;
    @(negedge clk);
    tue_valid = 1'b0;
    to_hclk();
  endtask

  // clk reset as the top gives it; the banks drop init_done with it
  task automatic reset_clk(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    init_done = 1'b0;
    clk_cycles(cycles);
    rst_n = 1'b1;
    to_hclk();
  endtask

  // key = {w0, k0}; KEY_CUR0..3 = w0[31:0], w0[63:32], k0[31:0], k0[63:32]
  function automatic logic [31:0] key_word(input logic [127:0] key, input int word);
    case (word)
      0: return key[95:64];
      1: return key[127:96];
      2: return key[31:0];
      default: return key[63:32];
    endcase
  endfunction

  localparam logic [127:0] KEY_A = 128'h84be85ce9804e94b_ec2802d4e0a488e9;
  localparam logic [127:0] KEY_B = 128'h0123456789abcdef_fedcba9876543210;

  task automatic load_key_cur(input logic [127:0] key, input string what);
    for (int word = 0; word < 4; word++) begin
      write_expect(KEY_CUR0 + 8'(4 * word), key_word(key, word), 1'b0, $sformatf("%s KEY_CUR%0d", what, word));
    end
  endtask

  // reads of every mapped register
  task automatic test_id_and_map();
    read_expect(ID, wrong_expectation ? 32'h4C4C4302 : 32'h4C4C4301, "ID");
    read_expect(CTRL, 32'd0, "CTRL after reset");
    read_expect(STATUS, 32'd0, "STATUS after reset");
    read_expect(LFSR_SEED, 32'h1, "LFSR_SEED after reset");
    read_expect(ERR_INJ, 32'd0, "ERR_INJ after reset");
    for (int word = 0; word < 4; word++) begin
      read_expect(CNT_TAG_CE + 8'(4 * word), 32'd0, $sformatf("counter %0d after reset", word));
    end
    write_expect(ID, 32'hFFFF_FFFF, 1'b1, "write of ID refused");
    read_expect(ID, 32'h4C4C4301, "ID after the refused write");
  endtask

  // ERROR responses: size, unmapped and unaligned addresses
  task automatic test_errors();
    logic [31:0] rdata;
    logic error;
    transfer(ID, 1'b0, 3'd1, 32'd0, rdata, error, "halfword read of ID");
    check(error, "halfword read of ID: ERROR");
    transfer(ID, 1'b0, 3'd0, 32'd0, rdata, error, "byte read of ID");
    check(error, "byte read of ID: ERROR");
    transfer(LFSR_SEED, 1'b1, 3'd3, 32'h55, rdata, error, "doubleword write of LFSR_SEED");
    check(error, "doubleword write of LFSR_SEED: ERROR");
    read_expect(LFSR_SEED, 32'h1, "LFSR_SEED after the refused wide write");
    check(seed_valid_count == 0, "no seed pulse from the refused write");
    for (int i = 0; i < 4; i++) begin
      logic [7:0] addr;
      addr = (i == 0) ? 8'h0C : (i == 1) ? 8'h48 : (i == 2) ? 8'h80 : 8'hFC;
      transfer(addr, 1'b0, 3'd2, 32'd0, rdata, error, $sformatf("read of unmapped %02h", addr));
      check(error, $sformatf("read of unmapped %02h: ERROR", addr));
      write_expect(addr, 32'h1234, 1'b1, $sformatf("write of unmapped %02h", addr));
    end
    transfer(8'h05, 1'b0, 3'd2, 32'd0, rdata, error, "unaligned read of CTRL");
    check(error, "unaligned read of CTRL: ERROR");
  endtask

  // IDLE and BUSY get OKAY with no wait; a transfer without HREADY is not taken
  task automatic test_idle_busy();
    logic [31:0] seed_before;
    read_value(LFSR_SEED, seed_before);
    ahb_hsel = 1'b1;
    ahb_haddr = LFSR_SEED;
    ahb_hwrite = 1'b1;
    ahb_htrans = IDLE;
    @(negedge hclk);
    ahb_hwdata = 32'hDEAD_0001;
    check(ahb_hreadyout && !ahb_hresp, "IDLE: OKAY with no wait");
    ahb_htrans = BUSY;
    @(negedge hclk);
    ahb_hwdata = 32'hDEAD_0002;
    check(ahb_hreadyout && !ahb_hresp, "BUSY: OKAY with no wait");
    ahb_htrans = SEQ;
    hready_low = 1'b1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    hready_low = 1'b0;
    ahb_hwdata = 32'hDEAD_0003;
    check(ahb_hreadyout && !ahb_hresp, "SEQ with HREADY low: not taken");
    @(negedge hclk);
    read_expect(LFSR_SEED, seed_before, "LFSR_SEED unchanged by IDLE, BUSY and an untaken SEQ");
  endtask

  // KEY_CUR window, EN rule, REKEY rule, KEY_NEXT while rekeying
  task automatic test_keys();
    write_expect(KEY_CUR0, 32'h1111_1111, 1'b1, "KEY_CUR0 before init_done refused");
    check(key_cur == 128'd0, "key_cur unchanged by the refused write");
    write_expect(CTRL, 32'h1, 1'b1, "EN with no KEY_CUR word refused");
    write_expect(CTRL, 32'h3, 1'b1, "EN and REKEY with no key refused");
    @(negedge clk);
    init_done = 1'b1;
    to_hclk();
    read_expect(STATUS, 32'h4, "STATUS init done");
    for (int word = 0; word < 4; word++) begin
      logic [31:0] rdata;
      logic error;
      transfer(KEY_CUR0 + 8'(4 * word), 1'b1, 3'd1, 32'hFFFF_FFFF, rdata, error, $sformatf("halfword write of KEY_CUR%0d", word));
      check(error, $sformatf("halfword write of KEY_CUR%0d: ERROR", word));
      write_expect(KEY_CUR0 + 8'(4 * word) + 8'd2, 32'hFFFF_FFFF, 1'b1, $sformatf("unaligned write of KEY_CUR%0d", word));
    end
    check(key_cur == 128'd0, "key_cur unchanged by the bad accesses");
    for (int word = 0; word < 3; word++) begin
      write_expect(KEY_CUR0 + 8'(4 * word), key_word(KEY_A, word), 1'b0, $sformatf("KEY_CUR%0d", word));
    end
    write_expect(CTRL, 32'h1, 1'b1, "EN with three KEY_CUR words refused");
    check(!cfg_en, "cfg_en low after the refused EN");
    write_expect(CTRL, 32'h0, 1'b0, "EN 0 before the key is complete");
    write_expect(KEY_CUR0 + 8'd12, key_word(KEY_A, 3), 1'b0, "KEY_CUR3");
    check(key_cur == KEY_A, $sformatf("key_cur %032h", key_cur));
    read_expect(KEY_CUR0, 32'd0, "KEY_CUR0 reads 0");
    read_expect(KEY_CUR0 + 8'd12, 32'd0, "KEY_CUR3 reads 0");
    write_expect(CTRL, 32'h2, 1'b1, "REKEY with EN 0 refused");
    check(rekey_start_count == 0, "no rekey_start from refused writes");
    write_expect(CTRL, 32'h1, 1'b0, "EN with all four KEY_CUR words");
    check(cfg_en, "cfg_en high");
    read_expect(CTRL, 32'h1, "CTRL reads EN");
    write_expect(ID, 32'h0, 1'b1, "write of 0 to ID refused");
    check(cfg_en, "cfg_en kept by the ID write");
    for (int word = 0; word < 4; word++) begin
      write_expect(KEY_CUR0 + 8'(4 * word), 32'hFFFF_FFFF, 1'b1, $sformatf("KEY_CUR%0d after EN refused", word));
    end
    write_expect(CTRL, 32'h0, 1'b0, "EN 0");
    check(!cfg_en, "cfg_en low");
    write_expect(KEY_CUR0 + 8'd8, 32'hFFFF_FFFF, 1'b1, "KEY_CUR2 after EN refused with EN 0 again");
    check(key_cur == KEY_A, "key_cur unchanged by the locked writes");
    write_expect(CTRL, 32'h1, 1'b0, "EN again");

    // next key and REKEY
    for (int word = 0; word < 4; word++) begin
      write_expect(KEY_NEXT0 + 8'(4 * word), key_word(KEY_B, word), 1'b0, $sformatf("KEY_NEXT%0d", word));
    end
    check(key_next == KEY_B, $sformatf("key_next %032h", key_next));
    read_expect(KEY_NEXT0 + 8'd4, 32'd0, "KEY_NEXT1 reads 0");
    @(negedge clk);
    rekey_busy = 1'b1;
    to_hclk();
    write_expect(CTRL, 32'h3, 1'b1, "REKEY while busy refused");
    for (int word = 0; word < 4; word++) begin
      write_expect(KEY_NEXT0 + 8'(4 * word), 32'h5555_5555, 1'b1, $sformatf("KEY_NEXT%0d while rekeying refused", word));
    end
    check(key_next == KEY_B, "key_next unchanged while rekeying");
    read_expect(STATUS, 32'h5, "STATUS busy and init done");
    @(negedge clk);
    rekey_busy = 1'b0;
    to_hclk();
    write_expect(CTRL, 32'h2, 1'b1, "REKEY with EN written 0 refused");
    check(cfg_en, "cfg_en kept by the refused REKEY write");
    check(rekey_start_count == 0, "no rekey_start yet");
    write_expect(CTRL, 32'h3, 1'b0, "REKEY with EN 1, not busy");
    check(rekey_start_count == 1, $sformatf("one rekey_start pulse (%0d)", rekey_start_count));
    read_expect(CTRL, 32'h1, "REKEY reads 0");
    @(negedge clk);
    rekey_busy = 1'b1;
    epoch = 1'b1;
    to_hclk();
    read_expect(STATUS, 32'h7, "STATUS busy, epoch 1, init done");
    pulse_rekey_done();
    rekey_busy = 1'b0;
    check(key_cur == KEY_B, $sformatf("key_cur takes key_next at rekey_done: %032h", key_cur));
    read_expect(STATUS, 32'h6, "STATUS epoch 1, init done");

    // second rekeying with every key bit flipped, words in reverse order
    for (int word = 3; word >= 0; word--) begin
      write_expect(KEY_NEXT0 + 8'(4 * word), key_word(~KEY_B, word), 1'b0, $sformatf("second KEY_NEXT%0d", word));
    end
    write_expect(CTRL, 32'h3, 1'b0, "second REKEY");
    check(rekey_start_count == 2, "second rekey_start pulse");
    pulse_rekey_done();
    check(key_cur == ~KEY_B, $sformatf("key_cur takes the second key: %032h", key_cur));
  endtask

  // bad size or unaligned: ERROR and no effect on any register
  task automatic test_bad_access();
    logic [127:0] key_cur_before;
    logic [127:0] key_next_before;
    logic [31:0] seed_before;
    logic [31:0] rdata;
    logic error;
    int pulses;
    key_cur_before = key_cur;
    key_next_before = key_next;
    seed_before = lfsr_seed;
    pulses = rekey_start_count + seed_valid_count;
    for (int word = 0; word < 18; word++) begin
      logic [7:0] addr;
      addr = 8'(4 * word);
      if (addr == 8'h0C) continue;
      transfer(addr, 1'b1, 3'd1, 32'hFFFF_FFFF, rdata, error, $sformatf("halfword write of %02h", addr));
      check(error, $sformatf("halfword write of %02h: ERROR", addr));
      transfer(addr, 1'b1, 3'd0, 32'hFFFF_FFFF, rdata, error, $sformatf("byte write of %02h", addr));
      check(error, $sformatf("byte write of %02h: ERROR", addr));
      write_expect(addr + 8'd1, 32'hFFFF_FFFF, 1'b1, $sformatf("unaligned write of %02h", addr));
      write_expect(addr + 8'd2, 32'hFFFF_FFFF, 1'b1, $sformatf("unaligned write of %02h", addr + 8'd2));
      transfer(addr + 8'd3, 1'b0, 3'd2, 32'd0, rdata, error, $sformatf("unaligned read of %02h", addr + 8'd3));
      check(error, $sformatf("unaligned read of %02h: ERROR", addr + 8'd3));
    end
    check(cfg_en && key_cur == key_cur_before && key_next == key_next_before, "EN and keys kept by bad accesses");
    check(lfsr_seed == seed_before && inj_bits == 2'd0 && !inj_data, "seed and ERR_INJ kept by bad accesses");
    check(rekey_start_count + seed_valid_count == pulses, "no pulse from bad accesses");
  endtask

  // saturating counters, cleared by any write
  task automatic set_events(input logic [3:0] tag_ce, input logic [3:0] tag_ue, input logic [3:0] data_ce, input logic [3:0] data_ue);
    ev_tag_ce = tag_ce;
    ev_tag_ue = tag_ue;
    ev_data_ce = data_ce;
    ev_data_ue = data_ue;
  endtask

  task automatic test_counters();
    int elapsed;
    logic [31:0] rdata;

    // 7 events a cycle, the counters starting one cycle apart, so that a
    // counter that took another's value would differ
    @(negedge clk);
    set_events(4'd7, 4'd0, 4'd0, 4'd0);
    for (int cycle = 1; cycle < 10; cycle++) begin
      @(negedge clk);
      if (cycle == 1) ev_tag_ue = 4'd7;
      if (cycle == 2) ev_data_ce = 4'd7;
      if (cycle == 3) ev_data_ue = 4'd7;
    end
    @(negedge clk);
    set_events(4'd0, 4'd0, 4'd0, 4'd0);
    to_hclk();
    read_expect(CNT_TAG_CE, 32'd70, "CNT_TAG_CE 10 cycles of 7");
    read_expect(CNT_TAG_CE + 8'd4, 32'd63, "CNT_TAG_UE 9 cycles of 7");
    read_expect(CNT_TAG_CE + 8'd8, 32'd56, "CNT_DATA_CE 8 cycles of 7");
    read_expect(CNT_TAG_CE + 8'd12, 32'd49, "CNT_DATA_UE 7 cycles of 7");

    // 8200 cycles of 8 events pass 65535
    @(negedge clk);
    set_events(4'd8, 4'd8, 4'd8, 4'd8);
    clk_cycles(8200);
    to_hclk();
    for (int word = 0; word < 4; word++) begin
      read_expect(CNT_TAG_CE + 8'(4 * word), 32'hFFFF, $sformatf("counter %0d saturates while counting", word));
    end
    set_events(4'd0, 4'd0, 4'd0, 4'd0);
    read_expect(CNT_TAG_CE, 32'hFFFF, "CNT_TAG_CE holds at 65535");

    // each clear leaves the other three counters as they are
    begin
      logic [15:0] expected [4];
      for (int word = 0; word < 4; word++) begin
        expected[word] = 16'hFFFF;
      end
      for (int cleared = 3; cleared >= 0; cleared--) begin
        write_expect(CNT_TAG_CE + 8'(4 * cleared), 32'hFFFF_FFFF, 1'b0, $sformatf("clear counter %0d with any value", cleared));
        expected[cleared] = 16'd0;
        for (int word = 0; word < 4; word++) begin
          read_expect(CNT_TAG_CE + 8'(4 * word), {16'd0, expected[word]}, $sformatf("counter %0d after the clear of counter %0d", word, cleared));
        end
      end
    end

    // A read of a counting register returns the count of the access, held
    // while the answer crosses to hclk: at least 2 hclk cycles (5 ns) older
    // than the end of the transfer.
    @(negedge clk);
    ev_tag_ce = 4'd1;
    elapsed = clk_count;
    to_hclk();
    read_value(CNT_TAG_CE, rdata);
    elapsed = clk_count - elapsed;
    ev_tag_ce = 4'd0;
    check(int'(rdata) + 5000 / clk_ps <= elapsed && rdata > 0, $sformatf("read of a counting counter: %0d after %0d cycles", rdata, elapsed));
    write_expect(CNT_TAG_CE, 32'd0, 1'b0, "clear CNT_TAG_CE");
  endtask

  // ERR_INJ armed by a write, cleared by inj_taken
  task automatic test_err_inj();
    write_expect(ERR_INJ, 32'h12, 1'b0, "ERR_INJ 2 bits, data");
    check(inj_bits == 2'd2 && inj_data, "inj_bits 2, inj_data 1");
    read_expect(ERR_INJ, 32'h12, "ERR_INJ reads back");
    pulse_inj_taken();
    check(inj_bits == 2'd0 && !inj_data, "ERR_INJ cleared by inj_taken");
    read_expect(ERR_INJ, 32'h0, "ERR_INJ reads 0 once applied");
    write_expect(ERR_INJ, 32'h1, 1'b0, "ERR_INJ 1 bit, tag");
    check(inj_bits == 2'd1 && !inj_data, "inj_bits 1, inj_data 0");
    write_expect(ERR_INJ, 32'h13, 1'b1, "ERR_INJ 3 bits refused");
    check(inj_bits == 2'd1 && !inj_data, "ERR_INJ kept after the refused write");
    pulse_inj_taken();
    check(inj_bits == 2'd0, "ERR_INJ cleared again");
  endtask

  // LFSR_SEED: a non-zero write loads and pulses, a zero write is ignored
  task automatic test_seed();
    int pulses;
    pulses = seed_valid_count;
    write_expect(LFSR_SEED, 32'hACE1_2345, 1'b0, "LFSR_SEED write");
    check(lfsr_seed == 32'hACE1_2345, "lfsr_seed loaded");
    check(seed_valid_count == pulses + 1, "one lfsr_seed_valid pulse");
    write_expect(LFSR_SEED, 32'd0, 1'b0, "LFSR_SEED zero write");
    check(lfsr_seed == 32'hACE1_2345, "lfsr_seed kept by the zero write");
    check(seed_valid_count == pulses + 1, "no pulse for the zero write");
    read_expect(LFSR_SEED, 32'hACE1_2345, "LFSR_SEED reads the seed");
  endtask

  // sticky tag UE flag, first place recorded, ahb_irq
  task automatic test_sticky();
    logic [31:0] status;
    logic error;
    check(!ahb_irq, "ahb_irq low before any tag UE");
    pulse_tue(3'd5, 8'hA7, 1'b1);
    pulse_tue(3'd2, 8'h13, 1'b0);
    repeat (3) @(negedge hclk);
    check(ahb_irq, "ahb_irq high after a tag UE");
    hrst_n = 1'b0;
    @(negedge hclk);
    check(!ahb_irq, "ahb_irq low from the first edge of an hclk reset");
    @(negedge hclk);
    hrst_n = 1'b1;
    repeat (3) @(negedge hclk);
    check(ahb_irq, "ahb_irq high again after the hclk reset");
    read_value(STATUS, status);
    check(status[3] && status[6:4] == 3'd5 && status[14:7] == 8'hA7 && status[15], $sformatf("STATUS keeps the first tag UE: %08h", status));
    transfer(STATUS, 1'b0, 3'd2, 32'hFFFF_FFFF, status, error, "STATUS read with HWDATA all ones");
    check(status[3], "flag kept by a read");
    write_expect(STATUS, 32'hFFFF_FFF7, 1'b0, "STATUS write without bit 3");
    write_expect(LFSR_SEED, 32'h0000_0008, 1'b0, "LFSR_SEED write with bit 3");
    write_expect(CNT_TAG_CE, 32'hFFFF_FFFF, 1'b0, "counter clear with bit 3");
    read_value(STATUS, status);
    check(status[3], "flag kept without bit 3");
    write_expect(STATUS, 32'h8, 1'b0, "STATUS write 1 to bit 3");
    read_value(STATUS, status);
    check(!status[3], "flag cleared");
    repeat (3) @(negedge hclk);
    check(!ahb_irq, "ahb_irq low after the clear");
    pulse_tue(3'd2, 8'h13, 1'b0);
    read_value(STATUS, status);
    check(status[3] && status[6:4] == 3'd2 && status[14:7] == 8'h13 && !status[15], $sformatf("STATUS records the next tag UE: %08h", status));
  endtask

  // reset of hclk alone at every point of a write: the bus is free after it,
  // the write is done whole or not at all, the next transfers are answered right
  task automatic test_hclk_reset(input string label);
    logic [31:0] old_seed;
    logic [31:0] new_seed;
    logic [31:0] rdata;
    logic [127:0] key_before;
    logic en_before;
    bit ready_ok;
    key_before = key_cur;
    en_before = cfg_en;
    for (int offset = 0; offset < 14; offset++) begin
      read_value(LFSR_SEED, old_seed);
      new_seed = 32'h5EED_0000 + 32'(offset);
      address_phase(LFSR_SEED, 1'b1, 3'd2);
      ahb_hwdata = new_seed;
      repeat (offset) @(negedge hclk);
      hrst_n = 1'b0;
      ahb_hwdata = 32'd0;
      repeat (2) @(negedge hclk);
      ready_ok = ahb_hreadyout && !ahb_hresp;
      hrst_n = 1'b1;
      check(ready_ok, $sformatf("%s hclk reset at %0d: HREADYOUT high in reset", label, offset));
      read_value(LFSR_SEED, rdata);
      check(rdata == old_seed || rdata == new_seed, $sformatf("%s hclk reset at %0d: seed %08h is old %08h or new %08h", label, offset, rdata, old_seed, new_seed));
      check(lfsr_seed == rdata, $sformatf("%s hclk reset at %0d: lfsr_seed matches the read", label, offset));
      read_expect(ID, 32'h4C4C4301, $sformatf("%s hclk reset at %0d: ID", label, offset));
      write_expect(LFSR_SEED, 32'hC0DE_0000 + 32'(offset), 1'b0, $sformatf("%s hclk reset at %0d: write after", label, offset));
      read_expect(LFSR_SEED, 32'hC0DE_0000 + 32'(offset), $sformatf("%s hclk reset at %0d: read after", label, offset));
    end
    check(key_cur == key_before && cfg_en == en_before, "clk registers kept by hclk resets");

    // reset during the return to zero, new transfer at once
    for (int offset = 0; offset < 6; offset++) begin
      write_expect(LFSR_SEED, 32'hABC0_0000 + 32'(offset), 1'b0, "write before reset");
      repeat (offset) @(negedge hclk);
      hrst_n = 1'b0;
      repeat (2) @(negedge hclk);
      hrst_n = 1'b1;
      read_expect(CTRL, {31'd0, en_before}, $sformatf("%s hclk reset %0d after a write: CTRL", label, offset));
      read_expect(LFSR_SEED, 32'hABC0_0000 + 32'(offset), $sformatf("%s hclk reset %0d after a write: seed", label, offset));
    end
  endtask

  // reset of clk alone during a transfer: no answer while clk is in reset,
  // then the access is done by the reset registers
  task automatic test_clk_reset();
    logic [31:0] rdata;
    logic error;
    bit held;

    // reset before the request reaches clk, held for 60 clk cycles
    address_phase(CTRL, 1'b0, 3'd2);
    @(negedge clk);
    rst_n = 1'b0;
    init_done = 1'b0;
    held = 1'b1;
    repeat (60) begin
      @(negedge clk);
      held &= !ahb_hreadyout;
    end
    rst_n = 1'b1;
    to_hclk();
    check(held, "clk reset: HREADYOUT low while clk is in reset");
    data_phase(32'd0, rdata, error, "read of CTRL across a clk reset");
    check(!error && rdata == 32'd0, $sformatf("clk reset: CTRL reads %08h after the reset", rdata));
    check(!cfg_en && key_cur == 128'd0 && key_next == 128'd0, "clk reset: EN and keys cleared");
    check(!ahb_irq, "clk reset: ahb_irq low");
    read_expect(STATUS, {30'd0, epoch, 1'b0}, "clk reset: STATUS cleared but for the epoch input");
    read_expect(CNT_TAG_CE + 8'd4, 32'd0, "clk reset: CNT_TAG_UE cleared");
    read_expect(LFSR_SEED, 32'h1, "clk reset: LFSR_SEED back to 1");
    write_expect(CTRL, 32'h1, 1'b1, "clk reset: EN refused until the key is loaded");

    // reset at every point of a write: one answer, OKAY, the write done at
    // most once, and the port answers the next transfers right
    for (int offset = 0; offset < 32; offset++) begin
      int pulses;
      logic [31:0] seed;
      seed = 32'h5EED_1000 + 32'(offset);
      pulses = seed_valid_count;
      address_phase(LFSR_SEED, 1'b1, 3'd2);
      ahb_hwdata = seed;
      repeat (offset) @(negedge clk);
      reset_clk(4 + 8 * (offset % 2));
      wait_cycles = 0;
      while (!ahb_hreadyout && wait_cycles < 400) begin
        @(negedge hclk);
        wait_cycles++;
      end
      check(ahb_hreadyout && !ahb_hresp, $sformatf("clk reset at %0d: transfer ends with OKAY", offset));
      read_expect(ID, 32'h4C4C4301, $sformatf("clk reset at %0d: ID", offset));
      check(seed_valid_count - pulses <= 1, $sformatf("clk reset at %0d: write done at most once (%0d)", offset, seed_valid_count - pulses));
      check(lfsr_seed == 32'h1 || lfsr_seed == seed, $sformatf("clk reset at %0d: seed %08h is the reset value or the write", offset, lfsr_seed));
      write_expect(ERR_INJ, 32'h11, 1'b0, $sformatf("clk reset at %0d: write after", offset));
      read_expect(ERR_INJ, 32'h11, $sformatf("clk reset at %0d: read after", offset));
    end

    // EN needs every KEY_CUR word since the reset: each one left out in turn
    for (int missing = 3; missing >= 0; missing--) begin
      reset_clk(4);
      @(negedge clk);
      init_done = 1'b1;
      to_hclk();
      for (int word = 3; word >= 0; word--) begin
        if (word != missing) begin
          write_expect(KEY_CUR0 + 8'(4 * word), key_word(KEY_A, word), 1'b0, $sformatf("after clk reset KEY_CUR%0d", word));
        end
      end
      read_expect(KEY_CUR0 + 8'(4 * missing), 32'd0, $sformatf("read of KEY_CUR%0d, which does not count as written", missing));
      write_expect(CTRL, 32'h1, 1'b1, $sformatf("EN without KEY_CUR%0d refused", missing));
    end

    // the last word completes the key; key writes leave the counters alone
    @(negedge clk);
    set_events(4'd1, 4'd2, 4'd3, 4'd4);
    clk_cycles(1);
    set_events(4'd0, 4'd0, 4'd0, 4'd0);
    to_hclk();
    write_expect(KEY_CUR0, key_word(KEY_A, 0), 1'b0, "after clk reset KEY_CUR0");
    for (int word = 0; word < 4; word++) begin
      read_expect(CNT_TAG_CE + 8'(4 * word), 32'(word + 1), $sformatf("counter %0d kept by the key writes", word));
    end
    write_expect(CTRL, 32'h1, 1'b0, "EN after the key is loaded again");
    check(cfg_en && key_cur == KEY_A, "EN and key back after clk reset");

    // writes to other registers leave the counters alone
    write_expect(STATUS, 32'h8, 1'b0, "STATUS write");
    write_expect(ERR_INJ, 32'h0, 1'b0, "ERR_INJ write");
    write_expect(LFSR_SEED, 32'h1234_5678, 1'b0, "LFSR_SEED write");
    for (int word = 0; word < 4; word++) begin
      write_expect(KEY_NEXT0 + 8'(4 * word), 32'h0, 1'b0, $sformatf("KEY_NEXT%0d write", word));
    end
    for (int word = 0; word < 4; word++) begin
      read_expect(CNT_TAG_CE + 8'(4 * word), 32'(word + 1), $sformatf("counter %0d kept by writes elsewhere", word));
    end
  endtask

  // watchdog: 2 ms of simulated time
  initial begin
    #2000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    wrong_expectation = $test$plusargs("wrong_expectation");
    repeat (4) @(negedge hclk);
    hrst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge hclk);

    test_id_and_map();
    test_errors();
    test_idle_busy();
    test_keys();
    test_bad_access();
    test_counters();
    test_err_inj();
    test_seed();
    test_sticky();
    test_hclk_reset($sformatf("clk %0d ps:", clk_ps));

    // An acknowledge of the abandoned request outlasts the hclk reset when
    // clk is slower; the hold-off after the reset covers it.
    clk_half = 1.0;
    test_hclk_reset("clk 2 ns:");
    clk_half = clk_ps * 0.0005;

    test_clk_reset();

    $display("FIGURE longest_wait_hclk %0d", longest_wait);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
