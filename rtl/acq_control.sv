// Acquisition control
module acq_control
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_edge,

  input  logic        cmd_start,
  input  logic        cmd_abort,
  input  logic [IRQ_FLAGS-1:0] irq_clear,
  input  logic [15:0] freq_base,
  input  logic [15:0] freq_step,
  input  logic [31:0] threshold,
  input  logic [7:0]  frame_blocks,
  input  logic [3:0]  loop_kp,
  input  logic [3:0]  loop_ki,
  input  logic [IRQ_FLAGS-1:0] irq_enable,

  input  logic        sample_strobe,
  input  logic [31:0] sample_count,
  input  logic        strobe_fault,

  output logic        corr_start,
  output logic        corr_abort,
  output logic [31:0] corr_first_sample,
  input  logic        corr_busy,

  output logic        eng_start,
  output logic        eng_abort,
  output logic [15:0] cfg_freq_base,
  output logic [15:0] cfg_freq_step,
  input  logic [ENGINES-1:0] eng_done,
  input  logic [ENGINES-1:0] eng_saturated,
  input  logic [ENGINES*LIST_LENGTH*MAG_WIDTH-1:0] cand_mag,
  input  logic [ENGINES*LIST_LENGTH*CELL_WIDTH-1:0] cand_cell,
  input  logic [ENGINES*LIST_LENGTH-1:0] cand_valid,

  output logic        ro_valid,
  output logic [11:0] ro_cell,
  input  logic        ro_data_valid,
  input  logic [31:0] ro_data,
  input  logic        acc_quiet,
  output logic        span_clear,

  input  logic        acc_req,
  input  logic [11:0] acc_cell,
  output logic        acc_done,
  output logic        acc_error,
  output logic [31:0] acc_data,

  output logic        be_start,
  output logic        be_abort,
  output logic [5:0]  be_offset,
  output logic [31:0] be_first_sample,
  output logic [15:0] be_freq,
  output logic [31:0] be_header_cell,
  output logic        be_header,
  output logic [23:0] be_phase_start,
  output logic [7:0]  be_frame_blocks,
  output logic [3:0]  be_kp,
  output logic [3:0]  be_ki,
  input  logic        be_busy,
  input  logic        be_overflow,
  input  logic        be_frame_end,

  output logic [2:0]  state,
  output logic        busy,
  output logic        locked,
  output logic [IRQ_FLAGS-1:0] irq_flags,
  output logic [ENGINES-1:0] sat_flags,
  output logic [31:0] start_sample,
  output logic [31:0] best_mag,
  output logic [11:0] best_cell,
  output logic        best_valid,
  output logic [LIST_LENGTH*32-1:0] list_mag,
  output logic [LIST_LENGTH*12-1:0] list_cell,
  output logic [LIST_LENGTH-1:0] list_valid,
  output logic [15:0] overflow_count,
  output logic [15:0] fault_count,
  output logic [23:0] freq_offset,
  output logic        irq
);

  localparam int ENTRIES = ENGINES * LIST_LENGTH;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int OFFSET_BITS = $clog2(OFFSETS);

  // Decision steps
  localparam logic [2:0] STEP_MERGE = 3'd0;
  localparam logic [2:0] STEP_JUDGE = 3'd1;
  localparam logic [2:0] STEP_READ = 3'd2;
  localparam logic [2:0] STEP_FETCH = 3'd3;
  localparam logic [2:0] STEP_ESTIMATE = 3'd4;

  // Cells read after a lock, in order
  localparam logic [1:0] READ_BEST = 2'd0;
  localparam logic [1:0] READ_LOW = 2'd1;
  localparam logic [1:0] READ_HIGH = 2'd2;

  // An engine can still issue a request shortly after eng_abort, and acc_quiet shows it only once it is in
  // the tap, so acc_quiet is ignored for this many cycles after an abort.
  localparam logic [2:0] ABORT_SETTLE_CYCLES = 3'd7;

  // Turn the reg_clk command levels into single clk pulses
  logic start_pulse;
  logic abort_pulse;
  logic [IRQ_FLAGS-1:0] clear_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      abort_pulse <= 1'b0;
      clear_pulse <= '0;
    end else begin
      start_pulse <= cmd_start & reg_edge;
      abort_pulse <= cmd_abort & reg_edge;
      clear_pulse <= irq_clear & {IRQ_FLAGS{reg_edge}};
    end
  end

  // Attempt state
  logic [2:0] step;
  logic [1:0] read_index;
  logic [ENTRY_BITS:0] merge_index;
  logic merge_phase;
  logic merge_load;
  logic [ENTRY_BITS-1:0] entry_index;
  logic [ENGINES-1:0] done_seen;
  logic [31:0] threshold_copy;
  logic stop;
  logic merge_done;
  logic all_done;
  logic lock;
  logic own_issue;
  logic own_return;
  logic estimate_start;
  logic estimate_done;
  logic [23:0] estimate_omega;
  logic [23:0] estimate_phase_start;
  logic [15:0] best_freq;
  logic be_busy_last;
  logic frame_over;

  // Register the engines' done pulses first, because they come from the far ends of the die
  logic [ENGINES-1:0] done_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pulse <= '0;
    end else begin
      done_pulse <= eng_done;
    end
  end

  assign busy = (state != STATE_IDLE);
  assign stop = (abort_pulse | strobe_fault) & busy;
  assign all_done = &(done_seen | done_pulse);
  // The last entry is inserted two cycles after its load
  assign merge_done = merge_index[ENTRY_BITS] && !merge_phase;
  assign lock = list_valid[0] && (list_mag[31:0] >= threshold_copy);
  assign frame_over = be_frame_end | (be_busy_last & ~be_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      step <= STEP_MERGE;
      read_index <= READ_BEST;
      merge_index <= '0;
      merge_phase <= 1'b0;
      done_seen <= '0;
      eng_start <= 1'b0;
      span_clear <= 1'b0;
      corr_start <= 1'b0;
      corr_abort <= 1'b0;
      eng_abort <= 1'b0;
      be_abort <= 1'b0;
      be_start <= 1'b0;
    end else begin
      eng_start <= 1'b0;
      span_clear <= 1'b0;
      corr_start <= 1'b0;
      corr_abort <= 1'b0;
      eng_abort <= 1'b0;
      be_abort <= 1'b0;
      be_start <= 1'b0;

      if (stop) begin
        state <= STATE_IDLE;
        corr_abort <= 1'b1;
        eng_abort <= 1'b1;
        be_abort <= 1'b1;
      end else begin
        case (state)
          STATE_IDLE: begin
            if (start_pulse) begin
              state <= STATE_WAIT;
              eng_start <= 1'b1;
              span_clear <= 1'b1;
              done_seen <= '0;
            end
          end

          // This state starts at edge H+2 for a START handshake at edge H, so its first strobe is n0
          STATE_WAIT: begin
            if (sample_strobe) begin
              state <= STATE_ACQUIRE;
              corr_start <= 1'b1;
            end
          end

          STATE_ACQUIRE: begin
            done_seen <= done_seen | done_pulse;
            if (all_done) begin
              state <= STATE_DECIDE;
              step <= STEP_MERGE;
              merge_index <= '0;
              // Start with an idle cycle, so that the first entry's pick is registered before its load
              merge_phase <= 1'b1;
            end
          end

          STATE_DECIDE: begin
            case (step)
              STEP_MERGE: begin
                merge_phase <= ~merge_phase;
                if (merge_load) begin
                  merge_index <= merge_index + 1'b1;
                end
                if (merge_done) begin
                  step <= STEP_JUDGE;
                end
              end
              STEP_JUDGE: begin
                read_index <= READ_BEST;
                if (lock) begin
                  step <= STEP_READ;
                end else begin
                  state <= STATE_IDLE;
                end
              end
              STEP_READ: begin
                if (own_issue) begin
                  step <= STEP_FETCH;
                end
              end
              STEP_FETCH: begin
                if (own_return) begin
                  read_index <= read_index + 2'd1;
                  if (read_index == READ_HIGH) begin
                    step <= STEP_ESTIMATE;
                  end else begin
                    step <= STEP_READ;
                  end
                end
              end
              default: begin
                if (estimate_done) begin
                  state <= STATE_TRACK;
                  be_start <= 1'b1;
                end
              end
            endcase
          end

          default: begin
            if (frame_over) begin
              state <= STATE_IDLE;
            end
          end
        endcase
      end
    end
  end

  // Copy the attempt settings at START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_freq_base <= '0;
      cfg_freq_step <= '0;
      threshold_copy <= '0;
    end else if (start_pulse && !busy) begin
      cfg_freq_base <= freq_base;
      cfg_freq_step <= freq_step;
      threshold_copy <= threshold;
    end
  end

  // Merge the short lists, one entry every second cycle
  assign entry_index = merge_index[ENTRY_BITS-1:0];

  // Pick each engine's entry in the cycle before its load. The engines' lists lie far apart, so the
  // select is split into a registered 4:1 pick next to each engine and a 4:1 choice of engine at the load.
  localparam int SLOT_BITS = ENTRY_BITS - ENGINE_BITS;
  logic [ENGINES*MAG_WIDTH-1:0] pick_mag;
  logic [ENGINES*CELL_WIDTH-1:0] pick_cell;
  logic [ENGINES-1:0] pick_valid;
  logic [SLOT_BITS-1:0] entry_slot;
  logic [ENGINE_BITS-1:0] entry_engine;

  assign entry_slot = entry_index[SLOT_BITS-1:0];
  assign entry_engine = entry_index[ENTRY_BITS-1 -: ENGINE_BITS];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      pick_mag[e*MAG_WIDTH +: MAG_WIDTH] <= cand_mag[(e*LIST_LENGTH + int'(entry_slot))*MAG_WIDTH +: MAG_WIDTH];
      pick_cell[e*CELL_WIDTH +: CELL_WIDTH] <= cand_cell[(e*LIST_LENGTH + int'(entry_slot))*CELL_WIDTH +: CELL_WIDTH];
      pick_valid[e] <= cand_valid[e*LIST_LENGTH + int'(entry_slot)];
    end
  end
  assign merge_load = !stop && (state == STATE_DECIDE) && (step == STEP_MERGE) && !merge_phase && !merge_index[ENTRY_BITS];

  list_merge #(
    .CELL_BITS(12)
  ) u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .clear(start_pulse && !busy),
    .load(merge_load),
    .load_valid(pick_valid[entry_engine]),
    .load_mag(pick_mag[entry_engine*MAG_WIDTH +: MAG_WIDTH]),
    .load_cell({entry_engine, pick_cell[entry_engine*CELL_WIDTH +: CELL_WIDTH]}),
    .list_mag(list_mag),
    .list_cell(list_cell),
    .list_valid(list_valid)
  );

  // Results
  assign best_mag = list_mag[31:0];
  assign best_cell = list_cell[11:0];
  assign best_valid = list_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_sample <= '0;
      locked <= 1'b0;
      sat_flags <= '0;
    end else if (start_pulse && !busy) begin
      start_sample <= '0;
      locked <= 1'b0;
      sat_flags <= '0;
    end else if (!stop && state == STATE_WAIT && sample_strobe) begin
      start_sample <= sample_count - 32'd1;
    end else if (!stop && state == STATE_DECIDE && step == STEP_JUDGE) begin
      locked <= lock;
      sat_flags <= eng_saturated;
    end
  end

  assign corr_first_sample = start_sample;

  // Start the back end with the best cell
  assign be_offset = best_cell[OFFSET_BITS-1:0];
  assign be_first_sample = start_sample;
  assign best_freq = cfg_freq_base + 16'(best_cell[11:OFFSET_BITS] * cfg_freq_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      be_freq <= '0;
      be_phase_start <= '0;
      be_frame_blocks <= '0;
      be_kp <= '0;
      be_ki <= '0;
      freq_offset <= '0;
    end else if (!stop && state == STATE_DECIDE && step == STEP_ESTIMATE && estimate_done) begin
      be_freq <= best_freq;
      be_phase_start <= estimate_phase_start;
      be_frame_blocks <= (frame_blocks == 8'd0) ? 8'd1 : frame_blocks;
      be_kp <= loop_kp;
      be_ki <= loop_ki;
      freq_offset <= estimate_omega;
    end
  end

  // Keep the best cell and its neighbours in frequency as they return
  logic [31:0] low_cell;
  logic [31:0] high_cell;
  logic        cell_return;

  assign cell_return = !stop && (state == STATE_DECIDE) && (step == STEP_FETCH) && own_return;

  // Have the back end take the header angle while the neighbours are read, so that HEADER_PHASE is written
  // long before tracking starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      be_header_cell <= '0;
      be_header <= 1'b0;
    end else begin
      be_header <= cell_return && read_index == READ_BEST;
      if (cell_return && read_index == READ_BEST) begin
        be_header_cell <= ro_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cell_return && read_index == READ_LOW) begin
      low_cell <= ro_data;
    end
    if (cell_return && read_index == READ_HIGH) begin
      high_cell <= ro_data;
    end
  end

  // Estimate the residual frequency once the last cell is in
  assign estimate_start = cell_return && (read_index == READ_HIGH);

  freq_estimate u_estimate (
    .clk(clk),
    .rst_n(rst_n),
    .start(estimate_start),
    .stop(stop),
    .best_hypothesis(best_cell[11:OFFSET_BITS]),
    .best_mag(best_mag),
    .low_cell(low_cell),
    .high_cell(high_cell),
    .freq_step(cfg_freq_step),
    .freq(best_freq),
    .done(estimate_done),
    .omega(estimate_omega),
    .phase_start(estimate_phase_start)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      be_busy_last <= 1'b0;
    end else begin
      be_busy_last <= be_busy;
    end
  end

  // Readout port
  logic ro_busy;
  logic ro_for_decide;
  logic ro_for_axi;
  logic [2:0] settle_count;
  logic quiet;
  logic axi_pending;
  logic axi_refused;
  logic axi_issue;
  logic [11:0] own_cell;

  assign quiet = acc_quiet && (settle_count == 3'd0);
  assign axi_pending = acc_req && !acc_done && !ro_for_axi;
  assign axi_refused = busy && (state != STATE_TRACK);
  assign own_issue = !stop && !ro_busy && quiet && (state == STATE_DECIDE) && (step == STEP_READ);
  assign axi_issue = !ro_busy && quiet && axi_pending && !axi_refused && !own_issue;
  assign own_return = ro_busy && ro_for_decide && ro_data_valid;

  // Step the hypothesis of the best cell down and up for its neighbours
  always_comb begin
    case (read_index)
      READ_LOW: own_cell = {best_cell[11:OFFSET_BITS] - 6'd1, best_cell[OFFSET_BITS-1:0]};
      READ_HIGH: own_cell = {best_cell[11:OFFSET_BITS] + 6'd1, best_cell[OFFSET_BITS-1:0]};
      default: own_cell = best_cell;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (stop) begin
      settle_count <= ABORT_SETTLE_CYCLES;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_cell <= '0;
      ro_busy <= 1'b0;
      ro_for_decide <= 1'b0;
      ro_for_axi <= 1'b0;
    end else begin
      ro_valid <= own_issue | axi_issue;

      if (own_issue) begin
        ro_cell <= own_cell;
        ro_busy <= 1'b1;
        ro_for_decide <= 1'b1;
      end else if (axi_issue) begin
        ro_cell <= acc_cell;
        ro_busy <= 1'b1;
        ro_for_axi <= 1'b1;
      end else if (ro_data_valid) begin
        ro_busy <= 1'b0;
        ro_for_decide <= 1'b0;
        ro_for_axi <= 1'b0;
      end else begin
        // Drop the owner of a read that was cancelled, so that its data go nowhere
        if (stop) begin
          ro_for_decide <= 1'b0;
        end
        if (!acc_req) begin
          ro_for_axi <= 1'b0;
        end
      end
    end
  end

  // Answer the register side, holding acc_done until acc_req falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc_error <= 1'b0;
      acc_data <= '0;
    end else if (acc_done) begin
      if (!acc_req) begin
        acc_done <= 1'b0;
      end
    end else if (ro_for_axi && ro_data_valid && acc_req) begin
      acc_done <= 1'b1;
      acc_error <= 1'b0;
      acc_data <= ro_data;
    end else if (axi_pending && axi_refused) begin
      acc_done <= 1'b1;
      acc_error <= 1'b1;
      acc_data <= '0;
    end
  end

  // Interrupt flags and counters
  logic [IRQ_FLAGS-1:0] events;
  logic judged;

  assign judged = !stop && (state == STATE_DECIDE) && (step == STEP_JUDGE);

  always_comb begin
    events = '0;
    events[IRQ_DONE] = judged;
    events[IRQ_LOCK] = judged && lock;
    events[IRQ_STROBE_FAULT] = strobe_fault;
    events[IRQ_OVERFLOW] = be_overflow;
    events[IRQ_FRAME_END] = be_frame_end;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_flags <= '0;
      irq <= 1'b0;
      overflow_count <= '0;
      fault_count <= '0;
    end else begin
      irq_flags <= events | (irq_flags & ~clear_pulse);
      irq <= |(irq_flags & irq_enable);
      if (be_overflow && overflow_count != 16'hFFFF) begin
        overflow_count <= overflow_count + 16'd1;
      end
      if (strobe_fault && fault_count != 16'hFFFF) begin
        fault_count <= fault_count + 16'd1;
      end
    end
  end

endmodule
