// Power sequencer

module hts_aon_seq (
  input  logic clk,
  input  logic rst,
  input  logic reg_rst_n,
  input  logic sched_rst_n,
  input  logic test_mode,
  input  logic pwr_iso_req,
  input  logic echo,
  input  logic probe_return,
  output logic sched_reset,
  output logic ready,
  output logic releasing,
  output logic rst_hold,
  output logic probe,
  output logic iso_ack,
  output logic clamp_main,
  output logic clamp_echo
);

  typedef enum logic [1:0] {
    ISOLATED = 2'd0,
    PROBE    = 2'd1,
    RELEASE  = 2'd2,
    READY    = 2'd3
  } state_t;

  // The probe path in u_core holds three sched_clk registers with no reset
  // (two synchronizer stages and the return flop). They can show at most three
  // values they were never sent, so a fourth match needs a value carried
  // through them by sched_clk.
  localparam int PROBE_REGISTERS = 3;
  localparam int PROBE_TRIPS = PROBE_REGISTERS + 1;
  localparam int COUNT_BITS = $clog2(PROBE_TRIPS);
  localparam logic [COUNT_BITS-1:0] LAST_TRIP = COUNT_BITS'(PROBE_TRIPS - 1);

  state_t state;
  state_t state_next;
  logic   probe_match;
  logic   sched_reset_raw;
  logic   sched_reset_seen;
  logic   rearm;
  logic   echo_clamp_next;
  logic   echo_open;

  logic [COUNT_BITS-1:0] probe_count;
  logic [COUNT_BITS-1:0] probe_count_next;

  // Latch sched_rst_n
  // sched_rst_n clears this flop asynchronously, so a pulse of any length is
  // kept. Apart from its own hold, only the synchronizer reads it. It is
  // rearmed only after the synchronizer has shown it and while the sequencer
  // holds the switched reset itself.
  assign rearm = rst || (sched_reset_seen && (state == ISOLATED || state == PROBE));

  hts_async_flop u_reset_latch (
    .clk     (clk),
    .d       (~sched_reset_raw | rearm),
    .set_n   (1'b1),
    .clear_n (sched_rst_n),
    .q_n     (sched_reset_raw)
  );

  hts_sync u_reset_sync (
    .clk (clk),
    .d   (sched_reset_raw),
    .q   (sched_reset_seen)
  );

  assign sched_reset = sched_reset_seen;

  // Choose the next state
  // PROBE sends 1, 0, 1, 0, each value only after the last one has come back,
  // and releases on the last return with the echo low and no reset seen.
  assign probe_match = probe_return == probe;

  always_comb begin
    state_next = state;
    probe_count_next = probe_count;
    case (state)
      ISOLATED: begin
        probe_count_next = '0;
        if (!pwr_iso_req) begin
          state_next = PROBE;
        end
      end
      PROBE: begin
        if (probe_match && probe_count != LAST_TRIP) begin
          probe_count_next = probe_count + 1'b1;
        end
        if (probe_match && probe_count == LAST_TRIP && !echo && !sched_reset_seen) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (sched_reset_seen) begin
          state_next = PROBE;
          probe_count_next = '0;
        end else if (echo) begin
          state_next = READY;
        end
      end
      READY: begin
        if (sched_reset_seen || !echo) begin
          state_next = PROBE;
          probe_count_next = '0;
        end
      end
      default: begin
        state_next = ISOLATED;
      end
    endcase
    if (pwr_iso_req) begin
      state_next = ISOLATED;
    end
  end

  // Register the state and its outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ISOLATED;
      probe_count <= '0;
      ready <= 1'b0;
      releasing <= 1'b0;
      rst_hold <= 1'b1;
      probe <= 1'b0;
    end else begin
      state <= state_next;
      probe_count <= probe_count_next;
      ready <= state_next == READY;
      releasing <= state_next == RELEASE;
      rst_hold <= state_next == ISOLATED || state_next == PROBE;
      probe <= state_next == PROBE && !probe_count_next[0];
    end
  end

  // Set the echo clamp enable
  // reg_rst_n sets this flop asynchronously, so both clamp groups hold from
  // time 0 without a clock. The main group is engaged whenever this one is.
  assign echo_clamp_next = rst | (state_next == ISOLATED);

  hts_async_flop u_clamp_flop (
    .clk     (clk),
    .d       (echo_clamp_next),
    .set_n   (reg_rst_n),
    .clear_n (1'b1),
    .q_n     (echo_open)
  );

  assign clamp_echo = ~echo_open & ~test_mode;
  assign clamp_main = (~echo_open | ~ready) & ~test_mode;

  // Acknowledge isolation from time 0 as well
  assign iso_ack = ~echo_open | ~ready;

endmodule
