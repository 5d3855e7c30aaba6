// Output credit counter with a registered credit return and registered admission flags.
module mru_credit_counter
  import mru_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       credit,       // straight from the port
  input  logic       take,         // a line starts
  input  logic [2:0] take_count,
  output logic       has_beat,     // at least one credit held
  output logic       has_line      // at least BEATS_PER_LINE credits held
);

  localparam int WIDTH = $clog2(DEPTH + 1);

  logic             credit_returned;
  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;

  always_comb begin
    count_next = count;
    if (credit_returned) begin
      count_next = count_next + 1'b1;
    end
    if (take) begin
      count_next = count_next - WIDTH'(take_count);
    end
  end

  // The flags are registered from the next count, so they agree with the count in every cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_returned <= 1'b0;
      count <= WIDTH'(DEPTH);
      has_beat <= DEPTH >= 1;
      has_line <= DEPTH >= BEATS_PER_LINE;
    end else begin
      credit_returned <= credit;
      count <= count_next;
      has_beat <= int'(count_next) >= 1;
      has_line <= int'(count_next) >= BEATS_PER_LINE;
    end
  end

endmodule
