// Shift register of STAGES words, advancing on the sample enable
module sample_delay #(
  parameter int WIDTH = 32,
  parameter int STAGES = 5
) (
  input  logic             clk,
  input  logic             se,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (se) begin
      stage[0] <= d;
      for (int s = 1; s < STAGES; s++) begin
        stage[s] <= stage[s-1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
