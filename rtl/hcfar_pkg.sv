// Haworthia-CFAR sizes and shared field positions
package hcfar_pkg;

  // datapath size
  localparam int LANES = 8;
  localparam int PIXELS = 512;
  localparam int SLICES = 32;
  localparam int VOXEL_W = 12;
  localparam int BEAT_VOXELS = 8;
  localparam int BEAT_W = BEAT_VOXELS * VOXEL_W;
  localparam int BEATS_PER_PIXEL = SLICES / BEAT_VOXELS;
  localparam int TILES = 4;
  localparam int MAX_ROWS = 480;

  // field widths
  localparam int X_W = 9;
  localparam int ROW_W = 9;
  localparam int SLICE_W = 5;
  localparam int SUM_W = 16;
  localparam int WSUM_W = 20;
  localparam int FACTOR_W = 16;
  localparam int RANGE_W = 13;
  localparam int LABEL_W = 9;
  localparam int LABELS = 512;
  localparam int COUNT_W = 18;

  // stream widths
  localparam int RANGE_WORD_W = 32;
  localparam int OBJ_W = 128;
  localparam int STS_W = 96;

  // CFAR modes
  localparam logic [1:0] MODE_CA = 2'd0;
  localparam logic [1:0] MODE_GO = 2'd1;
  localparam logic [1:0] MODE_SO = 2'd2;

  // BIST command bus, one for each group of SRAM wrappers
  localparam int BIST_ADDR_W = 9;
  localparam int BC_EN = 0;
  localparam int BC_WE = 1;
  localparam int BC_RE = 2;
  localparam int BC_RE_B = 3;
  localparam int BC_CLEAR = 4;
  localparam int BC_VALUE = 5;
  localparam int BC_CHECKER = 6;
  localparam int BC_ADDR = 7;
  localparam int BIST_CMD_W = BC_ADDR + BIST_ADDR_W;
  localparam int BIST_MACROS = 18;

  // BIST groups, run one after another: tiles 0 and 3, tiles 1 and 2, then the
  // label store, parent table and statistics macros
  localparam int BIST_GROUPS = 3;
  localparam int BIST_GROUP_W = 2;
  localparam logic [BIST_GROUP_W-1:0] BIST_TILE_GROUP [4] = '{2'd0, 2'd1, 2'd1, 2'd0};
  localparam logic [BIST_GROUP_W-1:0] BIST_LABELER_GROUP = 2'd2;
  localparam logic [BIST_GROUP_W-1:0] BIST_STATISTICS_GROUP = 2'd2;

  // fail bits of a group's macros: tile t macro m is bit 3t+m, then label
  // store, parent table and the four statistics macros
  function automatic logic [BIST_MACROS-1:0] bist_group_macros(input logic [BIST_GROUP_W-1:0] group);
    logic [BIST_MACROS-1:0] macros;
    macros = '0;
    for (int t = 0; t < 4; t++) begin
      if (BIST_TILE_GROUP[t] == group) begin
        macros[3 * t +: 3] = '1;
      end
    end
    if (BIST_LABELER_GROUP == group) begin
      macros[13:12] = '1;
    end
    if (BIST_STATISTICS_GROUP == group) begin
      macros[17:14] = '1;
    end
    return macros;
  endfunction

  // Signature of a group's command bus: every cycle whose command has BC_EN set
  // is shifted in bit by bit, low bit first, through the CRC-16 polynomial
  // x^16 + x^12 + x^5 + 1 from zero. BIST_SIGNATURE is that of one clear cycle,
  // the whole march and the drain (model/hcfar_model.py, bist_signature).
  localparam int BIST_SIGNATURE_W = 16;
  localparam logic [BIST_SIGNATURE_W-1:0] BIST_SIGNATURE = 16'h2F18;

  function automatic logic [BIST_SIGNATURE_W-1:0] bist_signature_step(input logic [BIST_SIGNATURE_W-1:0] signature,
                                                                     input logic [BIST_CMD_W-1:0] command);
    logic [BIST_SIGNATURE_W-1:0] next;
    next = signature;
    for (int i = 0; i < BIST_CMD_W; i++) begin
      next = {next[BIST_SIGNATURE_W-2:0], 1'b0} ^ ((next[BIST_SIGNATURE_W-1] ^ command[i]) ? 16'h1021 : 16'h0000);
    end
    return next;
  endfunction

  // Signature of the operations at a wrapper's BIST pins. Each cycle with an
  // operation at the pins folds the word below through bist_signature_step, and
  // the clear command sets it to zero. BIST_WRAPPER_SIGNATURE is that of one
  // whole march at a single-port wrapper, BIST_WRAPPER_SIGNATURE_2P at the
  // two-port one (model/hcfar_model.py, bist_wrapper_signature).
  localparam logic [BIST_SIGNATURE_W-1:0] BIST_WRAPPER_SIGNATURE = 16'h3143;
  localparam logic [BIST_SIGNATURE_W-1:0] BIST_WRAPPER_SIGNATURE_2P = 16'hF6DD;

  function automatic logic [BIST_CMD_W-1:0] bist_pins_word(input logic en, input logic a_men, input logic a_wen,
                                                           input logic a_ren, input logic b_men, input logic even,
                                                           input logic odd, input logic [BIST_ADDR_W-1:0] addr);
    return {addr, odd, even, b_men, a_ren, a_wen, a_men, en};
  endfunction

endpackage
