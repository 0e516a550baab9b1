// Spread-frame back end
module back_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Frame settings, valid with start
  input  logic        start,
  input  logic        abort,
  input  logic        header,
  input  logic [5:0]  offset,
  input  logic [31:0] first_sample,
  input  logic [15:0] freq,
  input  logic [31:0] header_cell,
  input  logic [23:0] freq_offset,
  input  logic [23:0] phase_start,
  input  logic [7:0]  frame_blocks,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,

  // Sample buffer, client 1
  input  logic        sample_strobe,
  input  logic [31:0] sample_count,
  output logic        rd_req,
  output logic [5:0]  rd_addr,
  input  logic        rd_gnt,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,

  // Soft bits
  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [7:0]  soft_data,
  output logic        soft_last,

  // Status
  output logic        busy,
  output logic        overflow,
  output logic        frame_end,
  output logic [15:0] header_phase,
  output logic [15:0] loop_phase,
  output logic [23:0] loop_freq,
  output logic [31:0] soft_count
);

  logic               gated_clk;
  logic               stop;
  logic               last_transfer;
  logic               transferred;

  logic               pair_valid;
  logic signed [8:0]  pair_i;
  logic signed [8:0]  pair_q;
  logic               pair_take;

  logic               nco_valid;
  logic [9:0]         nco_index;
  logic signed [9:0]  nco_i;
  logic signed [9:0]  nco_q;
  logic               nco_grant;
  logic               derotation_valid;
  logic [9:0]         derotation_index;
  logic signed [9:0]  derotation_i;
  logic signed [9:0]  derotation_q;
  logic               derotation_grant;
  logic               result_valid;
  logic               result_derotation;
  logic signed [10:0] result;

  logic               cordic_load;
  logic signed [15:0] cordic_x;
  logic signed [15:0] cordic_y;
  logic               cordic_done;
  logic [15:0]        cordic_angle_value;
  logic               loop_update;
  logic [15:0]        last_phase;
  logic               header_busy;

  logic               store_write;
  logic               store_buffer;
  logic [8:0]         store_addr;
  logic [31:0]        store_data;
  logic               read_en;
  logic               read_buffer;
  logic [8:0]         read_addr;
  logic signed [9:0]  read_i;
  logic signed [9:0]  read_q;

  logic               block_ready;
  logic               write_start;
  logic               write_buffer;

  logic               bit_valid;
  logic [7:0]         bit_data;
  logic               bit_last;
  logic               bit_ready;

  // Run the clock for the header angle, and from start until the frame-end pulse and the last count have cleared
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(header || header_busy || start || busy || frame_end || transferred),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // Frame state
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      // Record every transfer of the last bit, also one that an abort meets at the port
      frame_end <= last_transfer;
      if (start) begin
        busy <= 1'b1;
      end else if (abort || last_transfer) begin
        busy <= 1'b0;
      end
    end
  end

  // Return every unit to idle after an abort and after the last soft bit
  assign stop = abort || frame_end;

  // Samples
  sample_fetch u_fetch (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(start),
    .stop(stop),
    .offset(offset),
    .first_sample(first_sample),
    .sample_count(sample_count),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .rd_gnt(rd_gnt),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .pair_valid(pair_valid),
    .pair_i(pair_i),
    .pair_q(pair_q),
    .pair_take(pair_take)
  );

  // Symbol sequence, NCO and pilot sums
  symbol_sequencer u_sequencer (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(start),
    .stop(stop),
    .header(header),
    .header_busy(header_busy),
    .freq(freq),
    .header_cell(header_cell),
    .phase_start(phase_start),
    .frame_blocks(frame_blocks),
    .pair_valid(pair_valid),
    .pair_i(pair_i),
    .pair_q(pair_q),
    .pair_take(pair_take),
    .nco_valid(nco_valid),
    .nco_index(nco_index),
    .nco_i(nco_i),
    .nco_q(nco_q),
    .nco_grant(nco_grant),
    .result_valid(result_valid && !result_derotation),
    .result(result),
    .cordic_load(cordic_load),
    .cordic_x(cordic_x),
    .cordic_y(cordic_y),
    .cordic_done(cordic_done),
    .cordic_angle(cordic_angle_value),
    .loop_update(loop_update),
    .loop_freq(loop_freq),
    .header_phase(header_phase),
    .store_write(store_write),
    .store_buffer(store_buffer),
    .store_addr(store_addr),
    .store_data(store_data),
    .block_ready(block_ready),
    .write_start(write_start),
    .write_buffer(write_buffer)
  );

  // One rotator for carrier removal and derotation
  rotator u_rotator (
    .clk(gated_clk),
    .rst_n(rst_n),
    .stop(stop),
    .nco_valid(nco_valid),
    .nco_index(nco_index),
    .nco_i(nco_i),
    .nco_q(nco_q),
    .nco_grant(nco_grant),
    .derotation_valid(derotation_valid),
    .derotation_index(derotation_index),
    .derotation_i(derotation_i),
    .derotation_q(derotation_q),
    .derotation_grant(derotation_grant),
    .result_valid(result_valid),
    .result_derotation(result_derotation),
    .result(result)
  );

  // Header and pilot angles
  cordic_angle u_cordic (
    .clk(gated_clk),
    .rst_n(rst_n),
    .stop(stop),
    .load(cordic_load),
    .x_in(cordic_x),
    .y_in(cordic_y),
    .done(cordic_done),
    .angle(cordic_angle_value)
  );

  // Phase and frequency loop
  pilot_loop u_loop (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(start),
    .freq_start(freq_offset),
    .kp(kp),
    .ki(ki),
    .update(loop_update),
    .pilot_angle(cordic_angle_value),
    .phase(loop_phase),
    .last_phase(last_phase),
    .freq(loop_freq)
  );

  // Two data blocks in flight
  symbol_store u_store (
    .clk(gated_clk),
    .write_en(store_write),
    .write_buffer(store_buffer),
    .write_addr(store_addr),
    .write_data(store_data),
    .read_en(read_en),
    .read_buffer(read_buffer),
    .read_addr(read_addr),
    .read_i(read_i),
    .read_q(read_q)
  );

  // Interpolation, derotation and overflow
  derotator u_derotator (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(start),
    .stop(stop),
    .frame_blocks(frame_blocks),
    .block_ready(block_ready),
    .phase(loop_phase),
    .last_phase(last_phase),
    .write_start(write_start),
    .write_buffer(write_buffer),
    .overflow(overflow),
    .read_en(read_en),
    .read_buffer(read_buffer),
    .read_addr(read_addr),
    .read_i(read_i),
    .read_q(read_q),
    .rotation_valid(derotation_valid),
    .rotation_index(derotation_index),
    .rotation_i(derotation_i),
    .rotation_q(derotation_q),
    .rotation_grant(derotation_grant),
    .result_valid(result_valid && result_derotation),
    .result(result),
    .bit_valid(bit_valid),
    .bit_data(bit_data),
    .bit_last(bit_last),
    .bit_ready(bit_ready)
  );

  // Soft-bit port
  soft_output u_output (
    .clk(gated_clk),
    .rst_n(rst_n),
    .stop(stop),
    .bit_valid(bit_valid),
    .bit_data(bit_data),
    .bit_last(bit_last),
    .bit_ready(bit_ready),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_data(soft_data),
    .soft_last(soft_last),
    .last_transfer(last_transfer),
    .transferred(transferred),
    .soft_count(soft_count)
  );

endmodule
