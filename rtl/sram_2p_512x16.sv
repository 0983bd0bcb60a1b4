// 512x16 two-port SRAM with read registers and BIST pattern checker
//
// BIST works as in sram_512x64: the command is registered next to the macro,
// writes and BC_RE reads go through port A, BC_RE_B reads go through port B,
// and the read register of the port that was read is compared three cycles
// after the command. Port B's functional accesses are ignored during BIST
// like port A's. The signature folds both ports' operations, so it has a
// value of its own.
module sram_2p_512x16
  import hcfar_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  a_men,
  input  logic                  a_wen,
  input  logic                  a_ren,
  input  logic [8:0]            a_addr,
  input  logic [15:0]           a_din,
  input  logic [15:0]           a_bm,
  output logic [15:0]           a_dout,
  input  logic                  b_men,
  input  logic                  b_wen,
  input  logic                  b_ren,
  input  logic [8:0]            b_addr,
  input  logic [15:0]           b_din,
  input  logic [15:0]           b_bm,
  output logic [15:0]           b_dout,
  input  logic [BIST_CMD_W-1:0] bist_cmd,
  output logic                  bist_fail
);

  localparam int WIDTH = 16;

  logic [WIDTH-1:0] macro_a_dout;
  logic [WIDTH-1:0] macro_b_dout;

  // clock gates
  // One read gate serves both read registers, since a port's output changes
  // only after its own read and the other port's register reloads its value.
  logic read_issued;
  logic bist_active;
  logic read_clk;
  logic bist_clk;
  logic bist_en;
  logic bist_a_ren;
  logic bist_b_men;
  logic check_macro;
  logic check_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (a_men & a_ren) | (b_men & b_ren) | bist_a_ren | bist_b_men;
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
  // Operation pins and the clear are reset as in sram_512x64; address and
  // pattern are not.
  logic       bist_a_men;
  logic       bist_a_wen;
  logic       bist_clear;
  logic [8:0] bist_addr;
  logic       bist_even;
  logic       bist_odd;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_a_men <= 1'b0;
      bist_a_wen <= 1'b0;
      bist_a_ren <= 1'b0;
      bist_b_men <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= bist_cmd[BC_EN];
      bist_a_men <= bist_cmd[BC_WE] | bist_cmd[BC_RE];
      bist_a_wen <= bist_cmd[BC_WE];
      bist_a_ren <= bist_cmd[BC_RE];
      bist_b_men <= bist_cmd[BC_RE_B];
      bist_clear <= bist_cmd[BC_CLEAR];
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_addr <= bist_cmd[BC_ADDR +: BIST_ADDR_W];
    bist_even <= bist_cmd[BC_VALUE] ^ (bist_cmd[BC_CHECKER] & bist_cmd[BC_ADDR]);
    bist_odd <= bist_cmd[BC_VALUE] ^ (bist_cmd[BC_CHECKER] & ~bist_cmd[BC_ADDR]);
  end

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({(WIDTH / 2){bist_odd, bist_even}}),
    .A_BIST_BM   ({WIDTH{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_men),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({WIDTH{1'b0}}),
    .B_BIST_BM   ({WIDTH{1'b0}})
  );

  // read registers next to the macro
  always_ff @(posedge read_clk) begin
    a_dout <= macro_a_dout;
    b_dout <= macro_b_dout;
  end

  // expected pattern follows the read to the read register
  logic port_b_macro;
  logic port_b_read;
  logic expect_even_macro;
  logic expect_odd_macro;
  logic expect_even_read;
  logic expect_odd_read;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_macro <= 1'b0;
      check_read <= 1'b0;
    end else begin
      check_macro <= bist_en & (bist_a_ren | bist_b_men);
      check_read <= check_macro;
    end
  end

  always_ff @(posedge bist_clk) begin
    port_b_macro <= bist_b_men;
    port_b_read <= port_b_macro;
    expect_even_macro <= bist_even;
    expect_odd_macro <= bist_odd;
    expect_even_read <= expect_even_macro;
    expect_odd_read <= expect_odd_macro;
  end

  // compare at the read register of the port that was read
  logic [WIDTH-1:0] read_data;
  logic             mismatch;
  logic             sticky_fail;

  assign read_data = port_b_read ? b_dout : a_dout;
  assign mismatch = |(read_data ^ {(WIDTH / 2){expect_odd_read, expect_even_read}});

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_fail <= 1'b0;
    end else if (bist_clear) begin
      sticky_fail <= 1'b0;
    end else if (check_read && mismatch) begin
      sticky_fail <= 1'b1;
    end
  end

  // signature of the operations at both ports' BIST pins
  logic [BIST_SIGNATURE_W-1:0] signature;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      signature <= '0;
    end else if (bist_clear) begin
      signature <= '0;
    end else if (bist_a_men | bist_b_men) begin
      signature <= bist_signature_step(signature, bist_pins_word(bist_en, bist_a_men, bist_a_wen, bist_a_ren,
                                                                 bist_b_men, bist_even, bist_odd, bist_addr));
    end
  end

  assign bist_fail = sticky_fail | !bist_en | (signature != BIST_WRAPPER_SIGNATURE_2P);

endmodule
