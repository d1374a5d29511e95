// Synchronous FIFO with registered ready and valid, one clock gate per entry
module sync_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_next,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic             in_valid_next = 1'b0,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic             out_valid_next,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int DEPTH = 2 ** ADDR_BITS;

  // A binary read pointer drives the whole read mux from a few flops. Deeper than four entries
  // we read through a one-hot pointer instead, so each select bit drives one entry and only an
  // OR tree sits between the pointer and out_data.
  localparam bit ONE_HOT_READ = ADDR_BITS > 2;

  // In the same deep FIFOs the entry gates take kept copies of push, each serving eight
  // entries, and a one-hot write pointer. The producer must then drive in_valid_next with
  // the value that in_valid will have in the next cycle.
  localparam bit EARLY_VALID = ADDR_BITS > 2;
  localparam int GATES_PER_COPY = 8;

  logic [ADDR_BITS:0] count;
  logic [ADDR_BITS:0] count_next;
  logic               push;
  logic               pop;
  logic               ready_next;
  logic [DEPTH-1:0]   write_open;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // head of the storage
  logic             store_valid;
  logic             store_ready;
  logic [WIDTH-1:0] store_data;

  assign push = in_valid & in_ready;
  assign pop = store_valid & store_ready;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 1'b1;
    end else if (pop & ~push) begin
      count_next = count - 1'b1;
    end
  end

  // Pointers and flags change only on a push or a pop, so their gate follows the two
  // valids. After a reset the ready rises in the cycle after the first offered word.
  logic control_clk;
  logic control_enable;
  logic control_valid;
  (* keep *) logic control_rst;

  // Each gate takes its own copy of the reset, loaded in step with rst, so the reset
  // tree does not reach the gate enables.
  (* keep *) always_ff @(posedge clk) begin
    control_rst <= rst_next;
  end

  assign control_enable = control_valid | store_valid | control_rst;

  clock_gate u_control_gate (
    .clk_in(clk),
    .enable(control_enable),
    .test_enable(test_mode),
    .clk_out(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      count <= '0;
      in_ready <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != DEPTH[ADDR_BITS:0];
      store_valid <= count_next != '0;
    end
  end

  // in_ready as it will be in the next cycle
  assign ready_next = control_enable ? ~control_rst & (count_next != DEPTH[ADDR_BITS:0]) : in_ready;

  // write select
  if (EARLY_VALID) begin : g_one_hot_write
    localparam int COPIES = DEPTH / GATES_PER_COPY;

    // The kept copies carry push a cycle ahead, with the ready already in them, so the pop
    // path ends at these few flops instead of at a select flop for every entry. Each copy
    // sits in a generate block of its own, since synthesis merges equal bits of a kept vector.
    logic [COPIES-1:0] push_copies;
    logic [DEPTH-1:0] write_select;

    for (genvar c = 0; c < COPIES; c++) begin : g_push_copy
      (* keep *) logic push_copy;

      (* keep *) always_ff @(posedge clk) begin
        push_copy <= in_valid_next & ready_next;
      end

      assign push_copies[c] = push_copy;
    end

    always_ff @(posedge clk) begin
      control_valid <= in_valid_next;
    end

    always_ff @(posedge control_clk) begin
      if (rst) begin
        write_select <= DEPTH'(1);
      end else if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_open
      assign write_open[i] = push_copies[i / GATES_PER_COPY] & write_select[i];
    end
  end else begin : g_binary_write
    logic [ADDR_BITS-1:0] write_ptr;
    logic [ADDR_BITS-1:0] write_ptr_next;
    logic [DEPTH-1:0]     slot_open;

    assign control_valid = in_valid;
    assign write_ptr_next = write_ptr + ADDR_BITS'(push);

    // slot_open[i] is in_ready with the write pointer at i
    always_ff @(posedge control_clk) begin
      if (rst) begin
        write_ptr <= '0;
        slot_open <= '0;
      end else begin
        write_ptr <= write_ptr_next;
        for (int i = 0; i < DEPTH; i++) begin
          slot_open[i] <= (count_next != DEPTH[ADDR_BITS:0]) & (write_ptr_next == i[ADDR_BITS-1:0]);
        end
      end
    end

    assign write_open = {DEPTH{in_valid}} & slot_open;
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;
    (* keep *) logic entry_rst;

    (* keep *) always_ff @(posedge clk) begin
      entry_rst <= rst_next;
    end

    clock_gate u_gate (
      .clk_in(clk),
      .enable(write_open[i] | entry_rst),
      .test_enable(test_mode),
      .clk_out(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entries[i] = value;
  end

  // read port
  if (ONE_HOT_READ) begin : g_one_hot_read
    logic [DEPTH-1:0] read_select;

    always_ff @(posedge control_clk) begin
      if (rst) begin
        read_select <= DEPTH'(1);
      end else if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end

    always_comb begin
      store_data = '0;
      for (int i = 0; i < DEPTH; i++) begin
        store_data = store_data | ({WIDTH{read_select[i]}} & entries[i]);
      end
    end
  end else begin : g_binary_read
    logic [ADDR_BITS-1:0] read_ptr;

    always_ff @(posedge control_clk) begin
      if (rst) begin
        read_ptr <= '0;
      end else if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end

    assign store_data = entries[read_ptr];
  end

  // output
  if (ONE_HOT_READ) begin : g_output_stage
    // A deep FIFO reads through a two-entry ring, so that the reader's pop loads only
    // reader flops and the storage pointers move on their own. Each entry has a write
    // toggle and a read toggle, owned by each side, and an entry is full while they
    // differ. Every path between the two sides then crosses once, from a flop to a flop,
    // and the reader never waits for a round trip. The ring costs a cycle of latency and
    // passes two words in three cycles.
    logic             stage_clk;
    logic             write_index;
    logic [1:0]       write_toggle;
    logic             room_q;
    logic [1:0][WIDTH-1:0] slot_q;
    logic             read_index;
    logic [1:0]       read_toggle;
    logic             head_valid_q;
    logic             stage_push;
    logic             stage_pop;
    logic [1:0]       write_toggle_next;
    logic [1:0]       filled_after_push;
    logic [1:0]       read_toggle_next;
    logic             read_index_next;
    logic [1:0]       filled_next;
    logic             head_valid_next;
    (* keep *) logic stage_rst;

    (* keep *) always_ff @(posedge clk) begin
      stage_rst <= rst_next;
    end

    clock_gate u_stage_gate (
      .clk_in(clk),
      .enable(store_valid | head_valid_q | stage_rst),
      .test_enable(test_mode),
      .clk_out(stage_clk)
    );

    // write side: room counts the reads only once their toggles are in
    assign stage_push = store_valid & room_q;
    assign write_toggle_next = write_toggle ^ ({write_index, ~write_index} & {2{stage_push}});
    assign filled_after_push = write_toggle_next ^ read_toggle;

    always_ff @(posedge stage_clk) begin
      if (rst) begin
        write_index <= 1'b0;
        write_toggle <= 2'b00;
        room_q <= 1'b1;
      end else begin
        write_index <= write_index ^ stage_push;
        write_toggle <= write_toggle_next;
        room_q <= ~(filled_after_push[0] & filled_after_push[1]);
      end
    end

    for (genvar i = 0; i < 2; i++) begin : g_slot
      always_ff @(posedge stage_clk) begin
        if (stage_push & (write_index == 1'(i))) begin
          slot_q[i] <= store_data;
        end
      end
    end

    // read side
    assign stage_pop = head_valid_q & out_ready;
    assign read_toggle_next = read_toggle ^ ({read_index, ~read_index} & {2{stage_pop}});
    assign read_index_next = read_index ^ stage_pop;
    assign filled_next = write_toggle_next ^ read_toggle_next;
    assign head_valid_next = read_index_next ? filled_next[1] : filled_next[0];

    always_ff @(posedge stage_clk) begin
      if (rst) begin
        read_index <= 1'b0;
        read_toggle <= 2'b00;
        head_valid_q <= 1'b0;
      end else begin
        read_index <= read_index_next;
        read_toggle <= read_toggle_next;
        head_valid_q <= head_valid_next;
      end
    end

    assign store_ready = room_q;
    assign out_valid = head_valid_q;
    assign out_valid_next = ~rst & head_valid_next;
    assign out_data = read_index ? slot_q[1] : slot_q[0];
  end else begin : g_direct_output
    assign store_ready = out_ready;
    assign out_valid = store_valid;
    assign out_valid_next = ~rst & (count_next != '0);
    assign out_data = store_data;
  end

endmodule
