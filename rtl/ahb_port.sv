// AHB-Lite slave side of llc_ahb, on hclk. Each transfer is held in the
// request registers and handed to the clk domain with a four-phase level
// handshake (req up, ack up, req down, ack down). The data phase waits with
// HREADYOUT low until the synchronised acknowledge returns, then ends with OKAY
// or with the two-cycle ERROR response.
module ahb_port (
  input  logic        hclk,
  input  logic        hrst_n,
  // hresetn at the pin, before its synchroniser
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        req,
  output logic [7:0]  req_addr,
  output logic        req_write,
  output logic        req_size_ok,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  logic       take;
  logic       raise;
  logic       finish;
  logic       busy;
  logic       was_reset;
  logic       done;
  logic       tail;
  logic       result_err;
  logic [2:0] settle_count;
  logic       settled;
  logic [31:0] rdata;

  // transfer start: NONSEQ or SEQ, selected, bus ready. HREADY high means
  // that this slave is idle or in the last cycle of its data phase.
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];

  // handshake steps
  assign raise = busy & ~req & ~ack & settled;
  assign finish = req & ack;

  // Hold-off after a reset of hclk alone. An acknowledge of the abandoned
  // request may still be on its way through the synchronisers. The first
  // request after the reset waits 7 hclk cycles (17.5 ns), which covers the
  // rise and fall of that acknowledge for clk periods up to about 2.5 ns.
  assign settled = &settle_count;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // Request payload, held from the raise of req until ack is seen. No reset:
  // after a reset of hclk alone the clk side may still capture the abandoned
  // request, up to 3 clk cycles (2.8 ns) after req falls. req falls at the
  // first edge in reset, and the payload loads at the next address phase, at
  // the first edge after hresetn rises at the earliest: with hresetn low for
  // two hclk edges, 2 hclk cycles (5 ns) after req falls.
  always_ff @(posedge hclk) begin
    if (take) begin
      req_addr <= ahb_haddr;
      req_write <= ahb_hwrite;
      req_size_ok <= (ahb_hsize == 3'd2);
    end
  end

  // write data is valid throughout the data phase
  always_ff @(posedge hclk) begin
    if (raise) begin
      req_wdata <= ahb_hwdata;
    end
  end

  // A master may start a transfer in the first hclk cycle after hresetn rises,
  // while hrst_n, from its two-flop synchroniser, stays low for two more edges.
  // Such a transfer is held: busy takes it in reset too, and keeps it at the
  // next reset edge (was_reset), so that HREADYOUT stays low until its request
  // has been raised, after hrst_n and the hold-off above, and answered. The pin
  // clears busy at every edge while hresetn is low, so no transfer is taken
  // while hresetn is low. A busy left from before a reset of hclk alone is
  // dropped at the first edge after the release even if hclk did not run while
  // hresetn was low, since was_reset is then low. The pin reaches busy only
  // where it changes nothing: at its release no transfer is under way (a master
  // starts none before the edge after hresetn rises), and after its assertion
  // the next edge clears busy while HREADYOUT is high from the pin.
  always_ff @(posedge hclk) begin
    was_reset <= !hrst_n;
  end

  // transfer state
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      busy <= hresetn && (take || (busy && was_reset));
      req <= 1'b0;
    end else if (finish) begin
      busy <= 1'b0;
      req <= 1'b0;
    end else if (raise) begin
      req <= 1'b1;
    end else if (take) begin
      busy <= 1'b1;
    end
  end

  // result capture, qualified by the synchronised acknowledge
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      result_err <= 1'b0;
    end else if (finish) begin
      result_err <= ack_err;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      rdata <= 32'd0;
    end else if (finish) begin
      rdata <= ack_rdata;
    end
  end

  // response cycles: done ends OKAY or starts ERROR, tail ends ERROR
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      done <= 1'b0;
      tail <= 1'b0;
    end else begin
      done <= finish;
      tail <= done & result_err;
    end
  end

  assign ahb_hreadyout = ~busy & ~(done & result_err);
  assign ahb_hresp = result_err & (done | tail);
  assign ahb_hrdata = rdata;

endmodule
