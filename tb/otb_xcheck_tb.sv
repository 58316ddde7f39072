// Four-state check: no control output unknown after reset
`timescale 1ns/1ps

module otb_xcheck_tb;

  localparam real CLK_NS = 0.7407;
  localparam real PCLK_NS = 10.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic in_ready;
  logic out_node_valid;
  logic [511:0] out_node_data;
  logic out_node_last;
  logic out_part_valid;
  logic [127:0] out_part_data;
  logic out_part_last;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [31:0] scan_out;

  int errors = 0;
  string unknown_outputs = "";
  bit seen[string];

  otb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(128'd0),
    .in_last(1'b0),
    .out_node_valid(out_node_valid),
    .out_node_ready(1'b1),
    .out_node_data(out_node_data),
    .out_node_last(out_node_last),
    .out_part_valid(out_part_valid),
    .out_part_ready(1'b1),
    .out_part_data(out_part_data),
    .out_part_last(out_part_last),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.217;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  task automatic check_known(input string when);
    if ($isunknown(in_ready))
      report(when, "in_ready");
    if ($isunknown(out_node_valid))
      report(when, "out_node_valid");
    if ($isunknown(out_node_last))
      report(when, "out_node_last");
    if ($isunknown(out_part_valid))
      report(when, "out_part_valid");
    if ($isunknown(out_part_last))
      report(when, "out_part_last");
    if ($isunknown(apb_pready))
      report(when, "apb_pready");
    if ($isunknown(apb_pslverr))
      report(when, "apb_pslverr");
    if ($isunknown(scan_out))
      report(when, "scan_out");
  endtask

  task automatic report(input string when, input string name);
    errors++;
    if (errors <= 10)
      $error("%s is unknown %s", name, when);
    if (!seen.exists(name)) begin
      seen[name] = 1;
      unknown_outputs = {unknown_outputs, " ", name};
    end
  endtask

  // Both resets at their minimum lengths, then every output checked for 200
  // core cycles once both reset pipelines have passed
  initial begin
    #60.0;
    repeat (2)
      @(posedge clk);
    rst_n = 1'b1;
    #100.0;
    @(posedge pclk);
    presetn = 1'b1;
    repeat (8)
      @(posedge pclk);
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      check_known($sformatf("at %0.3f ns, after reset", $realtime));
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown output samples, from%s", errors, unknown_outputs);
    $finish;
  end

endmodule
