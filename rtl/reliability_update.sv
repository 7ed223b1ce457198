// ----------------------------------------------------------------------
// reliability_update.sv
// Register exchange of hard bits and reliabilities
// ----------------------------------------------------------------------

module reliability_update
  import sova_pkg::*;
#(
  localparam int STATE_BITS = 3
)
(
  input  logic                                                   trellis_clk,
  input  logic [STATE_COUNT-1:0]                                 decision,
  input  logic [STATE_COUNT*RELIABILITY_BITS-1:0]                delta,
  input  logic [2:0]                                             best_state,
  input  logic [2:0]                                             tail_state,
  output logic [RELIABILITY_BITS-1:0]                            exit_reliability,
  output logic [(RELIABILITY_DEPTH-STATE_BITS)*RELIABILITY_BITS-1:0] tail_reliability
);

  // Entries 0 to 2 of every row settle to (state bit, 63) after the first
  // steps, and entry 3 is the decision with its delta, so only entries 3 to
  // L-1 are stored. Entries older than the first step of a hypothesis never
  // reach the exit or the tail, so the rows are not cleared.
  localparam int FIRST_STORED = STATE_BITS;
  localparam int STORED_COUNT = RELIABILITY_DEPTH - STATE_BITS;

  // Stored entry e sits at index e - FIRST_STORED. Each row is a packed
  // vector because readers flatten an unpacked row from its far end, and a
  // packed row has one bit order in every tool.
  logic [STORED_COUNT-1:0]                       hard        [STATE_COUNT];
  logic [STORED_COUNT-1:0][RELIABILITY_BITS-1:0] reliability [STATE_COUNT];
  logic [RELIABILITY_BITS-1:0]                   exit_value  [STATE_COUNT];

  // ==================================================================
  // Row update
  // ==================================================================

  for (genvar state = 0; state < STATE_COUNT; state++) begin : g_state
    localparam int UPPER = (state >> 1) | 4;
    localparam int LOWER = state >> 1;

    logic [RELIABILITY_BITS-1:0] state_delta;

    assign state_delta = delta[state*RELIABILITY_BITS +: RELIABILITY_BITS];

    always_ff @(posedge trellis_clk) begin
      hard[state][0]        <= decision[state];
      reliability[state][0] <= state_delta;
    end

    for (genvar entry = FIRST_STORED + 1; entry <= RELIABILITY_DEPTH; entry++) begin : g_entry
      logic [RELIABILITY_BITS-1:0] selected_reliability;
      logic                        differ;
      logic [RELIABILITY_BITS-1:0] updated;

      assign selected_reliability = decision[state] ? reliability[UPPER][entry-1-FIRST_STORED] : reliability[LOWER][entry-1-FIRST_STORED];
      assign differ               = hard[UPPER][entry-1-FIRST_STORED] ^ hard[LOWER][entry-1-FIRST_STORED];
      assign updated              = (differ && state_delta < selected_reliability) ? state_delta : selected_reliability;

      if (entry < RELIABILITY_DEPTH) begin : g_stored
        always_ff @(posedge trellis_clk) begin
          hard[state][entry-FIRST_STORED]        <= decision[state] ? hard[UPPER][entry-1-FIRST_STORED] : hard[LOWER][entry-1-FIRST_STORED];
          reliability[state][entry-FIRST_STORED] <= updated;
        end
      end else begin : g_exit
        assign exit_value[state] = updated;
      end
    end
  end

  // ==================================================================
  // Exit and tail
  // ==================================================================

  assign exit_reliability = exit_value[best_state];

  always_comb begin
    for (int index = 0; index < STORED_COUNT; index++) begin
      tail_reliability[index*RELIABILITY_BITS +: RELIABILITY_BITS] = reliability[tail_state][index];
    end
  end

endmodule
