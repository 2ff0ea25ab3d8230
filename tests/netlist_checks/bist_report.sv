// -----------------------------------------------------------------------------
// bist_report.sv  Per-macro BIST activity and result of a bench run
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

package bist_record;

  localparam int Macros = 16;
  localparam int Words  = 32;

  // Accesses of the open window, one entry a macro at fail bit 16 + index
  bit        window;
  int        writes  [Macros];
  int        reads   [Macros];
  bit [31:0] written [Macros];
  bit [31:0] read    [Macros];
  string     name    [Macros];
  int        taps    [Macros];

  function automatic void clear();
    for (int k = 0; k < Macros; k++) begin
      writes[k]  = 0;
      reads[k]   = 0;
      written[k] = '0;
      read[k]    = '0;
    end
  endfunction

endpackage

// -----------------------------------------------------------------------------
// Tap on the pins of one macro
// -----------------------------------------------------------------------------
// The index comes from the instance name: queue q, low half 2q, high half
// 2q + 1, as in the fail field of BIST_STATUS.
module bist_tap (
  input logic       wclk,
  input logic       wen_in,
  input logic [4:0] waddr_in,
  input logic       rclk,
  input logic       ren_in,
  input logic [4:0] raddr_in
);

  int index;

  function automatic int position(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  initial begin
    string path;
    int    at;
    path  = $sformatf("%m");
    at    = position(path, "u_queue");
    index = -1;
    if (at >= 0 && path[at + 7] >= "0" && path[at + 7] <= "7") begin
      if (position(path, "u_payload_lo") > at) begin
        index = 2 * (path[at + 7] - "0");
      end else if (position(path, "u_payload_hi") > at) begin
        index = 2 * (path[at + 7] - "0") + 1;
      end
    end
    if (index < 0) begin
      $display("bist: macro %s has no queue and half in its name", path);
    end else begin
      bist_record::taps[index]++;
      bist_record::name[index] = path.substr(at, position(path, ".u_bist_tap") - 1);
    end
  end

  always @(posedge wclk) begin
    if (index >= 0 && bist_record::window && wen_in === 1'b1) begin
      bist_record::writes[index]++;
      if (!$isunknown(waddr_in)) begin
        bist_record::written[index][waddr_in] = 1'b1;
      end
    end
  end

  always @(posedge rclk) begin
    if (index >= 0 && bist_record::window && ren_in === 1'b1) begin
      bist_record::reads[index]++;
      if (!$isunknown(raddr_in)) begin
        bist_record::read[index][raddr_in] = 1'b1;
      end
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Window and report
// -----------------------------------------------------------------------------
// The window opens when a write of BIST_CTRL.START completes and closes at the
// first BIST_STATUS read that shows DONE or REFUSED. The first window that
// ends with DONE and without REFUSED is the march reported.
module bist_report;

  localparam bit [11:0] AddrBistCtrl   = 12'h004;
  localparam bit [11:0] AddrBistStatus = 12'h008;
  // March C- reads in five of its six elements and writes in five
  localparam int        Passes         = 5;

  int          marches;
  int          refused;
  bit          recorded;
  logic [31:0] status;
  int          writes  [bist_record::Macros];
  int          reads   [bist_record::Macros];
  bit [31:0]   written [bist_record::Macros];
  bit [31:0]   read    [bist_record::Macros];

  initial begin
    bist_record::clear();
    bist_record::window = 1'b0;
    status = '0;
  end

  always @(posedge phlox_iq_tb.pclk) begin
    if (phlox_iq_tb.apb_psel === 1'b1 && phlox_iq_tb.apb_penable === 1'b1 &&
        phlox_iq_tb.apb_pready === 1'b1 && phlox_iq_tb.presetn === 1'b1) begin
      if (phlox_iq_tb.apb_pwrite && phlox_iq_tb.apb_paddr == AddrBistCtrl && phlox_iq_tb.apb_pwdata[0]) begin
        bist_record::clear();
        bist_record::window = 1'b1;
      end
      if (!phlox_iq_tb.apb_pwrite && phlox_iq_tb.apb_paddr == AddrBistStatus && bist_record::window &&
          (phlox_iq_tb.apb_prdata[1] === 1'b1 || phlox_iq_tb.apb_prdata[2] === 1'b1)) begin
        bist_record::window = 1'b0;
        if (phlox_iq_tb.apb_prdata[2] === 1'b1) begin
          refused++;
        end else begin
          marches++;
          if (!recorded) begin
            recorded = 1'b1;
            status   = phlox_iq_tb.apb_prdata;
            writes   = bist_record::writes;
            reads    = bist_record::reads;
            written  = bist_record::written;
            read     = bist_record::read;
          end
        end
      end
    end
  end

  final begin
    $display("bist: %0d marches accepted, %0d starts refused, status %h", marches, refused, status);
    for (int k = 0; k < bist_record::Macros; k++) begin
      bit done;
      done = recorded && status[1] === 1'b1 && bist_record::taps[k] == 1 &&
             writes[k] >= Passes * bist_record::Words && reads[k] >= Passes * bist_record::Words &&
             written[k] == '1 && read[k] == '1;
      $display("bist: macro %2d  %s  taps %0d  writes %4d  reads %4d  words %2d/%2d  done %0d  fail %0d",
               k, bist_record::name[k], bist_record::taps[k], writes[k], reads[k], $countones(written[k]),
               $countones(read[k]), done, recorded ? status[16 + k] : 1'bx);
    end
  end

endmodule

bind phlox_iq_tb bist_report u_bist_report ();
bind fakeregfile_32x46 bist_tap u_bist_tap (.*);
