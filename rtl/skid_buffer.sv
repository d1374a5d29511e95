// Two-entry skid buffer with a registered ready
module skid_buffer #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             open,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             head_valid_q;
  logic             spare_valid_q;
  logic             ready_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] spare_q;

  logic push;
  logic pop;
  logic head_load;
  logic spare_load;
  logic head_valid_next;
  logic spare_valid_next;

  assign push = in_valid & ready_q;
  assign pop = head_valid_q & out_ready;

  // entry moves
  assign head_load = push & (!head_valid_q | pop & !spare_valid_q) | pop & spare_valid_q;
  assign spare_load = push & head_valid_q & !pop;
  assign head_valid_next = head_valid_q & !pop | spare_valid_q | push;
  assign spare_valid_next = spare_valid_q & !pop | spare_load;

  // Ready is registered, so it must promise room for one more word at the next edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end
    else begin
      head_valid_q <= head_valid_next;
      spare_valid_q <= spare_valid_next;
      ready_q <= open & !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= spare_valid_q ? spare_q : in_data;
    end
    if (spare_load) begin
      spare_q <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = head_valid_q;
  assign out_data = head_q;

endmodule
