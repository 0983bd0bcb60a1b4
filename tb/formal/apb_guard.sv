// CFAR guard register never above 4 after reset, for any APB master that
// holds address, direction and data from the setup phase to the end of the
// access
import hcfar_pkg::*;

module apb_guard (
  input logic        pclk,
  input logic [11:0] paddr,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [31:0] pwdata,
  input logic        sts_req,
  input logic [95:0] sts_data,
  input logic [2:0]  power_state,
  input logic        det_live,
  input logic        det_in_reset,
  input logic        clamps_closing,
  input logic        power_event
);


  // The register file's gates make this a multiclock proof, in which pclk
  // toggles at every step, so that each step is half a pclk cycle.
  clock_toggles u_pclk_toggles (
    .clk (pclk)
  );

  // reset in the first cycle only
  logic prst_n;
  logic started = 1'b0;

  always_ff @(posedge pclk)
    started <= 1'b1;

  assign prst_n = started;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic cfg_enable;
  logic cfg_bist;
  logic [ROW_W-1:0] cfg_rows;
  logic [1:0] cfg_mode;
  logic [3:0] cfg_ref;
  logic [FACTOR_W-1:0] cfg_factor;
  logic [RANGE_W-1:0] cfg_range_step;
  logic sts_ack;
  logic det_on;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] cfg_guard;

  apb_regs dut (
    .pclk           (pclk),
    .prst_n         (prst_n),
    .cfg_rst_n      (prst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .cfg_enable     (cfg_enable),
    .cfg_bist       (cfg_bist),
    .cfg_rows       (cfg_rows),
    .cfg_mode       (cfg_mode),
    .cfg_ref        (cfg_ref),
    .cfg_guard      (cfg_guard),
    .cfg_factor     (cfg_factor),
    .cfg_range_step (cfg_range_step),
    .sts_req        (sts_req),
    .sts_data       (sts_data),
    .sts_ack        (sts_ack),
    .det_on         (det_on),
    .power_state    (power_state),
    .det_live       (det_live),
    .det_in_reset   (det_in_reset),
    .clamps_closing (clamps_closing),
    .power_event    (power_event)
  );

  // APB master: an access phase follows a setup phase or a waited cycle of
  // the same access, with the same address, direction and data
  always_ff @(posedge pclk) begin
    if (started && psel && penable) begin
      assume ($past(psel) && (!$past(penable) || !$past(pready)));
      assume (paddr == $past(paddr));
      assume (pwrite == $past(pwrite));
      assume (pwdata == $past(pwdata));
    end
  end

  always_ff @(posedge pclk) begin
    if (started)
      guard_at_most_4: assert (cfg_guard <= 3'd4);
  end

endmodule
