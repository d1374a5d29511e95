// Parameter word FIFO and par link registers
module param_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        pw_valid,
  input  logic [63:0] pw_data,
  output logic        pw_ready,
  output logic        par_valid,
  output logic [63:0] par_data,
  input  logic        par_ready
);

  localparam int DEPTH = 4;

  logic              unit_clk;
  logic              out_clk;
  logic [DEPTH-1:0]  entry_clk;

  logic [63:0]       entry_word [DEPTH];
  logic [2:0]        write_ptr_q;
  logic [2:0]        read_ptr_q;
  logic              ready_q;
  logic              par_valid_q;
  logic [63:0]       par_data_q;

  logic              push;
  logic              empty;
  logic              advance;
  logic              pop;
  logic [2:0]        write_ptr_next;
  logic [2:0]        read_ptr_step;
  logic [2:0]        used_next;
  logic              busy_q;
  logic              filled_q;
  logic              idle_load_q;
  logic              filled_if_pop;
  logic              filled_if_held;
  logic [DEPTH-1:0]  slot_open_q;

  // The pointers carry a wrap bit, so that full and empty need no counter.
  assign push = pw_valid & ready_q;
  assign empty = write_ptr_q == read_ptr_q;
  assign write_ptr_next = write_ptr_q + {2'b00, push};
  assign read_ptr_step = read_ptr_q + 3'd1;

  // par_ready reaches each flop through one gate and at most one 2:1 multiplexer. Every
  // other term of those flops is worked out from flops and pw_valid.
  assign advance = !par_valid_q | par_ready;
  assign pop = advance & !empty;
  assign filled_if_pop = write_ptr_next != read_ptr_step;
  assign filled_if_held = write_ptr_next != read_ptr_q;

  // Ready leaves out this cycle's pop, so that it does not depend on par_ready. After a
  // pop from a full FIFO it rises one cycle late.
  assign used_next = write_ptr_next - read_ptr_q;

  // busy_q (words held or on the link) may fall a cycle late, so it is taken from the
  // read pointer and par_valid before the pop.
  clock_gate u_unit_gate (
    .clk_in      (clk),
    .enable      (pw_valid | busy_q | rst),
    .test_enable (test_mode),
    .clk_out     (unit_clk)
  );

  // pointers and flags
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_ptr_q <= 3'd0;
      read_ptr_q <= 3'd0;
      ready_q <= 1'b0;
      par_valid_q <= 1'b0;
      busy_q <= 1'b0;
      filled_q <= 1'b0;
      idle_load_q <= 1'b0;
      slot_open_q <= '0;
    end
    else begin
      write_ptr_q <= write_ptr_next;
      if (pop) begin
        read_ptr_q <= read_ptr_step;
      end
      ready_q <= used_next < 3'(DEPTH);
      par_valid_q <= !empty | (par_valid_q & !par_ready);
      busy_q <= filled_if_held | par_valid_q;
      filled_q <= pop ? filled_if_pop : filled_if_held;
      idle_load_q <= empty & push & advance;
      for (int i = 0; i < DEPTH; i++) begin
        slot_open_q[i] <= (used_next < 3'(DEPTH)) & (write_ptr_next[1:0] == 2'(i));
      end
    end
  end

  // FIFO entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk_in      (clk),
      .enable      ((pw_valid & slot_open_q[i]) | rst),
      .test_enable (test_mode),
      .clk_out     (entry_clk[i])
    );

    logic [63:0] word_q;

    always_ff @(posedge entry_clk[i]) begin
      word_q <= pw_data;
    end

    assign entry_word[i] = word_q;
  end

  // Output word. idle_load_q is set when the next word finds the output register empty,
  // so that par_ready only joins the enable for a word that is already on the link.
  clock_gate u_out_gate (
    .clk_in      (clk),
    .enable      ((par_ready & filled_q) | idle_load_q | rst),
    .test_enable (test_mode),
    .clk_out     (out_clk)
  );

  always_ff @(posedge out_clk) begin
    par_data_q <= entry_word[read_ptr_q[1:0]];
  end

  assign pw_ready = ready_q;
  assign par_valid = par_valid_q;
  assign par_data = par_data_q;

endmodule
