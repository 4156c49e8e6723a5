// Alassio-SMI top-level testbench
`timescale 1ns/1ps

module alassio_smi_tb;

  // register map
  localparam [7:0] ADDR_CAPABILITY = 8'h00;
  localparam [7:0] ADDR_DIMS = 8'h04;
  localparam [7:0] ADDR_MODE = 8'h08;
  localparam [7:0] ADDR_GROUPS = 8'h0C;
  localparam [7:0] ADDR_TONES = 8'h10;
  localparam [7:0] ADDR_CONTROL = 8'h14;
  localparam [7:0] ADDR_STATUS = 8'h18;

  localparam integer MAX_IN_BEATS = 1024;
  localparam integer MAX_OUT_BEATS = 32768;
  localparam integer MAX_ERRORS = 20;

  // The register clock starts at an odd offset so that its edges never line up with clk.
  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_PHASE_NS = 3.37;
  localparam real REG_DRIVE_NS = 1.0;
  localparam real CORE_RESET_NS = 42.0;
  localparam real REG_RESET_NS = 60.0;
  // A port flag may still be high until this rising edge of its clock after its reset falls.
  localparam integer PORT_CLOSE_EDGES = 3;

  localparam integer READY_HIGH = 0;
  localparam integer READY_LOW = 1;
  localparam integer READY_RANDOM = 2;

  localparam integer RESET_CORE = 1;
  localparam integer RESET_REG = 2;
  localparam integer RESET_BOTH = 3;

  localparam integer TRIGGER_TIME = 0;
  localparam integer TRIGGER_GROUPED = 1;
  localparam integer TRIGGER_OUTPUT = 2;

  // ports
  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b1;
  reg reg_rst_n = 1'b1;
  reg grp_valid = 1'b0;
  reg [127:0] grp_data = 128'd0;
  wire grp_ready;
  wire tone_valid;
  wire [127:0] tone_data;
  wire tone_last;
  reg tone_ready = 1'b0;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [7:0] reg_addr = 8'd0;
  reg [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  alassio_smi dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .grp_valid(grp_valid),
    .grp_ready(grp_ready),
    .grp_data(grp_data),
    .tone_valid(tone_valid),
    .tone_ready(tone_ready),
    .tone_data(tone_data),
    .tone_last(tone_last),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "";
  integer seed = 1;
  real period_ns = 0.941;
  real drive_ns = 0.1;
  real watchdog_ns = 100000.0;
  integer error_count = 0;
  reg checks_on = 1'b0;
  reg reg_checks_on = 1'b0;
  reg verdict_printed = 1'b0;
  reg [31:0] random_state = 32'h1;
  integer lanes = 0;

  // case data
  string case_name = "";
  string case_shown = "";
  reg terse = 1'b0;
  reg [31:0] case_config [0:5];
  reg [127:0] in_beats [0:MAX_IN_BEATS-1];
  reg [127:0] out_beats [0:MAX_OUT_BEATS-1];
  integer case_rows = 0;
  integer case_cols = 0;
  integer case_grp16 = 0;
  integer case_smooth = 0;
  integer case_groups = 0;
  integer case_tones = 0;
  integer in_total = 0;
  integer out_total = 0;
  integer batch_tones = 64;
  integer batch_beats = 256;

  // grouped stream state
  reg grp_expect = 1'b0;
  reg grp_force = 1'b0;
  reg grp_gaps = 1'b0;
  integer grp_limit = MAX_IN_BEATS;
  integer grp_index = 0;
  integer grp_gap_left = 0;
  integer grp_ready_cycles = 0;
  real grp_first_time = -1.0;
  real grp_last_time = -1.0;
  reg grp_taken = 1'b0;

  // output stream state
  reg out_expect = 1'b0;
  integer out_index = 0;
  integer core_cycle = 0;
  integer ready_mode = READY_HIGH;
  integer ready_drop_left = 0;
  integer ready_segment_kind = 0;
  integer ready_segment_left = 0;
  integer steady_first = -1;
  integer steady_last = -1;
  integer burst_end_cycle = -1;
  integer burst_gap = 0;
  integer last_take_cycle = 0;
  integer ready_low_cycles = 0;
  integer ready_boundary_drops = 0;
  integer report_cycles = 0;
  real out_last_time = -1.0;
  reg hold_check = 1'b0;
  reg [127:0] hold_data = 128'd0;
  reg hold_last = 1'b0;
  integer hold_resets = 0;
  integer mark_first_index = -1;
  integer mark_last_index = -1;
  integer mark_first_cycle = -1;
  integer mark_last_cycle = -1;
  reg tone_taken = 1'b0;

  // register side state
  reg ack_before = 1'b0;
  reg [31:0] read_data = 32'd0;
  reg access_done = 1'b0;
  reg access_cut = 1'b0;
  real access_time = 0.0;
  reg [31:0] shadow_dims = 32'h208;
  reg [31:0] shadow_mode = 32'h0;
  reg [31:0] shadow_groups = 32'h1;
  reg [31:0] shadow_tones = 32'h1;

  // reset bookkeeping
  integer core_reset_count = 0;
  integer reg_reset_count = 0;
  real step_core_fall = -1.0;
  real step_core_rise = -1.0;
  real step_reg_fall = -1.0;
  real step_reg_rise = -1.0;
  real reg_release_time = -1000.0;
  integer reg_edges_after_release = 100;
  real core_fall_at = -1000.0;
  real core_rise_at = -1000.0;
  reg core_window = 1'b0;
  reg reg_window = 1'b0;
  reg req_before = 1'b0;
  reg expect_dropped = 1'b0;
  real reset_fall_at = 0.0;
  reg start_tone_valid;
  reg start_tone_last;
  reg [127:0] start_tone_data;
  reg start_grp_ready;
  reg start_reg_ack;
  real start_time = -1.0;
  reg start_clean = 1'b0;

  // ------------------------------------------------------------------
  // utilities

  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == MAX_ERRORS) begin
      $display("stopping after %0d errors", MAX_ERRORS);
      finish_run();
    end
  endtask

  task automatic finish_run;
    if (!verdict_printed) begin
      verdict_printed = 1'b1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // xorshift32, so that a seed gives the same traffic in every simulator
  function [31:0] next_random;
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      next_random = random_state;
    end
  endfunction

  function integer random_below(input integer limit);
    begin
      random_below = next_random() % limit;
    end
  endfunction

  function [31:0] field_mask(input [7:0] address);
    begin
      case (address)
        ADDR_DIMS: field_mask = 32'h0000_070F;
        ADDR_MODE: field_mask = 32'h0000_0003;
        ADDR_GROUPS: field_mask = 32'h0000_01FF;
        ADDR_TONES: field_mask = 32'h0000_1FFF;
        default: field_mask = 32'h0;
      endcase
    end
  endfunction

  function [31:0] shadow_value(input [7:0] address);
    begin
      case (address)
        ADDR_CAPABILITY: shadow_value = 32'd4;
        ADDR_DIMS: shadow_value = shadow_dims;
        ADDR_MODE: shadow_value = shadow_mode;
        ADDR_GROUPS: shadow_value = shadow_groups;
        ADDR_TONES: shadow_value = shadow_tones;
        default: shadow_value = 32'h0;
      endcase
    end
  endfunction

  task automatic shadow_write(input [7:0] address, input [31:0] data);
    case (address)
      ADDR_DIMS: shadow_dims = data & field_mask(address);
      ADDR_MODE: shadow_mode = data & field_mask(address);
      ADDR_GROUPS: shadow_groups = data & field_mask(address);
      ADDR_TONES: shadow_tones = data & field_mask(address);
      default: ;
    endcase
  endtask

  function [31:0] reset_value(input [7:0] address);
    begin
      case (address)
        ADDR_CAPABILITY: reset_value = 32'h0000_0004;
        ADDR_DIMS: reset_value = 32'h0000_0208;
        ADDR_GROUPS: reset_value = 32'h0000_0001;
        ADDR_TONES: reset_value = 32'h0000_0001;
        ADDR_STATUS: reset_value = 32'h0000_0009;
        default: reset_value = 32'h0;
      endcase
    end
  endfunction

  function string register_name(input [7:0] address);
    begin
      case (address)
        ADDR_CAPABILITY: register_name = "CAPABILITY";
        ADDR_DIMS: register_name = "DIMS";
        ADDR_MODE: register_name = "MODE";
        ADDR_GROUPS: register_name = "GROUPS";
        ADDR_TONES: register_name = "TONES";
        ADDR_CONTROL: register_name = "CONTROL";
        ADDR_STATUS: register_name = "STATUS";
        default: register_name = $sformatf("0x%02h", address);
      endcase
    end
  endfunction

  task automatic shadow_reset;
    shadow_dims = reset_value(ADDR_DIMS);
    shadow_mode = reset_value(ADDR_MODE);
    shadow_groups = reset_value(ADDR_GROUPS);
    shadow_tones = reset_value(ADDR_TONES);
  endtask

  // ------------------------------------------------------------------
  // clocks and watchdog

  task automatic run_core_clock;
    integer period_ps;
    integer high_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_register_clock;
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
    end
  endtask

  task automatic run_watchdog;
    while ($realtime < watchdog_ns)
      #(1000.0);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    finish_run();
  endtask

  task automatic core_cycles(input integer count);
    repeat (count) @(posedge clk);
    #(drive_ns);
  endtask

  task automatic reg_cycles(input integer count);
    repeat (count) @(posedge reg_clk);
    #(REG_DRIVE_NS);
  endtask

  // ------------------------------------------------------------------
  // case files

  function integer count_lines(input string path);
    integer handle;
    integer length;
    string line;
    begin
      count_lines = -1;
      handle = $fopen(path, "r");
      if (handle != 0) begin
        count_lines = 0;
        while (!$feof(handle)) begin
          line = "";
          length = $fgets(line, handle);
          if (length > 0 && line.len() > 1 && line.getc(0) != "/" && line.getc(0) != "@")
            count_lines = count_lines + 1;
        end
        $fclose(handle);
      end
    end
  endfunction

  task automatic load_case(input string name);
    string base;
    integer lines;
    base = {"tests/cases/", name};
    case_name = name;

    lines = count_lines({base, ".cfg.hex"});
    if (lines != 6) begin
      fail($sformatf("%s.cfg.hex missing or not six lines (%0d)", name, lines));
      finish_run();
      return;
    end
    $readmemh({base, ".cfg.hex"}, case_config);
    case_rows = case_config[0];
    case_cols = case_config[1];
    case_grp16 = case_config[2];
    case_smooth = case_config[3];
    case_groups = case_config[4];
    case_tones = case_config[5];
    in_total = case_groups * 2 * case_cols;
    out_total = case_tones * 2 * case_cols;
    batch_tones = (case_cols <= 2) ? 64 : 32;
    batch_beats = batch_tones * 2 * case_cols;
    if (in_total > MAX_IN_BEATS || out_total > MAX_OUT_BEATS || in_total == 0 || out_total == 0) begin
      fail($sformatf("%s: configuration out of the bench's range", name));
      finish_run();
      return;
    end

    lines = count_lines({base, ".in.hex"});
    if (lines != in_total) begin
      fail($sformatf("%s.in.hex has %0d beats, configuration needs %0d", name, lines, in_total));
      finish_run();
      return;
    end
    $readmemh({base, ".in.hex"}, in_beats);

    lines = count_lines({base, ".out.hex"});
    if (lines != out_total) begin
      fail($sformatf("%s.out.hex has %0d beats, configuration needs %0d", name, lines, out_total));
      finish_run();
      return;
    end
    $readmemh({base, ".out.hex"}, out_beats);

    if (name != case_shown) begin
      $display("case %s: %0dx%0d grp%0d smooth %0d, %0d groups, %0d tones", name, case_rows,
               case_cols, case_grp16 ? 16 : 4, case_smooth, case_groups, case_tones);
      case_shown = name;
    end
  endtask

  // ------------------------------------------------------------------
  // grouped stream

  always @(posedge clk) begin
    grp_taken = grp_valid && grp_ready;
    if (grp_ready)
      grp_ready_cycles = grp_ready_cycles + 1;
    if (checks_on) begin
      if (grp_ready && !rst_n && !core_window)
        fail("grp_ready high during core reset");
      else if (grp_ready && (!grp_expect || grp_index >= in_total))
        fail($sformatf("grp_ready high with no beat due (%0d of %0d taken)", grp_index, in_total));
    end
    if (grp_taken && grp_expect && !grp_force && grp_index < in_total) begin
      if (grp_index == 0)
        grp_first_time = $realtime;
      grp_index = grp_index + 1;
      if (grp_index == in_total)
        grp_last_time = $realtime;
    end

    #(drive_ns);
    if (grp_force) begin
      grp_valid = 1'b1;
      grp_data = {next_random(), next_random(), next_random(), next_random()};
    end else if (grp_expect && grp_index < in_total && grp_index < grp_limit) begin
      if (grp_valid && !grp_taken) begin
        grp_data = in_beats[grp_index];
      end else if (grp_gap_left > 0) begin
        grp_gap_left = grp_gap_left - 1;
        grp_valid = 1'b0;
      end else if (grp_gaps && random_below(4) == 0) begin
        grp_gap_left = (random_below(16) == 0) ? 20 + random_below(200) : random_below(6);
        grp_valid = 1'b0;
      end else begin
        grp_valid = 1'b1;
        grp_data = in_beats[grp_index];
      end
    end else begin
      grp_valid = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // output stream

  task automatic check_output_beat;
    integer beats_per_tone;
    beats_per_tone = 2 * case_cols;
    if (tone_data !== out_beats[out_index])
      fail($sformatf("%s beat %0d (tone %0d column %0d half %0d): got %h expected %h", case_name,
                     out_index, out_index / beats_per_tone, (out_index % beats_per_tone) / 2,
                     out_index % 2, tone_data, out_beats[out_index]));
    if (tone_last !== (out_index == out_total - 1))
      fail($sformatf("%s beat %0d: tone_last is %b", case_name, out_index, tone_last));
    if (out_index == mark_first_index)
      mark_first_cycle = core_cycle;
    if (out_index == mark_last_index)
      mark_last_cycle = core_cycle;
    if (out_index > 0 && out_index % batch_beats == 0 && burst_end_cycle >= 0)
      burst_gap = core_cycle - burst_end_cycle;
    out_index = out_index + 1;
    if (out_index % batch_beats == 0)
      burst_end_cycle = core_cycle;
    if (out_index == out_total)
      out_last_time = $realtime;
    last_take_cycle = core_cycle;
  endtask

  // Drops go near the ends and starts of output bursts and near the predicted pass changes
  // between them, where the sequencer changes passes and swaps batches.
  function integer near_pass_change();
    integer position;
    integer elapsed;
    integer pass;
    begin
      near_pass_change = 0;
      position = out_index % batch_beats;
      if (out_index > 0 && (position >= batch_beats - 3 || position < 3) &&
          core_cycle - last_take_cycle < 6)
        near_pass_change = 1;
      if (burst_end_cycle >= 0 && burst_gap > 0 && position == 0) begin
        elapsed = core_cycle - burst_end_cycle;
        for (pass = 0; pass <= case_cols; pass = pass + 1)
          if (elapsed - pass * burst_gap / case_cols <= 4 && pass * burst_gap / case_cols - elapsed <= 4)
            near_pass_change = 1;
      end
    end
  endfunction

  task automatic choose_ready;
    if (ready_mode == READY_HIGH) begin
      tone_ready = 1'b1;
    end else if (ready_mode == READY_LOW) begin
      tone_ready = 1'b0;
    end else if (out_index >= steady_first && out_index <= steady_last) begin
      tone_ready = 1'b1;
    end else if (ready_drop_left > 0) begin
      ready_drop_left = ready_drop_left - 1;
      tone_ready = 1'b0;
    end else if (near_pass_change() && random_below(2) == 0) begin
      ready_boundary_drops = ready_boundary_drops + 1;
      tone_ready = 1'b0;
    end else begin
      if (ready_segment_left == 0) begin
        ready_segment_kind = random_below(4);
        ready_segment_left = 20 + random_below(200);
      end
      ready_segment_left = ready_segment_left - 1;
      case (ready_segment_kind)
        0: tone_ready = 1'b1;
        1: tone_ready = (random_below(6) != 0);
        2: begin
          ready_drop_left = 20 + random_below(300);
          ready_segment_left = 0;
          tone_ready = 1'b0;
        end
        default: tone_ready = random_below(2);
      endcase
    end
  endtask

  always @(posedge clk) begin
    core_cycle = core_cycle + 1;
    tone_taken = tone_valid && tone_ready;
    if (checks_on) begin
      if (tone_valid && !rst_n && !core_window)
        fail("tone_valid high during core reset");
      else if (tone_valid && (!out_expect || out_index >= out_total))
        fail($sformatf("tone_valid high with no beat due (%0d of %0d sent)", out_index, out_total));
      else if (tone_taken)
        check_output_beat();

      // refused beat must stay put
      if (hold_check && rst_n && hold_resets == core_reset_count)
        if (!tone_valid || tone_data !== hold_data || tone_last !== hold_last)
          fail($sformatf("refused output beat %0d changed before it was taken", out_index));
      hold_check = tone_valid && !tone_ready && rst_n;
      hold_data = tone_data;
      hold_last = tone_last;
      hold_resets = core_reset_count;
    end

    #(drive_ns);
    choose_ready();
    if (out_expect && out_index < out_total) begin
      report_cycles = report_cycles + 1;
      if (!tone_ready)
        ready_low_cycles = ready_low_cycles + 1;
    end
  end

  // ------------------------------------------------------------------
  // register port monitor and resets

  always @(posedge reg_clk) begin
    if (reg_checks_on) begin
      if (reg_ack && !reg_rst_n && !reg_window)
        fail("reg_ack high during register reset");
      if (reg_ack && ack_before)
        fail("reg_ack high for two cycles");
      if (reg_ack && !reg_req && !(reg_window && req_before))
        fail("reg_ack without a request");
      if (!reg_ack && reg_rdata != 32'd0)
        fail($sformatf("reg_rdata %h without reg_ack", reg_rdata));
    end
    ack_before = reg_ack;
    req_before = reg_req;
    reg_edges_after_release = reg_edges_after_release + 1;
  end

  always @(posedge rst_n)
    core_rise_at = $realtime;

  // Until the ports close, beats move as usual and output beats are still checked.
  always @(negedge rst_n) begin
    core_fall_at = $realtime;
    core_reset_count = core_reset_count + 1;
    core_window = 1'b1;
    repeat (PORT_CLOSE_EDGES) @(posedge clk);
    #(0.01);
    core_window = 1'b0;
    grp_expect = 1'b0;
    out_expect = 1'b0;
    if (checks_on && !rst_n && (grp_ready || tone_valid))
      fail("grp_ready or tone_valid still high after the third clk edge of the core reset");
  end

  always @(negedge reg_rst_n) begin
    reg_reset_count = reg_reset_count + 1;
    shadow_reset();
    reg_window = 1'b1;
    repeat (PORT_CLOSE_EDGES) @(posedge reg_clk);
    #(0.01);
    reg_window = 1'b0;
    if (reg_checks_on && !reg_rst_n && reg_ack)
      fail("reg_ack still high after the third reg_clk edge of the register reset");
  end

  task automatic release_reg_reset;
    reg_rst_n = 1'b1;
    reg_release_time = $realtime;
    reg_edges_after_release = 0;
  endtask

  // Both resets fall just after time 0 and are released a little after an edge of their clock.
  task automatic power_up;
    #(REG_RESET_NS);
    fork
      begin
        @(posedge reg_clk);
        #(REG_DRIVE_NS);
        release_reg_reset();
      end
      begin
        @(posedge clk);
        #(drive_ns);
        rst_n = 1'b1;
      end
    join
  endtask

  // ------------------------------------------------------------------
  // register transfers

  // A transfer completes on the second reg_clk edge after the request is raised, but never
  // before the fourth edge after reg_rst_n rises, because the block first samples the request
  // on the third. A register reset that falls during the transfer cuts it, and the request
  // is dropped, unless the transfer completes on the first edge after the fall. Such a
  // transfer counts, but the reset then clears what it wrote.
  task automatic reg_transfer(input write, input [7:0] address, input [31:0] data, input keep);
    integer edges;
    integer resets_before;
    integer expected_edges;
    string kind;
    kind = write ? "write" : "read";
    resets_before = reg_reset_count;
    expected_edges = 2;
    if (4 - reg_edges_after_release > expected_edges)
      expected_edges = 4 - reg_edges_after_release;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    access_done = 1'b0;
    access_cut = 1'b0;
    edges = 0;
    while (!access_done && !access_cut && edges < expected_edges + 2) begin
      @(posedge reg_clk);
      edges = edges + 1;
      if (reg_ack) begin
        access_done = 1'b1;
        read_data = reg_rdata;
        access_time = $realtime;
      end else if (reg_reset_count != resets_before) begin
        access_cut = 1'b1;
      end
      #(REG_DRIVE_NS);
    end
    if (!keep || !access_done)
      reg_req = 1'b0;
    if (access_done && write && reg_reset_count == resets_before)
      shadow_update(address, data);
    if (access_done && edges != expected_edges)
      fail($sformatf("register %s of 0x%02h took %0d cycles, expected %0d", kind, address, edges,
                     expected_edges));
    if (!access_done && !access_cut)
      fail($sformatf("register %s of 0x%02h never acknowledged", kind, address));
  endtask

  // Configuration writes are ignored only while a start is pending. A test that writes in
  // that window freezes the shadow around the write.
  reg shadow_frozen = 1'b0;

  task automatic shadow_update(input [7:0] address, input [31:0] data);
    if (!shadow_frozen)
      shadow_write(address, data);
  endtask

  task automatic reg_write_word(input [7:0] address, input [31:0] data, input keep);
    reg_transfer(1'b1, address, data, keep);
  endtask

  task automatic reg_read_word(input [7:0] address, input keep);
    reg_transfer(1'b0, address, 32'd0, keep);
  endtask

  task automatic expect_read(input [7:0] address, input [31:0] expected, input keep);
    reg_read_word(address, keep);
    if (access_done && read_data !== expected)
      fail($sformatf("register 0x%02h read %h, expected %h", address, read_data, expected));
  endtask

  task automatic check_config_registers;
    expect_read(ADDR_DIMS, shadow_dims, 1'b0);
    expect_read(ADDR_MODE, shadow_mode, 1'b0);
    expect_read(ADDR_GROUPS, shadow_groups, 1'b0);
    expect_read(ADDR_TONES, shadow_tones, 1'b0);
  endtask

  // ------------------------------------------------------------------
  // STATUS rules

  // Every STATUS read is judged by the time at which the block sampled the request, one
  // register cycle before the acknowledge edge. A level is taken as crossed three cycles
  // after it changed in the core and four cycles where the rule needs it gone, and the
  // register side is taken as settled five cycles after reg_rst_n rises.
  task automatic judge_status(input [31:0] value, input string where);
    real sampled;
    real report_end;
    reg live;
    reg core_held;
    reg core_settled;
    reg reg_settled;
    sampled = access_time - REG_PERIOD_NS;
    if ((value & 32'hFFFF_FFF0) != 32'd0)
      fail($sformatf("%s: STATUS %h has bits outside its fields", where, value));
    if (value[3] && !value[0])
      fail($sformatf("%s: STATUS %h has core_reset without busy", where, value));

    // core reset level
    core_held = core_fall_at <= sampled - 3.0 * REG_PERIOD_NS &&
                (core_rise_at < core_fall_at || core_rise_at >= sampled);
    core_settled = core_rise_at > core_fall_at && core_rise_at <= sampled - 4.0 * REG_PERIOD_NS;
    reg_settled = reg_release_time <= sampled - 5.0 * REG_PERIOD_NS;
    if (core_held && (!value[0] || !value[3]))
      fail($sformatf("%s: STATUS %h while the core is in reset", where, value));
    if (core_settled && reg_settled && value[3])
      fail($sformatf("%s: STATUS %h has core_reset with the core out of reset", where, value));

    // report running
    live = out_expect && grp_first_time >= 0.0 && grp_first_time <= sampled &&
           (out_last_time < 0.0 || sampled < out_last_time);
    if (live && value[1:0] == 2'b00)
      fail($sformatf("%s: STATUS %h while the report runs", where, value));

    // from START to the end of a report
    report_end = (out_last_time > grp_last_time) ? out_last_time : grp_last_time;
    if (start_clean && start_time >= 0.0 && sampled > start_time &&
        (out_last_time < 0.0 || sampled < out_last_time) && value[1:0] == 2'b00)
      fail($sformatf("%s: STATUS %h after START before the last beat", where, value));
    if (start_clean && out_last_time >= 0.0 && sampled >= report_end + 4.0 * REG_PERIOD_NS &&
        reg_settled && value[0])
      fail($sformatf("%s: STATUS %h four cycles after the report ended", where, value));

    // nothing runs after a core reset that followed the last START
    if (core_settled && reg_settled && start_time <= core_rise_at && value[1:0] != 2'b00)
      fail($sformatf("%s: STATUS %h after a core reset", where, value));
  endtask

  task automatic read_status(input keep, input string where);
    reg_read_word(ADDR_STATUS, keep);
    if (access_done)
      judge_status(read_data, where);
  endtask

  // Polls STATUS until it reads idle, within the given number of reads.
  task automatic wait_idle(input integer max_reads, input string where);
    integer reads;
    reads = 0;
    read_data = 32'hFFFF_FFFF;
    while (reads < max_reads && !(access_done && read_data[1:0] == 2'b00)) begin
      read_status(1'b0, where);
      reads = reads + 1;
    end
    if (!(access_done && read_data[1:0] == 2'b00))
      fail($sformatf("%s: STATUS not idle after %0d reads", where, max_reads));
  endtask

  // ------------------------------------------------------------------
  // reports

  task automatic configure(input [31:0] dims, input [31:0] mode, input [31:0] groups,
                           input [31:0] tones);
    reg_write_word(ADDR_DIMS, dims, 1'b1);
    reg_write_word(ADDR_MODE, mode, 1'b1);
    reg_write_word(ADDR_GROUPS, groups, 1'b1);
    reg_write_word(ADDR_TONES, tones, 1'b0);
  endtask

  task automatic configure_case;
    configure((case_cols << 8) | case_rows, (case_smooth << 1) | case_grp16, case_groups, case_tones);
  endtask

  task automatic arm_case;
    grp_index = 0;
    grp_first_time = -1.0;
    grp_last_time = -1.0;
    grp_limit = MAX_IN_BEATS;
    grp_gap_left = 0;
    grp_force = 1'b0;
    grp_expect = 1'b1;
    out_index = 0;
    out_last_time = -1.0;
    out_expect = 1'b1;
    burst_end_cycle = -1;
    burst_gap = 0;
    mark_first_cycle = -1;
    mark_last_cycle = -1;
    step_core_fall = -1.0;
    step_core_rise = -1.0;
    step_reg_fall = -1.0;
    step_reg_rise = -1.0;
    start_time = -1.0;
    start_clean = 1'b1;
  endtask

  task automatic write_start(input keep);
    reg_write_word(ADDR_CONTROL, 32'd1, keep);
    if (access_done) begin
      start_time = access_time;
      expect_dropped = 1'b0;
    end
  endtask

  // A START that the block must ignore, which sets STATUS.dropped.
  task automatic write_ignored_start(input keep);
    reg_write_word(ADDR_CONTROL, 32'd1, keep);
    if (access_done)
      expect_dropped = 1'b1;
  endtask

  function integer report_cycle_limit();
    begin
      report_cycle_limit = 5000 + 30 * in_total + 60 * out_total;
    end
  endfunction

  // Waits for the last output beat, then checks that STATUS falls.
  task automatic finish_report(input string where);
    integer limit;
    integer waited;
    limit = report_cycle_limit();
    waited = 0;
    while (out_index < out_total && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    #(drive_ns);
    if (out_index < out_total)
      fail($sformatf("%s: %0d of %0d output beats and %0d of %0d grouped beats after %0d cycles",
                     where, out_index, out_total, grp_index, in_total, waited));
    else if (grp_index != in_total)
      fail($sformatf("%s: report ended with %0d of %0d grouped beats taken", where, grp_index, in_total));
    wait_idle(8, where);
    if (access_done && read_data[2] !== expect_dropped)
      fail($sformatf("%s: STATUS.dropped is %b at the end of the report", where, read_data[2]));
  endtask

  task automatic run_case(input string name);
    load_case(name);
    configure_case();
    arm_case();
    write_start(1'b0);
    finish_report(name);
    if (!terse)
      $display("%s: %0d beats checked", name, out_index);
  endtask

  // ------------------------------------------------------------------
  // tests

  task automatic test_workload;
    integer cycles;
    integer hundredths;
    integer tones_between;
    power_up();
    wait_idle(8, "after reset");
    reg_read_word(ADDR_CAPABILITY, 1'b0);
    lanes = read_data[7:0];
    $display("FIGURE lanes %0d", lanes);

    load_case("workload");
    if (case_tones < 3 * batch_tones)
      fail("workload has fewer than three batches");
    mark_first_index = batch_tones * 2 * case_cols;
    mark_last_index = ((case_tones - 1) / batch_tones) * batch_tones * 2 * case_cols;
    configure_case();
    arm_case();
    write_start(1'b0);
    finish_report("workload");
    $display("workload: %0d beats checked", out_index);

    tones_between = (mark_last_index - mark_first_index) / (2 * case_cols);
    cycles = mark_last_cycle - mark_first_cycle;
    if (mark_first_cycle < 0 || mark_last_cycle < 0 || tones_between <= 0) begin
      fail("workload: batch starts not seen");
    end else begin
      hundredths = (cycles * 100 + tones_between / 2) / tones_between;
      $display("workload: %0d cycles over %0d tones", cycles, tones_between);
      $display("FIGURE cycles_per_tone %0d.%02d", hundredths / 100, hundredths % 100);
    end
  endtask

  task automatic random_ready_case(input string name, input reg measure);
    integer cycles;
    integer hundredths;
    load_case(name);
    ready_mode = READY_RANDOM;
    grp_gaps = 1'b1;

    // Ready is held high from START to the first beat of batch 1, so that one whole batch
    // period (pass C of batch 0, passes A and B of batch 1) is measured without drops.
    if (measure) begin
      if (case_tones < 2 * batch_tones)
        fail({name, ": case too short for a ready-high batch"});
      steady_first = 0;
      steady_last = batch_beats;
      mark_first_index = 0;
      mark_last_index = batch_beats;
    end
    configure_case();
    arm_case();
    write_start(1'b0);
    report_cycles = 0;
    ready_low_cycles = 0;
    ready_boundary_drops = 0;
    finish_report(name);
    $display("%s: %0d beats checked, ready low on %0d of %0d cycles, %0d drops near pass changes",
             name, out_index, ready_low_cycles, report_cycles, ready_boundary_drops);
    if (measure) begin
      cycles = mark_last_cycle - mark_first_cycle;
      hundredths = (cycles * 100 + batch_tones / 2) / batch_tones;
      $display("%s: ready-high batch period %0d.%02d cycles per tone", name, hundredths / 100,
               hundredths % 100);
      if (case_cols == 2 && lanes > 0 && cycles * lanes > 56 * batch_tones)
        fail({name, ": ready-high batch slower than 56 / LANES cycles per tone"});
    end
    steady_first = -1;
    steady_last = -1;
    mark_first_index = -1;
    mark_last_index = -1;
    ready_mode = READY_HIGH;
    grp_gaps = 1'b0;
  endtask

  task automatic test_backpressure;
    power_up();
    wait_idle(8, "after reset");
    reg_read_word(ADDR_CAPABILITY, 1'b0);
    lanes = read_data[7:0];
    random_ready_case("backpressure", 1'b0);
    random_ready_case("last1", 1'b0);
    random_ready_case("backpressure", 1'b1);
  endtask

  task automatic test_dims;
    power_up();
    wait_idle(8, "after reset");
    run_case("dims_8x1_g16");
    run_case("dims_4x3");
    run_case("dims_1x4");
    run_case("dims_8x4_g16");
    run_case("last63");
    run_case("small_3x2");
    run_case("single");
  endtask

  task automatic test_edge;
    power_up();
    wait_idle(8, "after reset");
    run_case("edge_values");
    run_case("orthogonal");
  endtask

  // Ready low from reset freezes the datapath, so the grouped port may take only its two
  // buffer entries. Then ready drops in mid-report, after the grouped input was held back.
  task automatic test_ready_low;
    integer taken_at_drop;
    integer ready_before;
    integer needed;
    integer waited;
    ready_mode = READY_LOW;
    power_up();
    wait_idle(8, "after reset");

    load_case("small_3x2");
    configure_case();
    arm_case();
    write_start(1'b0);
    core_cycles(1500);
    $display("ready_low: %0d grouped beats taken with ready low from reset", grp_index);
    if (grp_index > 2)
      fail($sformatf("ready_low: grouped port took %0d beats with the datapath stalled", grp_index));
    ready_before = grp_ready_cycles;
    core_cycles(500);
    if (grp_ready_cycles != ready_before)
      fail("ready_low: grp_ready rose again while the output was stalled");
    read_status(1'b0, "ready_low stalled");
    ready_mode = READY_HIGH;
    finish_report("ready_low from reset");
    $display("ready_low: %0d beats checked after ready rose", out_index);

    // Hold the grouped input back to a little more than the first batch needs, so that it
    // is still open when the output starts.
    load_case("backpressure");
    configure_case();
    arm_case();
    needed = (batch_tones - 1) / (case_grp16 ? 16 : 4) + 4;
    grp_limit = ((needed < case_groups) ? needed : case_groups) * 2 * case_cols;
    if (grp_limit < in_total / 2)
      grp_limit = in_total / 2;
    if (grp_limit >= in_total)
      $display("ready_low: backpressure case too short to stall the grouped port mid-report");
    write_start(1'b0);
    waited = 0;
    while (out_index == 0 && waited < report_cycle_limit()) begin
      @(posedge clk);
      waited = waited + 1;
    end
    #(drive_ns);
    grp_limit = MAX_IN_BEATS;
    core_cycles(8);
    $display("ready_low: ready dropped at output beat %0d, grouped beat %0d", out_index, grp_index);
    ready_mode = READY_LOW;
    core_cycles(1);
    taken_at_drop = grp_index;
    core_cycles(600);
    $display("ready_low: %0d grouped beats taken after the stall began", grp_index - taken_at_drop);
    if (grp_index - taken_at_drop > 2)
      fail($sformatf("ready_low: grouped port took %0d beats after the stall", grp_index - taken_at_drop));
    ready_before = grp_ready_cycles;
    core_cycles(300);
    if (grp_index < in_total && grp_ready_cycles != ready_before)
      fail("ready_low: grp_ready rose again during the mid-report stall");
    ready_mode = READY_HIGH;
    finish_report("ready_low mid-report");
    $display("ready_low: %0d beats checked after the mid-report stall", out_index);
  endtask

  // Writes an out-of-range image of the loaded case's configuration where a field sits at a
  // limit, and returns how many fields were out of range.
  task automatic configure_out_of_range(output integer fields);
    integer rows;
    integer cols;
    integer groups;
    integer tones;
    integer group_limit;
    rows = case_rows;
    cols = case_cols;
    groups = case_groups;
    tones = case_tones;
    group_limit = (case_cols > 2) ? 128 : 256;
    if (case_rows == 8)
      rows = 15;
    else if (case_rows == 1)
      rows = 0;
    if (case_cols == 4)
      cols = 7;
    else if (case_cols == 1)
      cols = 0;
    if (case_groups == group_limit)
      groups = 511;
    else if (case_groups == 1)
      groups = 0;
    if (case_tones == case_groups * (case_grp16 ? 16 : 4))
      tones = 8191;
    else if (case_tones == 1)
      tones = 0;
    fields = (rows != case_rows) + (cols != case_cols) + (groups != case_groups) + (tones != case_tones);
    configure((cols << 8) | rows | 32'hFFFF_F8F0, (case_smooth << 1) | case_grp16 | 32'hFFFF_FFFC,
              groups | 32'hFFFF_FE00, tones | 32'hFFFF_E000);
    $display("regs: %s written with %0d fields out of range (rows %0d cols %0d groups %0d tones %0d)",
             case_name, fields, rows, cols, groups, tones);
  endtask

  task automatic test_regs;
    integer address;
    integer step;
    integer writes;
    reg [31:0] pattern;
    reg [7:0] target;
    reg busy_seen;
    reg [31:0] next_dims;
    reg [31:0] next_mode;
    reg [31:0] next_groups;
    reg [31:0] next_tones;

    // reset values, read while the core is still held in reset
    #(REG_RESET_NS);
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    release_reg_reset();
    expect_read(ADDR_STATUS, 32'h9, 1'b0);
    for (address = 0; address < 256; address = address + 1) begin
      if (address == ADDR_STATUS)
        expect_read(address, 32'h9, address != 255);
      else
        expect_read(address, shadow_value(address), address != 255);
    end
    @(posedge clk);
    #(drive_ns);
    rst_n = 1'b1;
    wait_idle(8, "regs after reset");
    $display("regs: reset values and unused addresses checked");

    // read-back of every RW field
    for (step = 0; step < 6; step = step + 1) begin
      case (step)
        0: pattern = 32'hFFFF_FFFF;
        1: pattern = 32'h0000_0000;
        2: pattern = 32'hAAAA_AAAA;
        3: pattern = 32'h5555_5555;
        default: pattern = next_random();
      endcase
      reg_write_word(ADDR_DIMS, pattern, 1'b1);
      reg_write_word(ADDR_MODE, ~pattern, 1'b1);
      reg_write_word(ADDR_GROUPS, pattern ^ 32'h0F0F_0F0F, 1'b1);
      reg_write_word(ADDR_TONES, pattern ^ 32'h3C3C_3C3C, 1'b0);
      check_config_registers();
    end

    // read-only and unknown addresses ignore writes, and START written as 0 does nothing
    reg_write_word(ADDR_DIMS, 32'h0000_0305, 1'b0);
    write_fixed_and_unused();
    check_config_registers();
    expect_read(ADDR_CAPABILITY, 32'd4, 1'b0);
    expect_read(ADDR_CONTROL, 32'd0, 1'b0);
    expect_read(ADDR_STATUS, 32'd0, 1'b0);
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE, 1'b0);
    reg_cycles(6);
    expect_read(ADDR_STATUS, 32'd0, 1'b0);
    $display("regs: read-back and ignored writes checked");

    // back-to-back transfers with reg_req held high
    reg_write_word(ADDR_DIMS, 32'h0000_0103, 1'b1);
    reg_write_word(ADDR_MODE, 32'h0000_0002, 1'b1);
    expect_read(ADDR_DIMS, 32'h0000_0103, 1'b1);
    expect_read(ADDR_MODE, 32'h0000_0002, 1'b1);
    expect_read(ADDR_CAPABILITY, 32'd4, 1'b1);
    reg_write_word(ADDR_GROUPS, 32'h0000_0011, 1'b1);
    expect_read(ADDR_GROUPS, 32'h0000_0011, 1'b1);
    reg_write_word(ADDR_TONES, 32'h0000_0022, 1'b1);
    expect_read(ADDR_TONES, 32'h0000_0022, 1'b1);
    expect_read(ADDR_STATUS, 32'd0, 1'b0);
    $display("regs: back-to-back transfers checked");

    // Configuration, START, a DIMS write and a second START in one held sequence. The DIMS
    // write completes two cycles after START, before busy can have crossed back, so pending
    // is still set and the write must be ignored.
    load_case("single");
    next_dims = (case_cols << 8) | case_rows;
    next_mode = (case_smooth << 1) | case_grp16;
    next_groups = case_groups;
    next_tones = case_tones;
    load_case("backpressure");
    arm_case();
    reg_write_word(ADDR_DIMS, (case_cols << 8) | case_rows, 1'b1);
    reg_write_word(ADDR_MODE, (case_smooth << 1) | case_grp16, 1'b1);
    reg_write_word(ADDR_GROUPS, case_groups, 1'b1);
    reg_write_word(ADDR_TONES, case_tones, 1'b1);
    write_start(1'b1);
    shadow_frozen = 1'b1;
    reg_write_word(ADDR_DIMS, 32'h0000_0101, 1'b1);
    shadow_frozen = 1'b0;
    write_ignored_start(1'b1);
    read_status(1'b1, "regs after START");
    if (access_done && (read_data[1:0] == 2'b00 || !read_data[2]))
      fail($sformatf("regs: STATUS %h after a START written while pending", read_data));
    expect_read(ADDR_DIMS, shadow_dims, 1'b1);

    // STATUS polled back to back over the report. Once busy is seen, configuration writes
    // are accepted and STARTs ignored. Writes stop while fewer than 32 beats remain, so that
    // none can land after busy falls, and the last ones load the next case.
    step = 0;
    writes = 0;
    busy_seen = 1'b0;
    while (out_index < out_total && step < 4000) begin
      read_status(1'b1, "regs report");
      if (access_done && busy_seen && read_data[1])
        fail("regs: STATUS pending again after the core reported busy");
      if (access_done && read_data[1:0] == 2'b01)
        busy_seen = 1'b1;
      if (busy_seen && step % 4 == 3 && writes < 9 && out_total - out_index > 32) begin
        if (writes < 8) begin
          target = ADDR_DIMS + 4 * (writes % 4);
          reg_write_word(target, next_random(), 1'b1);
          expect_read(target, shadow_value(target), 1'b1);
          write_ignored_start(1'b1);
          read_status(1'b1, "regs report");
          if (access_done && !read_data[2])
            fail("regs: STATUS.dropped not set by a START while busy");
        end else begin
          reg_write_word(ADDR_DIMS, next_dims, 1'b1);
          reg_write_word(ADDR_MODE, next_mode, 1'b1);
          reg_write_word(ADDR_GROUPS, next_groups, 1'b1);
          reg_write_word(ADDR_TONES, next_tones, 1'b1);
        end
        writes = writes + 1;
      end
      step = step + 1;
    end
    if (!busy_seen)
      fail("regs: STATUS never read busy without pending during the report");
    if (writes < 9)
      fail($sformatf("regs: only %0d of 9 writes made while busy", writes));
    finish_report("regs report");
    check_config_registers();
    $display("regs: STATUS over a report, writes while pending and busy checked, %0d beats",
             out_index);

    // the next report runs on what was written while busy, and nothing else starts
    load_case("single");
    arm_case();
    write_start(1'b0);
    finish_report("regs next report");
    reg_cycles(100);
    expect_read(ADDR_STATUS, 32'd0, 1'b0);
    $display("regs: configuration written while busy used by the next START");

    // out-of-range configuration against the clamped case
    clamp_case("single");
    clamp_case("dims_8x4_g16");
    clamp_case("dims_8x1_g16");
    clamp_case("dims_1x4");
    clamp_case("workload");
  endtask

  task automatic clamp_case(input string name);
    integer fields;
    load_case(name);
    configure_out_of_range(fields);
    if (fields == 0)
      $display("regs: %s has no field at a limit, clamping not exercised", name);
    arm_case();
    write_start(1'b0);
    finish_report({name, " out of range"});
    $display("regs: %s out of range, %0d beats checked", name, out_index);
  endtask

  task automatic write_fixed_and_unused;
    reg_write_word(ADDR_CAPABILITY, 32'hFFFF_FFFF, 1'b1);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    reg_write_word(8'h1C, 32'hFFFF_FFFF, 1'b1);
    reg_write_word(8'h05, 32'hFFFF_FFFF, 1'b1);
    reg_write_word(8'h40, 32'hFFFF_FFFF, 1'b1);
    reg_write_word(8'hFC, 32'hFFFF_FFFF, 1'b0);
    expect_read(8'h1C, 32'd0, 1'b1);
    expect_read(8'h05, 32'd0, 1'b1);
    expect_read(8'hFC, 32'd0, 1'b0);
  endtask

  // ------------------------------------------------------------------
  // resets

  // Asserts the reset at the trigger plus the delay, at the given phase of clk, and holds each
  // reset for exactly its own minimum length. grp_valid and tone_ready stay asserted through a
  // core reset, so they are sampled on the first cycle after it.
  task automatic apply_reset(input integer kind, input integer trigger, input integer trigger_value,
                             input real delay_ns, input real clk_phase);
    case (trigger)
      TRIGGER_GROUPED: while (grp_index < trigger_value) @(posedge clk);
      TRIGGER_OUTPUT: while (out_index < trigger_value) @(posedge clk);
      default: ;
    endcase
    if (delay_ns > 0.0)
      #(delay_ns);
    @(posedge clk);
    #(clk_phase * period_ns);
    if (kind & RESET_CORE) begin
      rst_n = 1'b0;
      step_core_fall = $realtime;
      grp_force = 1'b1;
      ready_mode = READY_HIGH;
    end
    if (kind & RESET_REG) begin
      reg_rst_n = 1'b0;
      step_reg_fall = $realtime;
    end
    fork
      if (kind & RESET_CORE) begin
        #(CORE_RESET_NS);
        rst_n = 1'b1;
        step_core_rise = $realtime;
      end
      if (kind & RESET_REG) begin
        #(REG_RESET_NS);
        release_reg_reset();
        step_reg_rise = $realtime;
      end
    join
  endtask

  function reg resets_over(input integer kind);
    begin
      resets_over = 1'b1;
      if ((kind & RESET_CORE) && step_core_rise < 0.0)
        resets_over = 1'b0;
      if ((kind & RESET_REG) && step_reg_rise < 0.0)
        resets_over = 1'b0;
    end
  endfunction

  // One reset during a report, with STATUS polled back to back around it. A core reset must
  // abort the report. A register reset alone must leave it to finish, except that a START
  // cut by the reset never starts one, and a START acknowledged less than one register cycle
  // before the reset may or may not have reached the core.
  task automatic reset_during_report(input integer kind, input integer trigger,
                                     input integer trigger_value, input real delay_ns,
                                     input real clk_phase, input integer hold_back,
                                     input string where);
    integer reads;
    reg first_read_done;
    reg must_run;
    reg may_skip;
    reg settled;
    real last_rise;
    configure_case();
    arm_case();
    start_clean = 1'b0;
    if (hold_back >= 0)
      grp_limit = hold_back;
    fork
      apply_reset(kind, trigger, trigger_value, delay_ns, clk_phase);
    join_none
    write_start(1'b1);

    // what may still run
    must_run = (kind == RESET_REG) && access_done;
    may_skip = !must_run;
    if (kind == RESET_REG && access_cut) begin
      grp_expect = 1'b0;
      out_expect = 1'b0;
    end

    // poll until every reset is over, STATUS is idle and the report has finished
    first_read_done = !(kind & RESET_REG);
    settled = 1'b0;
    reads = 0;
    while (!settled && reads < 40 + report_cycle_limit() / 10) begin
      if (!first_read_done && step_reg_fall >= 0.0) begin
        reg_req = 1'b0;
        wait (reg_rst_n === 1'b1 && step_reg_rise >= 0.0);
        read_status(1'b0, where);
        first_read_done = 1'b1;
        if (access_done && read_data[2:1] != 2'b00)
          fail($sformatf("%s: STATUS %h on the first read after a register reset", where, read_data));
        if (start_time >= 0.0 && step_reg_fall - start_time < REG_PERIOD_NS) begin
          must_run = 1'b0;
          may_skip = 1'b1;
        end
      end else begin
        read_status(1'b1, where);
      end
      if (hold_back >= 0 && resets_over(kind))
        grp_limit = MAX_IN_BEATS;
      last_rise = (step_core_rise > step_reg_rise) ? step_core_rise : step_reg_rise;
      if (access_done && read_data[1:0] == 2'b00 && resets_over(kind) && first_read_done &&
          access_time > last_rise + 7.0 * REG_PERIOD_NS)
        settled = out_index == out_total || !must_run || !out_expect;
      reads = reads + 1;
    end
    reg_req = 1'b0;
    if (!settled)
      fail($sformatf("%s: block not idle after the reset (%0d of %0d beats out)", where, out_index,
                     out_total));

    // outcome
    if (kind == RESET_REG && out_expect) begin
      if (must_run && out_index != out_total)
        fail($sformatf("%s: report did not finish after a register reset", where));
      if (may_skip && out_index != out_total && (grp_index != 0 || out_index != 0))
        fail($sformatf("%s: report stopped part way after a register reset", where));
      if (out_index == out_total && grp_index != in_total)
        fail($sformatf("%s: report ended with %0d grouped beats", where, grp_index));
    end
    if (!out_expect)
      $display("%s: stopped after %0d grouped and %0d output beats", where, grp_index, out_index);
    else
      $display("%s: report finished, %0d beats checked", where, out_index);

    // A START acknowledged once the core was in reset is dropped. One acknowledged a register
    // cycle before the core reset was taken and then aborted, which leaves dropped clear.
    if (settled && kind == RESET_CORE && start_time > step_core_fall && !read_data[2])
      fail($sformatf("%s: STATUS.dropped clear after a START during core reset", where));
    if (settled && kind == RESET_CORE && start_time >= 0.0 &&
        start_time <= step_core_fall - REG_PERIOD_NS && read_data[2])
      fail($sformatf("%s: STATUS.dropped set for a START taken before the core reset", where));
    if (settled && kind != RESET_CORE && read_data[2])
      fail($sformatf("%s: STATUS.dropped set after a register reset", where));
    expect_dropped = read_data[2];
    grp_expect = 1'b0;
    out_expect = 1'b0;
    grp_force = 1'b1;

    // nothing may start later
    reg_cycles(20);
    check_config_registers();
    grp_force = 1'b0;
  endtask

  task automatic random_register_writes(input integer count);
    integer index;
    reg [7:0] address;
    reg [31:0] data;
    for (index = 0; index < count; index = index + 1) begin
      address = random_below(256);
      if (address == ADDR_CONTROL)
        address = ADDR_GROUPS;
      data = next_random();
      reg_write_word(address, data, index != count - 1);
    end
  endtask

  // Writes every configuration register with a random value that differs from its reset value.
  task automatic scramble_config;
    integer index;
    reg [7:0] address;
    reg [31:0] data;
    for (index = 0; index < 4; index = index + 1) begin
      address = ADDR_DIMS + 4 * index;
      data = next_random();
      if ((data & field_mask(address)) == reset_value(address))
        data = ~data;
      reg_write_word(address, data, index != 3);
    end
  endtask

  // One reset for each register of the map, at its minimum length, with the register read as
  // the reset ends. The register block must sample that read on the third reg_clk edge after a
  // register reset rises, and on the first edge after a core reset rises. For both resets
  // rst_n falls 18 ns after reg_rst_n, so that both end together.
  task automatic first_reads_after_reset(input integer kind);
    integer index;
    reg [7:0] address;
    reg [31:0] dropped;
    reg [31:0] expected;
    real released;
    string inputs;
    inputs = (kind == RESET_CORE) ? "rst_n" : (kind == RESET_REG) ? "reg_rst_n" : "rst_n and reg_rst_n";
    for (index = 0; index < 7; index = index + 1) begin
      address = 4 * index;
      wait_idle(12, {"before a first read after ", inputs});
      dropped = read_data & 32'h4;
      scramble_config();

      // Each reset starts 1.3 ns later against reg_clk than the one before, so that the release
      // meets the register clock at seven phases.
      start_clean = 1'b0;
      @(posedge reg_clk);
      #(1.0 + 1.3 * index);
      fork
        if (kind & RESET_REG) begin
          reg_rst_n = 1'b0;
          #(REG_RESET_NS);
        end
        if (kind & RESET_CORE) begin
          if (kind & RESET_REG)
            #(REG_RESET_NS - CORE_RESET_NS);
          rst_n = 1'b0;
          #(CORE_RESET_NS);
        end
      join
      if (kind & RESET_CORE)
        rst_n = 1'b1;
      if (kind & RESET_REG)
        release_reg_reset();
      released = $realtime;

      // A core reset alone leaves the registers as written. STATUS still reads busy and
      // core_reset, because the release takes two register cycles to cross, and dropped stays
      // as it was, since no START was pending.
      if (address == ADDR_STATUS && kind == RESET_CORE)
        expected = 32'h9 | dropped;
      else if (kind & RESET_REG)
        expected = reset_value(address);
      else
        expected = shadow_value(address);
      expect_read(address, expected, 1'b0);
      if (access_done)
        $display("resets: %s read %h, expected %h, sampled %0.2f ns after %s rose", register_name(address),
                 read_data, expected, access_time - REG_PERIOD_NS - released, inputs);
    end
    run_case("single");
    $display("resets: every register read in the first cycle after %s rose", inputs);
  endtask

  task automatic test_resets(input integer kind);
    integer cycle;
    integer phase;
    integer round;
    real phases [0:3];
    string name;
    name = (kind == RESET_CORE) ? "core" : (kind == RESET_REG) ? "register" : "both";
    phases[0] = 0.1;
    phases[1] = 0.35;
    phases[2] = 0.6;
    phases[3] = 0.85;
    power_up();
    wait_idle(8, "after reset");

    // mid-traffic
    load_case("backpressure");
    reset_during_report(kind, TRIGGER_GROUPED, in_total / 2, 0.0, 0.3, -1,
                        {name, " reset during grouped input"});
    load_case("backpressure");
    reset_during_report(kind, TRIGGER_OUTPUT, out_total / 2, 0.0, 0.6, -1,
                        {name, " reset during output"});
    run_case("single");
    $display("resets: %s reset in mid-traffic checked", name);

    // every register cycle of the START write and the STATUS polling after it
    terse = 1'b1;
    load_case("single");
    for (cycle = 0; cycle < 10; cycle = cycle + 1)
      for (phase = 0; phase < 4; phase = phase + 1) begin
        reset_during_report(kind, TRIGGER_TIME, 0, cycle * REG_PERIOD_NS + 1.0 + 2.3 * phase,
                            phases[phase], -1, $sformatf("%s reset at cycle %0d phase %0d", name,
                            cycle, phase));
        run_case("single");
      end
    terse = 1'b0;
    $display("resets: %s reset over the START and STATUS transfers checked", name);

    // random start states
    for (round = 0; round < 3; round = round + 1) begin
      random_register_writes(6);
      check_config_registers();
      load_case(round == 1 ? "small_3x2" : "backpressure");
      ready_mode = READY_RANDOM;
      grp_gaps = 1'b1;
      reset_during_report(kind, TRIGGER_TIME, 0, 1.0 * random_below(3000), 0.01 * random_below(100),
                          random_below(in_total), $sformatf("%s reset from random state %0d", name,
                          round));
      ready_mode = READY_HIGH;
      grp_gaps = 1'b0;
      run_case(round == 2 ? "small_3x2" : "single");
    end
    $display("resets: %s reset from random states checked", name);

    // every register read in the first cycle after the reset
    first_reads_after_reset(kind);
  endtask

  // ------------------------------------------------------------------
  // resets across the clock crossings

  // Holds the given resets for exactly their minimum lengths from one instant, and returns
  // when both have been released.
  task automatic pulse_resets(input integer kind);
    start_clean = 1'b0;
    @(posedge clk);
    #(0.3 * period_ns);
    fork
      if (kind & RESET_CORE) begin
        rst_n = 1'b0;
        #(CORE_RESET_NS);
        rst_n = 1'b1;
      end
      if (kind & RESET_REG) begin
        reg_rst_n = 1'b0;
        #(REG_RESET_NS);
        release_reg_reset();
      end
    join
  endtask

  // Both resets at their minimum, the register reset shifted against the core reset so that
  // it falls or rises while the core's reset level crosses to the register side. STATUS is
  // polled throughout. No START is pending, so the block must come back idle with dropped
  // clear and the registers at their reset values.
  task automatic staggered_resets(input real offset_ns, input string where);
    reg resets_done;
    resets_done = 1'b0;
    start_clean = 1'b0;
    @(posedge clk);
    #(0.3 * period_ns);
    fork
      begin
        fork
          begin
            if (offset_ns < 0.0)
              #(-offset_ns);
            rst_n = 1'b0;
            #(CORE_RESET_NS);
            rst_n = 1'b1;
          end
          begin
            if (offset_ns > 0.0)
              #(offset_ns);
            reg_rst_n = 1'b0;
            #(REG_RESET_NS);
            release_reg_reset();
          end
        join
        resets_done = 1'b1;
      end
      while (!resets_done) begin
        wait (reg_rst_n === 1'b1);
        read_status(1'b0, where);
      end
    join
    wait_idle(12, where);
    if (access_done && read_data !== 32'd0)
      fail($sformatf("%s: STATUS %h after both resets", where, read_data));
    check_config_registers();
  endtask

  // The first register access after a register reset, raised as the reset rises. A write
  // must land, and a START must be ignored and marked dropped, since STATUS.busy reads 1
  // until the core's state has crossed.
  task automatic first_access_after_reg_reset(input integer kind, input string name);
    pulse_resets(kind);
    reg_write_word(ADDR_GROUPS, 32'h0000_0155, 1'b1);
    expect_read(ADDR_GROUPS, 32'h0000_0155, 1'b0);

    pulse_resets(kind);
    write_ignored_start(1'b0);
    wait_idle(12, {name, " reset then START"});
    if (access_done && read_data !== 32'h0000_0004)
      fail($sformatf("%s: STATUS %h after a START in the first cycle after the reset", name,
                     read_data));
    run_case("single");
  endtask

  // START raised as rst_n rises, which the block may take or drop depending on whether the
  // core's release has crossed. Then START again in the cycle after STATUS first reads busy 0.
  // The grouped beat is offered from before the START, so it is taken on the first cycle
  // that grp_ready is high.
  task automatic first_access_after_core_reset;
    reg taken;
    load_case("single");
    configure_case();
    pulse_resets(RESET_CORE);
    arm_case();
    start_clean = 1'b0;
    write_start(1'b1);
    wait_idle(40, "core reset then START");
    taken = out_index != 0 || grp_index != 0;
    if (access_done && read_data[2] == taken)
      fail($sformatf("core reset then START: STATUS %h with %0d beats out", read_data, out_index));
    if (taken && (out_index != out_total || grp_index != in_total))
      fail($sformatf("core reset then START: %0d of %0d beats out", out_index, out_total));
    $display("resets: START as rst_n rises %s", taken ? "taken" : "dropped");

    pulse_resets(RESET_CORE);
    arm_case();
    read_data = 32'h1;
    while (read_data[0])
      read_status(1'b1, "core reset then poll");
    write_start(1'b0);
    finish_report("core reset then START after busy 0");
  endtask

  task automatic test_resets_cross;
    integer offset;
    integer phase;
    power_up();
    wait_idle(8, "after reset");
    terse = 1'b1;

    // START completes 19 ns after the request rises, and the core takes it, commits it
    // and raises busy within about seven clk cycles. Busy crosses back in two or three
    // register cycles, after which pending clears.
    load_case("single");
    for (offset = -8; offset <= 40; offset = offset + 1) begin
      reset_during_report(RESET_CORE, TRIGGER_TIME, 0, 19.0 + offset * period_ns, 0.3, -1,
                          $sformatf("core reset %0d clk cycles after START", offset));
      run_case("single");
    end
    $display("resets: core reset at every clk cycle of the START and busy crossings checked");

    // report end, where busy falls and crosses back
    for (offset = 0; offset <= 44; offset = offset + 1) begin
      load_case("single");
      reset_during_report(RESET_CORE, TRIGGER_OUTPUT, out_total - 1, offset * period_ns, 0.3, -1,
                          $sformatf("core reset %0d clk cycles after the last beat but one", offset));
      run_case("single");
    end
    for (offset = 0; offset < 6; offset = offset + 1)
      for (phase = 0; phase < 2; phase = phase + 1) begin
        load_case("single");
        reset_during_report(RESET_REG, TRIGGER_OUTPUT, out_total - 1,
                            offset * REG_PERIOD_NS + 0.5 + 4.7 * phase, 0.3, -1,
                            $sformatf("register reset %0d cycles after the last beat but one", offset));
        run_case("single");
      end
    $display("resets: each reset at every cycle of the busy crossing at report end checked");

    // register reset against the core reset level crossing
    for (offset = -18; offset <= 18; offset = offset + 1) begin
      staggered_resets(5.0 * offset, $sformatf("register reset %0d ns after core reset", 5 * offset));
      run_case("single");
    end
    $display("resets: register reset over the core reset crossing checked");

    // first access after each reset
    terse = 1'b0;
    first_access_after_reg_reset(RESET_REG, "register reset");
    first_access_after_reg_reset(RESET_BOTH, "both resets");
    first_access_after_core_reset();
    $display("resets: first access after each reset checked");
  endtask

  // The simulator starts every flop and memory from random values (Verilator
  // +verilator+rand+reset+2 with a seed). Both resets fall together and are held for exactly
  // their minimum lengths, then each alone at its minimum during a report.
  task automatic test_random_start;
    $display("random_start: outputs before reset tone_valid %b tone_last %b grp_ready %b reg_ack %b",
             start_tone_valid, start_tone_last, start_grp_ready, start_reg_ack);
    $display("random_start: tone_data before reset %h", start_tone_data);
    #(reset_fall_at + CORE_RESET_NS - $realtime);
    rst_n = 1'b1;
    #(reset_fall_at + REG_RESET_NS - $realtime);
    release_reg_reset();
    expect_read(ADDR_STATUS, 32'h9, 1'b0);
    wait_idle(8, "after random start");
    expect_read(ADDR_STATUS, 32'h0, 1'b0);
    expect_read(ADDR_CAPABILITY, 32'd4, 1'b0);
    check_config_registers();
    random_ready_case("backpressure", 1'b0);
    run_case("small_3x2");
    $display("random_start: both resets at their minimum from a random start checked");

    load_case("backpressure");
    reset_during_report(RESET_CORE, TRIGGER_GROUPED, in_total / 2, 0.0, 0.45, -1,
                        "core reset after random start");
    run_case("single");
    load_case("backpressure");
    reset_during_report(RESET_REG, TRIGGER_OUTPUT, out_total / 3, 0.0, 0.7, -1,
                        "register reset after random start");
    run_case("single");
    load_case("backpressure");
    reset_during_report(RESET_BOTH, TRIGGER_OUTPUT, out_total / 2, 0.0, 0.2, -1,
                        "both resets after random start");
    run_case("dims_4x3");
    $display("random_start: each reset alone and both after a random start checked");
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    drive_ns = $rtoi(period_ns * 150.0 + 0.5) / 1000.0;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 32'd0)
      random_state = 32'h1;
    case (test_name)
      "edge": watchdog_ns = 20000.0;
      "ready_low": watchdog_ns = 30000.0;
      "workload": watchdog_ns = 40000.0;
      "dims": watchdog_ns = 40000.0;
      "backpressure": watchdog_ns = 60000.0;
      "regs": watchdog_ns = 100000.0;
      "resets_cross": watchdog_ns = 400000.0;
      default: watchdog_ns = 200000.0;
    endcase
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    fork
      run_core_clock();
      run_register_clock();
      run_watchdog();
    join_none
    #(0.25);
    start_tone_valid = tone_valid;
    start_tone_last = tone_last;
    start_tone_data = tone_data;
    start_grp_ready = grp_ready;
    start_reg_ack = reg_ack;
    #(0.25);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_fall_at = $realtime;

    // Each port is judged once the power-up reset has closed it
    fork
      begin
        repeat (PORT_CLOSE_EDGES) @(posedge clk);
        #(0.005);
        checks_on = 1'b1;
      end
      begin
        repeat (PORT_CLOSE_EDGES) @(posedge reg_clk);
        #(0.005);
        reg_checks_on = 1'b1;
      end
    join_none
    #(0.5);

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "dims": test_dims();
      "edge": test_edge();
      "ready_low": test_ready_low();
      "regs": test_regs();
      "resets_core": test_resets(RESET_CORE);
      "resets_reg": test_resets(RESET_REG);
      "resets_both": test_resets(RESET_BOTH);
      "resets_cross": test_resets_cross();
      "random_start": test_random_start();
      default: fail({"unknown test ", test_name});
    endcase
    reg_cycles(4);
    finish_run();
  end

endmodule
