// Despread symbol sequencer
module symbol_sequencer
  import demod_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               stop,
  input  logic               header,
  output logic               header_busy,
  input  logic [15:0]        freq,
  input  logic [31:0]        header_cell,
  input  logic [23:0]        phase_start,
  input  logic [7:0]         frame_blocks,

  // Despread pairs
  input  logic               pair_valid,
  input  logic signed [8:0]  pair_i,
  input  logic signed [8:0]  pair_q,
  output logic               pair_take,

  // Carrier removal through the rotator
  output logic               nco_valid,
  output logic [9:0]         nco_index,
  output logic signed [9:0]  nco_i,
  output logic signed [9:0]  nco_q,
  input  logic               nco_grant,
  input  logic               result_valid,
  input  logic signed [10:0] result,

  // Angles and loop
  output logic               cordic_load,
  output logic signed [15:0] cordic_x,
  output logic signed [15:0] cordic_y,
  input  logic               cordic_done,
  input  logic [15:0]        cordic_angle,
  output logic               loop_update,
  input  logic [23:0]        loop_freq,
  output logic [15:0]        header_phase,

  // Symbol buffer writes and block events
  output logic               store_write,
  output logic               store_buffer,
  output logic [8:0]         store_addr,
  output logic [31:0]        store_data,
  output logic               block_ready,
  output logic               write_start,
  output logic               write_buffer
);

  typedef enum logic [3:0] {
    IDLE,
    HEADER,
    PAIR,
    ROTATE,
    REAL,
    IMAG,
    ANGLE,
    LOOP,
    SETTLE
  } state_t;

  state_t             state;
  logic [15:0]        rate;
  logic [7:0]         last_block;
  logic [7:0]         block;
  logic [8:0]         position;
  logic [23:0]        theta;
  logic [23:0]        rate_wide;
  logic signed [9:0]  w_i;
  logic signed [9:0]  w_q;
  logic signed [14:0] pilot_i;
  logic signed [14:0] pilot_q;
  logic               pilot;

  // F is a signed rate, so a negative frequency word turns the NCO backwards
  assign rate_wide = 24'(signed'(rate));
  assign pilot = (position < 9'(PILOT_SYMBOLS));
  assign w_q = 10'(result);

  // Frame sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      rate <= '0;
      last_block <= '0;
      block <= '0;
      position <= '0;
      header_phase <= '0;
      block_ready <= 1'b0;
      write_start <= 1'b0;
      write_buffer <= 1'b0;
      store_write <= 1'b0;
      store_buffer <= 1'b0;
      store_addr <= '0;
    end else if (stop) begin
      state <= IDLE;
      block_ready <= 1'b0;
      write_start <= 1'b0;
      store_write <= 1'b0;
    end else if (start) begin
      state <= PAIR;
      rate <= freq;
      last_block <= frame_blocks;
      block <= '0;
      position <= '0;
      block_ready <= 1'b0;
      write_start <= 1'b0;
      store_write <= 1'b0;
    end else begin
      block_ready <= 1'b0;
      write_start <= 1'b0;
      store_write <= 1'b0;
      case (state)
        IDLE: begin
          if (header) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (cordic_done) begin
            header_phase <= cordic_angle;
            state <= IDLE;
          end
        end
        PAIR: begin
          if (pair_valid) begin
            // Announce the first data symbol, whose buffer may still hold unsent bits
            write_start <= (position == 9'(PILOT_SYMBOLS));
            write_buffer <= block[0];
            state <= ROTATE;
          end
        end
        ROTATE: begin
          if (nco_grant) begin
            state <= REAL;
          end
        end
        REAL: begin
          if (result_valid) begin
            state <= IMAG;
          end
        end
        IMAG: begin
          if (result_valid) begin
            if (pilot) begin
              if (position == 9'(PILOT_SYMBOLS - 1)) begin
                state <= ANGLE;
              end else begin
                position <= position + 9'd1;
                state <= PAIR;
              end
            end else begin
              store_write <= 1'b1;
              store_buffer <= block[0];
              store_addr <= position - 9'(PILOT_SYMBOLS);
              if (position == 9'(PERIOD_SYMBOLS - 1)) begin
                position <= '0;
                block <= block + 8'd1;
              end else begin
                position <= position + 9'd1;
              end
              state <= PAIR;
            end
          end
        end
        ANGLE: begin
          state <= LOOP;
        end
        LOOP: begin
          if (cordic_done) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          block_ready <= (block != '0);
          if (block == last_block) begin
            state <= IDLE;
          end else begin
            position <= position + 9'd1;
            state <= PAIR;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Start with the carrier's turn from the header's middle to symbol 990.5 plus the header phase, then advance by
  // 16 F + omega. The advance is made as each symbol enters the rotator, so the new omega of pilot block k first
  // turns symbol 498 k + 19.
  always_ff @(posedge clk) begin
    if (start) begin
      theta <= phase_start + {header_phase, 8'h00};
    end else if (pair_take) begin
      theta <= theta + (rate_wide <<< 4) + loop_freq;
    end
  end

  // Rotate the pair by the NCO phase
  assign pair_take = (state == ROTATE) && nco_grant;
  assign nco_valid = (state == ROTATE);
  assign nco_index = theta[23:14];
  assign nco_i = 10'(pair_i);
  assign nco_q = 10'(pair_q);

  // Sum the pilot block and hold the real part for the buffer word
  always_ff @(posedge clk) begin
    if (state == REAL && result_valid) begin
      w_i <= 10'(result);
    end
    if (state == IMAG && result_valid && pilot) begin
      if (position == '0) begin
        pilot_i <= 15'(w_i);
        pilot_q <= 15'(w_q);
      end else begin
        pilot_i <= pilot_i + 15'(w_i);
        pilot_q <= pilot_q + 15'(w_q);
      end
    end
    if (state == IMAG && result_valid && !pilot) begin
      store_data <= {16'(w_i), 16'(w_q)};
    end
  end

  // Take the angle of the header cell before the frame starts, and of each pilot sum
  assign header_busy = (state == HEADER);
  assign cordic_load = header || (state == ANGLE);
  assign cordic_x = header ? signed'(header_cell[31:16]) : 16'(pilot_i);
  assign cordic_y = header ? signed'(header_cell[15:0]) : 16'(pilot_q);
  assign loop_update = (state == LOOP) && cordic_done;

endmodule
