// -----------------------------------------------------------------------------
// xprop_tb.sv  Unknown control outputs after reset, from X
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module xprop_tb;

  localparam int    Queues      = 8;
  localparam real   CorePeriod  = 0.847;
  localparam real   ApbPeriod   = 10.0;
  localparam real   ResetTime   = 5 * ApbPeriod;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  // Every register and input starts unknown. Scan enable alone is held low from
  // the start, because it opens every clock gate and the functional mode needs
  // it low.
  logic          clk;
  logic          rst_n;
  logic          pclk;
  logic          presetn;
  logic [5:0]    disp_valid;
  logic [17:0]   disp_queue;
  logic [47:0]   disp_src0_tag;
  logic [47:0]   disp_src1_tag;
  logic [11:0]   disp_src_valid;
  logic [5:0]    disp_pred_last;
  logic [47:0]   disp_dst_tag;
  logic [5:0]    disp_dst_valid;
  logic [11:0]   disp_lat;
  logic [47:0]   disp_rob;
  logic [551:0]  disp_payload;
  logic [2:0]    ld_valid;
  logic [23:0]   ld_tag;
  logic          flush_valid;
  logic [7:0]    flush_rob;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic          scan_en;
  logic [15:0]   scan_in;

  wire  [39:0]   credit_count;
  wire  [7:0]    iss_valid;
  wire  [735:0]  iss_payload;
  wire  [63:0]   iss_src0_tag;
  wire  [63:0]   iss_src1_tag;
  wire  [63:0]   iss_dst_tag;
  wire  [7:0]    iss_dst_valid;
  wire  [63:0]   iss_rob;
  wire  [7:0]    train_valid;
  wire  [63:0]   train_rob;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire  [15:0]   scan_out;

  phlox_iq dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #(CorePeriod / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(ApbPeriod / 4);
    forever #(ApbPeriod / 2) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Outputs are sampled at the falling edge, half a cycle after they change.
  int  core_checks;
  int  apb_checks;
  int  unknowns;
  int  issued;
  bit  core_live;
  bit  apb_live;

  task automatic unknown(string name, int cycle);
    unknowns++;
    if (unknowns <= 20) begin
      $display("xprop: %s unknown at %0.3f ns (cycle %0d)", name, $realtime, cycle);
    end
  endtask

  int core_cycle;
  always @(negedge clk) begin
    core_cycle++;
    if (core_live) begin
      core_checks++;
      if ($isunknown(credit_count)) unknown("credit_count", core_cycle);
      if ($isunknown(iss_valid))    unknown("iss_valid", core_cycle);
      if ($isunknown(train_valid))  unknown("train_valid", core_cycle);
      for (int p = 0; p < Queues; p++) begin
        if (iss_valid[p] === 1'b1) begin
          issued++;
          if ($isunknown(iss_payload[p*92 +: 92]))  unknown($sformatf("iss_payload port %0d", p), core_cycle);
          if ($isunknown(iss_src0_tag[p*8 +: 8]))   unknown($sformatf("iss_src0_tag port %0d", p), core_cycle);
          if ($isunknown(iss_src1_tag[p*8 +: 8]))   unknown($sformatf("iss_src1_tag port %0d", p), core_cycle);
          if ($isunknown(iss_dst_tag[p*8 +: 8]))    unknown($sformatf("iss_dst_tag port %0d", p), core_cycle);
          if ($isunknown(iss_dst_valid[p]))         unknown($sformatf("iss_dst_valid port %0d", p), core_cycle);
          if ($isunknown(iss_rob[p*8 +: 8]))        unknown($sformatf("iss_rob port %0d", p), core_cycle);
        end
        if (train_valid[p] === 1'b1 && $isunknown(train_rob[p*8 +: 8])) begin
          unknown($sformatf("train_rob port %0d", p), core_cycle);
        end
      end
    end
  end

  int apb_cycle;
  always @(negedge pclk) begin
    apb_cycle++;
    if (apb_live) begin
      apb_checks++;
      if ($isunknown(apb_pready))  unknown("apb_pready", apb_cycle);
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", apb_cycle);
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0 && apb_pready === 1'b1
          && $isunknown(apb_prdata)) begin
        unknown("apb_prdata of a completed read", apb_cycle);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core traffic
  // ---------------------------------------------------------------------------
  // The sender's credits per queue, counted from credit_count
  int credits [Queues];
  always @(posedge clk) begin
    if (core_live) begin
      for (int q = 0; q < Queues; q++) begin
        credits[q] += credit_count[q*5 +: 5];
      end
    end
  end

  task automatic idle_inputs();
    disp_valid     <= '0;
    disp_queue     <= 'x;
    disp_src0_tag  <= 'x;
    disp_src1_tag  <= 'x;
    disp_src_valid <= 'x;
    disp_pred_last <= 'x;
    disp_dst_tag   <= 'x;
    disp_dst_valid <= 'x;
    disp_lat       <= 'x;
    disp_rob       <= 'x;
    disp_payload   <= 'x;
    ld_valid       <= '0;
    ld_tag         <= 'x;
    flush_valid    <= 1'b0;
    flush_rob      <= 'x;
  endtask

  // One group of six slots, each to its own queue while credit lasts. Slot k
  // names queue (first + k) and carries a single-cycle or external micro-op
  // with absent sources, so every slot is ready at dispatch.
  int rob;
  task automatic dispatch_group(int first);
    int q;
    idle_inputs();
    for (int k = 0; k < 6; k++) begin
      q = (first + k) % Queues;
      if (credits[q] > 0) begin
        credits[q]--;
        disp_valid[k]                  <= 1'b1;
        disp_queue[k*3 +: 3]           <= 3'(q);
        disp_src0_tag[k*8 +: 8]        <= 8'(rob + 1);
        disp_src1_tag[k*8 +: 8]        <= 8'(rob + 2);
        disp_src_valid[k*2 +: 2]       <= 2'b00;
        disp_pred_last[k]              <= rob[0];
        disp_dst_tag[k*8 +: 8]         <= 8'(rob + 64);
        disp_dst_valid[k]              <= rob[1];
        disp_lat[k*2 +: 2]             <= (q < 5) ? 2'd0 : 2'd3;
        disp_rob[k*8 +: 8]             <= 8'(rob % 128);
        disp_payload[k*92 +: 92]       <= {3{32'(rob * 32'h9e3779b9)}};
        rob++;
      end
    end
  endtask

  // +break=1 leaves one valid bit unknown for a cycle after reset, a bad input
  // that the check must report.
  int break_input;

  initial begin
    if (!$value$plusargs("break=%d", break_input)) begin
      break_input = 0;
    end
    scan_en = 1'b0;
    scan_in = '0;
    rst_n   = 1'b0;
    for (int q = 0; q < Queues; q++) begin
      credits[q] = 0;
    end

    // Both resets are held until the APB registers have taken their reset
    // values, and the core leaves reset first. The valid inputs stay unknown
    // until a sender under the same reset drives them low.
    #(ResetTime - 4 * CorePeriod);
    @(posedge clk);
    idle_inputs();
    repeat (4) @(posedge clk);
    rst_n     <= 1'b1;
    core_live <= 1'b1;

    // Initial credits, then traffic
    repeat (16) @(posedge clk);
    if (break_input != 0) begin
      disp_valid[0] <= 1'bx;
      @(posedge clk);
      idle_inputs();
    end
    for (int group = 0; group < 24; group++) begin
      @(posedge clk);
      dispatch_group(group);
    end
    @(posedge clk);
    idle_inputs();

    // A load tag and a flush among data that is unknown when not valid
    repeat (4) @(posedge clk);
    ld_valid <= 3'b010;
    ld_tag   <= 24'h00_41_00;
    @(posedge clk);
    idle_inputs();
    flush_valid <= 1'b1;
    flush_rob   <= 8'd200;
    @(posedge clk);
    idle_inputs();
    repeat (40) @(posedge clk);
  end

  // ---------------------------------------------------------------------------
  // APB traffic
  // ---------------------------------------------------------------------------
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    int waited;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? data : 'x;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 40);
    if (apb_pready !== 1'b1) begin
      $display("xprop: no apb_pready at address %h", address);
      unknowns++;
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 'x;
    apb_paddr   <= 'x;
    apb_pwdata  <= 'x;
  endtask

  initial begin
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    #(ResetTime);
    @(posedge pclk);
    presetn  <= 1'b1;
    apb_live <= 1'b1;
    repeat (2) @(posedge pclk);
    apb_access(1'b1, 12'h000, 32'h0000_00ff);
    apb_access(1'b0, 12'h010, 'x);
    apb_access(1'b0, 12'h3f0, 'x);
    apb_access(1'b0, 12'h100, 'x);
    apb_access(1'b0, 12'h120, 'x);
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  initial begin
    #(ResetTime + ApbPeriod * 60);
    $display("xprop: %0d core cycles and %0d APB cycles checked, %0d issues, %0d unknown",
             core_checks, apb_checks, issued, unknowns);
    if (issued == 0 || core_checks == 0 || apb_checks == 0) begin
      $display("xprop: FAIL, the checks saw no traffic");
    end else if (unknowns > 0) begin
      $display("xprop: FAIL");
    end else begin
      $display("xprop: PASS");
    end
    $finish;
  end

endmodule
