// Top of the power runs: the llc_slice bench, with a VCD of the slice between two times
module power_harness;

  llc_tb tb ();

  real dump_from_ns = 0.0;
  real dump_to_ns = 0.0;
  string dump_file = "power.vcd";

  // The slice's ports under their own names. The bench's signals stay out of the trace (a Verilator
  // fault when they are in it), and the ports are the bench's signals.
  if (1) begin : ports
    wire clk = tb.clk;
    wire rst_n = tb.rst_n;
    wire hclk = tb.hclk;
    wire hresetn = tb.hresetn;
    wire scan_en = tb.scan_en;
    wire test_mode = tb.test_mode;
    wire [47:0] scan_in = tb.scan_in;
    wire [47:0] scan_out = tb.scan_out;
    wire req_valid = tb.req_valid;
    wire req_ready = tb.req_ready;
    wire [1:0] req_op = tb.req_op;
    wire [39:0] req_addr = tb.req_addr;
    wire [3:0] req_dom = tb.req_dom;
    wire [11:0] req_id = tb.req_id;
    // An alias of this one bench signal trips the same fault; a copy at the falling edge does not,
    // and holds the beat that the rising edge takes
    logic [255:0] req_data;
    always @(negedge tb.clk)
      req_data <= tb.req_data;
    wire req_last = tb.req_last;
    wire rsp_valid = tb.rsp_valid;
    wire rsp_ready = tb.rsp_ready;
    wire [11:0] rsp_id = tb.rsp_id;
    wire [255:0] rsp_data = tb.rsp_data;
    wire rsp_last = tb.rsp_last;
    wire rsp_err = tb.rsp_err;
    wire mem_req_valid = tb.mem_req_valid;
    wire mem_req_ready = tb.mem_req_ready;
    wire [33:0] mem_req_addr = tb.mem_req_addr;
    wire [3:0] mem_req_dom = tb.mem_req_dom;
    wire [11:0] mem_req_id = tb.mem_req_id;
    wire mem_wb_valid = tb.mem_wb_valid;
    wire mem_wb_ready = tb.mem_wb_ready;
    wire [33:0] mem_wb_addr = tb.mem_wb_addr;
    wire [255:0] mem_wb_data = tb.mem_wb_data;
    wire mem_wb_last = tb.mem_wb_last;
    wire mem_wb_poison = tb.mem_wb_poison;
    wire mem_fill_valid = tb.mem_fill_valid;
    wire mem_fill_ready = tb.mem_fill_ready;
    wire [11:0] mem_fill_id = tb.mem_fill_id;
    wire [33:0] mem_fill_addr = tb.mem_fill_addr;
    wire [3:0] mem_fill_dom = tb.mem_fill_dom;
    wire [255:0] mem_fill_data = tb.mem_fill_data;
    wire mem_fill_last = tb.mem_fill_last;
    wire mem_fill_err = tb.mem_fill_err;
    wire ahb_hsel = tb.ahb_hsel;
    wire [7:0] ahb_haddr = tb.ahb_haddr;
    wire [1:0] ahb_htrans = tb.ahb_htrans;
    wire ahb_hwrite = tb.ahb_hwrite;
    wire [2:0] ahb_hsize = tb.ahb_hsize;
    wire [31:0] ahb_hwdata = tb.ahb_hwdata;
    wire ahb_hready = tb.ahb_hready;
    wire [31:0] ahb_hrdata = tb.ahb_hrdata;
    wire ahb_hreadyout = tb.ahb_hreadyout;
    wire ahb_hresp = tb.ahb_hresp;
    wire ahb_irq = tb.ahb_irq;
  end

  // The bench may not write files; this wrapper writes the VCD and ends the run at the window's end
  initial begin
    void'($value$plusargs("dump_file=%s", dump_file));
    if ($value$plusargs("dump_from_ns=%f", dump_from_ns) && $value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, power_harness);
      #(dump_to_ns - dump_from_ns);
      $dumpflush;
      $display("POWER dump %s from %0.3f ns to %0.3f ns", dump_file, dump_from_ns, dump_to_ns);
      $finish;
    end
  end

endmodule
