// Asynchronous FIFO with Gray-coded pointers.
module pbl_async_fifo #(
  parameter int WIDTH      = 26,
  parameter int ADDR_WIDTH = 3
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0]    entries [DEPTH];
  logic [ADDR_WIDTH:0] write_binary;
  logic [ADDR_WIDTH:0] write_binary_next;
  logic [ADDR_WIDTH:0] write_gray;
  logic [ADDR_WIDTH:0] write_gray_sync;   // in read_clk
  logic [ADDR_WIDTH:0] read_binary;
  logic [ADDR_WIDTH:0] read_binary_next;
  logic [ADDR_WIDTH:0] read_gray;
  logic [ADDR_WIDTH:0] read_gray_sync;    // in write_clk
  logic                write_accept;
  logic                read_accept;

  // WRITE SIDE
  assign write_full        = write_gray == {~read_gray_sync[ADDR_WIDTH:ADDR_WIDTH-1], read_gray_sync[ADDR_WIDTH-2:0]};
  assign write_accept      = write_enable & ~write_full & ~write_clear;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entries[i] <= '0;
      end
    end else if (write_accept) begin
      entries[write_binary[ADDR_WIDTH-1:0]] <= write_data;
    end
  end

  pbl_sync #(
    .WIDTH (ADDR_WIDTH + 1)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // READ SIDE
  assign read_empty       = read_gray == write_gray_sync;
  assign read_accept      = read_enable & ~read_empty & ~read_clear;
  assign read_binary_next = read_binary + 1'b1;
  assign read_data        = entries[read_binary[ADDR_WIDTH-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  pbl_sync #(
    .WIDTH (ADDR_WIDTH + 1)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

endmodule
