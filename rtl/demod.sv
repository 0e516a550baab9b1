// VL-SNR header acquisition and spread-frame demodulator
module demod
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        reg_phase,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  input  logic        sample_valid,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,

  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [7:0]  soft_data,
  output logic        soft_last,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic reg_clk;
  logic core_rst_n;
  logic reg_domain_rst_n;
  logic reg_edge;

  clock_reset u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .reg_phase(reg_phase),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_domain_rst_n(reg_domain_rst_n),
    .reg_edge(reg_edge)
  );

  // Register domain
  logic        cmd_start;
  logic        cmd_abort;
  logic [IRQ_FLAGS-1:0] irq_clear;
  logic [15:0] freq_base;
  logic [15:0] freq_step;
  logic [31:0] threshold;
  logic [7:0]  frame_blocks;
  logic [3:0]  loop_kp;
  logic [3:0]  loop_ki;
  logic [IRQ_FLAGS-1:0] irq_enable;
  logic        acc_req;
  logic [11:0] acc_cell;
  logic        acc_done;
  logic        acc_error;
  logic [31:0] acc_data;

  logic [2:0]  core_state;
  logic        core_busy;
  logic        locked;
  logic [IRQ_FLAGS-1:0] irq_flags;
  logic [ENGINES-1:0] sat_flags;
  logic [31:0] sample_count;
  logic [31:0] start_sample;
  logic [31:0] best_mag;
  logic [11:0] best_cell;
  logic        best_valid;
  logic [LIST_LENGTH*32-1:0] list_mag;
  logic [LIST_LENGTH*12-1:0] list_cell;
  logic [LIST_LENGTH-1:0] list_valid;
  logic [15:0] header_phase;
  logic [11:0] segment_span;
  logic [15:0] loop_phase;
  logic [23:0] loop_freq;
  logic [15:0] overflow_count;
  logic [15:0] fault_count;
  logic [31:0] soft_count;
  logic [23:0] freq_offset;

  axi_regs u_axi_regs (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_domain_rst_n),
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
    .core_rst_n(core_rst_n),
    .core_state(core_state),
    .core_busy(core_busy),
    .locked(locked),
    .irq_flags(irq_flags),
    .sat_flags(sat_flags),
    .sample_count(sample_count),
    .start_sample(start_sample),
    .best_mag(best_mag),
    .best_cell(best_cell),
    .best_valid(best_valid),
    .list_mag(list_mag),
    .list_cell(list_cell),
    .list_valid(list_valid),
    .header_phase(header_phase),
    .segment_span(segment_span),
    .loop_phase(loop_phase),
    .loop_freq(loop_freq),
    .overflow_count(overflow_count),
    .fault_count(fault_count),
    .soft_count(soft_count),
    .freq_offset(freq_offset),
    .cmd_start(cmd_start),
    .cmd_abort(cmd_abort),
    .irq_clear(irq_clear),
    .freq_base(freq_base),
    .freq_step(freq_step),
    .threshold(threshold),
    .frame_blocks(frame_blocks),
    .loop_kp(loop_kp),
    .loop_ki(loop_ki),
    .irq_enable(irq_enable),
    .acc_req(acc_req),
    .acc_cell(acc_cell),
    .acc_done(acc_done),
    .acc_error(acc_error),
    .acc_data(acc_data)
  );

  // Sample buffer
  logic        sample_strobe;
  logic        strobe_fault;
  logic        corr_rd_req;
  logic [5:0]  corr_rd_addr;
  logic        corr_rd_gnt;
  logic        corr_rd_valid;
  logic        be_rd_req;
  logic [5:0]  be_rd_addr;
  logic        be_rd_gnt;
  logic        be_rd_valid;
  logic [63:0] rd_data;

  sample_buffer u_sample_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .sample_strobe(sample_strobe),
    .sample_count(sample_count),
    .strobe_fault(strobe_fault),
    .rd0_req(corr_rd_req),
    .rd0_addr(corr_rd_addr),
    .rd0_gnt(corr_rd_gnt),
    .rd0_valid(corr_rd_valid),
    .rd1_req(be_rd_req),
    .rd1_addr(be_rd_addr),
    .rd1_gnt(be_rd_gnt),
    .rd1_valid(be_rd_valid),
    .rd_data(rd_data)
  );

  // Partial correlator and broadcast
  logic        corr_start;
  logic        corr_abort;
  logic [31:0] corr_first_sample;
  logic        corr_busy;
  logic [ENGINES:0] bcast_valid;
  logic [ENGINES*CORR_WIDTH-1:0] bcast_i;
  logic [ENGINES*CORR_WIDTH-1:0] bcast_q;
  logic [ENGINES*6-1:0] bcast_offset;
  logic [ENGINES*5-1:0] bcast_segment;

  partial_correlator u_correlator (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(corr_start),
    .abort(corr_abort),
    .first_sample(corr_first_sample),
    .sample_strobe(sample_strobe),
    .sample_count(sample_count),
    .rd_req(corr_rd_req),
    .rd_addr(corr_rd_addr),
    .rd_gnt(corr_rd_gnt),
    .rd_valid(corr_rd_valid),
    .rd_data(rd_data),
    .busy(corr_busy),
    .bcast_valid(bcast_valid),
    .bcast_i(bcast_i),
    .bcast_q(bcast_q),
    .bcast_offset(bcast_offset),
    .bcast_segment(bcast_segment)
  );

  // Hypothesis engines
  logic        eng_start;
  logic        eng_abort;
  logic [15:0] cfg_freq_base;
  logic [15:0] cfg_freq_step;
  logic [ENGINES-1:0] req_valid;
  logic [ENGINES*BANK_ADDR_WIDTH-1:0] req_addr;
  logic [ENGINES*BANK_DATA_WIDTH-1:0] req_wdata;
  logic [ENGINES*BANK_DATA_WIDTH-1:0] ret_data;
  logic [ENGINES*LIST_LENGTH*MAG_WIDTH-1:0] cand_mag;
  logic [ENGINES*LIST_LENGTH*CELL_WIDTH-1:0] cand_cell;
  logic [ENGINES*LIST_LENGTH-1:0] cand_valid;
  logic [ENGINES-1:0] eng_done;
  logic [ENGINES-1:0] eng_saturated;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    hyp_engine u_engine (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[2*e+1:2*e]),
      .scan_out(scan_out[2*e+1:2*e]),
      .req_valid(req_valid[e]),
      .req_addr(req_addr[e*BANK_ADDR_WIDTH+:BANK_ADDR_WIDTH]),
      .req_wdata(req_wdata[e*BANK_DATA_WIDTH+:BANK_DATA_WIDTH]),
      .ret_data(ret_data[e*BANK_DATA_WIDTH+:BANK_DATA_WIDTH]),
      .corr_valid(bcast_valid[e]),
      .corr_i(bcast_i[e*CORR_WIDTH+:CORR_WIDTH]),
      .corr_q(bcast_q[e*CORR_WIDTH+:CORR_WIDTH]),
      .corr_offset(bcast_offset[e*6+:6]),
      .corr_segment(bcast_segment[e*5+:5]),
      .cfg_index(2'(e)),
      .cfg_freq_base(cfg_freq_base),
      .cfg_freq_step(cfg_freq_step),
      .cand_mag(cand_mag[e*LIST_LENGTH*MAG_WIDTH+:LIST_LENGTH*MAG_WIDTH]),
      .cand_cell(cand_cell[e*LIST_LENGTH*CELL_WIDTH+:LIST_LENGTH*CELL_WIDTH]),
      .cand_valid(cand_valid[e*LIST_LENGTH+:LIST_LENGTH]),
      .eng_start(eng_start),
      .eng_abort(eng_abort),
      .eng_done(eng_done[e]),
      .eng_saturated(eng_saturated[e])
    );
  end

  // Accumulator banks and crossbar
  logic        ro_valid;
  logic [11:0] ro_cell;
  logic        ro_data_valid;
  logic [31:0] ro_data;
  logic        acc_quiet;
  logic        span_clear;

  acc_crossbar u_crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .frame_valid(bcast_valid[ENGINES]),
    .req_valid(req_valid),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ret_data(ret_data),
    .ro_valid(ro_valid),
    .ro_cell(ro_cell),
    .ro_data_valid(ro_data_valid),
    .ro_data(ro_data),
    .acc_quiet(acc_quiet),
    .span_clear(span_clear),
    .segment_span(segment_span)
  );

  // Acquisition control
  logic        be_start;
  logic        be_abort;
  logic [5:0]  be_offset;
  logic [31:0] be_first_sample;
  logic [15:0] be_freq;
  logic [31:0] be_header_cell;
  logic        be_header;
  logic [23:0] be_phase_start;
  logic [7:0]  be_frame_blocks;
  logic [3:0]  be_kp;
  logic [3:0]  be_ki;
  logic        be_busy;
  logic        be_overflow;
  logic        be_frame_end;

  acq_control u_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_edge(reg_edge),
    .cmd_start(cmd_start),
    .cmd_abort(cmd_abort),
    .irq_clear(irq_clear),
    .freq_base(freq_base),
    .freq_step(freq_step),
    .threshold(threshold),
    .frame_blocks(frame_blocks),
    .loop_kp(loop_kp),
    .loop_ki(loop_ki),
    .irq_enable(irq_enable),
    .sample_strobe(sample_strobe),
    .sample_count(sample_count),
    .strobe_fault(strobe_fault),
    .corr_start(corr_start),
    .corr_abort(corr_abort),
    .corr_first_sample(corr_first_sample),
    .corr_busy(corr_busy),
    .eng_start(eng_start),
    .eng_abort(eng_abort),
    .cfg_freq_base(cfg_freq_base),
    .cfg_freq_step(cfg_freq_step),
    .eng_done(eng_done),
    .eng_saturated(eng_saturated),
    .cand_mag(cand_mag),
    .cand_cell(cand_cell),
    .cand_valid(cand_valid),
    .ro_valid(ro_valid),
    .ro_cell(ro_cell),
    .ro_data_valid(ro_data_valid),
    .ro_data(ro_data),
    .acc_quiet(acc_quiet),
    .span_clear(span_clear),
    .acc_req(acc_req),
    .acc_cell(acc_cell),
    .acc_done(acc_done),
    .acc_error(acc_error),
    .acc_data(acc_data),
    .be_start(be_start),
    .be_abort(be_abort),
    .be_offset(be_offset),
    .be_first_sample(be_first_sample),
    .be_freq(be_freq),
    .be_header_cell(be_header_cell),
    .be_header(be_header),
    .be_phase_start(be_phase_start),
    .be_frame_blocks(be_frame_blocks),
    .be_kp(be_kp),
    .be_ki(be_ki),
    .be_busy(be_busy),
    .be_overflow(be_overflow),
    .be_frame_end(be_frame_end),
    .state(core_state),
    .busy(core_busy),
    .locked(locked),
    .irq_flags(irq_flags),
    .sat_flags(sat_flags),
    .start_sample(start_sample),
    .best_mag(best_mag),
    .best_cell(best_cell),
    .best_valid(best_valid),
    .list_mag(list_mag),
    .list_cell(list_cell),
    .list_valid(list_valid),
    .overflow_count(overflow_count),
    .fault_count(fault_count),
    .freq_offset(freq_offset),
    .irq(irq)
  );

  // Spread-frame back end
  back_end u_back_end (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(be_start),
    .abort(be_abort),
    .header(be_header),
    .offset(be_offset),
    .first_sample(be_first_sample),
    .freq(be_freq),
    .header_cell(be_header_cell),
    .freq_offset(freq_offset),
    .phase_start(be_phase_start),
    .frame_blocks(be_frame_blocks),
    .kp(be_kp),
    .ki(be_ki),
    .sample_strobe(sample_strobe),
    .sample_count(sample_count),
    .rd_req(be_rd_req),
    .rd_addr(be_rd_addr),
    .rd_gnt(be_rd_gnt),
    .rd_valid(be_rd_valid),
    .rd_data(rd_data),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_data(soft_data),
    .soft_last(soft_last),
    .busy(be_busy),
    .overflow(be_overflow),
    .frame_end(be_frame_end),
    .header_phase(header_phase),
    .loop_phase(loop_phase),
    .loop_freq(loop_freq),
    .soft_count(soft_count)
  );

endmodule
