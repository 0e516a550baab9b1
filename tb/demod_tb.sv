// Demodulator top-level testbench
`timescale 1ns/1ps

module demod_tb;

  import demod_pkg::*;
  import demod_ref_pkg::*;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DROPPED = -1;
  localparam int TIMED_OUT = -2;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int TRANSFER_LIMIT = 4000;
  localparam logic [15:0] ADDR_FREQ_OFFSET = 16'h0074;
  localparam int CORE_REGISTERS = 30;
  // Edges from raising awvalid and wvalid, just after a reg_clk edge, to the handshake
  localparam int WRITE_HANDSHAKE_EDGES = 4;

  // Block ports
  logic        clk;
  logic        rst_n;
  logic        reg_rst_n;
  logic        reg_phase;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        sample_valid;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic        soft_valid;
  logic        soft_ready;
  logic [7:0]  soft_data;
  logic        soft_last;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  demod dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .reg_phase(reg_phase),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_data(soft_data),
    .soft_last(soft_last),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Register-interface monitor
  logic   judge_axi;
  int     monitor_errors;
  longint monitor_cycles;
  int     monitor_read_requests;
  int     monitor_read_responses;
  int     monitor_write_requests;
  int     monitor_write_responses;
  int     monitor_dropped;
  bit     monitor_read_open;
  bit     monitor_write_open;

  axi_monitor u_axi_monitor (
    .clk(clk),
    .reg_phase(reg_phase),
    .reg_rst_n(reg_rst_n),
    .judge(judge_axi),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bready(s_axi_bready),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rready(s_axi_rready),
    .errors(monitor_errors),
    .checked_cycles(monitor_cycles),
    .read_requests(monitor_read_requests),
    .read_responses(monitor_read_responses),
    .write_requests(monitor_write_requests),
    .write_responses(monitor_write_responses),
    .dropped(monitor_dropped),
    .read_open(monitor_read_open),
    .write_open(monitor_write_open)
  );

  // Run settings
  real     period_ns;
  string   test_name;
  int      seed;
  int      errors;
  int unsigned random_state;

  // Clock bookkeeping
  longint  edge_count;
  bit      reg_edge_seen;
  realtime reg_step_time;

  // Reset bookkeeping; the assert edges are the edges at which the logic enters reset
  longint  core_accept_edge;
  longint  core_assert_edge;
  longint  core_release_edge;
  longint  reg_assert_edge;
  int      reg_reset_count;
  realtime rise_time;
  logic [1:0] core_reset_stages;
  logic [1:0] reg_reset_stages;
  bit      core_in_reset;
  bit      reg_in_reset;

  // Sample stream
  bit      strobes_at_power_up;
  bit      strobes_on;
  longint  next_strobe_edge;
  int      spacing_override;
  int      samples_accepted;
  longint  last_strobe_edge;
  bit      check_armed;
  int      faults_expected;
  longint  fault_edge;
  longint  strobe_edge_of [STREAM_LENGTH];

  // Soft-bit sink
  int      sink_mode;
  int      sink_pause_max;
  int      sink_pause_left;
  int      sink_last_parity;
  bit      sink_hold_last;
  longint  sink_release_cycle;
  int      soft_expected_total;
  int      soft_received;
  int      soft_value [MAX_SOFT];
  bit      soft_last_flag [MAX_SOFT];
  longint  soft_edge [MAX_SOFT];
  bit      soft_valid_before;
  logic [7:0] soft_data_before;
  bit      soft_transfer_before;
  int      soft_kill_window;
  bit      judge_soft;

  // Settings shadow of the register domain
  int      shadow_freq_base;
  int      shadow_freq_step;
  longint  shadow_threshold;
  int      shadow_frame_blocks;
  int      shadow_loop_gain;
  int      shadow_irq_enable;

  // Scenario from tests/cases
  string   case_name;
  int      case_freq_base;
  int      case_freq_step;
  longint  case_threshold;
  int      case_frame_blocks;
  int      case_loop_gain;
  int      case_n0;
  int      case_sample_count;
  logic [31:0] case_params [15];
  byte     case_i [STREAM_LENGTH];
  byte     case_q [STREAM_LENGTH];
  logic [31:0] case_cells [CELLS];
  logic [31:0] case_results [10];
  logic [7:0]  case_soft [MAX_SOFT];
  int      case_soft_count;

  // Expected results of the current attempt
  int      replay_from;
  int      replay_length;
  int      attempt_n0;
  int      expect_locked;
  longint  expect_best_mag;
  int      expect_best_cell;
  longint  expect_cand_mag [4];
  int      expect_cand_cell [4];
  int      expect_header_phase;
  int      expect_saturated;
  int      expect_loop_phase;
  int      expect_loop_freq;
  int      expect_cell_i [CELLS];
  int      expect_cell_q [CELLS];
  int      expect_soft [MAX_SOFT];
  int      expect_soft_count;
  int      expect_freq_offset;
  int      last_header_phase;
  int      last_freq_offset;
  int      segment_span;

  // Read-back of the accumulator window
  logic [31:0] window_value [CELLS];
  int      window_response [CELLS];

  //--------------------------------------------------------------------------
  // Reporting
  //--------------------------------------------------------------------------

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t ns edge %0d: %s", $realtime, edge_count, message);
    if (errors >= 40) begin
      $display("BENCH FAIL: %s: too many errors", test_name);
      $finish;
    end
  endtask

  task automatic note(string message);
    $display("[%0d] %s: %s", edge_count, test_name, message);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Random point of a clk cycle between lowest and 0.9, as a fraction of the period after the rising edge
  function automatic real cycle_fraction(real lowest);
    return lowest + (0.9 - lowest) * real'(random_range(0, 1000)) / 1000.0;
  endfunction

  //--------------------------------------------------------------------------
  // Clock, register phase and resets
  //--------------------------------------------------------------------------

  // Drive reg_phase high in every odd cycle, so even edges are reg_clk edges
  initial begin
    clk = 1'b0;
    reg_phase = 1'b0;
    edge_count = 0;
    reg_edge_seen = 1'b0;
    period_ns = 8.68;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      edge_count++;
      reg_edge_seen = reg_phase;
      rise_time = $realtime;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      reg_phase = edge_count[0];
    end
  end

  // Wait for the falling edge after the next reg_clk edge, where the bench's AXI master acts
  task automatic reg_step();
    do
      @(negedge clk);
    while (!reg_edge_seen);
    reg_step_time = $realtime;
  endtask

  task automatic reg_align();
    if ($realtime != reg_step_time)
      reg_step();
  endtask

  task automatic clk_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  // Wait for a point of the current clk cycle, as a fraction of the period, or of the next cycle once it has passed
  task automatic to_cycle_point(real fraction);
    if ($realtime >= rise_time + fraction * period_ns)
      @(posedge clk);
    #(rise_time + fraction * period_ns - $realtime);
  endtask

  // Move to a quarter period after a rising edge whose number has the given parity
  task automatic to_edge_parity(int parity);
    @(posedge clk);
    if (parity >= 0 && edge_count[0] != parity[0])
      @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // Fail when the bench itself drives a reset input within a setup window of a rising clk edge
  task automatic check_off_edge(string what);
    realtime phase;
    phase = $realtime - rise_time;
    if (phase < 0.05 * period_ns || phase > 0.95 * period_ns)
      fail($sformatf("bench drove %s %0.3f ns after a rising edge, too near an edge to be exact", what, phase));
  endtask

  // Both reset edges pass a two-flop synchronizer, so the logic enters reset at the second rising edge after the input falls
  task automatic core_reset_asserted();
    check_off_edge("rst_n low");
    rst_n = 1'b0;
    core_assert_edge = edge_count + 2;
    core_accept_edge = NEVER;
    samples_accepted = 0;
    check_armed = 1'b0;
    faults_expected = 0;
    soft_kill_window = 20;
  endtask

  task automatic core_reset_released();
    check_off_edge("rst_n high");
    rst_n = 1'b1;
    core_release_edge = edge_count;
    core_accept_edge = edge_count + 3;
  endtask

  task automatic reg_reset_asserted();
    check_off_edge("reg_rst_n low");
    reg_rst_n = 1'b0;
    reg_assert_edge = edge_count + 2;
  endtask

  // Settings return to their reset values when the register domain enters reset
  task automatic reset_shadow();
    shadow_freq_base = 32'h8000;
    shadow_freq_step = 32'h0400;
    shadow_threshold = 32'h0014_0000;
    shadow_frame_blocks = 2;
    shadow_loop_gain = 32'h10;
    shadow_irq_enable = 0;
  endtask

  task automatic reg_reset_released();
    check_off_edge("reg_rst_n high");
    reg_rst_n = 1'b1;
  endtask

  // Model the synchronizers; inputs change away from rising edges, so the model is exact
  always @(posedge clk) begin
    bit reg_before;
    reg_before = reg_in_reset;
    core_reset_stages = {core_reset_stages[0], rst_n};
    reg_reset_stages = {reg_reset_stages[0], reg_rst_n};
    core_in_reset = !core_reset_stages[1];
    reg_in_reset = !reg_reset_stages[1];

    // A transfer in flight is dropped where the register domain enters reset
    if (reg_in_reset && !reg_before) begin
      reg_reset_count++;
      reset_shadow();
    end
  end

  // Pulse the chosen resets for a number of clk cycles, released in a cycle of the given parity
  task automatic pulse_resets(bit core, bit regs, int cycles, int release_parity);
    int hold;
    hold = cycles;
    if (release_parity >= 0)
      to_edge_parity(release_parity ^ (cycles & 1));
    else begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
    if (core)
      core_reset_asserted();
    if (regs)
      reg_reset_asserted();
    repeat (hold)
      @(posedge clk);
    #(period_ns / 4.0);
    if (core)
      core_reset_released();
    if (regs)
      reg_reset_released();
  endtask

  //--------------------------------------------------------------------------
  // Sample source
  //--------------------------------------------------------------------------

  // Decide at each falling edge whether the next rising edge samples a strobe
  always @(negedge clk) begin
    longint strobe_edge;
    int spacing;
    strobe_edge = edge_count + 1;

    // Count a missing strobe one cycle after it was due
    if (check_armed && edge_count == last_strobe_edge + 17) begin
      faults_expected++;
      fault_edge = edge_count;
      check_armed = 1'b0;
    end

    if (strobes_on && strobe_edge == next_strobe_edge) begin
      sample_valid = 1'b1;
      if (strobe_edge >= core_accept_edge && samples_accepted < STREAM_LENGTH) begin
        sample_i = stream_i[samples_accepted];
        sample_q = stream_q[samples_accepted];
        if (check_armed && strobe_edge - last_strobe_edge != 16) begin
          faults_expected++;
          fault_edge = strobe_edge;
        end
        strobe_edge_of[samples_accepted] = strobe_edge;
        samples_accepted++;
        last_strobe_edge = strobe_edge;
        check_armed = 1'b1;
      end else begin
        sample_i = 8'(next_random());
        sample_q = 8'(next_random());
      end
      spacing = spacing_override != 0 ? spacing_override : 16;
      spacing_override = 0;
      next_strobe_edge = strobe_edge + spacing;
    end else begin
      sample_valid = 1'b0;
      sample_i = 8'(next_random());
      sample_q = 8'(next_random());
    end
  end

  // Start strobes at the given edge parity, relative to reg_clk edges
  task automatic start_strobes(int parity);
    @(negedge clk);
    next_strobe_edge = edge_count + 4;
    if (parity >= 0 && next_strobe_edge[0] != parity[0])
      next_strobe_edge++;
    strobes_on = 1'b1;
  endtask

  // Fill the stream with deterministic noise from sample index first on
  task automatic fill_noise(int first, int level);
    for (int n = first; n < STREAM_LENGTH; n++) begin
      stream_i[n] = byte'(random_range(-level, level));
      stream_q[n] = byte'(random_range(-level, level));
    end
  endtask

  // First accepted strobe sampled at or after an edge, as a sample number
  function automatic int sample_number_at(longint edge_number);
    for (int n = 0; n < samples_accepted; n++)
      if (strobe_edge_of[n] >= edge_number)
        return n;
    return -1;
  endfunction

  //--------------------------------------------------------------------------
  // Soft-bit sink
  //--------------------------------------------------------------------------

  // Drive soft_ready and record transfers at each falling edge
  always @(negedge clk) begin
    bit transfer;
    bit ready;

    // Check that an offer holds until its transfer
    if (judge_soft && soft_valid_before && !soft_transfer_before && soft_kill_window == 0)
      if (!soft_valid || soft_data !== soft_data_before)
        fail($sformatf("soft_valid or soft_data changed before the transfer (%h to %h)", soft_data_before, soft_data));

    // Check the outputs that rst_n holds low
    if (judge_soft && core_in_reset && (soft_valid || irq))
      fail($sformatf("soft_valid %b irq %b while the core is in reset (rst_n fell before edge %0d)", soft_valid, irq, core_assert_edge));
    if (judge_soft && $isunknown({soft_valid, irq}))
      fail($sformatf("unknown soft_valid %b or irq %b", soft_valid, irq));

    // Choose soft_ready for the next edge
    case (sink_mode)
      0: ready = 1'b1;
      1: begin
        ready = sink_pause_left == 0;
        if (sink_pause_left > 0)
          sink_pause_left--;
      end
      default: ready = 1'b0;
    endcase
    if (sink_last_parity >= 0 && soft_expected_total > 0 && soft_received == soft_expected_total - 1)
      if (ready && (edge_count + 1) % 2 != sink_last_parity)
        ready = 1'b0;

    // Hold the last bit until the release cycle
    if (sink_hold_last && soft_expected_total > 0 && soft_received == soft_expected_total - 1 && edge_count < sink_release_cycle)
      ready = 1'b0;
    soft_ready = ready;

    // Pause now and then after a transfer, as a decoder would
    transfer = soft_valid && ready;
    if (transfer && sink_mode == 1 && random_range(0, 99) < 2)
      sink_pause_left = random_range(1, sink_pause_max);
    if (transfer) begin
      if (soft_received < MAX_SOFT) begin
        soft_value[soft_received] = int'($signed(soft_data));
        soft_last_flag[soft_received] = soft_last;
        soft_edge[soft_received] = edge_count + 1;
      end
      soft_received++;
    end
    soft_valid_before = soft_valid;
    soft_data_before = soft_data;
    soft_transfer_before = transfer;
    if (soft_kill_window > 0)
      soft_kill_window--;
  end

  //--------------------------------------------------------------------------
  // AXI4-Lite master on the fabric clock
  //--------------------------------------------------------------------------

  // Drop a write; address and data lines carry noise whenever their valid is low
  task automatic axi_drop();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_awaddr = idle_address();
    s_axi_wdata = next_random();
  endtask

  // Noise for an address line while its valid is low, often the address of a register
  function automatic logic [15:0] idle_address();
    return random_range(0, 1) == 0 ? 16'(4 * random_range(0, 29)) : 16'(next_random());
  endfunction

  // Requests to the master processes, which run the transfers so that each call site stays small
  bit          prompt_master;
  bit          write_request;
  logic [15:0] write_address;
  logic [31:0] write_data;
  int          write_response;
  longint      write_handshake;
  longint      write_valid_edge;
  bit          read_request;
  logic [15:0] read_address;
  logic [31:0] read_data;
  int          read_response;
  int          read_latency;
  longint      read_valid_edge;

  // One write; H is the edge of the address and data handshake
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output int response, output longint handshake);
    write_address = address;
    write_data = data;
    write_request = 1'b1;
    wait (!write_request);
    response = write_response;
    handshake = write_handshake;
  endtask

  // One read; latency counts reg_clk cycles from the address handshake to rvalid
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response,
                          output int latency, output longint valid_edge);
    read_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    response = read_response;
    latency = read_latency;
    valid_edge = read_valid_edge;
  endtask

  task automatic run_write(input logic [15:0] address, input logic [31:0] data, output int response, output longint handshake);
    int reset_mark;
    int steps;
    bit address_done;
    bit data_done;
    bit address_ready;
    bit data_ready;
    longint address_edge;
    longint data_edge;
    bit response_valid;
    logic [1:0] response_code;
    int delay;

    reg_align();
    reset_mark = reg_reset_count;
    response = TIMED_OUT;
    handshake = -1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'(next_random());
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    write_valid_edge = edge_count;
    address_done = 1'b0;
    data_done = 1'b0;
    address_edge = -1;
    data_edge = -1;
    steps = 0;

    // Address and data
    while (!(address_done && data_done)) begin
      address_ready = s_axi_awready;
      data_ready = s_axi_wready;
      reg_step();
      steps++;

      // A handshake at the edge where the register domain enters reset is dropped with the rest
      if (reg_reset_count != reset_mark) begin
        if (reg_assert_edge == edge_count && (address_ready || address_done) && (data_ready || data_done))
          handshake = edge_count;
        axi_drop();
        response = DROPPED;
        return;
      end
      if (address_ready && !address_done) begin
        address_done = 1'b1;
        address_edge = edge_count;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = idle_address();
      end
      if (data_ready && !data_done) begin
        data_done = 1'b1;
        data_edge = edge_count;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = next_random();
      end
      if (steps > TRANSFER_LIMIT) begin
        fail($sformatf("write to %h: no awready/wready", address));
        axi_drop();
        return;
      end
    end
    if (address_edge != data_edge)
      fail($sformatf("write to %h: address handshake at edge %0d, data at %0d, not together", address, address_edge, data_edge));
    handshake = address_edge;
    if (!s_axi_bvalid)
      fail($sformatf("write to %h: bvalid did not rise at the handshake edge %0d", address, handshake));

    // Response, sometimes after a short wait
    delay = prompt_master ? 0 : (random_range(0, 3) == 0 ? random_range(1, 2) : 0);
    steps = 0;
    forever begin
      response_valid = s_axi_bvalid;
      response_code = s_axi_bresp;
      if (response_valid && delay == 0)
        s_axi_bready = 1'b1;
      else if (response_valid)
        delay--;
      reg_step();
      steps++;
      if (reg_reset_count != reset_mark) begin
        axi_drop();
        response = DROPPED;
        return;
      end
      if (response_valid && s_axi_bready) begin
        s_axi_bready = 1'b0;
        response = int'(response_code);
        return;
      end
      if (steps > TRANSFER_LIMIT) begin
        fail($sformatf("write to %h: no bvalid", address));
        axi_drop();
        return;
      end
    end
  endtask

  task automatic run_read(input logic [15:0] address, output logic [31:0] data, output int response,
                          output int latency, output longint valid_edge);
    int reset_mark;
    int steps;
    bit ready;
    longint address_edge;
    int delay;

    reg_align();
    reset_mark = reg_reset_count;
    response = TIMED_OUT;
    data = 32'h0;
    latency = -1;
    valid_edge = -1;
    if (s_axi_rvalid)
      fail($sformatf("read of %h: rvalid high with no read outstanding", address));
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    steps = 0;

    // Address
    forever begin
      ready = s_axi_arready;
      reg_step();
      steps++;
      if (reg_reset_count != reset_mark) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        response = DROPPED;
        return;
      end
      if (ready)
        break;
      if (steps > TRANSFER_LIMIT) begin
        fail($sformatf("read of %h: no arready", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = idle_address();
    address_edge = edge_count;

    // Data, sometimes after a short wait
    delay = prompt_master ? 0 : (random_range(0, 3) == 0 ? random_range(1, 2) : 0);
    steps = 0;
    forever begin
      if (s_axi_rvalid) begin
        if (valid_edge < 0) begin
          valid_edge = edge_count;
          latency = int'(edge_count - address_edge) / 2;
          data = s_axi_rdata;
          response = int'(s_axi_rresp);
        end
        if (delay == 0)
          s_axi_rready = 1'b1;
        else
          delay--;
      end
      reg_step();
      steps++;
      if (reg_reset_count != reset_mark) begin
        s_axi_rready = 1'b0;
        response = DROPPED;
        return;
      end
      if (s_axi_rready) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (steps > TRANSFER_LIMIT) begin
        fail($sformatf("read of %h: no rvalid", address));
        return;
      end
    end
  endtask

  // Serve one write and one read at a time, each independently
  initial begin
    #1;
    forever begin
      wait (write_request);
      run_write(write_address, write_data, write_response, write_handshake);
      write_request = 1'b0;
    end
  end

  initial begin
    #1;
    forever begin
      wait (read_request);
      run_read(read_address, read_data, read_response, read_latency, read_valid_edge);
      read_request = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Register helpers
  //--------------------------------------------------------------------------

  function automatic bit is_window(logic [15:0] address);
    return address >= 16'h4000 && address <= 16'h7FFC;
  endfunction

  function automatic string response_name(int response);
    case (response)
      OKAY: return "OKAY";
      1: return "EXOKAY";
      SLVERR: return "SLVERR";
      3: return "DECERR";
      DROPPED: return "dropped";
      default: return "timed out";
    endcase
  endfunction

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output int response);
    int latency;
    longint valid_edge;
    axi_read(address, data, response, latency, valid_edge);
    if (!is_window(address) && response >= 0 && latency != 1)
      fail($sformatf("read of %h: rvalid %0d reg_clk cycles after the address handshake, not 1", address, latency));
    if (response == SLVERR && data != 32'h0)
      fail($sformatf("read of %h: SLVERR with data %h, not 0", address, data));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, output int response);
    longint handshake;
    axi_write(address, data, response, handshake);
  endtask

  // Register checks, run by one process so that each call site stays small
  bit          check_request;
  int          check_kind;
  string       check_name;
  logic [15:0] check_address;
  logic [31:0] check_value;
  int          check_expected;
  logic [31:0] check_data;

  task automatic request_check(int kind, string name, logic [15:0] address, logic [31:0] value, int expected_response);
    check_kind = kind;
    check_name = name;
    check_address = address;
    check_value = value;
    check_expected = expected_response;
    check_request = 1'b1;
    wait (!check_request);
  endtask

  task automatic expect_read(string name, logic [15:0] address, logic [31:0] expected, int expected_response = OKAY);
    request_check(1, name, address, expected, expected_response);
  endtask

  task automatic read_okay(string name, logic [15:0] address, output logic [31:0] data);
    request_check(2, name, address, 32'h0, OKAY);
    data = check_data;
  endtask

  task automatic expect_write(string name, logic [15:0] address, logic [31:0] data, int expected_response = OKAY);
    request_check(3, name, address, data, expected_response);
  endtask

  task automatic run_check();
    int response;
    if (check_kind == 3) begin
      write_register(check_address, check_value, response);
      if (response != check_expected)
        fail($sformatf("%s (%h) <= %h: response %s, expected %s", check_name, check_address, check_value,
                       response_name(response), response_name(check_expected)));
      return;
    end
    read_register(check_address, check_data, response);
    if (response != check_expected)
      fail($sformatf("%s (%h): response %s, expected %s", check_name, check_address, response_name(response), response_name(check_expected)));
    else if (check_kind == 1 && check_data !== check_value)
      fail($sformatf("%s (%h): read %h, expected %h", check_name, check_address, check_data, check_value));
  endtask

  initial begin
    #1;
    forever begin
      wait (check_request);
      run_check();
      check_request = 1'b0;
    end
  end

  // Write a setting and keep the shadow in step
  task automatic set_register(logic [15:0] address, logic [31:0] data);
    expect_write("setting", address, data);
    case (address)
      ADDR_FREQ_BASE: shadow_freq_base = int'(data[15:0]);
      ADDR_FREQ_STEP: shadow_freq_step = int'(data[15:0]);
      ADDR_THRESHOLD: shadow_threshold = longint'(data);
      ADDR_FRAME_BLOCKS: shadow_frame_blocks = int'(data[7:0]);
      ADDR_LOOP_GAIN: shadow_loop_gain = int'(data[7:0]);
      ADDR_IRQ_ENABLE: shadow_irq_enable = int'(data[4:0]);
      default: ;
    endcase
  endtask

  task automatic expect_settings(string when);
    expect_read({when, ": FREQ_BASE"}, ADDR_FREQ_BASE, 32'(shadow_freq_base));
    expect_read({when, ": FREQ_STEP"}, ADDR_FREQ_STEP, 32'(shadow_freq_step));
    expect_read({when, ": THRESHOLD"}, ADDR_THRESHOLD, 32'(shadow_threshold));
    expect_read({when, ": FRAME_BLOCKS"}, ADDR_FRAME_BLOCKS, 32'(shadow_frame_blocks));
    expect_read({when, ": LOOP_GAIN"}, ADDR_LOOP_GAIN, 32'(shadow_loop_gain));
    expect_read({when, ": IRQ_ENABLE"}, ADDR_IRQ_ENABLE, 32'(shadow_irq_enable));
  endtask

  task automatic read_state(output int state, output int status);
    logic [31:0] data;
    read_okay("STATUS", ADDR_STATUS, data);
    status = int'(data);
    state = int'(data[2:0]);
  endtask

  task automatic expect_state(string when, int expected);
    int state;
    int status;
    read_state(state, status);
    if (state != expected)
      fail($sformatf("%s: STATUS.STATE %0d, expected %0d", when, state, expected));
  endtask

  // Read SAMPLE_COUNT right after a strobe, so that the read ends before the next one
  task automatic expect_sample_count(string when);
    logic [31:0] data;
    int expected;
    int waited;
    waited = 0;
    while (strobes_on && core_accept_edge != NEVER && waited < 40 && last_strobe_edge != edge_count) begin
      @(negedge clk);
      waited++;
    end
    expected = samples_accepted;
    read_okay({when, ": SAMPLE_COUNT"}, ADDR_SAMPLE_COUNT, data);
    if (int'(data) != expected && !(waited >= 40 && int'(data) == samples_accepted))
      fail($sformatf("%s: SAMPLE_COUNT %0d, expected %0d", when, data, expected));
  endtask

  task automatic expect_fault_count(string when);
    expect_read({when, ": FAULT_COUNT"}, ADDR_FAULT_COUNT, 32'(faults_expected > 65535 ? 65535 : faults_expected));
  endtask

  // Check irq against the flags and enables, with no event pending
  task automatic expect_irq_flags(string when, int flags);
    logic [31:0] enable;
    expect_read({when, ": IRQ_STATUS"}, ADDR_IRQ_STATUS, 32'(flags));
    read_okay({when, ": IRQ_ENABLE"}, ADDR_IRQ_ENABLE, enable);
    clk_cycles(2);
    if (irq !== ((flags & int'(enable)) != 0))
      fail($sformatf("%s: irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", when, irq, flags, enable));
  endtask

  task automatic clear_irq(int flags);
    expect_write("IRQ_STATUS clear", ADDR_IRQ_STATUS, 32'(flags));
  endtask

  // Check that irq runs normally until the logic enters reset. rst_n holds it low from that edge, and
  // reg_rst_n clears IRQ_ENABLE there, so irq falls one cycle later.
  task automatic expect_irq_fall(string when, bit core);
    longint enter_edge;
    longint last_high;
    if (core)
      @(negedge rst_n);
    else
      @(negedge reg_rst_n);
    enter_edge = edge_count + 2;
    last_high = core ? enter_edge - 1 : enter_edge;
    while (edge_count < last_high)
      @(negedge clk);
    if (irq !== 1'b1)
      fail($sformatf("%s: irq low after edge %0d, before the logic entered reset at edge %0d", when, edge_count, enter_edge));
    @(negedge clk);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq still high after edge %0d, the logic entered reset at edge %0d", when, edge_count, enter_edge));
  endtask

  task automatic wait_irq(string what, int cycles);
    int waited;
    waited = 0;
    while (irq !== 1'b1 && waited < cycles) begin
      @(negedge clk);
      waited++;
    end
    if (irq !== 1'b1)
      fail($sformatf("no irq for %s within %0d cycles", what, cycles));
  endtask

  //--------------------------------------------------------------------------
  // Scenario files
  //--------------------------------------------------------------------------

  logic [31:0] file_words [STREAM_LENGTH];

  // Read one of the case's files into file_words and return the number of words
  task automatic read_case_file(string file, output int count);
    string path;
    int handle;
    logic [31:0] value;
    path = {"tests/cases/", case_name, "/", file};
    count = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"missing case file ", path});
      return;
    end
    while (count < STREAM_LENGTH && $fscanf(handle, "%h", value) == 1) begin
      file_words[count] = value;
      count++;
    end
    $fclose(handle);
  endtask

  task automatic load_case(string name);
    int count;
    case_name = name;
    note({"loading case ", name});

    read_case_file("params.hex", count);
    if (count != 15)
      fail($sformatf("%s: params.hex holds %0d values, expected 15", name, count));
    for (int n = 0; n < 15; n++)
      case_params[n] = file_words[n];
    case_n0 = int'(case_params[0]);
    case_freq_base = int'(case_params[1][15:0]);
    case_freq_step = int'(case_params[2][15:0]);
    case_threshold = longint'(case_params[3]);
    case_frame_blocks = int'(case_params[4][7:0]);
    case_loop_gain = int'(case_params[5][7:0]);

    read_case_file("samples.hex", count);
    case_sample_count = count;
    if (count != int'(case_params[6]))
      fail($sformatf("%s: samples.hex holds %0d samples, params.hex says %0d", name, count, case_params[6]));
    for (int n = 0; n < count; n++) begin
      case_i[n] = byte'(file_words[n][15:8]);
      case_q[n] = byte'(file_words[n][7:0]);
    end

    read_case_file("cells.hex", count);
    if (count != CELLS)
      fail($sformatf("%s: cells.hex holds %0d cells", name, count));
    for (int c = 0; c < CELLS; c++)
      case_cells[c] = file_words[c];

    read_case_file("results.hex", count);
    if (count != 10)
      fail($sformatf("%s: results.hex holds %0d values, expected 10", name, count));
    for (int n = 0; n < 10; n++)
      case_results[n] = file_words[n];

    read_case_file("soft.hex", count);
    case_soft_count = count;
    if (count != int'(case_params[8]))
      fail($sformatf("%s: soft.hex holds %0d bits, params.hex says %0d", name, count, case_params[8]));
    for (int n = 0; n < count; n++)
      case_soft[n] = file_words[n][7:0];
  endtask

  //--------------------------------------------------------------------------
  // Reference results
  //--------------------------------------------------------------------------

  // Compute the expected outcome of an attempt at n0 with the given settings
  task automatic predict_attempt(int n0, int freq_base, int freq_step, longint threshold, int frame_blocks, int loop_gain);
    demod_ref_pkg::acquire(n0, freq_base, freq_step, SEGMENTS - 1);
    demod_ref_pkg::rank();
    for (int c = 0; c < CELLS; c++) begin
      expect_cell_i[c] = cell_i[c];
      expect_cell_q[c] = cell_q[c];
    end
    for (int k = 0; k < 4; k++) begin
      expect_cand_mag[k] = cand_mag[k];
      expect_cand_cell[k] = cand_cell[k];
    end
    expect_best_mag = cand_mag[0];
    expect_best_cell = cand_cell[0];
    expect_saturated = saturated;
    expect_locked = cand_mag[0] >= threshold;
    expect_soft_count = 0;
    if (expect_locked) begin
      demod_ref_pkg::track(n0, cand_cell[0], freq_base, freq_step, frame_blocks, loop_gain);
      expect_header_phase = header_phase;
      expect_freq_offset = freq_offset;
      expect_loop_phase = loop_phase;
      expect_loop_freq = loop_freq;
      expect_soft_count = soft_total;
      for (int n = 0; n < soft_total; n++)
        expect_soft[n] = soft_bits[n];
    end
  endtask

  // Compare the reference with the case files, which come from the model
  task automatic check_case_against_reference();
    int mismatches;
    mismatches = 0;
    for (int c = 0; c < CELLS; c++)
      if (case_cells[c] !== {16'(expect_cell_i[c]), 16'(expect_cell_q[c])}) begin
        if (mismatches < 4)
          fail($sformatf("%s: bench reference cell %h is %h, cells.hex has %h", case_name, c,
                         {16'(expect_cell_i[c]), 16'(expect_cell_q[c])}, case_cells[c]));
        mismatches++;
      end
    if (expect_locked && case_soft_count > 0) begin
      if (case_soft_count < expect_soft_count)
        fail($sformatf("%s: soft.hex holds %0d bits, the frame has %0d", case_name, case_soft_count, expect_soft_count));
      for (int n = 0; n < expect_soft_count && n < case_soft_count; n++)
        if (case_soft[n] !== 8'(expect_soft[n])) begin
          if (mismatches < 8)
            fail($sformatf("%s: bench reference soft bit %0d is %0d, soft.hex has %0d", case_name, n, expect_soft[n], $signed(case_soft[n])));
          mismatches++;
        end
    end
    note($sformatf("reference against case files: %0d mismatches", mismatches));
  endtask

  //--------------------------------------------------------------------------
  // Attempts
  //--------------------------------------------------------------------------

  // Place the case's samples from sample 0 on, with zeros after them
  task automatic place_case();
    for (int n = 0; n < STREAM_LENGTH; n++) begin
      stream_i[n] = n < case_sample_count ? case_i[n] : 8'sd0;
      stream_q[n] = n < case_sample_count ? case_q[n] : 8'sd0;
    end
  endtask

  // Restart sample numbering with a core reset, put the strobes on the given clk phase, and load a case
  task automatic begin_case_steps(string name, int strobe_phase);
    load_case(name);
    place_case();
    pulse_resets(1'b1, 1'b0, 4, random_range(0, 1));
    next_strobe_edge = edge_count + 6;
    if (strobe_phase >= 0 && next_strobe_edge[0] != strobe_phase[0])
      next_strobe_edge++;
    program_case_settings();
    expect_core_cleared({name, ": after the core reset"});
  endtask

  // The longer steps run in processes of their own, like the AXI master, so that the simulator compiles
  // each of them once rather than at every call site
  bit    begin_case_request;
  string begin_case_name;
  int    begin_case_strobe_phase;

  task automatic begin_case(string name, int strobe_phase);
    begin_case_name = name;
    begin_case_strobe_phase = strobe_phase;
    begin_case_request = 1'b1;
    wait (!begin_case_request);
  endtask

  initial begin
    #1;
    forever begin
      wait (begin_case_request);
      begin_case_steps(begin_case_name, begin_case_strobe_phase);
      begin_case_request = 1'b0;
    end
  end

  // Issue START right after a strobe so that n0 is the next sample, or the given one
  task automatic start_attempt_steps(string when, int target, output int n0);
    string phase;
    int response;
    longint handshake;
    int planned;
    int settle;

    // Wait for the strobe before the one that should be n0
    settle = 0;
    forever begin
      @(negedge clk);
      if (last_strobe_edge == edge_count && samples_accepted > 0 && (target < 0 || samples_accepted == target))
        break;
      settle++;
      if (settle > 100000 || (target >= 0 && samples_accepted > target)) begin
        fail($sformatf("%s: no strobe to start on for n0 %0d", when, target));
        n0 = -1;
        return;
      end
    end
    planned = samples_accepted;

    // Repeat an earlier attempt's samples relative to its n0
    if (replay_from >= 0 && replay_from != planned)
      for (int n = 0; n < replay_length && planned + n < STREAM_LENGTH; n++) begin
        stream_i[planned + n] = stream_i[replay_from + n];
        stream_q[planned + n] = stream_q[replay_from + n];
      end
    axi_write(ADDR_CONTROL, 32'h1, response, handshake);
    if (response != OKAY)
      fail($sformatf("%s: START answered %s", when, response_name(response)));

    // n0 is the first sample whose strobe is sampled at least two edges after H
    wait (samples_accepted > planned);
    n0 = sample_number_at(handshake + 2);
    if (n0 != planned)
      fail($sformatf("%s: START handshake at edge %0d makes n0 %0d, the bench planned %0d", when, handshake, n0, planned));
    attempt_n0 = n0;
    phase = "reg_clk";
    if (strobe_edge_of[n0][0] != 1'b0)
      phase = "in-between";
    note($sformatf("%s: START at edge %0d, n0 %0d, strobes on %s edges", when, handshake, n0, phase));
  endtask

  bit    start_attempt_request;
  string start_attempt_when;
  int    start_attempt_target;
  int    start_attempt_n0;

  task automatic start_attempt(string when, int target, output int n0);
    start_attempt_when = when;
    start_attempt_target = target;
    start_attempt_request = 1'b1;
    wait (!start_attempt_request);
    n0 = start_attempt_n0;
  endtask

  initial begin
    #1;
    forever begin
      wait (start_attempt_request);
      start_attempt_steps(start_attempt_when, start_attempt_target, start_attempt_n0);
      start_attempt_request = 1'b0;
    end
  end

  // Poll status during an attempt the way a driver would
  task automatic watch_attempt(string when, int cycles_limit, bit busy_checks);
    int state;
    int status;
    longint limit_edge;
    logic [31:0] data;
    int response;
    int latency;
    longint valid_edge;
    bit checked;
    limit_edge = edge_count + cycles_limit;
    checked = 1'b0;
    while (irq !== 1'b1 && edge_count < limit_edge) begin
      read_state(state, status);
      if (state == 0)
        break;
      if (busy_checks && !checked && state == 2) begin
        checked = 1'b1;
        axi_read(16'h4000 + 16'(random_range(0, CELLS - 1) * 4), data, response, latency, valid_edge);
        if (response != SLVERR || data != 0)
          fail($sformatf("%s: window read during the attempt answered %s with %h, expected SLVERR and 0", when, response_name(response), data));
        expect_write({when, ": START while busy"}, ADDR_CONTROL, 32'h1, SLVERR);
        expect_read({when, ": BEST_MAG cleared at start"}, ADDR_BEST_MAG, 32'h0);
        expect_read({when, ": BEST_CELL cleared at start"}, ADDR_BEST_CELL, 32'h0);
        expect_read({when, ": CAND3_CELL cleared at start"}, ADDR_CAND_BASE + 16'h1C, 32'h0);
        expect_read({when, ": SEGMENT_SPAN cleared at start"}, ADDR_SEGMENT_SPAN, 32'h0);
        expect_read({when, ": FREQ_OFFSET kept from the last lock"}, ADDR_FREQ_OFFSET, 32'(last_freq_offset));
        if (status[3] || status[7:4] != 0)
          fail($sformatf("%s: STATUS %h during the attempt, LOCKED and SATURATED should be cleared", when, status));
        expect_sample_count(when);
      end
      clk_cycles(random_range(200, 600));
    end
  endtask

  // Check the results of a finished attempt
  task automatic check_results(string when);
    int status;
    int state;
    logic [31:0] data;
    wait_decided(when);
    read_state(state, status);
    if (status[3] != expect_locked[0])
      fail($sformatf("%s: STATUS.LOCKED %b, expected %0d", when, status[3], expect_locked));
    if (status[7:4] != 4'(expect_saturated))
      fail($sformatf("%s: STATUS.SATURATED %b, expected %b", when, status[7:4], 4'(expect_saturated)));
    expect_read({when, ": START_SAMPLE"}, ADDR_START_SAMPLE, 32'(attempt_n0));
    expect_read({when, ": BEST_MAG"}, ADDR_BEST_MAG, 32'(expect_best_mag));
    expect_read({when, ": BEST_CELL"}, ADDR_BEST_CELL, {1'b1, 19'h0, 12'(expect_best_cell)});
    for (int k = 0; k < 4; k++) begin
      expect_read($sformatf("%s: CAND%0d_MAG", when, k), ADDR_CAND_BASE + 16'(8 * k), 32'(expect_cand_mag[k]));
      expect_read($sformatf("%s: CAND%0d_CELL", when, k), ADDR_CAND_BASE + 16'(8 * k + 4), {1'b1, 19'h0, 12'(expect_cand_cell[k])});
    end
    if (expect_locked) begin
      expect_read({when, ": HEADER_PHASE"}, ADDR_HEADER_PHASE, 32'(expect_header_phase));
      expect_read({when, ": FREQ_OFFSET"}, ADDR_FREQ_OFFSET, 32'(expect_freq_offset));
      last_header_phase = expect_header_phase;
      last_freq_offset = expect_freq_offset;
    end else begin
      expect_read({when, ": HEADER_PHASE kept from the last lock"}, ADDR_HEADER_PHASE, 32'(last_header_phase));
      expect_read({when, ": FREQ_OFFSET kept from the last lock"}, ADDR_FREQ_OFFSET, 32'(last_freq_offset));
    end
    read_okay({when, ": SEGMENT_SPAN"}, ADDR_SEGMENT_SPAN, data);
    segment_span = int'(data);
    // Results come 16 cycles apart and each engine writes hypotheses 0 to 15 in consecutive cycles, so every span is 1,024
    if (data != 1024)
      fail($sformatf("%s: SEGMENT_SPAN %0d, expected 1024", when, data));
    note($sformatf("%s: best cell %h M %0d, locked %0d, segment span %0d", when, expect_best_cell, expect_best_mag, expect_locked, data));
  endtask

  // Run a whole attempt and check its decision
  task automatic run_attempt_steps(string when, int target, bit busy_checks);
    int n0;
    start_attempt(when, target, n0);
    predict_attempt(n0, shadow_freq_base, shadow_freq_step, shadow_threshold, shadow_frame_blocks, shadow_loop_gain);
    watch_attempt(when, 40000, busy_checks);
    check_decision(when);
  endtask

  bit    run_attempt_request;
  string run_attempt_when;
  int    run_attempt_target;
  bit    run_attempt_busy_checks;

  task automatic run_attempt(string when, int target, bit busy_checks);
    run_attempt_when = when;
    run_attempt_target = target;
    run_attempt_busy_checks = busy_checks;
    run_attempt_request = 1'b1;
    wait (!run_attempt_request);
  endtask

  initial begin
    #1;
    forever begin
      wait (run_attempt_request);
      run_attempt_steps(run_attempt_when, run_attempt_target, run_attempt_busy_checks);
      run_attempt_request = 1'b0;
    end
  end

  // After a lock the attempt reads the best cell and its neighbours before it leaves the deciding state,
  // and only then are HEADER_PHASE and FREQ_OFFSET valid
  task automatic wait_decided(string when);
    int state;
    int status;
    int reads;
    reads = 0;
    do begin
      read_state(state, status);
      reads++;
    end while (state == int'(STATE_DECIDE) && reads < 100);
    if (state == int'(STATE_DECIDE))
      fail($sformatf("%s: still deciding after %0d STATUS reads", when, reads));
  endtask

  // Check the decision's flags, state and results, then clear the flags
  task automatic check_decision_steps(string when);
    int flags;
    wait_irq({when, " DONE"}, 40000);
    flags = expect_locked ? 3 : 1;
    expect_irq_flags({when, ": decision"}, flags);
    wait_decided(when);
    expect_state({when, ": after the decision"}, expect_locked ? 4 : 0);
    check_results(when);
    clear_irq(flags);
    expect_irq_flags({when, ": after clearing"}, 0);
  endtask

  bit    check_decision_request;
  string check_decision_when;

  task automatic check_decision(string when);
    check_decision_when = when;
    check_decision_request = 1'b1;
    wait (!check_decision_request);
  endtask

  initial begin
    #1;
    forever begin
      wait (check_decision_request);
      check_decision_steps(check_decision_when);
      check_decision_request = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Accumulator window
  //--------------------------------------------------------------------------

  task automatic read_window(string when);
    int latency;
    longint valid_edge;
    int slow;
    slow = 0;
    note({when, ": reading all 4096 cells"});
    for (int c = 0; c < CELLS; c++) begin
      axi_read(16'h4000 + 16'(4 * c), window_value[c], window_response[c], latency, valid_edge);
      if (window_response[c] != OKAY)
        slow++;
    end
    if (slow != 0)
      fail($sformatf("%s: %0d window reads did not answer OKAY", when, slow));
  endtask

  // Compare the window with the expected cells and count the matches of each engine-bank pair
  task automatic check_window(string when, bit print_pairs);
    int match_count [ENGINES][BANKS];
    int totals [ENGINES][BANKS];
    int e;
    int h;
    int bank;
    int reported;
    logic [31:0] expected;
    reported = 0;
    for (int i = 0; i < ENGINES; i++)
      for (int b = 0; b < BANKS; b++) begin
        match_count[i][b] = 0;
        totals[i][b] = 0;
      end
    for (int c = 0; c < CELLS; c++) begin
      e = c >> 10;
      h = (c >> 6) & 15;
      bank = (h + 2 * e) % BANKS;
      expected = {16'(expect_cell_i[c]), 16'(expect_cell_q[c])};
      totals[e][bank]++;
      if (window_response[c] == OKAY && window_value[c] === expected)
        match_count[e][bank]++;
      else if (reported < 8) begin
        fail($sformatf("%s: cell %h (e %0d h %0d t %0d, bank %0d) read %h (%s), expected %h", when, c, e, h, c & 63, bank,
                       window_value[c], response_name(window_response[c]), expected));
        reported++;
      end
    end
    if (print_pairs)
      for (int i = 0; i < ENGINES; i++)
        for (int b = 0; b < BANKS; b++)
          $display("%s: engine %0d bank %0d: %0d of %0d cells match", when, i, b, match_count[i][b], totals[i][b]);
  endtask

  task automatic check_window_against_case(string when);
    int reported;
    reported = 0;
    for (int c = 0; c < CELLS; c++)
      if (window_value[c] !== case_cells[c] && reported < 4) begin
        fail($sformatf("%s: cell %h read %h, cells.hex has %h", when, c, window_value[c], case_cells[c]));
        reported++;
      end
  endtask

  // Compare the reference decision with results.hex and params.hex, which come from the model
  task automatic check_case_results(string when);
    logic [31:0] expected [10];
    int best;
    expected[0] = 32'(expect_best_mag);
    expected[1] = {1'b1, 19'h0, 12'(expect_best_cell)};
    for (int k = 0; k < 4; k++) begin
      expected[2 + 2 * k] = 32'(expect_cand_mag[k]);
      expected[3 + 2 * k] = {1'b1, 19'h0, 12'(expect_cand_cell[k])};
    end
    for (int n = 0; n < 10; n++)
      if (case_results[n] !== expected[n])
        fail($sformatf("%s: results.hex word %0d is %h, the bench reference gives %h", when, n, case_results[n], expected[n]));
    if (case_params[7] != 32'(expect_locked) || case_params[11] != 32'(expect_saturated))
      fail($sformatf("%s: params.hex expects locked %0d saturated %h, the bench reference gives %0d and %h", when,
                     case_params[7], case_params[11], expect_locked, expect_saturated));
    if (expect_locked && (case_params[12] != 32'(expect_header_phase) || case_params[13] != 32'(expect_loop_phase)
                          || case_params[14] != 32'(expect_loop_freq) || case_params[8] != 32'(expect_soft_count)))
      fail($sformatf("%s: params.hex expects phase %h loop %h %h and %0d soft bits, the bench reference gives %h %h %h and %0d", when,
                     case_params[12], case_params[13], case_params[14], case_params[8],
                     expect_header_phase, expect_loop_phase, expect_loop_freq, expect_soft_count));

    // The winner is the transmitted cell where the carrier sits on a hypothesis
    best = expect_best_cell;
    if (case_params[9] != 32'hFFFF_FFFF && (best & 63) != int'(case_params[9]))
      fail($sformatf("%s: best offset %0d, the header was sent at %0d", when, best & 63, case_params[9]));
    if (case_params[10] != 32'hFFFF_FFFF && (best >> 6) != int'(case_params[10]))
      fail($sformatf("%s: best hypothesis %0d, the carrier is on %0d", when, best >> 6, case_params[10]));
  endtask

  //--------------------------------------------------------------------------
  // Frames
  //--------------------------------------------------------------------------

  task automatic expect_soft_stream(string when, int first_expected, int count, int received_first);
    int reported;
    reported = 0;
    for (int n = 0; n < count; n++) begin
      if (received_first + n >= soft_received) begin
        fail($sformatf("%s: only %0d soft bits arrived", when, soft_received));
        return;
      end
      if (soft_value[received_first + n] != expect_soft[first_expected + n] && reported < 8) begin
        fail($sformatf("%s: soft bit %0d is %0d, expected %0d", when, first_expected + n, soft_value[received_first + n], expect_soft[first_expected + n]));
        reported++;
      end
    end
  endtask

  task automatic reset_sink(int mode, int pause_max);
    sink_mode = mode;
    sink_pause_max = pause_max;
    sink_pause_left = 0;
    soft_received = 0;
    soft_expected_total = 0;
    sink_last_parity = -1;
    sink_hold_last = 1'b0;
    sink_release_cycle = NEVER;
  endtask

  // Wait for the frame end and check every soft bit, soft_last and the loop
  task automatic finish_frame_steps(string when, int cycles_limit);
    string phase;
    int clipped;
    int flags;
    logic [31:0] data;
    longint limit_edge;
    limit_edge = edge_count + cycles_limit;
    while (soft_received < expect_soft_count && edge_count < limit_edge)
      clk_cycles(256);
    wait_irq({when, " FRAME_END"}, 2000);
    clk_cycles(8);
    if (soft_received != expect_soft_count)
      fail($sformatf("%s: %0d soft bits arrived, expected %0d", when, soft_received, expect_soft_count));
    expect_soft_stream(when, 0, expect_soft_count, 0);
    for (int n = 0; n < soft_received && n < MAX_SOFT; n++)
      if (soft_last_flag[n] != (n == expect_soft_count - 1))
        fail($sformatf("%s: soft_last %b on soft bit %0d of %0d", when, soft_last_flag[n], n, expect_soft_count));
    for (int k = 0; k * DATA_SYMBOLS < soft_received; k++)
      note($sformatf("%s: data block %0d sent from edge %0d to %0d", when, k, soft_edge[k * DATA_SYMBOLS],
                     soft_edge[(k + 1) * DATA_SYMBOLS <= soft_received ? (k + 1) * DATA_SYMBOLS - 1 : soft_received - 1]));
    expect_irq_flags({when, ": frame end"}, 32'h10);
    expect_state({when, ": after the frame"}, 0);
    expect_read({when, ": LOOP_PHASE"}, ADDR_LOOP_PHASE, 32'(expect_loop_phase));
    expect_read({when, ": LOOP_FREQ"}, ADDR_LOOP_FREQ, 32'(expect_loop_freq));
    expect_read({when, ": OVERFLOW_COUNT"}, ADDR_OVERFLOW_COUNT, 32'h0);
    read_okay({when, ": SOFT_COUNT"}, ADDR_SOFT_COUNT, data);
    phase = "a reg_clk edge";
    if (soft_received > 0 && soft_edge[soft_received - 1] % 2 != 0)
      phase = "between reg_clk edges";
    clipped = 0;
    for (int n = 0; n < expect_soft_count; n++)
      if (expect_soft[n] == 127 || expect_soft[n] == -127)
        clipped++;
    note($sformatf("%s: %0d soft bits checked, %0d of them at the clip, the last at edge %0d (%s), SOFT_COUNT %0d", when,
                   soft_received, clipped, soft_received > 0 ? soft_edge[soft_received - 1] : 0, phase, data));
    clear_irq(32'h10);
  endtask

  bit    finish_frame_request;
  string finish_frame_when;
  int    finish_frame_cycles_limit;

  task automatic finish_frame(string when, int cycles_limit);
    finish_frame_when = when;
    finish_frame_cycles_limit = cycles_limit;
    finish_frame_request = 1'b1;
    wait (!finish_frame_request);
  endtask

  initial begin
    #1;
    forever begin
      wait (finish_frame_request);
      finish_frame_steps(finish_frame_when, finish_frame_cycles_limit);
      finish_frame_request = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Start-up
  //--------------------------------------------------------------------------

  task automatic power_up_steps(int release_parity);
    // Give the first reset a falling edge after the synchronizers have filled with ones. A simulation that
    // starts from random state may already hold the reset inputs and synchronizer outputs low, and flops with an
    // asynchronous reset behind a closed clock gate would then see neither a reset edge nor a clock edge.
    if (edge_count == 0) begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      repeat (3)
        @(posedge clk);
    end
    to_edge_parity(-1);
    core_reset_asserted();
    reg_reset_asserted();
    repeat (6)
      @(posedge clk);
    to_edge_parity(release_parity);
    core_reset_released();
    reg_reset_released();
    judge_axi = 1'b1;
    judge_soft = 1'b1;
    if (strobes_at_power_up)
      start_strobes(random_range(0, 1));
    reg_step();
    reg_step();
  endtask

  bit    power_up_request;
  int    power_up_release_parity;

  task automatic power_up(int release_parity);
    power_up_release_parity = release_parity;
    power_up_request = 1'b1;
    wait (!power_up_request);
  endtask

  initial begin
    #1;
    forever begin
      wait (power_up_request);
      power_up_steps(power_up_release_parity);
      power_up_request = 1'b0;
    end
  end

  task automatic program_case_settings();
    set_register(ADDR_FREQ_BASE, 32'(case_freq_base));
    set_register(ADDR_FREQ_STEP, 32'(case_freq_step));
    set_register(ADDR_THRESHOLD, 32'(case_threshold));
    set_register(ADDR_FRAME_BLOCKS, 32'(case_frame_blocks));
    set_register(ADDR_LOOP_GAIN, 32'(case_loop_gain));
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  // Make the strobe after sample number index come after a gap of spacing cycles
  task automatic fault_after(int index, int spacing);
    wait (samples_accepted >= index);
    spacing_override = spacing;
  endtask

  task automatic abort_frame(string when);
    soft_kill_window = 400;
    expect_write({when, ": ABORT"}, ADDR_CONTROL, 32'h2);
    clk_cycles(8);
    expect_state({when, ": after ABORT"}, 0);
    expect_read({when, ": no DONE or FRAME_END from ABORT"}, ADDR_IRQ_STATUS, 32'h0);
  endtask

  // Read every core register and compare it with its value after a core reset
  task automatic expect_core_cleared(string when);
    logic [15:0] address;
    for (int k = 0; k < CORE_REGISTERS; k++) begin
      address = 16'(4 * k);
      if (address == ADDR_ID || (address >= ADDR_IRQ_ENABLE && address <= ADDR_LOOP_GAIN) || address == ADDR_SAMPLE_COUNT)
        continue;
      expect_read($sformatf("%s: core register %h", when, address), address, 32'h0);
    end
    expect_sample_count(when);
    last_header_phase = 0;
    last_freq_offset = 0;
  endtask

  //--------------------------------------------------------------------------
  // Sustained workload: lock, frame with back-pressure, full window read-back
  //--------------------------------------------------------------------------

  task automatic test_workload();
    power_up(0);
    expect_read("ID", ADDR_ID, DEVICE_ID);
    set_register(ADDR_IRQ_ENABLE, 32'h1F);
    begin_case("lock_clean", 0);
    reset_sink(1, 2000);

    run_attempt("workload attempt", case_n0, 1'b1);
    check_case_against_reference();
    check_case_results("workload attempt");
    if (!expect_locked)
      fail("workload: lock_clean did not lock");
    $display("FIGURE segment_cycles %0d", segment_span);

    // Read the window back while the frame runs
    soft_expected_total = expect_soft_count;
    sink_last_parity = 0;
    read_window("workload");
    check_window("workload", 1'b0);
    check_window_against_case("workload");
    finish_frame("workload", 150000);
    expect_read("workload: SOFT_COUNT", ADDR_SOFT_COUNT, 32'(expect_soft_count));
    expect_read("workload: STATUS after the frame", ADDR_STATUS, 32'h8);
  endtask

  //--------------------------------------------------------------------------
  // Six-cycle return for each engine-bank pair
  //--------------------------------------------------------------------------

  int snapshot_i [6][CELLS];
  int snapshot_q [6][CELLS];

  // Reference cells after each number of whole segments, from segment 0 on
  task automatic predict_segments(int n0, int count);
    for (int s = 0; s < count; s++) begin
      demod_ref_pkg::correlate(n0, s);
      for (int c = 0; c < CELLS; c++) begin
        demod_ref_pkg::update_cell(s, c, shadow_freq_base, shadow_freq_step);
        snapshot_i[s][c] = cell_i[c];
        snapshot_q[s][c] = cell_q[c];
      end
    end
  endtask

  // Order in which one segment writes the cells of every engine: t first, then h
  function automatic int write_order(int c);
    return ((c & 63) << 4) | ((c >> 6) & 15);
  endfunction

  // Find how far an aborted attempt got: whole segments, and the first (t, h) not written in the next
  task automatic locate_abort(string when, int count, output int whole, output int boundary);
    logic [31:0] older;
    logic [31:0] newer;
    int first_old;
    int bad;
    whole = -1;
    boundary = -1;
    for (int k = 1; k < count; k++) begin
      bad = 0;
      first_old = 1024;
      for (int c = 0; c < CELLS; c++) begin
        older = {16'(snapshot_i[k - 1][c]), 16'(snapshot_q[k - 1][c])};
        newer = {16'(snapshot_i[k][c]), 16'(snapshot_q[k][c])};
        if (window_value[c] !== older && window_value[c] !== newer)
          bad++;
        else if (window_value[c] === older && older !== newer && write_order(c) < first_old)
          first_old = write_order(c);
      end
      if (bad == 0) begin
        whole = k;
        boundary = first_old;
        break;
      end
    end
    if (whole < 0) begin
      fail($sformatf("%s: the window matches no state of the reference between whole segments", when));
      return;
    end

    // Build the expected cells: the next segment is written up to the boundary
    for (int c = 0; c < CELLS; c++) begin
      if (write_order(c) < boundary) begin
        expect_cell_i[c] = snapshot_i[whole][c];
        expect_cell_q[c] = snapshot_q[whole][c];
      end else begin
        expect_cell_i[c] = snapshot_i[whole - 1][c];
        expect_cell_q[c] = snapshot_q[whole - 1][c];
      end
    end
    note($sformatf("%s: abort after %0d whole segments and %0d (t, h) pairs of the next", when, whole, boundary));
  endtask

  task automatic test_latency();
    int fault_at;
    int n0;
    int whole;
    int boundary;
    int last_cell;
    int response;
    int latency;
    int idle_latency;
    int waited;
    int okay_after;
    longint valid_edge;
    longint fault_seen;
    logic [31:0] data;
    logic [31:0] settled;
    string outcome;

    power_up(1);
    fill_noise(0, 127);
    set_register(ADDR_IRQ_ENABLE, 32'h04);
    set_register(ADDR_FREQ_BASE, 32'(random_range(0, 65535)));
    set_register(ADDR_FREQ_STEP, 32'(random_range(1, 4095)));

    // Accumulate three segments and part of a fourth from full-scale noise, then abort by a strobe fault
    fault_at = 64 * 4 + 100;
    start_attempt("latency", -1, n0);
    predict_segments(n0, 6);
    replay_from = n0;
    replay_length = fault_at + 200;
    clk_cycles(2000);
    axi_read(16'h4000 + 16'(random_range(0, CELLS - 1) * 4), data, response, latency, valid_edge);
    if (response != SLVERR || data != 0)
      fail($sformatf("latency: window read during the attempt answered %s with %h, expected SLVERR and 0", response_name(response), data));
    fault_after(n0 + fault_at - 1, 15);
    wait (faults_expected == 1);
    fault_seen = fault_edge;

    // Read right after the abort, while the last write-backs drain
    axi_read(16'h4000, data, response, latency, valid_edge);
    note($sformatf("window read with rvalid %0d cycles after the faulty strobe answered %s after %0d reg_clk cycles",
                   valid_edge - fault_seen, response_name(response), latency));
    wait_irq("STROBE_FAULT", 100);
    expect_irq_flags("latency: after the fault", 32'h04);
    expect_state("latency: after the fault", 0);
    expect_read("latency: BEST_MAG after the fault", ADDR_BEST_MAG, 32'h0);
    clear_irq(32'h04);

    // This read-back is how the six-cycle return is checked at the ports: a return that came a
    // cycle early or late, or from another bank, would add another cell's value into the cell.
    read_window("latency");
    locate_abort("latency", 6, whole, boundary);
    if (whole < 2)
      fail($sformatf("latency: %0d whole segments before the abort, the check needs two", whole));
    check_window("latency", 1'b1);

    // Time a read of an idle, settled window
    axi_read(16'h4000, data, response, idle_latency, valid_edge);

    // Read the last cell written before the abort at each offset from the faulty strobe
    last_cell = boundary > 0 ? (((boundary - 1) & 15) << 6) | ((boundary - 1) >> 4) : (15 << 6) | 63;
    settled = {16'(expect_cell_i[last_cell]), 16'(expect_cell_q[last_cell])};
    waited = 0;
    okay_after = -1;
    for (int offset = 0; offset <= 22; offset += 2) begin
      start_attempt("readout after abort", -1, n0);
      fault_after(n0 + fault_at - 1, 15);
      wait (faults_expected == offset / 2 + 2);
      fault_seen = fault_edge;
      while (edge_count < fault_seen + offset)
        @(negedge clk);
      axi_read(16'h4000 + 16'(4 * last_cell), data, response, latency, valid_edge);
      if (response == OKAY && data !== settled)
        fail($sformatf("readout after abort, offset %0d: cell %h read %h, expected %h", offset, last_cell, data, settled));
      else if (response == SLVERR && okay_after >= 0)
        fail($sformatf("readout after abort, offset %0d: SLVERR after an earlier offset was served", offset));
      else if (response != OKAY && response != SLVERR)
        fail($sformatf("readout after abort, offset %0d: response %s", offset, response_name(response)));
      if (response == OKAY && okay_after < 0)
        okay_after = offset;
      if (response == OKAY && latency > idle_latency)
        waited++;
      outcome = "SLVERR";
      if (response == OKAY && latency > idle_latency)
        outcome = "waited, OKAY";
      else if (response == OKAY)
        outcome = "OKAY";
      $display("readout after abort: read %0d cycles after the faulty strobe, %s, rvalid after %0d reg_clk cycles (idle %0d)",
               offset, outcome, latency, idle_latency);
      clk_cycles(40);
      clear_irq(32'h04);
    end
    replay_from = -1;
    if (waited == 0)
      fail("readout after abort: no read waited for the last write-backs");
    expect_fault_count("latency");
  endtask

  //--------------------------------------------------------------------------
  // Resets alone and together, at minimum length, across transfers
  //--------------------------------------------------------------------------

  // Random traffic that leaves the block in some state
  task automatic random_traffic(int operations);
    int choice;
    logic [31:0] data;
    int response;
    int latency;
    longint valid_edge;
    for (int n = 0; n < operations; n++) begin
      choice = random_range(0, 9);
      case (choice)
        0: set_register(ADDR_FREQ_BASE, next_random());
        1: set_register(ADDR_FREQ_STEP, next_random());
        2: set_register(ADDR_THRESHOLD, next_random());
        3: set_register(ADDR_LOOP_GAIN, next_random());
        4: set_register(ADDR_IRQ_ENABLE, next_random());
        5: write_register(ADDR_CONTROL, 32'h1, response);
        6: write_register(ADDR_CONTROL, 32'h2, response);
        7: axi_read(16'h4000 + 16'(random_range(0, CELLS - 1) * 4), data, response, latency, valid_edge);
        8: if (spacing_override == 0)
             spacing_override = random_range(0, 1) ? 15 : 17;
        default: axi_read(16'(random_range(0, CORE_REGISTERS - 1) * 4), data, response, latency, valid_edge);
      endcase
      clk_cycles(random_range(0, 30));
    end
    sink_mode = random_range(0, 2);
  endtask

  // Check what a reset left, and that an access in the first cycle after it is served
  task automatic after_reset(string when, bit core, bit regs, int window_cell, logic [31:0] window_settled);
    logic [31:0] data;
    int response;
    int latency;
    longint valid_edge;
    int value;

    // Access in the first reg_clk cycle after the release
    if (regs) begin
      value = random_range(1, 65535);
      write_register(ADDR_FREQ_STEP, 32'(value), response);
      if (response != OKAY)
        fail($sformatf("%s: write in the first cycle after reg_rst_n answered %s", when, response_name(response)));
      else
        shadow_freq_step = value;
    end else if (core) begin
      read_register(ADDR_STATUS, data, response);
      if (!(response == SLVERR || (response == OKAY && data == 0)))
        fail($sformatf("%s: STATUS in the first cycle after rst_n answered %s with %h", when, response_name(response), data));
    end

    // A reset of one domain leaves the other
    clk_cycles(6);
    expect_settings(when);
    if (core)
      expect_core_cleared(when);
    else begin
      expect_fault_count(when);
      expect_sample_count(when);
    end

    check_window_cell(when, window_cell, window_settled);
  endtask

  // The window still holds what it held
  task automatic check_window_cell(string when, int window_cell, logic [31:0] window_settled);
    logic [31:0] data;
    int response;
    int latency;
    longint valid_edge;
    if (window_cell < 0)
      return;
    axi_read(16'h4000 + 16'(4 * window_cell), data, response, latency, valid_edge);
    if (response != OKAY || data !== window_settled)
      fail($sformatf("%s: window cell %h answered %s with %h, expected OKAY and %h", when, window_cell, response_name(response), data, window_settled));
  endtask

  // Read the window after a core reset
  // A request valid that the reset left high would hold the readout port closed until the next START.
  task automatic expect_window_served(string when);
    logic [31:0] data;
    int response;
    int latency;
    longint valid_edge;
    int window_cell;
    window_cell = random_range(0, CELLS - 1);
    axi_read(16'h4000 + 16'(4 * window_cell), data, response, latency, valid_edge);
    if (response != OKAY)
      fail($sformatf("%s: window cell %h answered %s, expected OKAY with the core idle and no engine request since the reset",
                     when, window_cell, response_name(response)));
    else
      note($sformatf("%s: window cell %h served, rvalid %0d reg_clk cycles after the address", when, window_cell, latency));
  endtask

  // Run one transfer and assert resets a number of cycles into it
  task automatic reset_in_transfer(int kind, bit core, bit regs, int offset, int window_cell, logic [31:0] window_settled);
    logic [31:0] data;
    int response;
    int latency;
    longint valid_edge;
    longint handshake;
    int state;
    int status;
    int value;
    string when;
    string which;
    string transfer;
    string outcome;
    bit slverr_expected;
    longint start_edge;
    real fraction;

    which = "register";
    if (core && regs)
      which = "core and register";
    else if (core)
      which = "core";
    transfer = "window read";
    if (kind == 0)
      transfer = "settings write";
    else if (kind == 1)
      transfer = "START write";
    else if (kind == 2)
      transfer = "core register read";
    when = $sformatf("%s reset %0d cycles into a %s", which, offset, transfer);
    value = random_range(1, 65535);
    handshake = -1;
    valid_edge = -1;
    data = 32'h0;
    response = TIMED_OUT;
    reg_align();
    start_edge = edge_count;
    fork
      begin
        case (kind)
          0: axi_write(ADDR_FREQ_BASE, 32'(value), response, handshake);
          1: axi_write(ADDR_CONTROL, 32'h1, response, handshake);
          2: axi_read(ADDR_STATUS, data, response, latency, valid_edge);
          default: axi_read(16'h4000 + 16'(4 * window_cell), data, response, latency, valid_edge);
        endcase
      end
      begin
        while (edge_count < start_edge + offset)
          @(posedge clk);
        fraction = cycle_fraction(0.1);
        to_cycle_point(fraction);
        if (core)
          core_reset_asserted();
        if (regs)
          reg_reset_asserted();
        repeat (4)
          @(posedge clk);
        #(cycle_fraction(fraction) * period_ns);
        if (core) begin
          core_reset_released();
          // Put a strobe on the last ignored edge, or on the first counted one. Edge M + 1 can be chosen only
          // while the falling edge where the sample source decides it is still ahead.
          next_strobe_edge = core_release_edge + 2 + (offset % 3 == 0 ? 1 : 0)
                             - (offset % 3 == 1 && $realtime - rise_time < period_ns / 2.0 ? 1 : 0);
        end
        if (regs)
          reg_reset_released();
      end
    join

    // Outcome of the transfer
    if (regs && response != DROPPED && response != OKAY && !(core && response == SLVERR))
      fail($sformatf("%s: transfer answered %s", when, response_name(response)));
    if (!regs) begin
      if (kind == 0 && response != OKAY)
        fail($sformatf("%s: settings write answered %s", when, response_name(response)));
      if (kind == 0)
        shadow_freq_base = value;
      if (kind == 1) begin
        slverr_expected = core_assert_edge < handshake;
        if (response != (slverr_expected ? SLVERR : OKAY))
          fail($sformatf("%s: START handshake at edge %0d, reset after edge %0d, answered %s", when, handshake, core_assert_edge, response_name(response)));
      end
      if (kind >= 2) begin
        slverr_expected = core_assert_edge < valid_edge && valid_edge <= core_release_edge + 2;
        if (slverr_expected && (response != SLVERR || data != 0))
          fail($sformatf("%s: read with rvalid at edge %0d, reset after edge %0d, answered %s with %h, expected SLVERR and 0",
                         when, valid_edge, core_assert_edge, response_name(response), data));
        if (!slverr_expected && response != OKAY)
          fail($sformatf("%s: read with rvalid at edge %0d answered %s, expected OKAY", when, valid_edge, response_name(response)));
        if (kind == 3 && response == OKAY && data !== window_settled)
          fail($sformatf("%s: window read %h, expected %h", when, data, window_settled));
      end
    end

    if (response == DROPPED)
      outcome = "dropped";
    else
      outcome = response_name(response);
    $display("%s: %s", when, outcome);
    after_reset(when, core, regs, -1, window_settled);

    // An interrupted START either ran or did not; stop it
    read_state(state, status);
    if (state != 0) begin
      if (core || kind != 1 || (regs && handshake >= 0 && reg_assert_edge < handshake))
        fail($sformatf("%s: core in state %0d after the reset", when, state));
      expect_write({when, ": ABORT"}, ADDR_CONTROL, 32'h2);
      clk_cycles(30);
    end else if (regs && !core && kind == 1 && handshake >= 0 && reg_assert_edge > handshake + 2)
      fail($sformatf("%s: START completed at edge %0d before the reset after edge %0d, but no attempt ran", when, handshake, reg_assert_edge));
    check_window_cell(when, window_cell, window_settled);
  endtask

  task automatic test_resets();
    int window_cell;
    logic [31:0] window_settled;
    logic [31:0] data;
    int response;
    int latency;
    longint valid_edge;
    int n0;

    power_up(random_range(0, 1));
    set_register(ADDR_IRQ_ENABLE, 32'h1F);
    fill_noise(0, 127);

    // Leave a partly accumulated attempt in the window from random traffic
    start_attempt("resets", -1, n0);
    random_traffic(60);
    expect_write("resets: ABORT", ADDR_CONTROL, 32'h2);
    clk_cycles(40);
    window_cell = random_range(0, CELLS - 1);
    axi_read(16'h4000 + 16'(4 * window_cell), window_settled, response, latency, valid_edge);
    if (response != OKAY)
      fail($sformatf("resets: idle window read answered %s", response_name(response)));
    note($sformatf("window cell %h holds %h", window_cell, window_settled));

    // Each reset alone and together, at every cycle of each transfer
    for (int kind = 0; kind < 4; kind++) begin
      note($sformatf("resets across transfer kind %0d", kind));
      for (int which = 1; which <= 3; which++)
        for (int offset = 0; offset < (kind == 3 ? 14 : 8); offset++) begin
          if (random_range(0, 3) == 0)
            random_traffic(2);
          expect_write("resets: ABORT", ADDR_CONTROL, 32'h2);
          sink_mode = 0;
          clk_cycles(20);
          reset_in_transfer(kind, which[0], which[1], offset, window_cell, window_settled);
        end
    end

    // Accesses while rst_n is held low
    note("accesses during a long core reset");
    to_edge_parity(-1);
    core_reset_asserted();
    expect_read("during rst_n: STATUS", ADDR_STATUS, 32'h0, SLVERR);
    expect_read("during rst_n: SAMPLE_COUNT", ADDR_SAMPLE_COUNT, 32'h0, SLVERR);
    expect_read("during rst_n: window", 16'h4000 + 16'(4 * window_cell), 32'h0, SLVERR);
    expect_write("during rst_n: START", ADDR_CONTROL, 32'h1, SLVERR);
    expect_write("during rst_n: IRQ_STATUS", ADDR_IRQ_STATUS, 32'h1F, SLVERR);
    set_register(ADDR_LOOP_GAIN, 32'h5A);
    expect_settings("during rst_n");
    expect_read("during rst_n: ID", ADDR_ID, DEVICE_ID);
    @(posedge clk);
    #(period_ns / 4.0);
    core_reset_released();
    after_reset("after a long core reset", 1'b1, 1'b0, window_cell, window_settled);

    // The register reset clears IRQ_ENABLE where the register domain enters reset, irq falls one cycle later, and the flags stay
    clear_irq(32'h1F);
    set_register(ADDR_IRQ_ENABLE, 32'h04);
    spacing_override = 15;
    wait_irq("STROBE_FAULT", 100);
    fork
      pulse_resets(1'b0, 1'b1, 4, random_range(0, 1));
      expect_irq_fall("resets: reg_rst_n", 1'b0);
    join
    expect_irq_flags("resets: after reg_rst_n", 32'h04);
    expect_fault_count("resets: after reg_rst_n");

    // The core reset in the middle of an attempt returns the core to idle
    start_attempt("rst_n during an attempt", -1, n0);
    clk_cycles(random_range(1200, 3000));
    expect_state("rst_n during an attempt: acquiring", 2);
    pulse_resets(1'b1, 1'b0, 4, random_range(0, 1));
    after_reset("rst_n during an attempt", 1'b1, 1'b0, -1, 32'h0);
    expect_window_served("rst_n during an attempt");
  endtask

  //--------------------------------------------------------------------------
  // Register reset in segment 20, then resets during the frame
  //--------------------------------------------------------------------------

  task automatic test_reset_attempt();
    int n0;
    int best_g;
    int base;
    longint frame_edge;

    power_up(1);
    begin_case("lock_clean", 1);

    // Move the hypothesis grid away from the reset value and set the threshold at the best M
    predict_attempt(case_n0, case_freq_base, case_freq_step, case_threshold, case_frame_blocks, case_loop_gain);
    best_g = expect_best_cell >> 6;
    base = best_g >= 8 ? case_freq_base + 8 * case_freq_step : case_freq_base - 8 * case_freq_step;
    set_register(ADDR_FREQ_BASE, 32'(base & 16'hFFFF));
    set_register(ADDR_THRESHOLD, 32'(expect_best_mag));
    set_register(ADDR_IRQ_ENABLE, 32'h1F);

    start_attempt("reset in segment 20", case_n0, n0);
    predict_attempt(n0, shadow_freq_base, shadow_freq_step, shadow_threshold, shadow_frame_blocks, shadow_loop_gain);
    if (!expect_locked)
      fail("reset in segment 20: the reference does not lock at its own best M");

    // Pulse reg_rst_n alone in segment 20 and scramble the settings after it
    wait (samples_accepted >= n0 + 64 * 20 + 100);
    note("reg_rst_n in segment 20");
    pulse_resets(1'b0, 1'b1, 4, random_range(0, 1));
    expect_settings("reset in segment 20");
    set_register(ADDR_FREQ_BASE, next_random());
    set_register(ADDR_FREQ_STEP, next_random());
    set_register(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    set_register(ADDR_FRAME_BLOCKS, 32'(case_frame_blocks));
    set_register(ADDR_LOOP_GAIN, 32'(case_loop_gain));
    set_register(ADDR_IRQ_ENABLE, 32'h1F);
    expect_state("reset in segment 20: attempt still running", 2);

    // The decision is the one the copied settings give
    reset_sink(0, 1);
    wait_irq("DONE", 40000);
    expect_irq_flags("reset in segment 20: decision", 32'h03);
    check_results("reset in segment 20");
    clear_irq(32'h03);

    // A register reset in period 0 leaves the frame, which then delivers data block 0
    clk_cycles(3000);
    note("reg_rst_n during the frame");
    pulse_resets(1'b0, 1'b1, 4, random_range(0, 1));
    set_register(ADDR_IRQ_ENABLE, 32'h1F);
    frame_edge = edge_count + 80000;
    while (soft_received < DATA_SYMBOLS && edge_count < frame_edge)
      clk_cycles(256);
    clk_cycles(50);
    if (soft_received != DATA_SYMBOLS)
      fail($sformatf("reset during the frame: %0d soft bits of block 0 arrived, expected %0d", soft_received, DATA_SYMBOLS));
    expect_soft_stream("reset during the frame", 0, DATA_SYMBOLS, 0);
    expect_state("reset during the frame: still tracking", 4);

    // A core reset ends the frame
    note("rst_n during the frame");
    pulse_resets(1'b1, 1'b0, 4, random_range(0, 1));
    after_reset("rst_n during the frame", 1'b1, 1'b0, -1, 32'h0);
    clk_cycles(200);
    if (soft_received != DATA_SYMBOLS)
      fail("rst_n during the frame: soft bits arrived after the reset");

    // A core reset ends an attempt
    start_attempt("rst_n during an attempt", -1, n0);
    clk_cycles(4000);
    expect_state("rst_n during an attempt: acquiring", 2);
    pulse_resets(1'b1, 1'b0, 4, random_range(0, 1));
    clk_cycles(4);
    expect_core_cleared("rst_n during an attempt");
    expect_window_served("rst_n during an attempt");
    start_attempt("after rst_n", -1, n0);
    clk_cycles(1500);
    expect_state("after rst_n: acquiring", 2);
    expect_write("after rst_n: ABORT", ADDR_CONTROL, 32'h2);
    clk_cycles(20);
    expect_state("after rst_n: aborted", 0);
    expect_read("after rst_n: no DONE from ABORT", ADDR_IRQ_STATUS, 32'h0);
  endtask

  //--------------------------------------------------------------------------
  // Cases that lock, checked cell by cell: full scale and each n0 modulo 4
  //--------------------------------------------------------------------------

  task automatic run_case(string name, int strobe_phase, bit busy_checks, bit abort_in_frame);
    begin_case(name, strobe_phase);
    if (case_frame_blocks == 1 && strobe_phase == 0)
      set_register(ADDR_FRAME_BLOCKS, 32'h0);
    reset_sink(1, 100);
    run_attempt(name, case_n0, busy_checks);
    check_case_against_reference();
    check_case_results(name);
    if (expect_saturated != 0)
      fail($sformatf("%s: saturated", name));
    if (expect_locked) begin
      expect_write({name, ": START while tracking"}, ADDR_CONTROL, 32'h1, SLVERR);
      if (abort_in_frame)
        abort_frame(name);
    end

    // Read the window back while the frame runs
    soft_expected_total = expect_soft_count;
    read_window(name);
    check_window(name, 1'b0);
    check_window_against_case(name);
    if (expect_locked && !abort_in_frame)
      finish_frame(name, 60000);
    expect_read({name, ": one START, one attempt"}, ADDR_STATUS, {24'h0, 4'(expect_saturated), expect_locked[0], 3'd0});
  endtask

  task automatic test_full_scale();
    power_up(0);
    set_register(ADDR_IRQ_ENABLE, 32'h13);
    run_case("full_scale_0deg", 0, 1'b0, 1'b0);
    run_case("full_scale_45deg", 1, 1'b0, 1'b0);
  endtask

  // Decisions alternate between the two clk phases of a reg_clk cycle
  task automatic test_offsets();
    power_up(0);
    set_register(ADDR_IRQ_ENABLE, 32'h13);
    for (int residue = 0; residue < 4; residue++)
      run_case($sformatf("offset_mod4_%0d", residue), residue % 2, residue == 0, residue == 3);
  endtask

  //--------------------------------------------------------------------------
  // Residual frequency of half a hypothesis step
  //--------------------------------------------------------------------------

  // Largest phase error of the soft bits first to last - 1, from their magnitudes against the clean amplitude
  function automatic real worst_phase_error(int first, int last, real amplitude);
    real worst;
    real angle;
    int magnitude;
    worst = 0.0;
    for (int n = first; n < last && n < soft_received; n++) begin
      magnitude = soft_value[n] < 0 ? -soft_value[n] : soft_value[n];
      angle = real'(magnitude) >= amplitude ? 0.0 : $acos(real'(magnitude) / amplitude) * 180.0 / 3.14159265358979;
      if (angle > worst)
        worst = angle;
    end
    return worst;
  endfunction


  task automatic test_residual();
    // The clean soft magnitude is the sample amplitude of the case. A second-order loop keeps the
    // data within 50 degrees at half a hypothesis step, where a first-order loop passes 80.
    localparam real AMPLITUDE = 48.0;
    localparam real BOUND_DEGREES = 50.0;
    real worst;

    power_up(1);
    set_register(ADDR_IRQ_ENABLE, 32'h13);
    begin_case("residual_freq", 1);
    reset_sink(1, 2000);
    run_attempt("residual", case_n0, 1'b0);
    check_case_against_reference();
    check_case_results("residual");
    soft_expected_total = expect_soft_count;
    sink_last_parity = 1;
    finish_frame("residual", 150000);

    // Phase error of each derotated data symbol from its soft magnitude
    worst = worst_phase_error(0, soft_received, AMPLITUDE);
    note($sformatf("worst phase error %0.1f degrees, bound %0.1f", worst, BOUND_DEGREES));
    if (worst > BOUND_DEGREES)
      fail($sformatf("residual: phase error %0.1f degrees exceeds %0.1f", worst, BOUND_DEGREES));
  endtask

  //--------------------------------------------------------------------------
  // Strobe faults, commands, interrupts and the register map
  //--------------------------------------------------------------------------

  // Sweep a strobe fault across the cycle in which a clear of STROBE_FAULT acts. The clear acts in
  // cycle H + 1 and the fault pulse comes in the cycle after the faulty strobe, or after the cycle in
  // which a missing one was due, so the flag must stay set exactly when that pulse is in cycle H + 1 or later.
  task automatic clear_against_event();
    longint strobe_before;
    longint faulty_edge;
    longint event_cycle;
    longint handshake;
    int response;
    int spacing;
    int kept;
    int boundary_seen;
    int faults_before;
    string outcome;
    logic [31:0] flags;
    boundary_seen = 0;
    set_register(ADDR_IRQ_ENABLE, 32'h0);
    for (int trial = 0; trial < 24; trial++) begin
      // Make sure the flag is set
      read_okay("clear sweep: IRQ_STATUS", ADDR_IRQ_STATUS, flags);
      if (flags[2] == 1'b0) begin
        faults_before = faults_expected;
        fault_after(samples_accepted + 1, 15);
        wait (faults_expected > faults_before);
        clk_cycles(40);
      end

      // Right after a regular strobe, move the next one and issue the clear near it
      do
        @(negedge clk);
      while (last_strobe_edge != edge_count);
      strobe_before = edge_count;
      spacing = trial % 2 == 0 ? 15 : 17;
      next_strobe_edge = strobe_before + spacing;
      faulty_edge = strobe_before + spacing;
      event_cycle = spacing == 15 ? faulty_edge + 1 : strobe_before + 17;
      clk_cycles(trial / 2 + 3);
      axi_write(ADDR_IRQ_STATUS, 32'h04, response, handshake);
      clk_cycles(30);
      read_okay("clear sweep: IRQ_STATUS", ADDR_IRQ_STATUS, flags);
      kept = flags[2];
      outcome = "cleared";
      if (kept)
        outcome = "kept";
      if (event_cycle == handshake + 1)
        boundary_seen++;
      $display("clear sweep: clear handshake at edge %0d, fault pulse in cycle %0d (%0d from the clear), flag %s",
               handshake, event_cycle, event_cycle - handshake - 1, outcome);
      if (kept != (event_cycle >= handshake + 1))
        fail($sformatf("clear sweep: fault pulse in cycle %0d, clear in cycle %0d, flag %s", event_cycle, handshake + 1, outcome));
    end
    if (boundary_seen == 0)
      fail("clear sweep: no trial put the event in the clear's cycle");
    expect_fault_count("clear sweep");
    clear_irq(32'h04);
  endtask

  // Abort an attempt in segment 30 and start the next at once, while the engines still hold requests of
  // segment 30. The next attempt runs on silence, so every cell has M = 0 and ties alone order its list.
  task automatic abort_and_restart();
    string when;
    int n0;
    int restart_n0;
    int abort_sample;
    int response;
    longint abort_handshake;
    longint start_handshake;

    when = "START right after an ABORT in segment 30";
    fill_noise(samples_accepted, 127);
    start_attempt(when, -1, n0);

    // Segment 30 reaches the engines from about sample n0 + 2045 to n0 + 2109, so abort in its middle
    abort_sample = n0 + 2 * SEGMENT_SYMBOLS * (SEGMENTS - 1) + 125 + 32;
    for (int n = abort_sample; n < STREAM_LENGTH; n++) begin
      stream_i[n] = 8'sd0;
      stream_q[n] = 8'sd0;
    end
    wait (samples_accepted > abort_sample);
    expect_state({when, ": acquiring"}, 2);

    // Issue ABORT and START back to back
    prompt_master = 1'b1;
    axi_write(ADDR_CONTROL, 32'h2, response, abort_handshake);
    if (response != OKAY)
      fail($sformatf("%s: ABORT answered %s", when, response_name(response)));
    axi_write(ADDR_CONTROL, 32'h1, response, start_handshake);
    if (response != OKAY)
      fail($sformatf("%s: START with its handshake %0d cycles after the ABORT answered %s", when,
                     start_handshake - abort_handshake, response_name(response)));
    prompt_master = 1'b0;

    // A request stays in its engine for 12 cycles, from its read to the list 4 cycles after its write
    if (start_handshake - abort_handshake > 8)
      fail($sformatf("%s: START %0d cycles after the ABORT, too late to meet requests in the engines", when,
                     start_handshake - abort_handshake));

    // The new attempt starts with the first strobe at least two edges after its handshake
    restart_n0 = sample_number_at(start_handshake + 2);
    while (restart_n0 < 0) begin
      @(negedge clk);
      restart_n0 = sample_number_at(start_handshake + 2);
    end
    if (restart_n0 < abort_sample)
      fail($sformatf("%s: new n0 %0d is not in the silence from sample %0d", when, restart_n0, abort_sample));
    attempt_n0 = restart_n0;
    note($sformatf("%s: ABORT at edge %0d, START at edge %0d, n0 %0d then %0d", when, abort_handshake,
                   start_handshake, n0, restart_n0));

    // Only the new attempt's own cells are ranked
    predict_attempt(restart_n0, shadow_freq_base, shadow_freq_step, shadow_threshold, shadow_frame_blocks, shadow_loop_gain);
    if (expect_best_mag != 0)
      fail($sformatf("%s: the reference gives M %0d on silence", when, expect_best_mag));
    watch_attempt(when, 40000, 1'b0);
    check_decision(when);
  endtask

  // End the frame while the sink holds its last bit, by an ABORT or by a missing strobe, and release the
  // sink in cycle E + offset, where E is the edge of the ABORT handshake or the edge that missed its strobe.
  // Returns the transfer edge of the last bit minus E, or NEVER when the bit was not transferred.
  task automatic end_at_last_bit(string when, bit missing_strobe, int offset, int target, output longint transfer_offset);
    int response;
    int state;
    int status;
    int expected_flags;
    longint soft_count_before;
    longint end_edge;
    longint predicted;
    longint handshake;
    longint limit_edge;
    logic [31:0] data;
    bit transferred;
    string outcome;

    transfer_offset = NEVER;
    read_okay({when, ": SOFT_COUNT before the frame"}, ADDR_SOFT_COUNT, data);
    soft_count_before = longint'(data);

    // Lock a fresh copy of the case
    reset_sink(0, 1);
    sink_hold_last = 1'b1;
    run_attempt(when, target, 1'b0);
    if (!expect_locked || expect_soft_count != DATA_SYMBOLS) begin
      fail($sformatf("%s: the reference gives locked %0d and %0d soft bits, expected a lock and one data block", when,
                     expect_locked, expect_soft_count));
      return;
    end
    soft_expected_total = expect_soft_count;

    // Wait for the last bit on offer
    limit_edge = edge_count + 60000;
    do
      @(negedge clk);
    while (!(soft_valid && soft_received == soft_expected_total - 1) && edge_count < limit_edge);
    if (!(soft_valid && soft_received == soft_expected_total - 1)) begin
      fail($sformatf("%s: %0d soft bits arrived, and the last one was not offered", when, soft_received));
      sink_hold_last = 1'b0;
      return;
    end
    if (soft_last !== 1'b1)
      fail($sformatf("%s: soft_last %b with the last soft bit on offer", when, soft_last));
    soft_kill_window = 400;

    if (missing_strobe) begin
      // Leave out the next strobe, due 16 edges after this one
      do
        @(negedge clk);
      while (last_strobe_edge != edge_count);
      end_edge = next_strobe_edge;
      if (end_edge != edge_count + 16)
        fail($sformatf("%s: next strobe at edge %0d, expected %0d", when, end_edge, edge_count + 16));
      next_strobe_edge = end_edge + 16;
      sink_release_cycle = end_edge + offset;
    end else begin
      // Predict H once the valids are up, so that the sink can release before it
      write_valid_edge = -1;
      predicted = -1;
      fork
        axi_write(ADDR_CONTROL, 32'h2, response, handshake);
        begin
          wait (write_valid_edge >= 0);
          predicted = write_valid_edge + WRITE_HANDSHAKE_EDGES;
          sink_release_cycle = predicted + offset;
        end
      join
      if (response != OKAY)
        fail($sformatf("%s: ABORT answered %s", when, response_name(response)));
      if (handshake != predicted)
        fail($sformatf("%s: ABORT handshake at edge %0d, the sink was released for H at edge %0d", when, handshake, predicted));
      end_edge = handshake;
    end

    // Let the release and the end settle
    while (edge_count < end_edge + offset + 24)
      @(negedge clk);
    transferred = soft_received == soft_expected_total;
    if (soft_received > soft_expected_total || soft_received < soft_expected_total - 1)
      fail($sformatf("%s: %0d soft bits transferred, expected %0d or %0d", when, soft_received, soft_expected_total - 1, soft_expected_total));
    if (transferred)
      transfer_offset = soft_edge[soft_expected_total - 1] - end_edge;
    if (transferred && transfer_offset != offset + 1)
      fail($sformatf("%s: last bit transferred at edge %0d, but soft_ready rose only for edge %0d", when,
                     soft_edge[soft_expected_total - 1], end_edge + offset + 1));
    if (soft_valid !== 1'b0)
      fail($sformatf("%s: soft_valid still high after the frame ended", when));
    outcome = "not transferred";
    if (transferred)
      outcome = $sformatf("transferred at edge %0d, E + %0d", soft_edge[soft_expected_total - 1], transfer_offset);
    note($sformatf("%s: E at edge %0d, sink released for edge %0d, last bit %s", when, end_edge, end_edge + offset + 1, outcome));

    // FRAME_END exactly when the last bit went, SOFT_COUNT as seen at the port
    expected_flags = (transferred ? 32'h10 : 32'h0) | (missing_strobe ? 32'h04 : 32'h0);
    read_okay({when, ": IRQ_STATUS"}, ADDR_IRQ_STATUS, data);
    if (int'(data) != expected_flags)
      fail($sformatf("%s: last bit %s, IRQ_STATUS %h, expected %h", when, outcome, data, expected_flags));
    read_okay({when, ": SOFT_COUNT"}, ADDR_SOFT_COUNT, data);
    if (longint'(data) != soft_count_before + soft_received)
      fail($sformatf("%s: last bit %s, SOFT_COUNT %0d, expected %0d before the frame plus %0d transferred", when, outcome,
                     data, soft_count_before, soft_received));
    read_state(state, status);
    if (state != 0)
      fail($sformatf("%s: last bit %s, STATUS.STATE %0d, expected idle", when, outcome, state));
    expect_fault_count(when);
    expect_soft_stream(when, 0, soft_received, 0);
    for (int n = 0; n < soft_received && n < MAX_SOFT; n++)
      if (soft_last_flag[n] != (n == soft_expected_total - 1))
        fail($sformatf("%s: soft_last %b on soft bit %0d of %0d", when, soft_last_flag[n], n, soft_expected_total));
    clear_irq(32'h14);
    sink_hold_last = 1'b0;
    sink_release_cycle = NEVER;
  endtask

  // Sweep the sink's release across the cycles where an ABORT or a missing strobe ends the frame
  task automatic frame_end_sweep(bit missing_strobe);
    string cause;
    string when;
    longint transfer_offset;
    int late;
    int kept;
    cause = missing_strobe ? "missing strobe" : "ABORT";
    note($sformatf("last soft bit against %s", missing_strobe ? "a missing strobe" : "an ABORT"));
    begin_case("lock_clean", missing_strobe);
    set_register(ADDR_FRAME_BLOCKS, 32'h1);
    set_register(ADDR_IRQ_ENABLE, 32'h13);

    // Lock the case at its own n0 first, then repeat its header and frame at each later n0
    replay_from = case_n0;
    replay_length = 2 * HEADER_SYMBOLS + 4 * (PERIOD_SYMBOLS + PILOT_SYMBOLS) + 2 * OFFSETS;
    late = 0;
    kept = 0;
    for (int offset = -1; offset <= 4; offset++) begin
      when = $sformatf("%s, sink released in cycle E %s %0d", cause, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
      end_at_last_bit(when, missing_strobe, offset, offset < 0 ? case_n0 : -1, transfer_offset);
      if (transfer_offset == 2 || transfer_offset == 3)
        late++;
      if (transfer_offset == NEVER)
        kept++;
    end
    replay_from = -1;

    // Keep the sweep meaningful
    if (late == 0)
      fail($sformatf("%s sweep: no placement transferred the last bit at E + 2 or E + 3", cause));
    if (kept == 0)
      fail($sformatf("%s sweep: every placement transferred the last bit", cause));
  endtask

  task automatic test_faults();
    int n0;
    logic [31:0] data;
    logic [15:0] unmapped [10];
    logic [15:0] read_only [6];
    unmapped = '{16'h007C, 16'h0078, 16'h00FC, 16'h0100, 16'h1000, 16'h3FFC, 16'h8000, 16'hFFFC, 16'h0015, 16'h4002};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_SAMPLE_COUNT, ADDR_BEST_MAG, ADDR_FAULT_COUNT, ADDR_SOFT_COUNT};

    // Register values before any strobe
    strobes_at_power_up = 1'b0;
    power_up(0);
    clk_cycles(4);
    expect_read("reset value ID", ADDR_ID, DEVICE_ID);
    expect_settings("reset value");
    expect_core_cleared("reset value");

    // A window read before any attempt is served once 11 idle cycles have passed (Interface, Accumulator
    // window): no engine request is pending after reset, so it completes with OKAY within a few cycles.
    begin
      int response;
      int latency;
      longint valid_edge;
      axi_read(ADDR_ACC_BASE, data, response, latency, valid_edge);
      if (response != OKAY)
        fail($sformatf("window read after reset answered %s, expected OKAY", response_name(response)));
      if (latency > 20)
        fail($sformatf("window read after reset took %0d reg_clk cycles, expected at most 20", latency));
    end
    start_strobes(0);

    // Settings keep only their fields
    set_register(ADDR_FREQ_BASE, 32'hFFFF_FFFF);
    expect_read("FREQ_BASE field", ADDR_FREQ_BASE, 32'h0000_FFFF);
    set_register(ADDR_FREQ_STEP, 32'hA5A5_1234);
    expect_read("FREQ_STEP field", ADDR_FREQ_STEP, 32'h0000_1234);
    set_register(ADDR_THRESHOLD, 32'hDEAD_BEEF);
    expect_read("THRESHOLD field", ADDR_THRESHOLD, 32'hDEAD_BEEF);
    set_register(ADDR_FRAME_BLOCKS, 32'hFFFF_FF07);
    expect_read("FRAME_BLOCKS field", ADDR_FRAME_BLOCKS, 32'h0000_0007);
    set_register(ADDR_LOOP_GAIN, 32'h1234_5678);
    expect_read("LOOP_GAIN field", ADDR_LOOP_GAIN, 32'h0000_0078);
    set_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFE0);
    expect_read("IRQ_ENABLE field", ADDR_IRQ_ENABLE, 32'h0);

    // Unlisted addresses and the window refuse writes; read-only registers ignore them
    for (int k = 0; k < 10; k++) begin
      expect_read($sformatf("unmapped %h", unmapped[k]), unmapped[k], 32'h0, SLVERR);
      expect_write($sformatf("unmapped %h", unmapped[k]), unmapped[k], next_random(), SLVERR);
    end
    read_okay("window before the write", 16'h4000 + 16'h123 * 4, data);
    expect_write("window write", 16'h4000 + 16'h123 * 4, ~data, SLVERR);
    expect_read("window after the write", 16'h4000 + 16'h123 * 4, data);
    for (int k = 0; k < 6; k++)
      expect_write($sformatf("read-only %h", read_only[k]), read_only[k], 32'hFFFF_FFFF);
    expect_read("ID after a write", ADDR_ID, DEVICE_ID);
    expect_read("STATUS after a write", ADDR_STATUS, 32'h0);
    expect_read("FAULT_COUNT after a write", ADDR_FAULT_COUNT, 32'h0);
    expect_sample_count("after writes");

    // Strobe faults at both clk phases: early, late and missing
    clk_cycles(100);
    fault_after(samples_accepted + 2, 15);
    wait (faults_expected == 1);
    clk_cycles(40);
    note($sformatf("early strobe fault at edge %0d", fault_edge));
    expect_irq_flags("early strobe, irq disabled", 32'h04);
    expect_fault_count("early strobe");
    set_register(ADDR_IRQ_ENABLE, 32'h04);
    clk_cycles(2);
    if (irq !== 1'b1)
      fail("irq low after enabling a set flag");
    set_register(ADDR_IRQ_ENABLE, 32'h1B);
    clk_cycles(2);
    if (irq !== 1'b0)
      fail("irq high with the set flag disabled");
    set_register(ADDR_IRQ_ENABLE, 32'h04);
    clear_irq(32'h1B);
    expect_irq_flags("clearing other flags", 32'h04);
    expect_write("writing 0 to IRQ_STATUS", ADDR_IRQ_STATUS, 32'h0);
    expect_irq_flags("writing 0", 32'h04);
    clear_irq(32'h04);
    expect_irq_flags("after the clear", 32'h0);

    fault_after(samples_accepted + 2, 17);
    wait (faults_expected == 2);
    note($sformatf("late strobe fault at edge %0d", fault_edge));
    wait_irq("late strobe", 40);
    clk_cycles(40);
    expect_fault_count("late strobe");
    clear_irq(32'h04);
    fault_after(samples_accepted + 2, 32);
    wait (faults_expected == 3);
    note($sformatf("missing strobe fault at edge %0d", fault_edge));
    wait_irq("missing strobe", 40);
    clk_cycles(40);
    expect_fault_count("missing strobe");
    expect_sample_count("missing strobe");
    clear_irq(32'h04);
    expect_irq_flags("after the faults", 32'h0);

    clear_against_event();

    // A fault ends an attempt; results stay cleared
    set_register(ADDR_IRQ_ENABLE, 32'h1F);
    start_attempt("fault in an attempt", -1, n0);
    clk_cycles(3000);
    expect_state("fault in an attempt: acquiring", 2);
    expect_write("START while acquiring", ADDR_CONTROL, 32'h1, SLVERR);
    fault_after(samples_accepted + 1, 15);
    wait_irq("strobe fault in an attempt", 600);
    clk_cycles(20);
    expect_irq_flags("fault in an attempt", 32'h04);
    expect_state("fault in an attempt: idle", 0);
    expect_read("fault in an attempt: BEST_CELL", ADDR_BEST_CELL, 32'h0);
    expect_read("fault in an attempt: CAND0_CELL", ADDR_CAND_BASE + 4, 32'h0);
    expect_fault_count("fault in an attempt");
    clear_irq(32'h04);

    // ABORT ends an attempt without DONE; START with ABORT is an abort
    start_attempt("abort", -1, n0);
    clk_cycles(1500);
    expect_write("ABORT", ADDR_CONTROL, 32'h2);
    clk_cycles(20);
    expect_state("after ABORT", 0);
    expect_write("START and ABORT while idle", ADDR_CONTROL, 32'h3);
    clk_cycles(40);
    expect_state("after START and ABORT while idle", 0);
    start_attempt("START and ABORT", -1, n0);
    clk_cycles(500);
    expect_write("START and ABORT while busy", ADDR_CONTROL, 32'h3);
    clk_cycles(20);
    expect_state("after START and ABORT while busy", 0);
    expect_irq_flags("after the aborts", 32'h0);
    abort_and_restart();

    // One START gives one attempt; a decision without lock sets DONE alone
    begin_case("noise_only", 1);
    run_attempt("noise_only", case_n0, 1'b1);
    check_case_against_reference();
    check_case_results("noise_only");
    clk_cycles(2100);
    expect_state("no second attempt", 0);

    // With a frequency step of 0 every hypothesis holds the same cells, so ties order the list
    fill_noise(samples_accepted, 100);
    case_name = "";
    set_register(ADDR_FREQ_STEP, 32'h0);
    set_register(ADDR_FREQ_BASE, 32'(random_range(0, 65535)));
    set_register(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    run_attempt("equal magnitudes", -1, 1'b0);
    rank_placed_headers();
    expect_fault_count("end of the fault checks");

    // Frame end around the last soft bit
    frame_end_sweep(1'b0);
    frame_end_sweep(1'b1);
  endtask

  //--------------------------------------------------------------------------
  // Rankings from header copies placed at chosen cells
  //--------------------------------------------------------------------------

  // Silence the stream from the next sample on
  task automatic silence_stream();
    for (int n = samples_accepted; n < STREAM_LENGTH; n++) begin
      stream_i[n] = 8'sd0;
      stream_q[n] = 8'sd0;
    end
  endtask

  // Place header symbols first to last at offset t, so that each adds (gain_i, gain_q) to C
  task automatic place_header(int n0, int offset, int first, int last, int gain_i, int gain_q);
    int n;
    for (int m = first; m <= last; m++) begin
      n = n0 + offset + 2 * m;
      if (m % 2 == 0) begin
        stream_i[n] = byte'(chip[m] * gain_i);
        stream_q[n] = byte'(chip[m] * gain_q);
      end else begin
        stream_i[n] = byte'(-chip[m] * gain_q);
        stream_q[n] = byte'(chip[m] * gain_i);
      end
    end
  endtask

  // Fail when the reference does not rank a placed stimulus as intended
  task automatic expect_ranking(string when, int best, int second, int fourth);
    if (expect_cand_cell[0] != best || expect_cand_cell[1] != second || expect_cand_cell[3] != fourth)
      fail($sformatf("%s: the reference ranks %h %h %h %h, the stimulus was placed for %h %h .. %h", when,
                     expect_cand_cell[0], expect_cand_cell[1], expect_cand_cell[2], expect_cand_cell[3], best, second, fourth));
  endtask

  // M that segment 30 alone gives at t = 63 on a hypothesis with F = 0
  function automatic longint last_segment_alone(int n0);
    longint part_i;
    longint part_q;
    demod_ref_pkg::correlate(n0, SEGMENTS - 1);
    part_i = (longint'(corr_i[SEGMENTS - 1][OFFSETS - 1]) * 2047 + 8192) >>> 14;
    part_q = (longint'(corr_q[SEGMENTS - 1][OFFSETS - 1]) * 2047 + 8192) >>> 14;
    return part_i * part_i + part_q * part_q;
  endfunction

  task automatic rank_placed_headers();
    int target;
    longint alone;
    case_name = "";
    set_register(ADDR_THRESHOLD, 32'hFFFF_FFFF);

    // Every cell is ranked after segment 30, the lowest t and h of an engine included (Short lists,
    // merge and lock). A clean header at t = 0 on hypothesis 16 makes cell (1, 0, 0) the best. A copy
    // at t = 33 with 0.8 of its amplitude ranks second, above the first header's two frequency
    // neighbours at 0.43 of its M, so CAND2 and CAND3 show whether the list made room for the copy
    // without losing a stronger cell.
    set_register(ADDR_FREQ_BASE, 32'hC000);
    set_register(ADDR_FREQ_STEP, 32'h0400);
    target = samples_accepted + 4;
    silence_stream();
    place_header(target, 0, 0, HEADER_SYMBOLS - 1, 100, 0);
    place_header(target, 33, 0, HEADER_SYMBOLS - 1, 80, 0);
    run_attempt("headers at t 0 and 33", target, 1'b0);
    expect_ranking("headers at t 0 and 33", 12'h400, 12'h421, 12'h3C0);

    // The list ranks each cell as it stands after its update in segment 30, not by a part of that
    // sum (Short lists, merge and lock). A header at t = 10 with its carrier midway between hypotheses
    // 40 and 41 gives the four best cells, two at 0.99 and two at 0.90 of its full M. At t = 63, segment
    // 30 alone lies between those pairs, but segment 29 cancels a third of it, so every cell at t = 63
    // ends below all four.
    set_register(ADDR_FREQ_BASE, 32'hD780);
    set_register(ADDR_FREQ_STEP, 32'h0100);
    target = samples_accepted + 4;
    silence_stream();
    place_header(target, 10, 0, HEADER_SYMBOLS - 1, 4, 4);
    place_header(target, 63, 29 * SEGMENT_SYMBOLS, 30 * SEGMENT_SYMBOLS - 1, -40, -40);
    place_header(target, 63, 30 * SEGMENT_SYMBOLS, HEADER_SYMBOLS - 1, 127, 127);
    run_attempt("header between hypotheses 40 and 41", target, 1'b0);
    expect_ranking("header between hypotheses 40 and 41", 12'hA0A, 12'hA4A, 12'hA8A);
    alone = last_segment_alone(target);
    note($sformatf("segment 30 alone at t 63 gives M %0d, CAND1 %0d, CAND2 %0d", alone, expect_cand_mag[1], expect_cand_mag[2]));
    if (alone > expect_cand_mag[1] || alone <= expect_cand_mag[2])
      fail($sformatf("header between hypotheses 40 and 41: segment 30 alone gives %0d, not between %0d and %0d",
                     alone, expect_cand_mag[1], expect_cand_mag[2]));

    // The same rule with all four best cells weaker than segment 30 alone at t = 63. A header at
    // t = 10 on hypothesis 8 gives them, all in engine 0, at 0.85 of that segment's M.
    set_register(ADDR_FREQ_BASE, 32'hFC00);
    set_register(ADDR_FREQ_STEP, 32'h0080);
    target = samples_accepted + 4;
    silence_stream();
    place_header(target, 10, 0, HEADER_SYMBOLS - 1, 4, 3);
    place_header(target, 63, 29 * SEGMENT_SYMBOLS, 30 * SEGMENT_SYMBOLS - 1, -40, -40);
    place_header(target, 63, 30 * SEGMENT_SYMBOLS, HEADER_SYMBOLS - 1, 127, 127);
    run_attempt("header on hypothesis 8", target, 1'b0);
    expect_ranking("header on hypothesis 8", 12'h20A, 12'h1CA, 12'h28A);
    alone = last_segment_alone(target);
    note($sformatf("segment 30 alone at t 63 gives M %0d, CAND0 %0d", alone, expect_cand_mag[0]));
    if (alone <= expect_cand_mag[0])
      fail($sformatf("header on hypothesis 8: segment 30 alone gives %0d, not above %0d", alone, expect_cand_mag[0]));
  endtask

  //--------------------------------------------------------------------------
  // Overflow under long back-pressure, then a strobe fault ends the frame
  //--------------------------------------------------------------------------

  task automatic test_overflow();
    longint limit_edge;
    power_up(1);
    set_register(ADDR_IRQ_ENABLE, 32'h0B);
    begin_case("lock_clean", 0);
    set_register(ADDR_FRAME_BLOCKS, 32'h3);
    set_register(ADDR_LOOP_GAIN, 32'h65);
    reset_sink(2, 1);
    run_attempt("overflow", case_n0, 1'b0);

    // Hold soft_ready low until the overflow
    wait_irq("OVERFLOW", 110000);
    expect_irq_flags("overflow", 32'h08);
    expect_read("OVERFLOW_COUNT", ADDR_OVERFLOW_COUNT, 32'h1);
    if (soft_received != 0)
      fail("overflow: soft bits moved while soft_ready was low");
    clear_irq(32'h08);

    // The offered bit of block 0 completes, then block 1 follows in full
    sink_mode = 1;
    sink_pause_max = 100;
    limit_edge = edge_count + 40000;
    while (soft_received < DATA_SYMBOLS + 1 && edge_count < limit_edge)
      clk_cycles(64);
    clk_cycles(100);
    if (soft_received != DATA_SYMBOLS + 1)
      fail($sformatf("overflow: %0d soft bits after the overflow, expected %0d", soft_received, DATA_SYMBOLS + 1));
    expect_soft_stream("overflow: offered bit of block 0", 0, 1, 0);
    expect_soft_stream("overflow: block 1", DATA_SYMBOLS, DATA_SYMBOLS, 1);
    expect_read("OVERFLOW_COUNT after block 1", ADDR_OVERFLOW_COUNT, 32'h1);
    expect_state("overflow: still tracking", 4);

    // A strobe fault ends the frame; results keep their values
    set_register(ADDR_IRQ_ENABLE, 32'h04);
    soft_kill_window = 400;
    fault_after(samples_accepted + 1, 17);
    wait_irq("strobe fault in the frame", 600);
    clk_cycles(20);
    expect_irq_flags("strobe fault in the frame", 32'h04);
    expect_state("strobe fault in the frame: idle", 0);
    expect_read("strobe fault in the frame: BEST_CELL", ADDR_BEST_CELL, {1'b1, 19'h0, 12'(expect_best_cell)});
    expect_read("strobe fault in the frame: STATUS", ADDR_STATUS, 32'h8);
    clk_cycles(100);
    if (soft_valid !== 1'b0)
      fail("strobe fault in the frame: soft_valid still high");
    clear_irq(32'h04);

    // A frame after the interrupted one starts clean. Its samples after the header sit in the
    // corners of the I/Q square, so that derotated values pass 255 and the soft bits clip.
    set_register(ADDR_IRQ_ENABLE, 32'h13);
    begin_case("offset_mod4_2", 1);
    for (int n = case_n0 + 2048; n < STREAM_LENGTH; n++) begin
      stream_i[n] = random_range(0, 1) ? 8'sd127 : -8'sd127;
      stream_q[n] = random_range(0, 1) ? 8'sd127 : -8'sd127;
    end
    reset_sink(1, 300);
    run_attempt("frame after an interrupted frame", case_n0, 1'b0);
    soft_expected_total = expect_soft_count;
    finish_frame("frame after an interrupted frame", 60000);
  endtask

  //--------------------------------------------------------------------------
  // Back-end start: the frame's first soft bits after a lock at offsets 0 and 63
  //--------------------------------------------------------------------------

  // Wait for the first soft bits of the frame and compare them with the reference
  task automatic expect_first_soft_bits(string when, int count);
    longint limit_edge;
    limit_edge = edge_count + 80000;
    while (soft_received < count && edge_count < limit_edge)
      clk_cycles(64);
    expect_soft_stream({when, ": first soft bits"}, 0, count, 0);
    note($sformatf("%s: first soft bits %0d %0d %0d %0d (expected %0d %0d %0d %0d), the first at edge %0d", when,
                   soft_value[0], soft_value[1], soft_value[2], soft_value[3],
                   expect_soft[0], expect_soft[1], expect_soft[2], expect_soft[3], soft_edge[0]));
  endtask

  // Lock the header of lock_clean at offset t_target. The samples move 64 later, so that n0 can lie up to 63
  // samples before the header. The samples between the frame's symbols become noise, so that despreading
  // from any sample other than n0 + t_w + 1980 gives other soft bits.
  task automatic lock_at_offset(int t_target);
    string when;
    int header_start;
    int frame_start;
    int n0;
    int reported;
    when = $sformatf("back-end start at offset %0d", t_target);
    begin_case("lock_clean", t_target % 2);
    for (int n = STREAM_LENGTH - 1; n >= 0; n--) begin
      stream_i[n] = n >= 64 ? stream_i[n - 64] : 8'sd0;
      stream_q[n] = n >= 64 ? stream_q[n - 64] : 8'sd0;
    end
    header_start = case_n0 + int'(case_params[9]) + 64;
    frame_start = header_start + 2 * HEADER_SYMBOLS;
    for (int n = frame_start - 1; n < STREAM_LENGTH; n += 2) begin
      stream_i[n] = byte'(random_range(-64, 64));
      stream_q[n] = byte'(random_range(-64, 64));
    end
    set_register(ADDR_FRAME_BLOCKS, 32'h1);
    reset_sink(0, 1);
    n0 = header_start - t_target;
    run_attempt(when, n0, 1'b0);
    if (!expect_locked || (expect_best_cell & 63) != t_target)
      fail($sformatf("%s: the reference gives locked %0d at cell %h, the stimulus was placed for offset %0d", when,
                     expect_locked, expect_best_cell, t_target));
    note($sformatf("%s: n0 %0d, t_w %0d, despreading from sample %0d", when, n0, expect_best_cell & 63,
                   n0 + (expect_best_cell & 63) + 2 * HEADER_SYMBOLS));
    soft_expected_total = expect_soft_count;
    expect_first_soft_bits(when, 32);

    // The best cell's column and the on-time samples are the case's own, so data block 0 is too
    reported = 0;
    for (int n = 0; n < DATA_SYMBOLS; n++)
      if (8'(expect_soft[n]) !== case_soft[n] && reported < 4) begin
        fail($sformatf("%s: bench reference soft bit %0d is %0d, soft.hex has %0d", when, n, expect_soft[n], $signed(case_soft[n])));
        reported++;
      end
    finish_frame(when, 60000);
  endtask

  task automatic test_back_end_start();
    power_up(0);
    set_register(ADDR_IRQ_ENABLE, 32'h13);
    lock_at_offset(0);
    lock_at_offset(63);

    // The model's own case at offset 63
    begin_case("offset_63", 1);
    reset_sink(0, 1);
    run_attempt("offset_63", case_n0, 1'b0);
    check_case_against_reference();
    check_case_results("offset_63");
    if ((expect_best_cell & 63) != 63)
      fail($sformatf("offset_63: best cell %h is not at offset 63", expect_best_cell));
    soft_expected_total = expect_soft_count;
    expect_first_soft_bits("offset_63", 32);
    finish_frame("offset_63", 120000);
  endtask

  //--------------------------------------------------------------------------
  // Residual frequency estimate: low loop gain, and the edges of the grid
  //--------------------------------------------------------------------------

  // omega_0 as the interior rule would give it across the wrap of the grid, to show what the edge rule removes
  function automatic int estimate_across_wrap(int best);
    int g;
    longint low;
    longint high;
    longint denominator;
    longint quotient;
    longint scaled;
    g = best >> 6;
    low = magnitude((((g + 63) % 64) << 6) | (best & 63));
    high = magnitude((((g + 1) % 64) << 6) | (best & 63));
    denominator = 2 * magnitude(best) - low - high;
    if (denominator == 0)
      return 0;
    quotient = (512 * (high >= low ? high - low : low - high)) / denominator;
    scaled = (quotient * signed16(shadow_freq_step)) >>> 6;
    return int'(high >= low ? scaled : -scaled);
  endfunction

  // Lock lock_clean with its carrier a quarter step inside hypothesis g_target at an edge of the grid
  task automatic lock_at_grid_edge(int g_target, int freq_base, int loop_gain, bit whole_frame);
    string when;
    when = $sformatf("grid edge g %0d", g_target);
    begin_case("lock_clean", g_target % 2);
    set_register(ADDR_FREQ_BASE, 32'(freq_base));
    set_register(ADDR_FRAME_BLOCKS, 32'h1);
    set_register(ADDR_LOOP_GAIN, 32'(loop_gain));
    reset_sink(0, 1);
    run_attempt(when, case_n0, 1'b0);
    if (!expect_locked || (expect_best_cell >> 6) != g_target)
      fail($sformatf("%s: the reference gives locked %0d at cell %h, the stimulus was placed for hypothesis %0d", when,
                     expect_locked, expect_best_cell, g_target));
    if (expect_freq_offset != 0)
      fail($sformatf("%s: the bench reference gives omega_0 %0d at the edge of the grid", when, expect_freq_offset));
    note($sformatf("%s: FREQ_OFFSET 0, where the interior rule across the wrap would give %0d", when, estimate_across_wrap(expect_best_cell)));
    soft_expected_total = expect_soft_count;
    if (whole_frame)
      finish_frame(when, 60000);
    else
      abort_frame(when);
  endtask

  task automatic test_residual_estimate();
    // The clean soft magnitude is the case's sample amplitude. With omega_0 the first data blocks stay
    // within 30 degrees even at LOOP_GAIN 0x52, whose loop alone would take several blocks to pull in.
    localparam real AMPLITUDE = 48.0;
    localparam real BOUND_DEGREES = 30.0;
    real worst;

    power_up(1);
    set_register(ADDR_IRQ_ENABLE, 32'h13);
    begin_case("residual_low_gain", 1);
    reset_sink(1, 2000);
    run_attempt("residual_low_gain", case_n0, 1'b0);
    check_case_against_reference();
    check_case_results("residual_low_gain");
    note($sformatf("residual_low_gain: FREQ_OFFSET %0d, %0.3f of a hypothesis step", expect_freq_offset,
                   real'(expect_freq_offset) / (16.0 * real'(signed16(shadow_freq_step)))));
    soft_expected_total = expect_soft_count;
    finish_frame("residual_low_gain", 150000);

    // Phase error of the first two data blocks from the soft magnitudes
    for (int k = 0; k < 2; k++) begin
      worst = worst_phase_error(k * DATA_SYMBOLS, (k + 1) * DATA_SYMBOLS, AMPLITUDE);
      note($sformatf("residual_low_gain: data block %0d worst phase error %0.1f degrees, bound %0.1f", k, worst, BOUND_DEGREES));
      if (worst > BOUND_DEGREES)
        fail($sformatf("residual_low_gain: data block %0d phase error %0.1f degrees exceeds %0.1f", k, worst, BOUND_DEGREES));
    end

    // FREQ_BASE 0x1500 puts the carrier of lock_clean 256 above F[0], and 0x1B00 256 below F[63]. The first
    // frame runs with KP 5, a shift that no case uses.
    lock_at_grid_edge(0, 32'h1500, 32'h25, 1'b1);
    lock_at_grid_edge(63, 32'h1B00, 32'h10, 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // Header phase at the first STATUS that shows tracking
  //--------------------------------------------------------------------------

  // Place a case's samples from its n0 on at the given sample number
  task automatic place_case_at(int target);
    for (int n = 0; n < case_sample_count - case_n0 && target + n < STREAM_LENGTH; n++) begin
      stream_i[target + n] = case_i[case_n0 + n];
      stream_q[target + n] = case_q[case_n0 + n];
    end
  endtask

  // Lock a case without a core reset, so that HEADER_PHASE still holds the previous lock's Phi, and read
  // STATUS back to back from DONE. At the first read that shows tracking, end the frame by ending (0 none,
  // 1 ABORT, 2 a missing strobe), then read HEADER_PHASE and FREQ_OFFSET.
  task automatic phase_at_tracking(string name, int ending);
    string when;
    string action;
    int n0;
    int target;
    int reads;
    int state;
    int response;
    int latency;
    int faults_before;
    int expected_flags;
    longint valid_edge;
    longint handshake;
    logic [31:0] data;
    logic [31:0] phase;
    logic [31:0] offset;
    logic [31:0] previous_phase;
    logic [31:0] previous_offset;

    action = ending == 1 ? "ABORT" : (ending == 2 ? "missing strobe" : "no end");
    when = $sformatf("header phase at tracking, %s, %s", name, action);
    load_case(name);
    program_case_settings();
    set_register(ADDR_IRQ_ENABLE, 32'h13);
    read_okay({when, ": HEADER_PHASE before the attempt"}, ADDR_HEADER_PHASE, previous_phase);
    read_okay({when, ": FREQ_OFFSET before the attempt"}, ADDR_FREQ_OFFSET, previous_offset);
    target = samples_accepted + 8;
    place_case_at(target);
    reset_sink(0, 1);
    start_attempt(when, target, n0);
    predict_attempt(n0, shadow_freq_base, shadow_freq_step, shadow_threshold, shadow_frame_blocks, shadow_loop_gain);
    if (!expect_locked)
      fail($sformatf("%s: the reference does not lock", when));
    if (32'(expect_header_phase) == previous_phase)
      fail($sformatf("%s: Phi %h equals the HEADER_PHASE before the attempt, so a stale value would pass", when, expect_header_phase));

    // Poll STATUS from DONE until it shows tracking
    wait_irq({when, ": DONE"}, 40000);
    prompt_master = 1'b1;
    reads = 0;
    do begin
      axi_read(ADDR_STATUS, data, response, latency, valid_edge);
      state = int'(data[2:0]);
      reads++;
    end while (response == OKAY && state == int'(STATE_DECIDE) && reads < 200);
    if (state != int'(STATE_TRACK)) begin
      fail($sformatf("%s: STATUS %h (%s) after %0d reads from DONE, expected tracking", when, data, response_name(response), reads));
      prompt_master = 1'b0;
      return;
    end

    // End the frame at once
    soft_kill_window = 400;
    if (ending == 1) begin
      axi_write(ADDR_CONTROL, 32'h2, response, handshake);
      if (response != OKAY)
        fail($sformatf("%s: ABORT answered %s", when, response_name(response)));
    end else if (ending == 2) begin
      // The sample source may already have decided the next edge at this falling edge; either way one strobe is left out
      faults_before = faults_expected;
      next_strobe_edge += 16;
      wait (faults_expected > faults_before);
      clk_cycles(4);
    end

    // Read both results at once
    read_okay({when, ": HEADER_PHASE"}, ADDR_HEADER_PHASE, phase);
    read_okay({when, ": FREQ_OFFSET"}, ADDR_FREQ_OFFSET, offset);
    prompt_master = 1'b0;
    note($sformatf("%s: STATUS first showed tracking at edge %0d, %0d reads after DONE; HEADER_PHASE %h FREQ_OFFSET %0d at edge %0d",
                   when, valid_edge, reads, phase, $signed(offset), edge_count));
    if (phase !== 32'(expect_header_phase))
      fail($sformatf("%s: HEADER_PHASE %h after STATUS showed tracking at edge %0d, expected %h (%h before the attempt)", when,
                     phase, valid_edge, expect_header_phase, previous_phase));
    if (offset !== 32'(expect_freq_offset))
      fail($sformatf("%s: FREQ_OFFSET %h after STATUS showed tracking at edge %0d, expected %h (%h before the attempt)", when,
                     offset, valid_edge, 32'(expect_freq_offset), previous_offset));

    // Idle after an end, with the lock's flags and results kept
    if (ending != 0) begin
      clk_cycles(8);
      expect_state({when, ": after the end"}, 0);
      expect_fault_count(when);
    end
    expected_flags = ending == 2 ? 32'h07 : 32'h03;
    expect_irq_flags({when, ": flags"}, expected_flags);
    clear_irq(expected_flags);
    check_results(when);
    if (ending == 0)
      abort_frame(when);
    expect_read({when, ": HEADER_PHASE at the end"}, ADDR_HEADER_PHASE, 32'(expect_header_phase));
    expect_read({when, ": FREQ_OFFSET at the end"}, ADDR_FREQ_OFFSET, 32'(expect_freq_offset));
  endtask

  // Use three cases with three Phi, so that an end that kept a stale value cannot hide the next one
  task automatic test_phase_at_tracking();
    begin_case("full_scale_45deg", 1);
    phase_at_tracking("lock_clean", 0);
    phase_at_tracking("full_scale_45deg", 1);
    phase_at_tracking("residual_freq", 2);
  endtask

  //--------------------------------------------------------------------------
  // Readout: polling across the decision, and reads that must not write
  //--------------------------------------------------------------------------

  // Poll the window back to back across the decision, with every fourth read taken by STATUS. Every window
  // read answers SLVERR and 0 until the attempt has left the deciding state, then OKAY with the cell's value.
  // The polled cells are those that the control reads itself.
  task automatic poll_decision(string when, int n0, bit write_starts);
    int poll_cells [3];
    longint decision_edge;
    longint open_edge;
    longint last_refused;
    longint handshake;
    int reads;
    int refused;
    int served;
    int starts;
    int cell_index;
    int last_state;
    longint deciding_edge;
    int status;
    int response;
    int start_response;
    int latency;
    longint valid_edge;
    bit polling;
    logic [31:0] data;
    logic [31:0] expected;

    poll_cells[0] = expect_best_cell;
    poll_cells[1] = ((((expect_best_cell >> 6) + 63) % 64) << 6) | (expect_best_cell & 63);
    poll_cells[2] = ((((expect_best_cell >> 6) + 1) % 64) << 6) | (expect_best_cell & 63);
    wait (samples_accepted >= n0 + 2 * SEGMENT_SYMBOLS * (SEGMENTS - 1));
    note($sformatf("%s: polling cells %h %h %h and STATUS from segment 30 on", when, poll_cells[0], poll_cells[1], poll_cells[2]));
    decision_edge = -1;
    open_edge = -1;
    last_refused = -1;
    reads = 0;
    refused = 0;
    served = 0;
    starts = 0;
    last_state = -1;
    deciding_edge = -1;
    polling = 1'b1;
    prompt_master = 1'b1;
    fork
      begin
        while (polling) begin
          if (reads % 4 == 3) begin
            read_state(last_state, status);
            reads++;
            if (last_state == int'(STATE_DECIDE))
              deciding_edge = edge_count;
            if (last_state >= int'(STATE_WAIT) && last_state <= int'(STATE_DECIDE) && open_edge >= 0)
              fail($sformatf("%s: STATUS.STATE %0d after a window read was served at edge %0d", when, last_state, open_edge));
            continue;
          end
          cell_index = poll_cells[reads % 4];
          axi_read(ADDR_ACC_BASE + 16'(4 * cell_index), data, response, latency, valid_edge);
          reads++;
          expected = {16'(expect_cell_i[cell_index]), 16'(expect_cell_q[cell_index])};
          if (response == SLVERR && data == 32'h0) begin
            refused++;
            last_refused = valid_edge;
            if (open_edge >= 0)
              fail($sformatf("%s: read of cell %h at edge %0d answered SLVERR after the window opened at edge %0d", when, cell_index, valid_edge, open_edge));
            if (last_state == int'(STATE_IDLE) || last_state == int'(STATE_TRACK))
              fail($sformatf("%s: read of cell %h at edge %0d answered SLVERR after STATUS showed state %0d", when, cell_index, valid_edge, last_state));
          end else if (response == OKAY && data === expected) begin
            if (decision_edge < 0 || valid_edge <= decision_edge)
              fail($sformatf("%s: read of cell %h answered OKAY at edge %0d, before the decision raised irq", when, cell_index, valid_edge));
            if (open_edge < 0)
              open_edge = valid_edge;
            served++;
            if (served >= 12)
              polling = 1'b0;
          end else
            fail($sformatf("%s: read of cell %h answered %s with %h, expected SLVERR and 0 or OKAY and %h", when, cell_index,
                           response_name(response), data, expected));
          if (reads > 3000 && polling) begin
            fail($sformatf("%s: the window did not open within %0d reads", when, reads));
            polling = 1'b0;
          end
        end
      end
      begin
        wait (irq === 1'b1);
        decision_edge = edge_count;
      end
      begin
        while (write_starts && polling) begin
          axi_write(ADDR_CONTROL, 32'h1, start_response, handshake);
          starts++;
          if (start_response != SLVERR)
            fail($sformatf("%s: START with its handshake at edge %0d answered %s while the window was closed or a frame ran", when,
                           handshake, response_name(start_response)));
        end
      end
    join
    prompt_master = 1'b0;
    if (refused == 0)
      fail($sformatf("%s: no read was refused, so the polling missed the decision", when));
    note($sformatf("%s: %0d reads, %0d refused up to edge %0d, irq at edge %0d, STATUS deciding up to edge %0d, first OKAY at edge %0d, %0d START writes refused",
                   when, reads, refused, last_refused, decision_edge, deciding_edge, open_edge, starts));
  endtask

  task automatic contention_attempt(string when, int target, bit write_starts);
    int n0;
    start_attempt(when, target, n0);
    predict_attempt(n0, shadow_freq_base, shadow_freq_step, shadow_threshold, shadow_frame_blocks, shadow_loop_gain);
    poll_decision(when, n0, write_starts);
    check_decision(when);
  endtask

  // Read each cell twice, back to back and then 1 to 10 reg_clk cycles apart
  task automatic read_twice(string when, int cell_index, bit print);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] expected;
    int first_response;
    int second_response;
    int latency;
    longint valid_edge;
    longint first_edge;
    expected = {16'(expect_cell_i[cell_index]), 16'(expect_cell_q[cell_index])};
    prompt_master = 1'b1;
    for (int spacing = 0; spacing <= 10; spacing++) begin
      axi_read(ADDR_ACC_BASE + 16'(4 * cell_index), first, first_response, latency, first_edge);
      repeat (spacing)
        reg_step();
      axi_read(ADDR_ACC_BASE + 16'(4 * cell_index), second, second_response, latency, valid_edge);
      if (first_response != OKAY || first !== expected || second_response != OKAY || second !== expected)
        fail($sformatf("%s: cell %h read %h (%s) at edge %0d and %h (%s) at edge %0d, %0d reg_clk cycles apart, expected %h both times",
                       when, cell_index, first, response_name(first_response), first_edge, second, response_name(second_response),
                       valid_edge, spacing, expected));
    end
    prompt_master = 1'b0;
    if (print)
      note($sformatf("%s: cell %h read twice at spacings 0 to 10, value %h", when, cell_index, expected));
  endtask

  // The best cell, its neighbours in frequency, and one cell of each bank
  task automatic read_pairs(string when);
    int g;
    int e;
    int h;
    g = expect_best_cell >> 6;
    read_twice(when, expect_best_cell, 1'b1);
    read_twice(when, (((g + 63) % 64) << 6) | (expect_best_cell & 63), 1'b1);
    read_twice(when, (((g + 1) % 64) << 6) | (expect_best_cell & 63), 1'b1);
    for (int bank = 0; bank < BANKS; bank++) begin
      e = random_range(0, ENGINES - 1);
      h = (bank - 2 * e + 16) % BANKS + 8 * random_range(0, 1);
      read_twice(when, (e << 10) | (h << 6) | random_range(0, OFFSETS - 1), 1'b0);
    end
    note($sformatf("%s: 11 cells read twice at each spacing", when));
  endtask

  task automatic test_readout();
    power_up(0);
    set_register(ADDR_IRQ_ENABLE, 32'h13);

    // Lock: poll through the decision and the control's own reads, with START writes alongside
    begin_case("lock_clean", 0);
    set_register(ADDR_FRAME_BLOCKS, 32'h1);
    reset_sink(0, 1);
    contention_attempt("readout contention with lock", case_n0, 1'b1);
    if (!expect_locked)
      fail("readout contention with lock: lock_clean did not lock");
    soft_expected_total = expect_soft_count;
    read_pairs("readout while tracking");
    finish_frame("readout while tracking", 60000);

    // No lock: the window opens when the core returns to idle
    begin_case("noise_only", 1);
    contention_attempt("readout contention without lock", case_n0, 1'b0);
    if (expect_locked)
      fail("readout contention without lock: noise_only locked");
    read_pairs("readout after no lock");
    read_window("readout after no lock");
    check_window("readout after no lock", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // Reset assertion at random points of a clk cycle, across reads and a START
  //--------------------------------------------------------------------------

  // Assert one reset at a random point of the cycle after edge edge_number, and release it at least 4 cycles later
  task automatic reset_pulse_after(bit core, longint edge_number);
    real fraction;
    while (edge_count < edge_number)
      @(posedge clk);
    fraction = cycle_fraction(0.1);
    to_cycle_point(fraction);
    if (core)
      core_reset_asserted();
    else
      reg_reset_asserted();
    repeat (4)
      @(posedge clk);
    #(cycle_fraction(fraction) * period_ns);
    if (core)
      core_reset_released();
    else
      reg_reset_released();
  endtask

  // Assert rst_n alone while a read of FAULT_COUNT or of a window cell is in flight. A response already
  // offered holds until its handshake, so the read answers OKAY with the value when rvalid rose at or before
  // the edge where the core enters reset, and SLVERR with 0 when it rose later.
  task automatic core_reset_in_read(bit window, int offset, int window_cell, logic [31:0] window_settled);
    string when;
    string outcome;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] value;
    int response;
    int latency;
    int responses_before;
    longint valid_edge;
    longint address_edge;
    longint start_edge;
    bit okay_expected;
    bit either;

    when = $sformatf("rst_n %0d cycles into a %s read", offset, window ? "window" : "FAULT_COUNT");

    // Give FAULT_COUNT and irq a value that the reset clears
    fault_after(samples_accepted + 1, 15);
    wait (faults_expected == 1);
    wait_irq({when, ": strobe fault"}, 40);
    clk_cycles(4);
    value = window ? window_settled : 32'h1;
    address = window ? ADDR_ACC_BASE + 16'(4 * window_cell) : ADDR_FAULT_COUNT;

    prompt_master = 1'b1;
    reg_align();
    start_edge = edge_count;
    responses_before = monitor_read_responses;
    fork
      begin
        reg_step();
        axi_read(address, data, response, latency, valid_edge);
      end
      reset_pulse_after(1'b1, start_edge + 1 + offset);
      expect_irq_fall(when, 1'b1);
    join
    prompt_master = 1'b0;

    // A read whose address handshake comes after rst_n has risen, but before the core leaves reset, is the
    // first access after the reset, which may fall on either side
    address_edge = valid_edge - 2 * latency;
    if (valid_edge > core_assert_edge && address_edge > core_release_edge + 2)
      value = window ? window_settled : 32'h0;
    okay_expected = valid_edge <= core_assert_edge || address_edge > core_release_edge + 2;
    either = valid_edge > core_assert_edge && address_edge > core_release_edge && address_edge <= core_release_edge + 2;
    if (response != OKAY && response != SLVERR)
      fail($sformatf("%s: read answered %s", when, response_name(response)));
    else if (either && !(response == SLVERR && data == 32'h0) && !(response == OKAY && data === (window ? window_settled : 32'h0)))
      fail($sformatf("%s: read answered %s with %h", when, response_name(response), data));
    else if (!either && okay_expected && (response != OKAY || data !== value))
      fail($sformatf("%s: rvalid at edge %0d, core in reset from edge %0d: answered %s with %h, expected OKAY and %h", when,
                     valid_edge, core_assert_edge, response_name(response), data, value));
    else if (!either && !okay_expected && (response != SLVERR || data != 32'h0))
      fail($sformatf("%s: rvalid at edge %0d, core in reset from edge %0d: answered %s with %h, expected SLVERR and 0", when,
                     valid_edge, core_assert_edge, response_name(response), data));
    if (monitor_read_responses - responses_before != 1)
      fail($sformatf("%s: %0d read responses for one request", when, monitor_read_responses - responses_before));
    outcome = response_name(response);
    $display("%s: address at edge %0d, rvalid at edge %0d, core in reset from edge %0d to %0d: %s with %h", when,
             address_edge, valid_edge, core_assert_edge, core_release_edge + 2, outcome, data);

    // The reset cleared the fault once, and the window kept its cell
    clk_cycles(8);
    expect_read({when, ": FAULT_COUNT after the reset"}, ADDR_FAULT_COUNT, 32'h0);
    expect_read({when, ": IRQ_STATUS after the reset"}, ADDR_IRQ_STATUS, 32'h0);
    expect_read({when, ": STATUS after the reset"}, ADDR_STATUS, 32'h0);
    expect_sample_count(when);
    check_window_cell(when, window_cell, window_settled);
  endtask

  // Assert reg_rst_n alone while a START write is handed to the core. A handshake followed by the register
  // reset more than one reg_clk cycle later must start exactly one attempt, a write without a handshake none,
  // and in between the order is free.
  task automatic reg_reset_in_start(int offset);
    string when;
    string outcome;
    int response;
    int state;
    int status;
    int n0;
    longint handshake;
    longint start_edge;
    bit must_act;
    bit acted;
    logic [31:0] data;

    when = $sformatf("reg_rst_n %0d cycles into a START", offset);
    set_register(ADDR_IRQ_ENABLE, 32'h04);
    clk_cycles(2);
    prompt_master = 1'b1;
    reg_align();
    start_edge = edge_count;
    fork
      begin
        reg_step();
        axi_write(ADDR_CONTROL, 32'h1, response, handshake);
      end
      reset_pulse_after(1'b0, start_edge + 1 + offset);
      expect_irq_fall(when, 1'b0);
    join
    prompt_master = 1'b0;

    // The response completes before the register domain enters reset, or is dropped
    if (handshake >= 0 && handshake + 2 < reg_assert_edge) begin
      if (response != OKAY)
        fail($sformatf("%s: handshake at edge %0d, register reset from edge %0d, answered %s, expected OKAY", when,
                       handshake, reg_assert_edge, response_name(response)));
    end else if (response != DROPPED)
      fail($sformatf("%s: handshake at edge %0d, register reset from edge %0d, answered %s, expected no response", when,
                     handshake, reg_assert_edge, response_name(response)));

    // Exactly one attempt, or none
    must_act = handshake >= 0 && reg_assert_edge > handshake + 2;
    clk_cycles(8);
    read_state(state, status);
    acted = state != 0;
    if (must_act && !acted)
      fail($sformatf("%s: START handshake at edge %0d, register reset from edge %0d, but no attempt ran", when, handshake, reg_assert_edge));
    if (handshake < 0 && acted)
      fail($sformatf("%s: an attempt runs, but the START had no handshake before the register reset at edge %0d", when, reg_assert_edge));
    outcome = acted ? "started one attempt" : "started nothing";
    $display("%s: handshake at edge %0d, register domain in reset from edge %0d, %s, %s", when, handshake, reg_assert_edge,
             response_name(response), outcome);
    if (acted) begin
      n0 = sample_number_at(handshake + 2);
      while (n0 < 0) begin
        @(negedge clk);
        n0 = sample_number_at(handshake + 2);
      end
      clk_cycles(4);
      expect_read({when, ": START_SAMPLE"}, ADDR_START_SAMPLE, 32'(n0));
      expect_write({when, ": ABORT"}, ADDR_CONTROL, 32'h2);
    end
    clk_cycles(100);
    expect_state({when, ": no second attempt"}, 0);
    read_okay({when, ": IRQ_STATUS"}, ADDR_IRQ_STATUS, data);
    if (data[0])
      fail($sformatf("%s: DONE is set, so an attempt ran to its decision", when));
    expect_settings(when);
  endtask

  task automatic test_reset_assertion();
    int n0;
    int window_cell;
    logic [31:0] window_settled;
    logic [31:0] data;
    int response;
    int latency;
    longint valid_edge;

    // Leave a partly accumulated attempt in the window
    note("reset assertion: rst_n and reg_rst_n at random points of a clk cycle");
    fill_noise(samples_accepted, 127);
    set_register(ADDR_IRQ_ENABLE, 32'h04);
    clear_irq(32'h1F);
    start_attempt("reset assertion", -1, n0);
    clk_cycles(3000);
    expect_write("reset assertion: ABORT", ADDR_CONTROL, 32'h2);
    clk_cycles(40);
    window_settled = 32'h0;
    for (int k = 0; k < 16 && window_settled == 32'h0; k++) begin
      window_cell = random_range(0, CELLS - 1);
      axi_read(ADDR_ACC_BASE + 16'(4 * window_cell), window_settled, response, latency, valid_edge);
    end
    note($sformatf("reset assertion: window cell %h holds %h", window_cell, window_settled));

    // rst_n alone across a core register read and a window read, stepping through both clk phases
    for (int offset = 0; offset < 12; offset++)
      core_reset_in_read(1'b0, offset, window_cell, window_settled);
    for (int offset = 0; offset < 18; offset++)
      core_reset_in_read(1'b1, offset, window_cell, window_settled);

    // reg_rst_n alone across a START, with STROBE_FAULT set so that irq shows when IRQ_ENABLE clears
    fault_after(samples_accepted + 1, 15);
    wait (faults_expected == 1);
    clk_cycles(20);
    for (int offset = 0; offset < 10; offset++)
      reg_reset_in_start(offset);
    expect_fault_count("reset assertion");
  endtask

  //--------------------------------------------------------------------------
  // Run control
  //--------------------------------------------------------------------------

  initial begin
    // Drive every input before time advances
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    s_axi_awaddr = 16'h5A5A;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'hA5A5_5A5A;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = 16'h5A5A;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    sample_valid = 1'b0;
    sample_i = '0;
    sample_q = '0;
    soft_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Bench state
    errors = 0;
    prompt_master = 1'b0;
    begin_case_request = 1'b0;
    start_attempt_request = 1'b0;
    run_attempt_request = 1'b0;
    check_decision_request = 1'b0;
    finish_frame_request = 1'b0;
    power_up_request = 1'b0;
    write_request = 1'b0;
    read_request = 1'b0;
    check_request = 1'b0;
    judge_axi = 1'b0;
    judge_soft = 1'b0;
    reg_step_time = -1.0;
    core_accept_edge = NEVER;
    core_assert_edge = 0;
    core_release_edge = 0;
    reg_assert_edge = 0;
    reg_reset_count = 0;
    strobes_at_power_up = 1'b1;
    strobes_on = 1'b0;
    next_strobe_edge = 0;
    spacing_override = 0;
    samples_accepted = 0;
    last_strobe_edge = 0;
    check_armed = 1'b0;
    faults_expected = 0;
    fault_edge = 0;
    sink_mode = 0;
    sink_pause_max = 1;
    sink_pause_left = 0;
    sink_last_parity = -1;
    sink_hold_last = 1'b0;
    sink_release_cycle = NEVER;
    write_valid_edge = -1;
    soft_expected_total = 0;
    soft_received = 0;
    soft_valid_before = 1'b0;
    soft_data_before = '0;
    soft_transfer_before = 1'b0;
    soft_kill_window = 0;
    case_name = "";
    case_n0 = 0;
    case_sample_count = 0;
    case_soft_count = 0;
    last_header_phase = 0;
    last_freq_offset = 0;
    expect_freq_offset = 0;
    core_reset_stages = 2'b00;
    reg_reset_stages = 2'b00;
    core_in_reset = 1'b1;
    reg_in_reset = 1'b1;
    rise_time = 0.0;
    segment_span = 0;
    attempt_n0 = -1;
    replay_from = -1;
    replay_length = 0;
    shadow_freq_base = 32'h8000;
    shadow_freq_step = 32'h0400;
    shadow_threshold = 32'h0014_0000;
    shadow_frame_blocks = 2;
    shadow_loop_gain = 32'h10;
    shadow_irq_enable = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    demod_ref_pkg::init();
    fill_noise(0, 40);
    $display("test %s, seed %0d", test_name, seed);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "resets": begin
        test_resets();
        test_reset_assertion();
      end
      "back_end": begin
        test_back_end_start();
        test_residual_estimate();
        test_phase_at_tracking();
      end
      "readout": test_readout();
      "reset_attempt": test_reset_attempt();
      "full_scale": test_full_scale();
      "residual": test_residual();
      "offsets": test_offsets();
      "faults": test_faults();
      "overflow": test_overflow();
      default: fail({"unknown test ", test_name});
    endcase

    clk_cycles(4);
    $display("FIGURE cycles %0d", edge_count);

    // Every request accepted by the slave got exactly one response, or was dropped by a register reset
    $display("%s: %0d reads and %0d writes accepted, %0d and %0d answered, %0d dropped by a register reset", test_name,
             monitor_read_requests, monitor_write_requests, monitor_read_responses, monitor_write_responses, monitor_dropped);
    if (monitor_read_open || monitor_write_open)
      fail($sformatf("a request is still unanswered at the end (read %b, write %b)", monitor_read_open, monitor_write_open));
    errors += monitor_errors;
    $display("%s: %0d errors, %0d monitor errors, %0d cycles checked by the AXI monitor, %0d clk edges",
             test_name, errors, monitor_errors, monitor_cycles, edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a run that hangs, at about one and a half times its normal length
  initial begin
    longint limit;
    #1;
    case (test_name)
      "offsets": limit = 620000;
      "full_scale": limit = 320000;
      "latency", "residual", "workload": limit = 220000;
      "overflow": limit = 260000;
      "faults": limit = 1650000;
      "reset_attempt": limit = 120000;
      "back_end": limit = 910000;
      "readout": limit = 240000;
      default: limit = 140000;
    endcase
    if ($value$plusargs("watchdog=%d", limit))
      $display("watchdog at %0d clk edges", limit);
    wait (edge_count >= limit);
    $display("ERROR: watchdog after %0d clk edges in %s", limit, test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
