// Simulation model of the fakeregfile_128x64 macro, with the pin names of its LEF
module fakeregfile_128x64 (
  output wire [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] mem [0:127];
  reg [63:0] read_word;
  reg        read_clash;
  integer    i;

  // last access of each port, to find a read and a write of one word at one instant
  realtime   read_time;
  reg  [6:0] read_addr;
  integer    read_count;
  realtime   write_time;
  reg  [6:0] write_addr;
  integer    spoiled_read;

  initial begin
    read_time = -1;
    write_time = -1;
    read_count = 0;
    spoiled_read = -1;
    read_clash = 1'b0;
  end

  // Whichever edge is evaluated second sees the other and spoils the read data, so a
  // design that relies on such a read fails whatever the order of the two edges.
  always @(posedge wclk) begin
    if (wen_in) begin
      if (^{waddr_in} === 1'bx) begin
        for (i = 0; i < 128; i = i + 1)
          mem[i] <= {64{1'bx}};
      end
      else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
      write_time = $realtime;
      write_addr = waddr_in;
      if (read_time == $realtime && read_addr == waddr_in)
        spoiled_read <= read_count;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_count = read_count + 1;
      read_time = $realtime;
      read_addr = raddr_in;
      read_word <= mem[raddr_in];
      read_clash <= write_time == $realtime && write_addr == raddr_in;
    end
  end

  assign rdata_out = read_clash || spoiled_read == read_count ? {64{1'bx}} : read_word;

endmodule
