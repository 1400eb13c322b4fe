// Counter for a step that arrives late in the cycle, with its next values formed a cycle ahead.
module late_counter #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             clear,      // synchronous, wins over a step
  input  logic             step,
  output logic [WIDTH-1:0] count
);

  // The step only selects between registers, so that no adder follows it.
  // One and two more than the count of the previous cycle are registered
  // every cycle. After a step in the previous cycle the next value is the
  // second of them, and after a clear it is 1.
  logic [WIDTH-1:0] plus_one;
  logic [WIDTH-1:0] plus_two;
  logic             stepped;
  logic             cleared;

  always_ff @(posedge clk) begin
    plus_one <= count + WIDTH'(1);
    plus_two <= count + WIDTH'(2);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
      stepped <= 1'b0;
      cleared <= 1'b1;
    end else begin
      stepped <= step;
      cleared <= 1'b0;
      if (step) begin
        count <= cleared ? WIDTH'(1) : (stepped ? plus_two : plus_one);
      end
    end
  end

endmodule
