// ============================================================================
// xprop_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  logic         core_clk = 1'b0;
  logic         apb_clk  = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n  = 1'b0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [127:0] in_tdata = 'x;
  logic [15:0]  in_tkeep = 'x;
  logic         in_tlast = 1'bx;
  logic [8:0]   in_tid   = 'x;
  logic         in_tuser = 1'bx;
  logic [31:0]  time_base = 'x;
  logic         ev_tvalid;
  logic         ev_tready = 1'b1;
  logic [127:0] ev_tdata;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'bx;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  integer errors = 0;
  integer checking = 0;
  integer ready_seen = 0;

  always #0.5555 core_clk = ~core_clk;
  always #5.0 apb_clk = ~apb_clk;

  tpe dut (.*);

  // Control outputs
  always @(posedge core_clk) begin
    if (checking) begin
      if ((in_tready !== 1'b0 && in_tready !== 1'b1) || (ev_tvalid !== 1'b0 && ev_tvalid !== 1'b1)) begin
        errors = errors + 1;
        if (errors < 10)
          $display("XPROP FAIL core control unknown at %0t: in_tready=%b ev_tvalid=%b", $time, in_tready, ev_tvalid);
      end
    end
  end

  always @(posedge apb_clk) begin
    if (checking) begin
      if ((apb_pready !== 1'b0 && apb_pready !== 1'b1) || (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)) begin
        errors = errors + 1;
        if (errors < 10)
          $display("XPROP FAIL APB control unknown at %0t: pready=%b pslverr=%b", $time, apb_pready, apb_pslverr);
      end
    end
  end

  // Minimum resets, then the walk
  initial begin
    repeat (48) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    checking = 1;
    time_base = 32'd0;
    repeat (400) @(posedge core_clk);

    // One register read through the handshake
    @(posedge apb_clk);
    #1 apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h100;
    @(posedge apb_clk);
    #1 apb_penable = 1'b1;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && $time < 20000) @(posedge apb_clk);
    if ($isunknown(apb_prdata)) begin
      errors = errors + 1;
      $display("XPROP FAIL apb_prdata unknown: %h", apb_prdata);
    end
    #1 apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (10) @(posedge apb_clk);

    if (ready_seen == 0) begin
      errors = errors + 1;
      $display("XPROP FAIL in_tready never rose after the reset walk");
    end
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL %0d unknown control samples", errors);
    $finish;
  end

  always @(posedge core_clk) begin
    if (in_tready === 1'b1)
      ready_seen = 1;
  end

endmodule
