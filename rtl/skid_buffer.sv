// Two-entry skid buffer with a registered ready
// With PIN set, the two entries are written in turn through one-hot pointers, so that an
// input port reaches only the entry registers through their load multiplexer and the few
// pointer and valid flops. Without it, the head entry is the output register.
module skid_buffer #(
  parameter int WIDTH = 40,
  parameter bit PIN = 1'b0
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

  logic ready_q;
  logic push;
  logic pop;

  assign push = in_valid & ready_q;
  assign in_ready = ready_q;

  if (PIN) begin : g_pin
    logic [1:0]            write_hot;
    logic [1:0]            read_hot;
    logic [1:0]            full_q;
    logic [1:0][WIDTH-1:0] entry_q;
    logic                  empty;
    logic                  one_left;

    assign empty = ~full_q[0] & ~full_q[1];
    assign one_left = full_q[0] ^ full_q[1];
    assign pop = ~empty & out_ready;

    // Ready counts a word in every cycle that ready was high, so that it does not wait
    // for the valid pin.
    always_ff @(posedge clk) begin
      if (rst) begin
        write_hot <= 2'b01;
        read_hot <= 2'b01;
        full_q <= 2'b00;
        ready_q <= 1'b0;
      end else begin
        if (push) begin
          write_hot <= {write_hot[0], write_hot[1]};
        end
        if (pop) begin
          read_hot <= {read_hot[0], read_hot[1]};
        end
        for (int i = 0; i < 2; i++) begin
          full_q[i] <= (full_q[i] & ~(pop & read_hot[i])) | (push & write_hot[i]);
        end
        ready_q <= open & (empty | (one_left & (~ready_q | pop)) | (~empty & ~one_left & pop & ~ready_q));
      end
    end

    // The entry under the write pointer is free whenever ready is high, so it takes the
    // pins in every such cycle, word or not.
    for (genvar i = 0; i < 2; i++) begin : g_entry
      always_ff @(posedge clk) begin
        if (ready_q & write_hot[i]) begin
          entry_q[i] <= in_data;
        end
      end
    end

    assign out_valid = ~empty;
    assign out_data = ({WIDTH{read_hot[0]}} & entry_q[0]) | ({WIDTH{read_hot[1]}} & entry_q[1]);
  end else begin : g_head
    logic             head_valid_q;
    logic             spare_valid_q;
    logic [WIDTH-1:0] head_q;
    logic [WIDTH-1:0] spare_q;
    logic             head_load;
    logic             spare_load;
    logic             head_valid_next;
    logic             spare_valid_next;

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

    assign out_valid = head_valid_q;
    assign out_data = head_q;
  end

endmodule
