// ==============================================================================
// xce_tb.sv : self-checking top-level testbench of xce
// ==============================================================================

`timescale 1ns/1ps

module xce_tb;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  real    clk_period  = 1.176;
  real    apb_period  = 5.0;
  bit     clk         = 0;
  bit     apb_pclk    = 0;
  logic   rst_n       = 1;
  logic   apb_presetn = 1;
  longint cyc         = 0;
  longint apb_cyc     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
  end

  always #(clk_period / 2.0) clk = ~clk;

  // Start the APB clock a third of a period late to avoid aligned edges.
  initial begin
    #(apb_period / 3.0);
    forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
  end

  always @(posedge clk)
    cyc <= cyc + 1;

  always @(posedge apb_pclk)
    apb_cyc <= apb_cyc + 1;

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------

  logic         test_mode = 0;
  logic         scan_en   = 0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  logic         cmd_valid = 0;
  logic         cmd_ready;
  logic [127:0] cmd_data  = '0;
  logic         cmd_last  = 0;
  logic         cpl_valid;
  logic         cpl_ready = 0;
  logic [63:0]  cpl_data;
  logic         cpl_last;

  logic         m_axi_arvalid;
  logic         m_axi_arready = 0;
  logic [6:0]   m_axi_arid;
  logic [47:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid  = 0;
  logic         m_axi_rready;
  logic [6:0]   m_axi_rid     = '0;
  logic [511:0] m_axi_rdata   = '0;
  logic [1:0]   m_axi_rresp   = '0;
  logic         m_axi_rlast   = 0;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 0;
  logic [6:0]   m_axi_awid;
  logic [47:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready  = 0;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid  = 0;
  logic         m_axi_bready;
  logic [6:0]   m_axi_bid     = '0;
  logic [1:0]   m_axi_bresp   = '0;

  logic         apb_psel    = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite  = 0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  xce dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cmd_last      (cmd_last),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .cpl_last      (cpl_last),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  `include "xce_tb_memory.svh"

  // ----------------------------------------------------------------------------
  // Errors
  // ----------------------------------------------------------------------------

  int seed = 1;

  function automatic void fail(string message);
    Sim::fail($sformatf("at %0.1f ns, cycle %0d: %s", $realtime, cyc, message));
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cyc, message);
  endfunction

  `include "xce_tb_scoreboard.svh"
  `include "xce_tb_axi.svh"
  `include "xce_tb_drivers.svh"
  `include "xce_tb_tests.svh"

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  string  test_name;
  longint watchdog_ns = 200000;

  task automatic finish_run();
    if (Sim::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", Sim::errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period));
    fork
      begin
        while ($realtime < watchdog_ns)
          #1000ns;
        fail($sformatf("watchdog: %s did not finish in %0d ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
    case (test_name)
      "workload":     test_workload();
      "walks": begin
        test_walks();
        test_walks_loaded(0);
        $display("FIGURE walk_step_cycles %0d",
                 walk_step_max > loaded_step_max ? walk_step_max : loaded_step_max);
      end
      "walks_loaded": test_walks_loaded();
      "basic":        test_basic();
      "stalls":       test_stalls();
      "faults":       test_faults();
      "errors":       test_errors();
      "invalidation": test_invalidation();
      "resets":       test_resets();
      "apb":          test_apb();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
