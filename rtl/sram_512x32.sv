// 512x32 single-port SRAM, read register, gates and BIST checker as in sram_512x64
module sram_512x32
  import hcfar_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  men,
  input  logic                  wen,
  input  logic                  ren,
  input  logic [8:0]            addr,
  input  logic [31:0]           din,
  input  logic [31:0]           bm,
  output logic [31:0]           dout,
  input  logic [BIST_CMD_W-1:0] bist_cmd,
  output logic                  bist_fail
);

  localparam int WIDTH = 32;

  logic [WIDTH-1:0] macro_dout;

  // clock gates
  // The macro's output changes only after a read, so the read register loads
  // in the cycle after one. The BIST registers load while their group's bus
  // carries a command and until the last one has left the compare pipeline.
  logic read_issued;
  logic bist_active;
  logic read_clk;
  logic bist_clk;
  logic bist_en;
  logic bist_ren;
  logic check_macro;
  logic check_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (men & ren) | bist_ren;
    end
  end

  assign bist_active = bist_cmd[BC_EN] | bist_en | check_macro | check_read;

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_issued),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  clock_gate u_bist_gate (
    .clk     (clk),
    .en      (bist_active),
    .test_en (scan_en),
    .gclk    (bist_clk)
  );

  // BIST command registers
  // Operation pins and the clear have DET's reset, so no macro is left in
  // BIST mode behind a closed gate. Address and pattern need none, since the
  // macro ignores them while BIST_EN is low.
  logic       bist_men;
  logic       bist_wen;
  logic       bist_clear;
  logic [8:0] bist_addr;
  logic       bist_even;
  logic       bist_odd;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= bist_cmd[BC_EN];
      bist_men <= bist_cmd[BC_WE] | bist_cmd[BC_RE] | bist_cmd[BC_RE_B];
      bist_wen <= bist_cmd[BC_WE];
      bist_ren <= bist_cmd[BC_RE] | bist_cmd[BC_RE_B];
      bist_clear <= bist_cmd[BC_CLEAR];
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_addr <= bist_cmd[BC_ADDR +: BIST_ADDR_W];
    bist_even <= bist_cmd[BC_VALUE] ^ (bist_cmd[BC_CHECKER] & bist_cmd[BC_ADDR]);
    bist_odd <= bist_cmd[BC_VALUE] ^ (bist_cmd[BC_CHECKER] & ~bist_cmd[BC_ADDR]);
  end

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({(WIDTH / 2){bist_odd, bist_even}}),
    .A_BIST_BM   ({WIDTH{1'b1}})
  );

  // read register next to the macro
  always_ff @(posedge read_clk) begin
    dout <= macro_dout;
  end

  // expected pattern follows the read to the read register
  logic expect_even_macro;
  logic expect_odd_macro;
  logic expect_even_read;
  logic expect_odd_read;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_macro <= 1'b0;
      check_read <= 1'b0;
    end else begin
      check_macro <= bist_en & bist_ren;
      check_read <= check_macro;
    end
  end

  always_ff @(posedge bist_clk) begin
    expect_even_macro <= bist_even;
    expect_odd_macro <= bist_odd;
    expect_even_read <= expect_even_macro;
    expect_odd_read <= expect_odd_macro;
  end

  // compare at the read register
  logic mismatch;
  logic sticky_fail;

  assign mismatch = |(dout ^ {(WIDTH / 2){expect_odd_read, expect_even_read}});

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_fail <= 1'b0;
    end else if (bist_clear) begin
      sticky_fail <= 1'b0;
    end else if (check_read && mismatch) begin
      sticky_fail <= 1'b1;
    end
  end

  // signature of the operations at the BIST pins
  logic [BIST_SIGNATURE_W-1:0] signature;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      signature <= '0;
    end else if (bist_clear) begin
      signature <= '0;
    end else if (bist_men) begin
      signature <= bist_signature_step(signature, bist_pins_word(bist_en, bist_men, bist_wen, bist_ren, 1'b0,
                                                                 bist_even, bist_odd, bist_addr));
    end
  end

  assign bist_fail = sticky_fail | !bist_en | (signature != BIST_WRAPPER_SIGNATURE);

endmodule
