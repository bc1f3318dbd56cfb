// DECODER
module ivtc_decoder_index_check #(
  parameter int TRELLISES     = 11,
  parameter int TRELLIS_BITS  = 4,
  parameter int HISTORY_WORDS = 4
) (
  input logic                    clk,
  input logic                    rst_n,

  input logic                    launch_valid,
  input logic [TRELLIS_BITS-1:0] launch_trellis,
  input logic [TRELLIS_BITS-1:0] launch_next,
  input logic                    new_valid,
  input logic [4:0]              preferred_index,
  input logic                    trace_start_load,
  input logic                    trace_read,
  input logic [TRELLIS_BITS-1:0] trace_trellis,
  input logic                    trace_valid,
  input logic [4:0]              trace_current,
  input logic                    q_valid,
  input logic [TRELLIS_BITS-1:0] q_trellis,
  input logic                    history_write,
  input logic [1:0]              history_word
);

  localparam int STATES = 24;

  // Each read below but the band flags has a register that loads only under its qualifier.
  // Outside it the index may rest past the end (launch_trellis stops at TRELLISES), and the value
  // read is dropped. The band flags load at every cycle, so their index is checked at every cycle.

  // metric bank, best state and levels of the launched trellis
  launch_trellis_range : assert property (@(posedge clk) disable iff (!rst_n)
    launch_valid |-> int'(launch_trellis) < TRELLISES)
    else $error("index check: launch_trellis %0d reads past %0d trellises", $sampled(launch_trellis), TRELLISES);

  // band flags of the next trellis
  launch_next_range : assert property (@(posedge clk) disable iff (!rst_n)
    int'(launch_next) < TRELLISES)
    else $error("index check: launch_next %0d reads past %0d trellises", $sampled(launch_next), TRELLISES);

  // metric of the previous best state's successor
  preferred_index_range : assert property (@(posedge clk) disable iff (!rst_n)
    new_valid |-> int'(preferred_index) < STATES)
    else $error("index check: preferred_index %0d reads past %0d states", $sampled(preferred_index), STATES);

  // traceback start from the trellis's best state
  trace_start_range : assert property (@(posedge clk) disable iff (!rst_n)
    trace_start_load |-> int'(trace_trellis) < TRELLISES)
    else $error("index check: trace_trellis %0d reads past %0d trellises", $sampled(trace_trellis), TRELLISES);

  // survivor rows of the traceback
  trace_read_range : assert property (@(posedge clk) disable iff (!rst_n)
    trace_read |-> int'(trace_trellis) < TRELLISES)
    else $error("index check: trace_trellis %0d addresses past %0d survivor rows", $sampled(trace_trellis), TRELLISES);

  // edit flag of the traced state
  trace_current_range : assert property (@(posedge clk) disable iff (!rst_n)
    trace_valid |-> int'(trace_current) < STATES)
    else $error("index check: trace_current %0d reads past %0d edit flags", $sampled(trace_current), STATES);

  // level registers of the trellis whose sums arrive
  q_trellis_range : assert property (@(posedge clk) disable iff (!rst_n)
    q_valid |-> int'(q_trellis) < TRELLISES)
    else $error("index check: q_trellis %0d selects past %0d trellises", $sampled(q_trellis), TRELLISES);

  // word of the region flag history
  history_word_range : assert property (@(posedge clk) disable iff (!rst_n)
    history_write |-> int'(history_word) < HISTORY_WORDS)
    else $error("index check: history_word %0d reads past %0d history words", $sampled(history_word), HISTORY_WORDS);

  int launches = 0;
  int traced = 0;

  always @(posedge clk) begin
    if (rst_n && launch_valid) launches++;
    if (rst_n && trace_valid) traced++;
  end

  final $display("index check: decoder, %0d trellis launches and %0d traceback steps checked", launches, traced);

endmodule

// REGION ACCUMULATORS
module ivtc_region_index_check (
  input logic       clk,
  input logic       rst_n,

  input logic       accumulate,
  input logic [2:0] column,
  input logic       region_word,
  input logic [4:0] word_index
);

  localparam int COLUMNS = 6;

  // The RTL clamps both reads to the last column, so a column past it would read column 5's
  // accumulator instead of failing in simulation.

  // fresh flag and accumulator of the sample's column
  column_range : assert property (@(posedge clk) disable iff (!rst_n)
    accumulate |-> int'(column) < COLUMNS)
    else $error("index check: r1_column %0d selects past %0d columns", $sampled(column), COLUMNS);

  // fresh flag and copy word of the region that the writer stores
  word_column_range : assert property (@(posedge clk) disable iff (!rst_n)
    region_word |-> int'(word_index[4:2]) < COLUMNS)
    else $error("index check: word_index %0d selects past %0d columns", $sampled(word_index), COLUMNS);

  int samples = 0;
  int words = 0;

  always @(posedge clk) begin
    if (rst_n && accumulate) samples++;
    if (rst_n && region_word) words++;
  end

  final $display("index check: accumulators, %0d samples and %0d region words checked", samples, words);

endmodule

// ATTACHMENT
bind ivtc_cadence_dec ivtc_decoder_index_check #(
  .TRELLISES     (TRELLISES),
  .TRELLIS_BITS  (TRELLIS_BITS),
  .HISTORY_WORDS (HISTORY_WORDS)
) u_index_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .launch_valid     (launch_valid),
  .launch_trellis   (launch_trellis),
  .launch_next      (launch_next),
  .new_valid        (new_valid),
  .preferred_index  (preferred_index),
  .trace_start_load (phase == PHASE_TRACE_READ && trace_step == 5'd0),
  .trace_read       (phase == PHASE_TRACE_READ),
  .trace_trellis    (trace_trellis),
  .trace_valid      (tag2_valid && !tag2_history),
  .trace_current    (trace_current),
  .q_valid          (q_valid),
  .q_trellis        (q_trellis),
  .history_write    (phase == PHASE_HISTORY_WRITE),
  .history_word     (history_word)
);

bind ivtc_region_acc ivtc_region_index_check u_index_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .accumulate  (accumulate),
  .column      (r1_column),
  .region_word (writer_busy && step >= 5'd2 && step < FLAG_STEP),
  .word_index  (word_index)
);
