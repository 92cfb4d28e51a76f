// Register copy case

module register_copy (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       toggle,
  input  logic [3:0] first_a,
  input  logic [3:0] first_b,
  input  logic [3:0] second_a,
  input  logic [3:0] second_b,
  output logic       head_out,
  output logic [3:0] first_word,
  output logic [3:0] second_word
);

  logic                 head;
  logic                 head_next;
  (* dont_touch *) logic head_copy [2];

  assign head_next = toggle ? !head : head;
  assign head_out = head;

  // Load the head bit and its two copies alike
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
      head_copy[0] <= 1'b0;
      head_copy[1] <= 1'b0;
    end else begin
      head <= head_next;
      head_copy[0] <= head_next;
      head_copy[1] <= head_next;
    end
  end

  // Select each word by its own copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word <= '0;
      second_word <= '0;
    end else begin
      first_word <= head_copy[0] ? first_a : first_b;
      second_word <= head_copy[1] ? second_a : second_b;
    end
  end

endmodule
