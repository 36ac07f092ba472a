module config_sync
  import ldm_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic       ring_clk,
  input  logic       request,
  output logic       acknowledge_sync,
  output logic       configured_sync,
  output logic [1:0] mismatch_sync,
  input  logic [1:0] mismatch,
  output logic       mismatch_clear,
  output logic       hold_dispatch,
  input  logic       drained,
  output logic       load,
  output logic       build,
  input  logic       build_done,
  output logic       configured
);

  logic request_sync;
  logic acknowledge;
  logic request_arrived;

  // crossings
  sync_cell request_synchronizer (
    .clk (core_clk),
    .d   (request),
    .q   (request_arrived)
  );

  sync_cell acknowledge_synchronizer (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sync_cell configured_synchronizer (
    .clk (ring_clk),
    .d   (configured),
    .q   (configured_sync)
  );

  sync_cell core_mismatch_synchronizer (
    .clk (ring_clk),
    .d   (mismatch[0]),
    .q   (mismatch_sync[0])
  );

  sync_cell enhanced_mismatch_synchronizer (
    .clk (ring_clk),
    .d   (mismatch[1]),
    .q   (mismatch_sync[1])
  );

  // core side of the handshake
  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    COPY,
    BUILD,
    ACKNOWLEDGE
  } state_t;

  state_t     state;
  logic [5:0] settle;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= IDLE;
      settle <= 6'd0;
      hold_dispatch <= 1'b0;
      load <= 1'b0;
      build <= 1'b0;
      mismatch_clear <= 1'b0;
      acknowledge <= 1'b0;
      configured <= 1'b0;
    end
    else begin
      load <= 1'b0;
      build <= 1'b0;
      mismatch_clear <= 1'b0;

      case (state)
        IDLE: begin
          if (request_sync) begin
            if (configured) begin
              hold_dispatch <= 1'b1;
              state <= DRAIN;
            end
            else begin
              load <= 1'b1;
              settle <= 6'd0;
              state <= COPY;
            end
          end
        end

        DRAIN: begin
          if (drained) begin
            load <= 1'b1;
            settle <= 6'd0;
            state <= COPY;
          end
        end

        // keep the copy only if the request stays high for 48 cycles, because
        // a ring reset that began before the copy may still be on its way
        // through the ring's synchronizer and would move the committed set
        COPY: begin
          settle <= settle + 6'd1;
          if (!request_sync) begin
            hold_dispatch <= 1'b0;
            state <= IDLE;
          end
          else if (settle == 6'd47) begin
            build <= 1'b1;
            state <= BUILD;
          end
        end

        BUILD: begin
          if (build_done) begin
            configured <= 1'b1;
            mismatch_clear <= 1'b1;
            acknowledge <= 1'b1;
            hold_dispatch <= 1'b0;
            state <= ACKNOWLEDGE;
          end
        end

        // acknowledge, and the unused codes
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // the request is ignored for 48 cycles after a reset, because at power-up the ring's
  // request register is arbitrary until the ring's own reset clears it, within 50 ns
  logic [5:0] wake_count;
  logic       awake;

  always_ff @(posedge core_clk) begin
    wake_count <= core_reset ? 6'd0 : wake_count + 6'(!awake);
    awake <= !core_reset && (awake || wake_count == 6'd47);
  end

  assign request_sync = request_arrived && awake;

endmodule
