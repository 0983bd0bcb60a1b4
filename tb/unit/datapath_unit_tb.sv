// Unit testbench of the detector datapath (voxel_in to range_out)
//
// Plusargs: +stim=FILE +exp=FILE +seed=N +gap=PERCENT +stall=PERCENT.
// The stimulus holds the configuration and the beats; the expectation holds the
// range words of every stack and its frame_error. A cut section may end after
// any prefix of its words. The bench also checks that TREADY stays low for the
// whole flush pass, that pixel positions follow the words, and with no gaps or
// stalls that the input runs at one beat every BEAT_CYCLES cycles. In a
// four-state simulator it also fails on an unknown value at an output.

module datapath_unit_tb;
  import hcfar_pkg::*;

  localparam int STEPS = SLICES / LANES;
  localparam int STEP_W = $clog2(STEPS);
  localparam int TILE_LANES = LANES / TILES;
  localparam int BEAT_CYCLES = BEAT_VOXELS / LANES;
  localparam int FLUSH_CYCLES = (PIXELS + 1) * STEPS;
  localparam int MAX_BEATS = 131072;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_SECTIONS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // stream ports
  logic [BEAT_W-1:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tuser;
  logic s_axis_tready;
  logic [RANGE_WORD_W-1:0] m_range_tdata;
  logic m_range_tvalid;
  logic m_range_tlast;
  logic m_range_tuser;
  logic m_range_tready;

  // control
  logic run;
  logic in_stop;
  logic [ROW_W-1:0] cfg_rows;
  logic [1:0] cfg_mode;
  logic [3:0] cfg_ref;
  logic [2:0] cfg_guard;
  logic [FACTOR_W-1:0] cfg_factor;
  logic stack_open;
  logic input_done;
  logic frame_error_cur;
  logic datapath_idle;

  // internal buses
  logic step_valid;
  logic [STEP_W-1:0] step_index;
  logic [X_W-1:0] step_x;
  logic step_row_odd;
  logic step_row_first;
  logic step_row_second;
  logic step_write;
  logic [TILES-1:0][TILE_LANES-1:0][VOXEL_W-1:0] step_voxels;
  logic tag_push;
  logic tag_emit;
  logic tag_first;
  logic tag_last;
  logic tag_frame_error;
  logic [TILES-1:0] sum_valid;
  logic [TILES-1:0][STEP_W-1:0] sum_step;
  logic [TILES-1:0][TILE_LANES-1:0][SUM_W-1:0] sum_data;
  logic [TILES-1:0][2:0] bist_fail;
  logic det_valid;
  logic [STEP_W-1:0] det_block;
  logic [LANES-1:0] det_hit;
  logic [LANES-1:0][SUM_W-1:0] det_sum;
  logic det_emit;
  logic det_first;
  logic det_last;
  logic det_frame_error;
  logic pix_valid;
  logic pix_ready;
  logic [RANGE_WORD_W-1:0] pix_word;
  logic [X_W-1:0] pix_x;
  logic [ROW_W-1:0] pix_row;
  logic pix_first;
  logic pix_last;
  logic pix_frame_error;
  logic pix_credit;

  voxel_in u_voxel_in (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .run(run),
    .in_stop(in_stop),
    .rows(cfg_rows),
    .stack_open(stack_open),
    .input_done(input_done),
    .frame_error_cur(frame_error_cur),
    .datapath_idle(datapath_idle),
    .step_valid(step_valid),
    .step_index(step_index),
    .step_x(step_x),
    .step_row_odd(step_row_odd),
    .step_row_first(step_row_first),
    .step_row_second(step_row_second),
    .step_write(step_write),
    .step_voxels(step_voxels),
    .tag_push(tag_push),
    .tag_emit(tag_emit),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .tag_frame_error(tag_frame_error),
    .pix_credit(pix_credit)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    lb_tile u_lb_tile (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .step_valid(step_valid),
      .step_index(step_index),
      .step_x(step_x),
      .step_row_odd(step_row_odd),
      .step_row_first(step_row_first),
      .step_row_second(step_row_second),
      .step_write(step_write),
      .step_voxels(step_voxels[t]),
      .sum_valid(sum_valid[t]),
      .sum_step(sum_step[t]),
      .sum_data(sum_data[t]),
      .bist_cmd('0),
      .bist_fail(bist_fail[t])
    );
  end

  range_cfar u_range_cfar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .mode(cfg_mode),
    .ref_cells(cfg_ref),
    .guard(cfg_guard),
    .factor(cfg_factor),
    .sum_valid(sum_valid[0]),
    .sum_step(sum_step[0]),
    .sum_data(sum_data),
    .tag_push(tag_push),
    .tag_emit(tag_emit),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .tag_frame_error(tag_frame_error),
    .det_valid(det_valid),
    .det_block(det_block),
    .det_hit(det_hit),
    .det_sum(det_sum),
    .det_emit(det_emit),
    .det_first(det_first),
    .det_last(det_last),
    .det_frame_error(det_frame_error)
  );

  peak_pick u_peak_pick (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .det_valid(det_valid),
    .det_block(det_block),
    .det_hit(det_hit),
    .det_sum(det_sum),
    .det_emit(det_emit),
    .det_first(det_first),
    .det_last(det_last),
    .det_frame_error(det_frame_error),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_word(pix_word),
    .pix_x(pix_x),
    .pix_row(pix_row),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .pix_frame_error(pix_frame_error),
    .pix_credit(pix_credit)
  );

  range_out u_range_out (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_word(pix_word),
    .pix_x(pix_x),
    .pix_first(pix_first),
    .m_range_tdata(m_range_tdata),
    .m_range_tvalid(m_range_tvalid),
    .m_range_tlast(m_range_tlast),
    .m_range_tuser(m_range_tuser),
    .m_range_tready(m_range_tready)
  );

  // stimulus and expectation
  logic [97:0] beats [MAX_BEATS];
  int n_beats;
  int cut_after;
  logic [33:0] words [MAX_SECTIONS][MAX_WORDS];
  int section_words [MAX_SECTIONS];
  int section_prefix [MAX_SECTIONS];
  int section_error [MAX_SECTIONS];
  int n_sections;
  int seed;
  int gap_pct;
  int stall_pct;
  int errors = 0;
  int checks = 0;

  task automatic load_files();
    string stim_name;
    string exp_name;
    int fd;
    int code;
    string kind;
    int a;
    int b;
    int rows_value;
    int mode_value;
    int ref_value;
    int guard_value;
    int factor_value;
    logic [95:0] data;
    logic [31:0] word;
    if (!$value$plusargs("stim=%s", stim_name))
      $fatal(1, "no +stim");
    if (!$value$plusargs("exp=%s", exp_name))
      $fatal(1, "no +exp");
    fd = $fopen(stim_name, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", stim_name);
    code = $fscanf(fd, "C %d %d %d %d %d %d\n", rows_value, mode_value, ref_value, guard_value,
                   factor_value, cut_after);
    cfg_rows = ROW_W'(rows_value);
    cfg_mode = 2'(mode_value);
    cfg_ref = 4'(ref_value);
    cfg_guard = 3'(guard_value);
    cfg_factor = FACTOR_W'(factor_value);
    n_beats = 0;
    while ($fscanf(fd, "B %d %d %h\n", a, b, data) == 3) begin
      beats[n_beats] = {1'(a), 1'(b), data};
      n_beats++;
    end
    $fclose(fd);
    fd = $fopen(exp_name, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", exp_name);
    n_sections = 0;
    while ($fscanf(fd, "%s", kind) == 1) begin
      if (kind == "S") begin
        code = $fscanf(fd, "%d %d\n", a, b);
        section_prefix[n_sections] = a;
        section_words[n_sections] = 0;
      end else if (kind == "W") begin
        code = $fscanf(fd, "%h %d %d\n", word, a, b);
        words[n_sections][section_words[n_sections]] = {word, 1'(a), 1'(b)};
        section_words[n_sections]++;
      end else if (kind == "F") begin
        code = $fscanf(fd, "%d\n", a);
        section_error[n_sections] = a;
        n_sections++;
      end
    end
    $fclose(fd);
  endtask

  function automatic bit chance(int pct);
    return ($urandom % 100) < pct;
  endfunction

  // input driver
  int sent = 0;
  bit cut_done = 0;
  bit cutting = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (s_axis_tvalid && s_axis_tready)
        sent <= sent + 1;
    end
  end

  task automatic drive_input();
    int i;
    s_axis_tvalid = 1'b0;
    i = 0;
    while (i < n_beats) begin
      if (!cut_done && (cut_after >= 0) && (i == cut_after)) begin
        cutting = 1;
        s_axis_tvalid = 1'b0;
        in_stop = 1'b1;
        wait (cutting == 0);
        in_stop = 1'b0;
        cut_done = 1;
      end
      if (chance(gap_pct)) begin
        s_axis_tvalid = 1'b0;
        @(posedge clk);
        #1;
        continue;
      end
      s_axis_tvalid = 1'b1;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = beats[i];
      @(posedge clk);
      while (!s_axis_tready)
        @(posedge clk);
      #1;
      i++;
      s_axis_tvalid = 1'b0;
      s_axis_tdata = '0;
    end
    s_axis_tvalid = 1'b0;
  endtask

  // output checker
  int section = 0;
  int position = 0;
  int pix_section = 0;
  int expect_x = 0;
  int expect_row = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({s_axis_tready, m_range_tvalid, stack_open, input_done, frame_error_cur, datapath_idle})
          || (m_range_tvalid && $isunknown({m_range_tdata, m_range_tlast, m_range_tuser}))
          || (pix_valid && $isunknown({pix_word, pix_x, pix_row, pix_first, pix_last, pix_frame_error}))) begin
        errors++;
        if (errors < 20)
          $display("ERROR unknown value at an output, cycle %0d", cycle);
      end
      m_range_tready <= !chance(stall_pct);
      if (m_range_tvalid && m_range_tready) begin
        checks++;
        if (section >= n_sections || position >= section_words[section]) begin
          errors++;
          $display("ERROR extra word %08x at section %0d position %0d", m_range_tdata, section, position);
        end else if ({m_range_tdata, m_range_tlast, m_range_tuser} != words[section][position]) begin
          errors++;
          if (errors < 20)
            $display("ERROR section %0d word %0d row %0d x %0d: got %08x %0d %0d, expected %08x %0d %0d",
                     section, position, position / PIXELS, position % PIXELS,
                     m_range_tdata, m_range_tlast, m_range_tuser, words[section][position][33:2],
                     words[section][position][1], words[section][position][0]);
        end
        position = position + 1;
        if (section < n_sections && position == section_words[section] && section_prefix[section] == 0) begin
          section = section + 1;
          position = 0;
        end
      end
      if (pix_valid && pix_ready) begin
        if ((pix_x != X_W'(expect_x)) || (pix_row != ROW_W'(expect_row)) || (pix_first != (expect_x == 0 && expect_row == 0))) begin
          errors++;
          if (errors < 20)
            $display("ERROR pixel position %0d/%0d, expected %0d/%0d", pix_row, pix_x, expect_row, expect_x);
        end
        if (pix_last) begin
          checks++;
          while (pix_section < n_sections && section_prefix[pix_section] != 0)
            pix_section = pix_section + 1;
          if (pix_section >= n_sections || pix_frame_error != 1'(section_error[pix_section])) begin
            errors++;
            $display("ERROR frame_error %0d at stack end %0d", pix_frame_error, pix_section);
          end
          if ((expect_row != int'(cfg_rows) - 1) || (expect_x != PIXELS - 1)) begin
            errors++;
            $display("ERROR pix_last at %0d/%0d", expect_row, expect_x);
          end
          pix_section = pix_section + 1;
        end
        expect_x = (expect_x + 1) % PIXELS;
        if (expect_x == 0)
          expect_row = pix_last ? 0 : expect_row + 1;
      end
    end
  end

  // cut handshake: wait until the datapath and the range map are empty
  initial begin
    forever begin
      wait (cutting == 1);
      repeat (4) @(posedge clk);
      while (stack_open || !datapath_idle || m_range_tvalid || pix_valid)
        @(posedge clk);
      if ((section < n_sections) && (section_prefix[section] != 0)) begin
        $display("cut after %0d words of %0d", position, section_words[section]);
        section = section + 1;
        position = 0;
      end else begin
        $display("stop at a stack boundary");
        if (position != 0) begin
          errors++;
          $display("ERROR stop left %0d words of a complete stack", position);
        end
      end
      expect_x = 0;
      expect_row = 0;
      @(posedge clk);
      #1;
      cutting = 0;
    end
  end

  // flush pass and rate monitors
  int flush_cycles = 0;
  int max_flush = 0;
  int first_beat_cycle = -1;
  int last_beat_cycle = 0;
  int stack_beats_seen = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (input_done) begin
        flush_cycles <= flush_cycles + 1;
        if (s_axis_tready) begin
          errors++;
          if (errors < 20)
            $display("ERROR TREADY high during the flush pass");
        end
      end else if (flush_cycles != 0) begin
        if (flush_cycles < FLUSH_CYCLES) begin
          errors++;
          $display("ERROR flush pass of %0d cycles", flush_cycles);
        end
        if (flush_cycles > max_flush)
          max_flush <= flush_cycles;
        flush_cycles <= 0;
      end
      if (s_axis_tvalid && s_axis_tready && stack_open) begin
        stack_beats_seen <= stack_beats_seen + 1;
        last_beat_cycle <= cycle;
      end
      if (s_axis_tvalid && s_axis_tready && s_axis_tuser && !stack_open)
        first_beat_cycle <= cycle;
      if (!s_axis_tready && s_axis_tvalid && stack_open && (gap_pct == 0) && (stall_pct == 0) && (BEAT_CYCLES == 1)) begin
        errors++;
        if (errors < 20)
          $display("ERROR input stalled at full rate, cycle %0d", cycle);
      end
    end
  end

  initial begin
    int timeout;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("gap=%d", gap_pct))
      gap_pct = 0;
    if (!$value$plusargs("stall=%d", stall_pct))
      stall_pct = 0;
    void'($urandom(seed));
    run = 1'b0;
    in_stop = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_range_tready = 1'b0;
    load_files();
    $display("LANES %0d, %0d beats, %0d sections, rows %0d mode %0d N %0d G %0d F %04x, gap %0d%% stall %0d%%",
             LANES, n_beats, n_sections, cfg_rows, cfg_mode, cfg_ref, cfg_guard, cfg_factor, gap_pct, stall_pct);
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    run = 1'b1;
    drive_input();
    timeout = 0;
    while (!(datapath_idle && !m_range_tvalid && !input_done) && timeout < 100000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);
    if (section != n_sections || position != 0) begin
      errors++;
      $display("ERROR ended at section %0d position %0d of %0d sections", section, position, n_sections);
    end
    if (!datapath_idle) begin
      errors++;
      $display("ERROR datapath not idle at the end");
    end
    if (gap_pct == 0 && stall_pct == 0 && cut_after < 0)
      $display("rate: last stack took %0d cycles for %0d beats", last_beat_cycle - first_beat_cycle + 1,
               int'(cfg_rows) * PIXELS * BEATS_PER_PIXEL);
    $display("longest flush pass %0d cycles", max_flush);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
